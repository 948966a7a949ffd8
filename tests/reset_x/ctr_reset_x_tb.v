`timescale 1ns/1ps

module ctr_reset_x_tb;

  reg clk = 1'b0;
  reg ring_clk = 1'b0;
  reg rst_n = 1'bx;
  reg ring_rst_n = 1'bx;
  reg [15:0] feed_valid = 16'h0000;
  reg out_ready = 1'b1;
  reg late_ready = 1'b1;

  wire recovery_ready;
  wire out_valid;
  wire out_gap;
  wire [3:0] out_venue;
  wire [127:0] out_record;
  wire late_valid;
  wire late_last;
  wire [3:0] late_venue;
  wire [63:0] late_data;
  wire ring_out_valid;
  wire [47:0] ring_out_data;
  wire [35:0] scan_out;

  integer cycle;
  integer errors = 0;

  always #0.5 clk = ~clk;
  always #5.003 ring_clk = ~ring_clk;

  ctr_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .feed_a_valid(feed_valid),
    .feed_a_last(16'h0000),
    .feed_a_data({1024{1'bx}}),
    .feed_b_valid(feed_valid),
    .feed_b_last(16'h0000),
    .feed_b_data({1024{1'bx}}),
    .recovery_valid(1'b0),
    .recovery_last(1'bx),
    .recovery_venue(4'bxxxx),
    .recovery_data({64{1'bx}}),
    .recovery_ready(recovery_ready),
    .out_valid(out_valid),
    .out_gap(out_gap),
    .out_venue(out_venue),
    .out_record(out_record),
    .out_ready(out_ready),
    .late_valid(late_valid),
    .late_last(late_last),
    .late_venue(late_venue),
    .late_data(late_data),
    .late_ready(late_ready),
    .ring_in_valid(1'b0),
    .ring_in_data({48{1'bx}}),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_enable(1'b0),
    .test_mode(1'b0),
    .scan_in(36'h0),
    .scan_out(scan_out)
  );

  // control outputs after reset
  always @(posedge clk) begin
    if (cycle > 70) begin
      if (^{out_valid, late_valid, recovery_ready} === 1'bx) begin
        $display("reset_x: cycle %0d out_valid %b late_valid %b recovery_ready %b", cycle, out_valid, late_valid, recovery_ready);
        errors = errors + 1;
      end
      if (out_valid === 1'b1 && ^{out_gap, out_venue} === 1'bx) begin
        $display("reset_x: cycle %0d out_gap %b out_venue %b", cycle, out_gap, out_venue);
        errors = errors + 1;
      end
      if (late_valid === 1'b1 && ^{late_last, late_venue} === 1'bx) begin
        $display("reset_x: cycle %0d late_last %b late_venue %b", cycle, late_last, late_venue);
        errors = errors + 1;
      end
    end
  end

  always @(posedge ring_clk) begin
    if (cycle > 70 && ring_out_valid !== 1'b0) begin
      $display("reset_x: cycle %0d ring_out_valid %b", cycle, ring_out_valid);
      errors = errors + 1;
    end
  end

  initial begin
    cycle = 0;
    #3.2;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (64) @(posedge clk);
    #0.2;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
  end

  always @(posedge clk) cycle <= cycle + 1;

  initial begin
    #600;
    if (errors == 0)
      $display("RESET_X PASS after %0d cycles", cycle);
    else
      $display("RESET_X FAIL %0d unknown control outputs", errors);
    $finish;
  end

endmodule
