module ctr_partition #(
  parameter VENUES = 4
) (
  input clk,
  input rst_n,
  input scan_enable,
  input test_mode,
  input [7:0] scan_in,
  output [7:0] scan_out,

  input [3:0] feed_a_valid,
  input [3:0] feed_a_last,
  input [255:0] feed_a_data,
  input [3:0] feed_b_valid,
  input [3:0] feed_b_last,
  input [255:0] feed_b_data,

  output win_valid,
  output [1:0] win_kind,
  output [1:0] win_venue,
  output [127:0] win_record,
  input win_credit,

  input rcv_valid,
  input rcv_last,
  input [1:0] rcv_venue,
  input [63:0] rcv_data,
  output rcv_credit,

  output lat_valid,
  output [1:0] lat_venue,
  output [127:0] lat_data,
  input lat_credit,

  input time_valid,
  input [47:0] time_now,

  input ring_in_valid,
  input [47:0] ring_in_data,
  output ring_out_valid,
  output [47:0] ring_out_data,

  output [3:0] event_dup,
  output [3:0] event_gap,
  output [3:0] event_late,
  output [11:0] event_drop
);

  // chains are stitched after synthesis
  assign scan_out = 8'd0;

  // local reset
  wire [3:0] rst_n_leaf;
  wire rst_n_core;

  ctr_part_reset #(.VENUES(VENUES)) u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .rst_n_leaf(rst_n_leaf),
    .rst_n_core(rst_n_core)
  );

  // time register
  reg time_valid_reg;
  reg [47:0] time_now_reg;

  always @(posedge clk) begin
    if (!rst_n_core) begin
      time_valid_reg <= 1'b0;
    end else begin
      time_valid_reg <= time_valid;
    end
  end

  always @(posedge clk) begin
    time_now_reg <= time_now;
  end

  // leaf connections
  wire [7:0] offer_kind;
  wire [511:0] offer_record;
  wire [3:0] offer_pop;
  wire [3:0] late_valid;
  wire [511:0] late_record;
  wire [3:0] late_take;
  wire [3:0] leaf_rcv_valid;
  wire [127:0] leaf_rcv_record;
  wire [3:0] leaf_rcv_ready;
  wire [63:0] bound;
  wire [63:0] gap_wait;
  wire [127:0] status_head;
  wire [3:0] status_head_set;
  wire [3:0] status_gap_open;
  wire [3:0] status_waiting;
  wire [127:0] status_floor;
  wire [3:0] leaf_dup;
  wire [3:0] leaf_gap;
  wire [3:0] leaf_late;
  wire [11:0] leaf_drop;

  // venue leaves
  ctr_venue_leaf u_leaf_0 (
    .clk(clk),
    .rst_n(rst_n_leaf[0]),
    .scan_enable(scan_enable),
    .a_valid(feed_a_valid[0]),
    .a_last(feed_a_last[0]),
    .a_data(feed_a_data[63:0]),
    .b_valid(feed_b_valid[0]),
    .b_last(feed_b_last[0]),
    .b_data(feed_b_data[63:0]),
    .rcv_valid(leaf_rcv_valid[0]),
    .rcv_record(leaf_rcv_record),
    .rcv_ready(leaf_rcv_ready[0]),
    .time_valid(time_valid_reg),
    .time_now(time_now_reg),
    .bound(bound[15:0]),
    .gap_wait(gap_wait[15:0]),
    .status_head(status_head[31:0]),
    .status_head_set(status_head_set[0]),
    .status_gap_open(status_gap_open[0]),
    .status_waiting(status_waiting[0]),
    .status_floor(status_floor[31:0]),
    .offer_kind(offer_kind[1:0]),
    .offer_record(offer_record[127:0]),
    .offer_pop(offer_pop[0]),
    .late_valid(late_valid[0]),
    .late_record(late_record[127:0]),
    .late_take(late_take[0]),
    .event_dup(leaf_dup[0]),
    .event_gap(leaf_gap[0]),
    .event_late(leaf_late[0]),
    .event_drop(leaf_drop[2:0])
  );

  ctr_venue_leaf u_leaf_1 (
    .clk(clk),
    .rst_n(rst_n_leaf[1]),
    .scan_enable(scan_enable),
    .a_valid(feed_a_valid[1]),
    .a_last(feed_a_last[1]),
    .a_data(feed_a_data[127:64]),
    .b_valid(feed_b_valid[1]),
    .b_last(feed_b_last[1]),
    .b_data(feed_b_data[127:64]),
    .rcv_valid(leaf_rcv_valid[1]),
    .rcv_record(leaf_rcv_record),
    .rcv_ready(leaf_rcv_ready[1]),
    .time_valid(time_valid_reg),
    .time_now(time_now_reg),
    .bound(bound[31:16]),
    .gap_wait(gap_wait[31:16]),
    .status_head(status_head[63:32]),
    .status_head_set(status_head_set[1]),
    .status_gap_open(status_gap_open[1]),
    .status_waiting(status_waiting[1]),
    .status_floor(status_floor[63:32]),
    .offer_kind(offer_kind[3:2]),
    .offer_record(offer_record[255:128]),
    .offer_pop(offer_pop[1]),
    .late_valid(late_valid[1]),
    .late_record(late_record[255:128]),
    .late_take(late_take[1]),
    .event_dup(leaf_dup[1]),
    .event_gap(leaf_gap[1]),
    .event_late(leaf_late[1]),
    .event_drop(leaf_drop[5:3])
  );

  ctr_venue_leaf u_leaf_2 (
    .clk(clk),
    .rst_n(rst_n_leaf[2]),
    .scan_enable(scan_enable),
    .a_valid(feed_a_valid[2]),
    .a_last(feed_a_last[2]),
    .a_data(feed_a_data[191:128]),
    .b_valid(feed_b_valid[2]),
    .b_last(feed_b_last[2]),
    .b_data(feed_b_data[191:128]),
    .rcv_valid(leaf_rcv_valid[2]),
    .rcv_record(leaf_rcv_record),
    .rcv_ready(leaf_rcv_ready[2]),
    .time_valid(time_valid_reg),
    .time_now(time_now_reg),
    .bound(bound[47:32]),
    .gap_wait(gap_wait[47:32]),
    .status_head(status_head[95:64]),
    .status_head_set(status_head_set[2]),
    .status_gap_open(status_gap_open[2]),
    .status_waiting(status_waiting[2]),
    .status_floor(status_floor[95:64]),
    .offer_kind(offer_kind[5:4]),
    .offer_record(offer_record[383:256]),
    .offer_pop(offer_pop[2]),
    .late_valid(late_valid[2]),
    .late_record(late_record[383:256]),
    .late_take(late_take[2]),
    .event_dup(leaf_dup[2]),
    .event_gap(leaf_gap[2]),
    .event_late(leaf_late[2]),
    .event_drop(leaf_drop[8:6])
  );

  generate
    if (VENUES > 3) begin : leaf_3
      ctr_venue_leaf u_leaf_3 (
        .clk(clk),
        .rst_n(rst_n_leaf[3]),
        .scan_enable(scan_enable),
        .a_valid(feed_a_valid[3]),
        .a_last(feed_a_last[3]),
        .a_data(feed_a_data[255:192]),
        .b_valid(feed_b_valid[3]),
        .b_last(feed_b_last[3]),
        .b_data(feed_b_data[255:192]),
        .rcv_valid(leaf_rcv_valid[3]),
        .rcv_record(leaf_rcv_record),
        .rcv_ready(leaf_rcv_ready[3]),
        .time_valid(time_valid_reg),
        .time_now(time_now_reg),
        .bound(bound[63:48]),
        .gap_wait(gap_wait[63:48]),
        .status_head(status_head[127:96]),
        .status_head_set(status_head_set[3]),
        .status_gap_open(status_gap_open[3]),
        .status_waiting(status_waiting[3]),
        .status_floor(status_floor[127:96]),
        .offer_kind(offer_kind[7:6]),
        .offer_record(offer_record[511:384]),
        .offer_pop(offer_pop[3]),
        .late_valid(late_valid[3]),
        .late_record(late_record[511:384]),
        .late_take(late_take[3]),
        .event_dup(leaf_dup[3]),
        .event_gap(leaf_gap[3]),
        .event_late(leaf_late[3]),
        .event_drop(leaf_drop[11:9])
      );
    end else begin : no_leaf_3
      // an absent venue holds its node open with a watermark at the top key
      assign offer_kind[7:6] = 2'd0;
      assign offer_record[511:384] = {48'hffff_ffff_ffff, 80'd0};
      assign leaf_rcv_ready[3] = 1'b0;
      assign late_valid[3] = 1'b0;
      assign late_record[511:384] = 128'd0;
      assign status_head[127:96] = 32'd0;
      assign status_head_set[3] = 1'b0;
      assign status_gap_open[3] = 1'b0;
      assign status_waiting[3] = 1'b0;
      assign status_floor[127:96] = 32'd0;
      assign leaf_dup[3] = 1'b0;
      assign leaf_gap[3] = 1'b0;
      assign leaf_late[3] = 1'b0;
      assign leaf_drop[11:9] = 3'd0;
    end
  endgenerate

  // merge tree levels 1 and 2
  wire [1:0] level1_0_kind;
  wire [1:0] level1_0_venue;
  wire [127:0] level1_0_record;
  wire level1_0_pop;
  wire [1:0] level1_1_kind;
  wire [1:0] level1_1_venue;
  wire [127:0] level1_1_record;
  wire level1_1_pop;
  wire [1:0] level2_kind;
  wire [1:0] level2_venue;
  wire [127:0] level2_record;
  wire level2_pop;

  ctr_tree_node #(.VENUE_WIDTH(2)) u_level1_0 (
    .clk(clk),
    .rst_n(rst_n_core),
    .a_kind(offer_kind[1:0]),
    .a_venue(2'd0),
    .a_record(offer_record[127:0]),
    .a_pop(offer_pop[0]),
    .b_kind(offer_kind[3:2]),
    .b_venue(2'd1),
    .b_record(offer_record[255:128]),
    .b_pop(offer_pop[1]),
    .head_kind(level1_0_kind),
    .head_venue(level1_0_venue),
    .head_record(level1_0_record),
    .head_pop(level1_0_pop)
  );

  ctr_tree_node #(.VENUE_WIDTH(2)) u_level1_1 (
    .clk(clk),
    .rst_n(rst_n_core),
    .a_kind(offer_kind[5:4]),
    .a_venue(2'd2),
    .a_record(offer_record[383:256]),
    .a_pop(offer_pop[2]),
    .b_kind(offer_kind[7:6]),
    .b_venue(2'd3),
    .b_record(offer_record[511:384]),
    .b_pop(offer_pop[3]),
    .head_kind(level1_1_kind),
    .head_venue(level1_1_venue),
    .head_record(level1_1_record),
    .head_pop(level1_1_pop)
  );

  ctr_tree_node #(.VENUE_WIDTH(2)) u_level2 (
    .clk(clk),
    .rst_n(rst_n_core),
    .a_kind(level1_0_kind),
    .a_venue(level1_0_venue),
    .a_record(level1_0_record),
    .a_pop(level1_0_pop),
    .b_kind(level1_1_kind),
    .b_venue(level1_1_venue),
    .b_record(level1_1_record),
    .b_pop(level1_1_pop),
    .head_kind(level2_kind),
    .head_venue(level2_venue),
    .head_record(level2_record),
    .head_pop(level2_pop)
  );

  // winner register
  ctr_part_crossing u_crossing (
    .clk(clk),
    .rst_n(rst_n_core),
    .head_kind(level2_kind),
    .head_venue(level2_venue),
    .head_record(level2_record),
    .head_pop(level2_pop),
    .win_valid(win_valid),
    .win_kind(win_kind),
    .win_venue(win_venue),
    .win_record(win_record),
    .win_credit(win_credit)
  );

  // recovery intake
  wire [3:0] recovery_drop;

  ctr_part_recovery #(.VENUES(VENUES)) u_recovery (
    .clk(clk),
    .rst_n(rst_n_core),
    .scan_enable(scan_enable),
    .rcv_valid(rcv_valid),
    .rcv_last(rcv_last),
    .rcv_venue(rcv_venue),
    .rcv_data(rcv_data),
    .rcv_credit(rcv_credit),
    .leaf_valid(leaf_rcv_valid),
    .leaf_record(leaf_rcv_record),
    .leaf_ready(leaf_rcv_ready),
    .drop(recovery_drop)
  );

  // late stream
  ctr_part_late u_late (
    .clk(clk),
    .rst_n(rst_n_core),
    .late_valid(late_valid),
    .late_record(late_record),
    .late_take(late_take),
    .lat_valid(lat_valid),
    .lat_venue(lat_venue),
    .lat_data(lat_data),
    .lat_credit(lat_credit)
  );

  // ring stop and venue registers
  ctr_part_ring #(.VENUES(VENUES)) u_ring (
    .clk(clk),
    .rst_n(rst_n_core),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .status_head(status_head),
    .status_head_set(status_head_set),
    .status_gap_open(status_gap_open),
    .status_waiting(status_waiting),
    .status_floor(status_floor),
    .bound(bound),
    .gap_wait(gap_wait)
  );

  // event registers
  ctr_part_events u_events (
    .clk(clk),
    .rst_n(rst_n_core),
    .leaf_dup(leaf_dup),
    .leaf_gap(leaf_gap),
    .leaf_late(leaf_late),
    .leaf_drop(leaf_drop),
    .recovery_drop(recovery_drop),
    .event_dup(event_dup),
    .event_gap(event_gap),
    .event_late(event_late),
    .event_drop(event_drop)
  );

endmodule
