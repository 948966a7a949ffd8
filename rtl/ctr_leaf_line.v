module ctr_leaf_line (
  input          clk,
  input          rst_n,
  input          scan_enable,
  input          beat_valid,
  input          beat_last,
  input  [63:0]  beat_data,
  input          selected,
  input          consumed,
  input          deferred,
  output         load,
  output         complete,
  output         hold_valid,
  output         hold_waiting,
  output [127:0] hold_record,
  output         drop
);

  reg          f1_valid;
  reg          f1_last;
  reg  [63:0]  f1_data;
  reg          first_held;
  reg  [63:0]  first_data;
  reg          hold_valid_q;
  reg          hold_waiting_q;
  reg  [127:0] hold_record_q;

  wire         first_clk;
  wire         hold_clk;

  // f1 feed registers
  always @(posedge clk) begin
    if (!rst_n) begin
      f1_valid <= 1'b0;
      f1_last <= 1'b0;
    end else begin
      f1_valid <= beat_valid;
      f1_last <= beat_last;
    end
  end

  always @(posedge clk) begin
    f1_data <= beat_data;
  end

  // beat assembly
  wire first_beat = f1_valid & ~f1_last;
  wire second_beat = f1_valid & f1_last;
  wire orphan = second_beat & ~first_held;
  assign complete = second_beat & first_held;

  always @(posedge clk) begin
    if (!rst_n) begin
      first_held <= 1'b0;
    end else if (f1_valid) begin
      first_held <= ~f1_last;
    end
  end

  ctr_clock_gate u_first_gate (
    .clk(clk),
    .enable(first_beat),
    .force_on(~rst_n),
    .scan_enable(scan_enable),
    .gated_clk(first_clk)
  );

  always @(posedge first_clk) begin
    first_data <= f1_data;
  end

  // holding register
  // a record that f2 consumes on its first try leaves at this edge, so the next record can load
  // in its place. one that f2 defers stays and waits, and the record completing behind it is the
  // one dropped and counted.
  wire leaving = selected & consumed & ~hold_waiting_q;
  wire free = ~hold_valid_q | leaving;
  assign load = complete & free;
  wire overflow = complete & ~free;
  assign drop = orphan | overflow;

  always @(posedge clk) begin
    if (!rst_n) begin
      hold_valid_q <= 1'b0;
      hold_waiting_q <= 1'b0;
    end else begin
      hold_valid_q <= load | (hold_valid_q & ~(selected & consumed));
      if (load | (selected & consumed)) begin
        hold_waiting_q <= 1'b0;
      end else if (selected & deferred) begin
        hold_waiting_q <= 1'b1;
      end
    end
  end

  ctr_clock_gate u_hold_gate (
    .clk(clk),
    .enable(load),
    .force_on(~rst_n),
    .scan_enable(scan_enable),
    .gated_clk(hold_clk)
  );

  always @(posedge hold_clk) begin
    hold_record_q <= {first_data, f1_data};
  end

  assign hold_valid = hold_valid_q;
  assign hold_waiting = hold_waiting_q;
  assign hold_record = hold_record_q;

endmodule
