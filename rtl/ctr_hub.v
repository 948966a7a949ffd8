module ctr_hub (
  input clk,
  input rst_n,
  input ring_clk,
  input ring_rst_n,
  input scan_enable,
  input test_mode,

  input recovery_valid,
  input recovery_last,
  input [3:0] recovery_venue,
  input [63:0] recovery_data,
  output recovery_ready,

  output out_valid,
  output out_gap,
  output [3:0] out_venue,
  output [127:0] out_record,
  input out_ready,

  output late_valid,
  output late_last,
  output [3:0] late_venue,
  output [63:0] late_data,
  input late_ready,

  input ring_in_valid,
  input [47:0] ring_in_data,
  output ring_out_valid,
  output [47:0] ring_out_data,

  output [3:0] partition_rst_n,

  input [3:0] win_valid,
  input [7:0] win_kind,
  input [7:0] win_venue,
  input [511:0] win_record,
  output [3:0] win_credit,

  output [3:0] rcv_valid,
  output [3:0] rcv_last,
  output [7:0] rcv_venue,
  output [255:0] rcv_data,
  input [3:0] rcv_credit,

  input [3:0] lat_valid,
  input [7:0] lat_venue,
  input [511:0] lat_data,
  output [3:0] lat_credit,

  output [3:0] time_valid,
  output [191:0] time_now,

  output nw_ring_in_valid,
  output [47:0] nw_ring_in_data,
  input nw_ring_out_valid,
  input [47:0] nw_ring_out_data,
  output reg ne_ring_in_valid,
  output reg [47:0] ne_ring_in_data,
  input se_ring_out_valid,
  input [47:0] se_ring_out_data,

  input [15:0] event_dup,
  input [15:0] event_gap,
  input [15:0] event_late,
  input [47:0] event_drop
);

  // resets
  wire core_rst_n;
  wire ring_local_rst_n;
  wire core_ring_rst_n;
  wire hub_rst_n;

  ctr_reset_sync u_core_reset_sync (
    .clk(clk),
    .async_rst_n(rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  ctr_reset_sync u_ring_reset_sync (
    .clk(ring_clk),
    .async_rst_n(ring_rst_n),
    .test_mode(test_mode),
    .rst_n_out(ring_local_rst_n)
  );

  // rst_n on ring_clk for the ring master
  // The bypass is tied off because this copy only selects the ring response word, and in test mode
  // a bypass would make rst_n a data input of ring_clk registers timed against clk.
  ctr_reset_sync u_core_ring_reset_sync (
    .clk(ring_clk),
    .async_rst_n(rst_n),
    .test_mode(1'b0),
    .rst_n_out(core_ring_rst_n)
  );

  ctr_hub_reset u_reset (
    .clk(clk),
    .rst_n_sync(core_rst_n),
    .hub_rst_n(hub_rst_n),
    .partition_rst_n(partition_rst_n)
  );

  // input queues
  wire [7:0] queue_kind;
  wire [7:0] queue_venue;
  wire [511:0] queue_record;
  wire [3:0] queue_pop;

  genvar part;
  generate
    for (part = 0; part < 4; part = part + 1) begin : input_queue
      ctr_hub_input_queue u_queue (
        .clk(clk),
        .rst_n(hub_rst_n),
        .scan_enable(scan_enable),
        .win_valid(win_valid[part]),
        .win_kind(win_kind[part*2 +: 2]),
        .win_venue(win_venue[part*2 +: 2]),
        .win_record(win_record[part*128 +: 128]),
        .win_credit(win_credit[part]),
        .head_kind(queue_kind[part*2 +: 2]),
        .head_venue(queue_venue[part*2 +: 2]),
        .head_record(queue_record[part*128 +: 128]),
        .head_pop(queue_pop[part])
      );
    end
  endgenerate

  // level 3, west nw and sw, east ne and se
  wire [1:0] west_kind;
  wire [3:0] west_venue;
  wire [127:0] west_record;
  wire west_pop;
  wire [1:0] east_kind;
  wire [3:0] east_venue;
  wire [127:0] east_record;
  wire east_pop;

  ctr_tree_node #(
    .VENUE_WIDTH(4)
  ) u_node_west (
    .clk(clk),
    .rst_n(hub_rst_n),
    .a_kind(queue_kind[1:0]),
    .a_venue({2'd0, queue_venue[1:0]}),
    .a_record(queue_record[127:0]),
    .a_pop(queue_pop[0]),
    .b_kind(queue_kind[5:4]),
    .b_venue({2'd2, queue_venue[5:4]}),
    .b_record(queue_record[383:256]),
    .b_pop(queue_pop[2]),
    .head_kind(west_kind),
    .head_venue(west_venue),
    .head_record(west_record),
    .head_pop(west_pop)
  );

  ctr_tree_node #(
    .VENUE_WIDTH(4)
  ) u_node_east (
    .clk(clk),
    .rst_n(hub_rst_n),
    .a_kind(queue_kind[3:2]),
    .a_venue({2'd1, queue_venue[3:2]}),
    .a_record(queue_record[255:128]),
    .a_pop(queue_pop[1]),
    .b_kind(queue_kind[7:6]),
    .b_venue({2'd3, queue_venue[7:6]}),
    .b_record(queue_record[511:384]),
    .b_pop(queue_pop[3]),
    .head_kind(east_kind),
    .head_venue(east_venue),
    .head_record(east_record),
    .head_pop(east_pop)
  );

  // root and output
  wire root_valid;
  wire root_pop;

  ctr_hub_output u_output (
    .clk(clk),
    .rst_n(hub_rst_n),
    .scan_enable(scan_enable),
    .a_kind(west_kind),
    .a_venue(west_venue),
    .a_record(west_record),
    .a_pop(west_pop),
    .b_kind(east_kind),
    .b_venue(east_venue),
    .b_record(east_record),
    .b_pop(east_pop),
    .head_valid(root_valid),
    .head_gap(out_gap),
    .head_venue(out_venue),
    .head_record(out_record),
    .head_pop(root_pop)
  );

  // output valid, late valid and recovery ready are gated with the reset synchronizer, so that they
  // fall as soon as rst_n asserts and not only when the delayed local reset reaches their registers
  assign out_valid = root_valid && core_rst_n;
  assign root_pop = out_valid && out_ready;

  // time base
  wire time_low_write;
  wire time_high_write;
  wire time_low_read;
  wire [31:0] now_low;
  wire [15:0] captured;
  wire written;
  wire [47:0] launch_data;

  ctr_hub_time_base u_time_base (
    .clk(clk),
    .rst_n(hub_rst_n),
    .low_write(time_low_write),
    .high_write(time_high_write),
    .low_read(time_low_read),
    .write_data(launch_data[31:0]),
    .now_low(now_low),
    .captured(captured),
    .written(written),
    .partition_time_valid(time_valid),
    .partition_time_now(time_now)
  );

  // recovery steering
  wire recovery_ready_hub;

  ctr_hub_recovery u_recovery (
    .clk(clk),
    .rst_n(hub_rst_n),
    .scan_enable(scan_enable),
    .recovery_valid(recovery_valid),
    .recovery_last(recovery_last),
    .recovery_venue(recovery_venue),
    .recovery_data(recovery_data),
    .recovery_ready(recovery_ready_hub),
    .rcv_valid(rcv_valid),
    .rcv_last(rcv_last),
    .rcv_venue(rcv_venue),
    .rcv_data(rcv_data),
    .rcv_credit(rcv_credit)
  );

  assign recovery_ready = recovery_ready_hub && core_rst_n;

  // late merge
  wire late_valid_hub;

  ctr_hub_late_merge u_late_merge (
    .clk(clk),
    .rst_n(hub_rst_n),
    .scan_enable(scan_enable),
    .lat_valid(lat_valid),
    .lat_venue(lat_venue),
    .lat_data(lat_data),
    .lat_credit(lat_credit),
    .late_valid(late_valid_hub),
    .late_last(late_last),
    .late_venue(late_venue),
    .late_data(late_data),
    .late_ready(late_ready)
  );

  assign late_valid = late_valid_hub && core_rst_n;

  // event counters
  wire counter_clear;
  wire [11:0] counter_value;

  ctr_hub_counters u_counters (
    .clk(clk),
    .rst_n(hub_rst_n),
    .scan_enable(scan_enable),
    .event_dup(event_dup),
    .event_gap(event_gap),
    .event_late(event_late),
    .event_drop(event_drop),
    .clear(counter_clear),
    .index(launch_data[37:32]),
    .count(counter_value)
  );

  // ring master on ring_clk
  wire request;
  wire [47:0] request_data;
  wire acknowledge;
  wire [47:0] response_data;
  wire core_in_reset;

  ctr_hub_ring_master u_ring_master (
    .ring_clk(ring_clk),
    .rst_n(ring_local_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .request(request),
    .request_data(request_data),
    .acknowledge(acknowledge),
    .response_data(response_data),
    .core_in_reset(core_in_reset),
    .core_rst_n(core_ring_rst_n)
  );

  // ring on clk: launch, hub stop, nw, ne, sw, se, back
  wire launch_valid;

  ctr_hub_ring_launch u_ring_launch (
    .clk(clk),
    .rst_n(hub_rst_n),
    .request(request),
    .request_data(request_data),
    .acknowledge(acknowledge),
    .response_data(response_data),
    .core_in_reset(core_in_reset),
    .launch_valid(launch_valid),
    .launch_data(launch_data),
    .return_valid(se_ring_out_valid),
    .return_data(se_ring_out_data)
  );

  ctr_hub_ring_stop u_ring_stop (
    .clk(clk),
    .rst_n(hub_rst_n),
    .packet_valid(launch_valid),
    .packet(launch_data),
    .ring_out_valid(nw_ring_in_valid),
    .ring_out_data(nw_ring_in_data),
    .time_low_write(time_low_write),
    .time_high_write(time_high_write),
    .time_low_read(time_low_read),
    .time_now_low(now_low),
    .time_captured(captured),
    .time_written(written),
    .counter_clear(counter_clear),
    .counter_value(counter_value)
  );

  // hub register from nw to ne
  always @(posedge clk) begin
    if (!hub_rst_n) begin
      ne_ring_in_valid <= 1'b0;
    end else begin
      ne_ring_in_valid <= nw_ring_out_valid;
    end
  end

  always @(posedge clk) begin
    if (nw_ring_out_valid) begin
      ne_ring_in_data <= nw_ring_out_data;
    end
  end

endmodule
