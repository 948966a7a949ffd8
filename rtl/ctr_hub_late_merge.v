module ctr_hub_late_merge (
  input clk,
  input rst_n,
  input scan_enable,

  input [3:0] lat_valid,
  input [7:0] lat_venue,
  input [511:0] lat_data,
  output reg [3:0] lat_credit,

  output reg late_valid,
  output reg late_last,
  output reg [3:0] late_venue,
  output reg [63:0] late_data,
  input late_ready
);

  localparam ENTRY_WIDTH = 132;
  localparam ROWS = 12;

  // capture registers
  reg [3:0] capture_valid;
  reg [7:0] capture_venue;
  reg [511:0] capture_data;

  always @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 4'd0;
    end else begin
      capture_valid <= lat_valid;
    end
  end

  always @(posedge clk) begin
    capture_venue <= lat_venue;
    capture_data <= lat_data;
  end

  // queue pointers, as row and bank of entry 4 x row + bank
  reg [3:0] tail_row;
  reg [1:0] tail_bank;
  reg [3:0] head_row;
  reg [1:0] head_bank;
  reg [3:0] next_row;
  reg [1:0] next_bank;
  reg [5:0] occupied;
  reg popped;

  // rotation onto the tail
  // The captured records take consecutive entries from the tail, in partition order, so the
  // entries fall in different banks and each bank is written from one partition at most.
  wire [2:0] ahead_1 = {2'd0, capture_valid[0]};
  wire [2:0] ahead_2 = ahead_1 + {2'd0, capture_valid[1]};
  wire [2:0] ahead_3 = ahead_2 + {2'd0, capture_valid[2]};
  wire [2:0] written = ahead_3 + {2'd0, capture_valid[3]};
  wire [1:0] bank_0 = tail_bank;
  wire [1:0] bank_1 = tail_bank + ahead_1[1:0];
  wire [1:0] bank_2 = tail_bank + ahead_2[1:0];
  wire [1:0] bank_3 = tail_bank + ahead_3[1:0];

  reg [3:0] bank_write;
  reg [4*ENTRY_WIDTH-1:0] bank_data;
  integer bank;

  always @(*) begin
    bank_write = 4'd0;
    bank_data = {4*ENTRY_WIDTH{1'b0}};
    for (bank = 0; bank < 4; bank = bank + 1) begin
      if (capture_valid[0] && (bank_0 == bank[1:0])) begin
        bank_write[bank] = 1'b1;
        bank_data[bank*ENTRY_WIDTH +: ENTRY_WIDTH] = bank_data[bank*ENTRY_WIDTH +: ENTRY_WIDTH]
          | {2'd0, capture_venue[1:0], capture_data[127:0]};
      end
      if (capture_valid[1] && (bank_1 == bank[1:0])) begin
        bank_write[bank] = 1'b1;
        bank_data[bank*ENTRY_WIDTH +: ENTRY_WIDTH] = bank_data[bank*ENTRY_WIDTH +: ENTRY_WIDTH]
          | {2'd1, capture_venue[3:2], capture_data[255:128]};
      end
      if (capture_valid[2] && (bank_2 == bank[1:0])) begin
        bank_write[bank] = 1'b1;
        bank_data[bank*ENTRY_WIDTH +: ENTRY_WIDTH] = bank_data[bank*ENTRY_WIDTH +: ENTRY_WIDTH]
          | {2'd2, capture_venue[5:4], capture_data[383:256]};
      end
      if (capture_valid[3] && (bank_3 == bank[1:0])) begin
        bank_write[bank] = 1'b1;
        bank_data[bank*ENTRY_WIDTH +: ENTRY_WIDTH] = bank_data[bank*ENTRY_WIDTH +: ENTRY_WIDTH]
          | {2'd3, capture_venue[7:6], capture_data[511:384]};
      end
    end
  end

  // a bank below the tail's takes its entry in the next row
  wire [3:0] tail_row_next = (tail_row == ROWS - 1) ? 4'd0 : tail_row + 4'd1;
  wire [2:0] tail_sum = {1'b0, tail_bank} + written;

  // read pointer
  // A pop reaches the head pointer and the count one cycle late through popped, and the first
  // beat of the next record is read at the entry after the head meanwhile.
  wire [3:0] read_row = popped ? next_row : head_row;
  wire [1:0] read_bank = popped ? next_bank : head_bank;
  wire [3:0] after_row = (next_bank == 2'd3) ? ((next_row == ROWS - 1) ? 4'd0 : next_row + 4'd1) : next_row;

  // queue array
  // The array is a register file left out of the scan chains. It has no reset, so its gates are
  // not forced on in reset, and an entry is read only after it has been written.
  wire [4*ROWS*ENTRY_WIDTH-1:0] entries;

  genvar bank_index;
  genvar row_index;
  generate
    for (bank_index = 0; bank_index < 4; bank_index = bank_index + 1) begin : queue_bank
      wire [3:0] write_row = (bank_index < tail_bank) ? tail_row_next : tail_row;

      for (row_index = 0; row_index < ROWS; row_index = row_index + 1) begin : queue_row
        reg [ENTRY_WIDTH-1:0] queue_data;
        wire entry_clk;

        ctr_clock_gate u_gate (
          .clk(clk),
          .enable(bank_write[bank_index] && (write_row == row_index)),
          .force_on(1'b0),
          .scan_enable(scan_enable),
          .gated_clk(entry_clk)
        );

        always @(posedge entry_clk) begin
          queue_data <= bank_data[bank_index*ENTRY_WIDTH +: ENTRY_WIDTH];
        end

        assign entries[(4*row_index+bank_index)*ENTRY_WIDTH +: ENTRY_WIDTH] = queue_data;
      end
    end
  endgenerate

  // read selection
  // The entry is picked by a decoded select and an OR of the masked entries, which maps to fewer
  // cells than a 48-way multiplexer tree.
  wire [47:0] read_select = 48'd1 << {read_row, read_bank};
  reg [ENTRY_WIDTH-1:0] head_entry;
  integer entry;

  always @(*) begin
    head_entry = {ENTRY_WIDTH{1'b0}};
    for (entry = 0; entry < 4 * ROWS; entry = entry + 1) begin
      head_entry = head_entry | ({ENTRY_WIDTH{read_select[entry]}} & entries[entry*ENTRY_WIDTH +: ENTRY_WIDTH]);
    end
  end

  // late beat selection
  reg second;
  wire first_ready = popped ? (occupied > 6'd1) : (occupied != 6'd0);
  wire chosen_valid = second || first_ready;
  wire load = !late_valid || late_ready;
  wire take = load && chosen_valid;

  // pointers and occupancy
  always @(posedge clk) begin
    if (!rst_n) begin
      tail_row <= 4'd0;
      tail_bank <= 2'd0;
      head_row <= 4'd0;
      head_bank <= 2'd0;
      next_row <= 4'd0;
      next_bank <= 2'd1;
      occupied <= 6'd0;
      popped <= 1'b0;
      second <= 1'b0;
    end else begin
      tail_bank <= tail_sum[1:0];
      if (tail_sum[2]) begin
        tail_row <= tail_row_next;
      end
      if (popped) begin
        head_row <= next_row;
        head_bank <= next_bank;
        next_row <= after_row;
        next_bank <= next_bank + 2'd1;
      end
      occupied <= occupied + {3'd0, written} - {5'd0, popped};
      popped <= take && second;
      if (take) begin
        second <= !second;
      end
    end
  end

  // late credits
  // The free count is 48 less the occupied entries, the credits that the partitions hold or have
  // in flight, and the records on their way to the queue. A written record owes its partition a
  // credit, which is returned while the count is above zero. When the count is short, the owed
  // partitions are served round robin from turn.
  reg [5:0] free;
  reg [1:0] turn;
  reg [11:0] owed;
  reg [3:0] grant;
  reg [1:0] next_turn;
  reg [2:0] granted;
  reg [2:0] ahead;
  reg [1:0] part;
  reg denied;
  integer step;

  wire [3:0] request = capture_valid | {owed[11:9] != 3'd0, owed[8:6] != 3'd0, owed[5:3] != 3'd0,
    owed[2:0] != 3'd0};

  always @(*) begin
    grant = 4'd0;
    granted = 3'd0;
    ahead = 3'd0;
    next_turn = turn;
    denied = 1'b0;
    for (step = 0; step < 4; step = step + 1) begin
      part = turn + step[1:0];
      if (request[part]) begin
        if ({3'd0, ahead} < free) begin
          grant[part] = 1'b1;
          granted = granted + 3'd1;
        end else if (!denied) begin
          denied = 1'b1;
          next_turn = part;
        end
        ahead = ahead + 3'd1;
      end
    end
  end

  genvar owed_part;
  generate
    for (owed_part = 0; owed_part < 4; owed_part = owed_part + 1) begin : owed_count
      always @(posedge clk) begin
        if (!rst_n) begin
          owed[owed_part*3 +: 3] <= 3'd0;
        end else begin
          owed[owed_part*3 +: 3] <= owed[owed_part*3 +: 3] + {2'd0, capture_valid[owed_part]}
            - {2'd0, grant[owed_part]};
        end
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      free <= 6'd32;
      turn <= 2'd0;
      lat_credit <= 4'd0;
    end else begin
      free <= free + {5'd0, popped} - {3'd0, granted};
      turn <= next_turn;
      lat_credit <= grant;
    end
  end

  // late beat register
  // The beat bits sit behind a clock gate enabled by the take, so that late_ready reaches only
  // the gate enable and the valid, second and popped flops.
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
      late_last <= second;
      late_venue <= head_entry[131:128];
      late_data <= second ? head_entry[63:0] : head_entry[127:64];
    end
  end

endmodule
