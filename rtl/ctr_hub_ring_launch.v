module ctr_hub_ring_launch (
  input clk,
  input rst_n,

  input request,
  input [47:0] request_data,
  output reg acknowledge,
  output reg [47:0] response_data,
  output reg core_in_reset,

  output reg launch_valid,
  output reg [47:0] launch_data,
  input return_valid,
  input [47:0] return_data
);

  localparam OP_READ = 3'd1;
  localparam OP_WRITE = 3'd2;
  localparam OP_ERROR = 3'd7;

  wire request_sync;

  ctr_sync u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .data_in(request),
    .data_out(request_sync)
  );

  // The request synchronizer reads low in reset, so the launch is armed only by a low request after it
  // has refilled. A request still raised from before a core reset then does not run again.
  reg [1:0] refilled;
  reg armed;
  reg busy;

  wire start = request_sync && armed && !busy;
  wire finish = busy && return_valid;

  // a packet that comes back still a request found no stop
  wire [2:0] return_op = return_data[47:45];
  wire unanswered = (return_op == OP_READ) || (return_op == OP_WRITE);
  wire [2:0] response_op = unanswered ? OP_ERROR : return_op;

  always @(posedge clk) begin
    if (!rst_n) begin
      core_in_reset <= 1'b1;
      refilled <= 2'b00;
      armed <= 1'b0;
      busy <= 1'b0;
      acknowledge <= 1'b0;
      launch_valid <= 1'b0;
    end else begin
      core_in_reset <= 1'b0;
      refilled <= {refilled[0], 1'b1};
      launch_valid <= start;
      if (start) begin
        armed <= 1'b0;
      end else if (!request_sync && refilled[1]) begin
        armed <= 1'b1;
      end
      if (start) begin
        busy <= 1'b1;
      end else if (finish) begin
        busy <= 1'b0;
      end
      if (finish && request_sync) begin
        acknowledge <= 1'b1;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // sampled only after the synchronized request rises
  always @(posedge clk) begin
    if (start) begin
      launch_data <= request_data;
    end
  end

  // hub end of the se ring port, with stop and address restored from the request
  always @(posedge clk) begin
    if (finish) begin
      response_data <= {response_op, launch_data[44:32], return_data[31:0]};
    end
  end

endmodule
