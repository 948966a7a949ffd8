module ctr_hub_late_merge (
  input clk,
  input rst_n,
  input scan_enable,

  input [3:0] lat_valid,
  input [3:0] lat_last,
  input [7:0] lat_venue,
  input [255:0] lat_data,
  output reg [3:0] lat_credit,

  output reg late_valid,
  output reg late_last,
  output reg [3:0] late_venue,
  output reg [63:0] late_data,
  input late_ready
);

  localparam BEAT_WIDTH = 67;

  reg locked;
  wire [3:0] pop;
  wire [3:0] occupied;
  wire [4*BEAT_WIDTH-1:0] heads;

  // two-entry beat buffer per partition
  genvar part;
  generate
    for (part = 0; part < 4; part = part + 1) begin : buffer
      reg [1:0] count;
      reg [BEAT_WIDTH-1:0] head;
      reg [BEAT_WIDTH-1:0] tail;
      wire head_clk;
      wire tail_clk;
      wire [BEAT_WIDTH-1:0] incoming = {lat_last[part], lat_venue[part*2 +: 2], lat_data[part*64 +: 64]};

      ctr_clock_gate u_head_gate (
        .clk(clk),
        .enable(lat_valid[part] || (count != 2'd0)),
        .force_on(!rst_n),
        .scan_enable(scan_enable),
        .gated_clk(head_clk)
      );

      ctr_clock_gate u_tail_gate (
        .clk(clk),
        .enable(lat_valid[part] && (count != 2'd0)),
        .force_on(!rst_n),
        .scan_enable(scan_enable),
        .gated_clk(tail_clk)
      );

      wire [BEAT_WIDTH-1:0] head_popped = (count == 2'd2) ? tail : incoming;
      wire [BEAT_WIDTH-1:0] head_kept = (count == 2'd0) ? incoming : head;

      always @(posedge head_clk) begin
        head <= pop[part] ? head_popped : head_kept;
      end

      always @(posedge tail_clk) begin
        tail <= incoming;
      end

      always @(posedge clk) begin
        if (!rst_n) begin
          count <= 2'd0;
        end else begin
          count <= count + {1'b0, lat_valid[part]} - {1'b0, pop[part]};
        end
      end

      assign occupied[part] = count != 2'd0;
      assign heads[part*BEAT_WIDTH +: BEAT_WIDTH] = head;
    end
  endgenerate

  // round robin by whole records, starting after the partition in the beat register
  wire [1:0] last_served = late_venue[3:2];
  wire [1:0] next_1 = last_served + 2'd1;
  wire [1:0] next_2 = last_served + 2'd2;
  wire [1:0] next_3 = last_served + 2'd3;
  reg [1:0] pick;

  always @(*) begin
    if (occupied[next_1]) begin
      pick = next_1;
    end else if (occupied[next_2]) begin
      pick = next_2;
    end else if (occupied[next_3]) begin
      pick = next_3;
    end else begin
      pick = last_served;
    end
  end

  wire [1:0] chosen = locked ? last_served : pick;
  wire chosen_valid = occupied[chosen];
  wire [BEAT_WIDTH-1:0] beat = heads[chosen*BEAT_WIDTH +: BEAT_WIDTH];
  wire beat_last = beat[66];
  wire load = !late_valid || late_ready;
  wire take = load && chosen_valid;

  assign pop = {3'd0, take} << chosen;

  // arbitration state and credits
  always @(posedge clk) begin
    if (!rst_n) begin
      locked <= 1'b0;
      lat_credit <= 4'd0;
    end else begin
      if (take) begin
        locked <= !beat_last;
      end
      lat_credit <= pop;
    end
  end

  // late beat register
  always @(posedge clk) begin
    if (!rst_n) begin
      late_valid <= 1'b0;
      late_last <= 1'b0;
      late_venue <= 4'd0;
      late_data <= 64'd0;
    end else begin
      if (load) begin
        late_valid <= chosen_valid;
      end
      if (take) begin
        late_last <= beat_last;
        late_venue <= {chosen, beat[65:64]};
        late_data <= beat[63:0];
      end
    end
  end

endmodule
