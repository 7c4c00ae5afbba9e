// Cipher links of a slice. Requests leave through a skid buffer. Responses
// enter through one register and are never refused, because the keystream
// buffer has reserved a place for each one before its request left.
module mae_cipher_if (
  input  wire         clk,
  input  wire         reset,

  // requests from the keystream buffer
  input  wire         request_valid,
  output wire         request_ready,
  input  wire         request_kind,
  input  wire [2:0]   request_key,
  input  wire [25:0]  request_addr,
  input  wire [69:0]  request_counter,

  // responses to the keystream buffer
  output reg          response_valid,
  output wire [255:0] response_keystream,
  output wire [63:0]  response_pad,

  // cipher request port
  output wire         cph_req_valid,
  input  wire         cph_req_ready,
  output wire         cph_req_kind,
  output wire [2:0]   cph_req_key,
  output wire         cph_req_epoch,
  output wire [25:0]  cph_req_addr,
  output wire [69:0]  cph_req_counter,

  // cipher response port
  input  wire         cph_rsp_valid,
  output reg          cph_rsp_ready,
  input  wire [255:0] cph_rsp_keystream,
  input  wire [63:0]  cph_rsp_pad
);

  // The stage's next valid and second place are not used.
  /* verilator lint_off UNUSEDSIGNAL */
  wire request_next;
  wire request_skid_valid;
  wire [99:0] request_skid;
  /* verilator lint_on UNUSEDSIGNAL */

  // request skid buffer
  mae_skid_buffer #(
    .WIDTH (100)
  ) u_request (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (request_valid),
    .in_ready  (request_ready),
    .in_data   ({request_kind, request_key, request_addr, request_counter}),
    .out_valid (cph_req_valid),
    .out_ready (cph_req_ready),
    .out_data  ({cph_req_kind, cph_req_key, cph_req_addr, cph_req_counter}),
    .out_valid_next (request_next),
    .skid_valid (request_skid_valid),
    .skid_data  (request_skid)
  );

  // The epoch belongs to the re-key revision and is 0 here.
  assign cph_req_epoch = 1'b0;

  // response register
  always @(posedge clk) begin
    if (reset) begin
      cph_rsp_ready <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      cph_rsp_ready <= 1'b1;
      response_valid <= cph_rsp_valid & cph_rsp_ready;
    end
  end

  // Data is taken every cycle without an enable, and used only with its valid.
  // It is held inverted, since the flops drive their loads from an inverting
  // output.
  reg [319:0] response_inverted;
  always @(posedge clk) begin
    response_inverted <= ~{cph_rsp_pad, cph_rsp_keystream};
  end
  assign {response_pad, response_keystream} = ~response_inverted;

endmodule
