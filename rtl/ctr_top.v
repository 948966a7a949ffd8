module ctr_top (
  input clk,
  input rst_n,
  input ring_clk,
  input ring_rst_n,

  input [15:0] feed_a_valid,
  input [15:0] feed_a_last,
  input [1023:0] feed_a_data,
  input [15:0] feed_b_valid,
  input [15:0] feed_b_last,
  input [1023:0] feed_b_data,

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

  input scan_enable,
  input test_mode,
  input [35:0] scan_in,
  output [35:0] scan_out
);

  wire [3:0] partition_rst_n;
  wire [3:0] win_valid;
  wire [7:0] win_kind;
  wire [7:0] win_venue;
  wire [511:0] win_record;
  wire [3:0] win_credit;
  wire [3:0] rcv_valid;
  wire [3:0] rcv_last;
  wire [7:0] rcv_venue;
  wire [255:0] rcv_data;
  wire [3:0] rcv_credit;
  wire [3:0] lat_valid;
  wire [7:0] lat_venue;
  wire [511:0] lat_data;
  wire [3:0] lat_credit;
  wire [3:0] time_valid;
  wire [191:0] time_now;
  wire [3:0] ring_in_valid_part;
  wire [191:0] ring_in_data_part;
  wire [3:0] ring_out_valid_part;
  wire [191:0] ring_out_data_part;
  wire [15:0] event_dup;
  wire [15:0] event_gap;
  wire [15:0] event_late;
  wire [47:0] event_drop;

  // the flow stitches the top's own chains
  assign scan_out[3:0] = 4'd0;

  // partitions nw, ne, sw, se
  ctr_partition u_partition_nw (
    .clk(clk),
    .rst_n(partition_rst_n[0]),
    .scan_enable(scan_enable),
    .test_mode(test_mode),
    .scan_in(scan_in[11:4]),
    .scan_out(scan_out[11:4]),
    .feed_a_valid(feed_a_valid[3:0]),
    .feed_a_last(feed_a_last[3:0]),
    .feed_a_data(feed_a_data[255:0]),
    .feed_b_valid(feed_b_valid[3:0]),
    .feed_b_last(feed_b_last[3:0]),
    .feed_b_data(feed_b_data[255:0]),
    .win_valid(win_valid[0]),
    .win_kind(win_kind[1:0]),
    .win_venue(win_venue[1:0]),
    .win_record(win_record[127:0]),
    .win_credit(win_credit[0]),
    .rcv_valid(rcv_valid[0]),
    .rcv_last(rcv_last[0]),
    .rcv_venue(rcv_venue[1:0]),
    .rcv_data(rcv_data[63:0]),
    .rcv_credit(rcv_credit[0]),
    .lat_valid(lat_valid[0]),
    .lat_venue(lat_venue[1:0]),
    .lat_data(lat_data[127:0]),
    .lat_credit(lat_credit[0]),
    .time_valid(time_valid[0]),
    .time_now(time_now[47:0]),
    .ring_in_valid(ring_in_valid_part[0]),
    .ring_in_data(ring_in_data_part[47:0]),
    .ring_out_valid(ring_out_valid_part[0]),
    .ring_out_data(ring_out_data_part[47:0]),
    .event_dup(event_dup[3:0]),
    .event_gap(event_gap[3:0]),
    .event_late(event_late[3:0]),
    .event_drop(event_drop[11:0])
  );

  ctr_partition u_partition_ne (
    .clk(clk),
    .rst_n(partition_rst_n[1]),
    .scan_enable(scan_enable),
    .test_mode(test_mode),
    .scan_in(scan_in[19:12]),
    .scan_out(scan_out[19:12]),
    .feed_a_valid(feed_a_valid[7:4]),
    .feed_a_last(feed_a_last[7:4]),
    .feed_a_data(feed_a_data[511:256]),
    .feed_b_valid(feed_b_valid[7:4]),
    .feed_b_last(feed_b_last[7:4]),
    .feed_b_data(feed_b_data[511:256]),
    .win_valid(win_valid[1]),
    .win_kind(win_kind[3:2]),
    .win_venue(win_venue[3:2]),
    .win_record(win_record[255:128]),
    .win_credit(win_credit[1]),
    .rcv_valid(rcv_valid[1]),
    .rcv_last(rcv_last[1]),
    .rcv_venue(rcv_venue[3:2]),
    .rcv_data(rcv_data[127:64]),
    .rcv_credit(rcv_credit[1]),
    .lat_valid(lat_valid[1]),
    .lat_venue(lat_venue[3:2]),
    .lat_data(lat_data[255:128]),
    .lat_credit(lat_credit[1]),
    .time_valid(time_valid[1]),
    .time_now(time_now[95:48]),
    .ring_in_valid(ring_in_valid_part[1]),
    .ring_in_data(ring_in_data_part[95:48]),
    .ring_out_valid(ring_out_valid_part[1]),
    .ring_out_data(ring_out_data_part[95:48]),
    .event_dup(event_dup[7:4]),
    .event_gap(event_gap[7:4]),
    .event_late(event_late[7:4]),
    .event_drop(event_drop[23:12])
  );

  ctr_partition u_partition_sw (
    .clk(clk),
    .rst_n(partition_rst_n[2]),
    .scan_enable(scan_enable),
    .test_mode(test_mode),
    .scan_in(scan_in[27:20]),
    .scan_out(scan_out[27:20]),
    .feed_a_valid(feed_a_valid[11:8]),
    .feed_a_last(feed_a_last[11:8]),
    .feed_a_data(feed_a_data[767:512]),
    .feed_b_valid(feed_b_valid[11:8]),
    .feed_b_last(feed_b_last[11:8]),
    .feed_b_data(feed_b_data[767:512]),
    .win_valid(win_valid[2]),
    .win_kind(win_kind[5:4]),
    .win_venue(win_venue[5:4]),
    .win_record(win_record[383:256]),
    .win_credit(win_credit[2]),
    .rcv_valid(rcv_valid[2]),
    .rcv_last(rcv_last[2]),
    .rcv_venue(rcv_venue[5:4]),
    .rcv_data(rcv_data[191:128]),
    .rcv_credit(rcv_credit[2]),
    .lat_valid(lat_valid[2]),
    .lat_venue(lat_venue[5:4]),
    .lat_data(lat_data[383:256]),
    .lat_credit(lat_credit[2]),
    .time_valid(time_valid[2]),
    .time_now(time_now[143:96]),
    .ring_in_valid(ring_in_valid_part[2]),
    .ring_in_data(ring_in_data_part[143:96]),
    .ring_out_valid(ring_out_valid_part[2]),
    .ring_out_data(ring_out_data_part[143:96]),
    .event_dup(event_dup[11:8]),
    .event_gap(event_gap[11:8]),
    .event_late(event_late[11:8]),
    .event_drop(event_drop[35:24])
  );

  ctr_partition u_partition_se (
    .clk(clk),
    .rst_n(partition_rst_n[3]),
    .scan_enable(scan_enable),
    .test_mode(test_mode),
    .scan_in(scan_in[35:28]),
    .scan_out(scan_out[35:28]),
    .feed_a_valid(feed_a_valid[15:12]),
    .feed_a_last(feed_a_last[15:12]),
    .feed_a_data(feed_a_data[1023:768]),
    .feed_b_valid(feed_b_valid[15:12]),
    .feed_b_last(feed_b_last[15:12]),
    .feed_b_data(feed_b_data[1023:768]),
    .win_valid(win_valid[3]),
    .win_kind(win_kind[7:6]),
    .win_venue(win_venue[7:6]),
    .win_record(win_record[511:384]),
    .win_credit(win_credit[3]),
    .rcv_valid(rcv_valid[3]),
    .rcv_last(rcv_last[3]),
    .rcv_venue(rcv_venue[7:6]),
    .rcv_data(rcv_data[255:192]),
    .rcv_credit(rcv_credit[3]),
    .lat_valid(lat_valid[3]),
    .lat_venue(lat_venue[7:6]),
    .lat_data(lat_data[511:384]),
    .lat_credit(lat_credit[3]),
    .time_valid(time_valid[3]),
    .time_now(time_now[191:144]),
    .ring_in_valid(ring_in_valid_part[3]),
    .ring_in_data(ring_in_data_part[191:144]),
    .ring_out_valid(ring_out_valid_part[3]),
    .ring_out_data(ring_out_data_part[191:144]),
    .event_dup(event_dup[15:12]),
    .event_gap(event_gap[15:12]),
    .event_late(event_late[15:12]),
    .event_drop(event_drop[47:36])
  );

  // ring between partitions: ne to sw and sw to se have no hub register
  assign ring_in_valid_part[2] = ring_out_valid_part[1];
  assign ring_in_data_part[143:96] = ring_out_data_part[95:48];
  assign ring_in_valid_part[3] = ring_out_valid_part[2];
  assign ring_in_data_part[191:144] = ring_out_data_part[143:96];

  // hub
  ctr_hub u_hub (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_enable(scan_enable),
    .test_mode(test_mode),
    .recovery_valid(recovery_valid),
    .recovery_last(recovery_last),
    .recovery_venue(recovery_venue),
    .recovery_data(recovery_data),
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
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .partition_rst_n(partition_rst_n),
    .win_valid(win_valid),
    .win_kind(win_kind),
    .win_venue(win_venue),
    .win_record(win_record),
    .win_credit(win_credit),
    .rcv_valid(rcv_valid),
    .rcv_last(rcv_last),
    .rcv_venue(rcv_venue),
    .rcv_data(rcv_data),
    .rcv_credit(rcv_credit),
    .lat_valid(lat_valid),
    .lat_venue(lat_venue),
    .lat_data(lat_data),
    .lat_credit(lat_credit),
    .time_valid(time_valid),
    .time_now(time_now),
    .nw_ring_in_valid(ring_in_valid_part[0]),
    .nw_ring_in_data(ring_in_data_part[47:0]),
    .nw_ring_out_valid(ring_out_valid_part[0]),
    .nw_ring_out_data(ring_out_data_part[47:0]),
    .ne_ring_in_valid(ring_in_valid_part[1]),
    .ne_ring_in_data(ring_in_data_part[95:48]),
    .se_ring_out_valid(ring_out_valid_part[3]),
    .se_ring_out_data(ring_out_data_part[191:144]),
    .event_dup(event_dup),
    .event_gap(event_gap),
    .event_late(event_late),
    .event_drop(event_drop)
  );

endmodule
