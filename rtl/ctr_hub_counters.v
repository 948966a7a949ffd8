module ctr_hub_counters (
  input clk,
  input rst_n,
  input scan_enable,

  input [15:0] event_dup,
  input [15:0] event_gap,
  input [15:0] event_late,
  input [47:0] event_drop,

  input clear,
  input [5:0] index,
  output [11:0] count
);

  localparam COUNT_WIDTH = 12;

  wire [64*COUNT_WIDTH-1:0] counts;

  // one clock gate per venue, counter c = 4v + k
  genvar venue;
  genvar kind;
  generate
    for (venue = 0; venue < 16; venue = venue + 1) begin : venue_counters
      localparam [3:0] VENUE = venue;
      reg [5:0] pending;
      wire venue_clk;
      wire venue_clear = clear && (index[5:2] == VENUE);

      // events at the hub end, the drops as a count
      always @(posedge clk) begin
        if (!rst_n) begin
          pending <= 6'd0;
        end else begin
          pending <= {event_drop[3*venue +: 3], event_late[venue], event_gap[venue], event_dup[venue]};
        end
      end

      ctr_clock_gate u_gate (
        .clk(clk),
        .enable((pending != 6'd0) || venue_clear),
        .force_on(!rst_n),
        .scan_enable(scan_enable),
        .gated_clk(venue_clk)
      );

      for (kind = 0; kind < 4; kind = kind + 1) begin : kind_counter
        localparam [1:0] KIND = kind;
        reg [COUNT_WIDTH-1:0] value;
        wire [2:0] amount = (KIND == 2'd3) ? pending[5:3] : {2'd0, pending[kind]};
        wire [COUNT_WIDTH:0] total = {1'b0, value} + {{(COUNT_WIDTH-2){1'b0}}, amount};

        // saturating, and a clear wins over an event
        always @(posedge venue_clk) begin
          if (!rst_n) begin
            value <= {COUNT_WIDTH{1'b0}};
          end else if (venue_clear && (index[1:0] == KIND)) begin
            value <= {COUNT_WIDTH{1'b0}};
          end else if (total[COUNT_WIDTH]) begin
            value <= {COUNT_WIDTH{1'b1}};
          end else begin
            value <= total[COUNT_WIDTH-1:0];
          end
        end

        assign counts[(4*venue+kind)*COUNT_WIDTH +: COUNT_WIDTH] = value;
      end
    end
  endgenerate

  assign count = counts[index*COUNT_WIDTH +: COUNT_WIDTH];

endmodule
