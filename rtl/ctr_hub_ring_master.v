module ctr_hub_ring_master (
  input ring_clk,
  input rst_n,

  input ring_in_valid,
  input [47:0] ring_in_data,
  output reg ring_out_valid,
  output reg [47:0] ring_out_data,

  output reg request,
  output reg [47:0] request_data,
  input acknowledge,
  input [47:0] response_data,
  input core_in_reset,
  input core_rst_n
);

  localparam OP_ERROR = 3'd7;

  // port register
  // The port register has no reset and no logic in front of it, because a simulator may otherwise take a
  // packet and its valid bit on different edges when the driver changes them on the clock edge.
  reg port_valid;
  reg [47:0] port_data;

  always @(posedge ring_clk) begin
    port_valid <= ring_in_valid;
    port_data <= ring_in_data;
  end

  // port ignored in the first edge after the reset
  reg opened;

  always @(posedge ring_clk) begin
    if (!rst_n) begin
      opened <= 1'b0;
    end else begin
      opened <= 1'b1;
    end
  end

  wire taken = port_valid && opened;

  // from clk
  wire acknowledge_sync;
  wire core_in_reset_sync;

  ctr_sync u_acknowledge_sync (
    .clk(ring_clk),
    .rst_n(rst_n),
    .data_in(acknowledge),
    .data_out(acknowledge_sync)
  );

  ctr_sync u_core_sync (
    .clk(ring_clk),
    .rst_n(rst_n),
    .data_in(core_in_reset),
    .data_out(core_in_reset_sync)
  );

  // The response waits until the acknowledge has fallen and one more edge has passed, because the
  // acknowledge and the core reset cross in separate synchronizers. A core reset seen until then gives an error.
  reg closing;
  reg settling;

  always @(posedge ring_clk) begin
    if (!rst_n) begin
      request <= 1'b0;
      closing <= 1'b0;
      settling <= 1'b0;
      ring_out_valid <= 1'b0;
      ring_out_data <= 48'd0;
    end else begin
      ring_out_valid <= 1'b0;
      if (request) begin
        if (core_in_reset_sync) begin
          request <= 1'b0;
          ring_out_valid <= 1'b1;
          ring_out_data <= {OP_ERROR, request_data[44:0]};
        end else if (acknowledge_sync) begin
          request <= 1'b0;
          closing <= 1'b1;
          ring_out_data <= response_data;
        end
      end else if (closing) begin
        if (core_in_reset_sync) begin
          closing <= 1'b0;
          ring_out_valid <= 1'b1;
          ring_out_data <= {OP_ERROR, request_data[44:0]};
        end else if (!acknowledge_sync) begin
          closing <= 1'b0;
          settling <= 1'b1;
        end
      end else if (settling) begin
        // core_rst_n falls as soon as rst_n asserts, up to three edges before core_in_reset is seen
        // here, so the response due now is an error. It falls at any point of the cycle, so it
        // chooses only the response word and leaves the state to the synchronized levels.
        settling <= 1'b0;
        ring_out_valid <= 1'b1;
        if (core_in_reset_sync || !core_rst_n) begin
          ring_out_data <= {OP_ERROR, request_data[44:0]};
        end
      end else if (taken) begin
        if (core_in_reset_sync) begin
          ring_out_valid <= 1'b1;
          ring_out_data <= {OP_ERROR, port_data[44:0]};
        end else begin
          request <= 1'b1;
        end
      end
    end
  end

  // held stable until the response
  always @(posedge ring_clk) begin
    if (!request && !closing && !settling && taken) begin
      request_data <= port_data;
    end
  end

endmodule
