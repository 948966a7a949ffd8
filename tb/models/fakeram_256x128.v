// behavioural model of the kit SRAM macro, used by every simulation of the project.
// a write overwrites the word (the kit's own model ORs it into the old contents), and the
// read port drives X in any cycle without an access, so a stale read is caught as unknown.
module fakeram_256x128 (
  output reg [127:0] rd_out,
  input [7:0] addr_in,
  input we_in,
  input [127:0] wd_in,
  input clk,
  input ce_in
);

  reg [127:0] mem [0:255];
  reg read_before = 1'b0;
  reg [7:0] address_before;

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
        rd_out <= {128{1'bx}};
      end else begin
        rd_out <= mem[addr_in];
      end
    end else begin
      rd_out <= {128{1'bx}};
    end
  end

  // repeated read
  // read data is used only in the cycle after the read, so reading the same word again at the
  // next edge brings nothing new and only spends an access. the macro has no reset, so this is
  // checked from the first edge; the leaf makes no such read even before its reset.
  always @(posedge clk) begin
    if (ce_in && !we_in && read_before && addr_in == address_before)
      $error("fakeram_256x128: word %0d read again at the next edge, with no write between", addr_in);
    read_before <= ce_in && !we_in;
    address_before <= addr_in;
  end

endmodule
