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
  // The entries stay in place and a read pointer names the head. A pop reaches the pointer and
  // count one cycle late through the credit register, and the offered head and occupancy skip
  // the popped beat meanwhile, so late_ready drives no buffer register.
  genvar part;
  generate
    for (part = 0; part < 4; part = part + 1) begin : buffer
      reg [1:0] count;
      reg read_pointer;
      reg [BEAT_WIDTH-1:0] entry_0;
      reg [BEAT_WIDTH-1:0] entry_1;
      wire entry_0_clk;
      wire entry_1_clk;
      wire write_pointer = read_pointer ^ count[0];
      wire [BEAT_WIDTH-1:0] incoming = {lat_last[part], lat_venue[part*2 +: 2], lat_data[part*64 +: 64]};

      ctr_clock_gate u_entry_0_gate (
        .clk(clk),
        .enable(lat_valid[part] && !write_pointer),
        .force_on(!rst_n),
        .scan_enable(scan_enable),
        .gated_clk(entry_0_clk)
      );

      ctr_clock_gate u_entry_1_gate (
        .clk(clk),
        .enable(lat_valid[part] && write_pointer),
        .force_on(!rst_n),
        .scan_enable(scan_enable),
        .gated_clk(entry_1_clk)
      );

      always @(posedge entry_0_clk) begin
        entry_0 <= incoming;
      end

      always @(posedge entry_1_clk) begin
        entry_1 <= incoming;
      end

      always @(posedge clk) begin
        if (!rst_n) begin
          count <= 2'd0;
          read_pointer <= 1'b0;
        end else begin
          count <= count + {1'b0, lat_valid[part]} - {1'b0, lat_credit[part]};
          read_pointer <= read_pointer ^ lat_credit[part];
        end
      end

      wire head_pointer = read_pointer ^ lat_credit[part];

      assign occupied[part] = (count == 2'd2) || ((count == 2'd1) && !lat_credit[part]);
      assign heads[part*BEAT_WIDTH +: BEAT_WIDTH] = head_pointer ? entry_1 : entry_0;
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
  // The beat bits sit behind a clock gate enabled by the take, so that late_ready reaches only
  // the gate enable and the valid, lock and credit flops.
  wire beat_clk;

  always @(posedge clk) begin
    if (!rst_n) begin
      late_valid <= 1'b0;
    end else if (load) begin
      late_valid <= chosen_valid;
    end
  end

  ctr_clock_gate u_beat_gate (
    .clk(clk),
    .enable(take),
    .force_on(!rst_n),
    .scan_enable(scan_enable),
    .gated_clk(beat_clk)
  );

  always @(posedge beat_clk) begin
    if (!rst_n) begin
      late_last <= 1'b0;
      late_venue <= 4'd0;
      late_data <= 64'd0;
    end else begin
      late_last <= beat_last;
      late_venue <= {chosen, beat[65:64]};
      late_data <= beat[63:0];
    end
  end

endmodule
