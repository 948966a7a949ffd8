module ctr_leaf_slots (
  input        clk,
  input        rst_n,
  input  [7:0] lookup_slot,
  output       lookup_valid,
  output       lookup_mark,
  output       lookup_tag,
  input  [15:0] head_row,
  input  [15:0] head_column,
  output       head_valid,
  output       head_tag,
  input  [7:0] stage_slot,
  input        stage_set_valid,
  input        stage_clear_mark,
  input  [7:0] passed_slot,
  input        passed,
  input        passed_alias,
  input        mark_request,
  input  [8:0] mark_number,
  input        jump_set_mark,
  input  [7:0] jump_low,
  input  [8:0] jump_high,
  input        jump_all
);

  reg  [255:0] valid_q;
  reg  [255:0] mark_q;
  reg  [255:0] tag_q;
  reg  [255:0] valid_next;
  reg  [255:0] mark_next;
  reg  [255:0] tag_next;

  reg  [15:0]  stage_row;
  reg  [15:0]  stage_column;
  reg  [15:0]  passed_row;
  reg  [15:0]  passed_column;
  reg  [15:0]  request_row;
  reg  [15:0]  request_column;
  reg  [15:0]  low_row_above;
  reg  [15:0]  low_row_equal;
  reg  [15:0]  low_column_at;
  reg  [15:0]  high_row_above;
  reg  [15:0]  high_row_equal;
  reg  [15:0]  high_column_at;

  reg  [15:0]  set_row;
  reg  [15:0]  clear_row;
  reg  [15:0]  clear_column;
  reg  [15:0]  unmark_stage_row;
  reg  [15:0]  unmark_stage_column;
  reg  [15:0]  unmark_passed_row;
  reg  [15:0]  mark_row;
  reg  [15:0]  range_row_above;
  reg  [15:0]  range_row_equal;
  reg  [15:0]  range_column_at;
  reg  [15:0]  tag_row_above;
  reg  [15:0]  tag_row_equal;
  reg  [15:0]  tag_column_at;

  integer k;
  integer i;

  // lookups
  // one decode per index feeds and-or trees, which is smaller than a multiplexer per array. the
  // head comes already decoded.
  reg  [15:0]  lookup_row;
  reg  [15:0]  lookup_column;
  reg  [255:0] lookup_select;
  reg  [255:0] head_select;

  always @(*) begin
    for (k = 0; k < 16; k = k + 1) begin
      lookup_row[k] = lookup_slot[7:4] == k[3:0];
      lookup_column[k] = lookup_slot[3:0] == k[3:0];
    end
    for (i = 0; i < 256; i = i + 1) begin
      lookup_select[i] = lookup_row[i / 16] & lookup_column[i % 16];
      head_select[i] = head_row[i / 16] & head_column[i % 16];
    end
  end

  assign lookup_valid = |(valid_q & lookup_select);
  assign lookup_mark = |(mark_q & lookup_select);
  assign lookup_tag = |(tag_q & lookup_select);
  assign head_valid = |(valid_q & head_select);
  assign head_tag = |(tag_q & head_select);

  // row and column decodes
  always @(*) begin
    for (k = 0; k < 16; k = k + 1) begin
      stage_row[k] = stage_slot[7:4] == k[3:0];
      stage_column[k] = stage_slot[3:0] == k[3:0];
      passed_row[k] = passed_slot[7:4] == k[3:0];
      passed_column[k] = passed_slot[3:0] == k[3:0];
      request_row[k] = mark_number[7:4] == k[3:0];
      request_column[k] = mark_number[3:0] == k[3:0];
      low_row_above[k] = k[3:0] > jump_low[7:4];
      low_row_equal[k] = k[3:0] == jump_low[7:4];
      low_column_at[k] = k[3:0] >= jump_low[3:0];
      high_row_above[k] = k[3:0] > jump_high[7:4];
      high_row_equal[k] = k[3:0] == jump_high[7:4];
      high_column_at[k] = k[3:0] >= jump_high[3:0];
    end
  end

  // the reset clears every slot through the clear decodes instead of a gate in each slot
  always @(*) begin
    set_row = {16{rst_n & stage_set_valid}} & stage_row;
    clear_row = {16{~rst_n}} | ({16{passed}} & passed_row);
    clear_column = {16{~rst_n}} | passed_column;
    unmark_stage_row = {16{~rst_n}} | ({16{stage_clear_mark}} & stage_row);
    unmark_stage_column = {16{~rst_n}} | stage_column;
    unmark_passed_row = {16{passed_alias}} & passed_row;
    mark_row = {16{rst_n & mark_request}} & request_row;
  end

  // jump range
  // slot i is in the range when (i >= low) and (i >= high) differ, or agree when the range wraps,
  // and every slot is when the skip covers 256 numbers or more. the tag of slot i is bit 8 of the
  // high end, inverted at or above the high slot, since those numbers lie below the last multiple
  // of 256. the wrap, the tag bit and the enable are folded into the two thermometers, so a slot
  // needs only two and-or gates and an exclusive or.
  wire wraps = jump_high[7:0] < jump_low;
  wire jump_enable = rst_n & jump_set_mark;
  wire range_invert = jump_high[8] ^ wraps;

  always @(*) begin
    tag_row_above = 16'd0;
    tag_row_equal = 16'd0;
    tag_column_at = 16'd0;
    range_row_above = 16'd0;
    range_row_equal = 16'd0;
    range_column_at = 16'd0;
    if (jump_enable) begin
      tag_row_above = jump_high[8] ? ~(high_row_above | high_row_equal) : high_row_above;
      tag_row_equal = high_row_equal;
      tag_column_at = jump_high[8] ? ~high_column_at : high_column_at;
      if (jump_all) begin
        range_row_above = jump_high[8] ? high_row_above : ~(high_row_above | high_row_equal);
        range_row_equal = high_row_equal;
        range_column_at = jump_high[8] ? high_column_at : ~high_column_at;
      end else begin
        range_row_above = range_invert ? ~(low_row_above | low_row_equal) : low_row_above;
        range_row_equal = low_row_equal;
        range_column_at = range_invert ? ~low_column_at : low_column_at;
      end
    end
  end

  reg low_term;
  reg jump_tag;
  reg set_jump;
  reg set_mark;
  reg unmark;

  // slot updates
  // a mark names its number only by slot and bit 8, so it is cleared when the head passes the
  // number 512 above it (passed_alias). a copy of that number would otherwise read as late.
  always @(*) begin
    for (i = 0; i < 256; i = i + 1) begin
      low_term = range_row_above[i / 16] | (range_row_equal[i / 16] & range_column_at[i % 16]);
      jump_tag = tag_row_above[i / 16] | (tag_row_equal[i / 16] & tag_column_at[i % 16]);
      set_jump = low_term ^ jump_tag;
      set_mark = mark_row[i / 16] & request_column[i % 16];
      unmark = (unmark_stage_row[i / 16] & unmark_stage_column[i % 16]) | (unmark_passed_row[i / 16] & passed_column[i % 16]);

      valid_next[i] = (set_row[i / 16] & stage_column[i % 16]) | (valid_q[i] & ~(clear_row[i / 16] & clear_column[i % 16]));
      mark_next[i] = set_mark | set_jump | (mark_q[i] & ~unmark);
      if (set_mark) begin
        tag_next[i] = mark_number[8];
      end else if (set_jump) begin
        tag_next[i] = jump_tag;
      end else begin
        tag_next[i] = tag_q[i];
      end
    end
  end

  always @(posedge clk) begin
    valid_q <= valid_next;
    mark_q <= mark_next;
    tag_q <= tag_next;
  end

endmodule
