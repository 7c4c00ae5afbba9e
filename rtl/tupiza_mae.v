// Top level of Tupiza-MAE: six channel slices under a distributed 6x6 crossbar.
// Each L2 port buffers its requests and asks the slice columns for grants; each
// column lands the granted requests above its slice. Responses go the other way
// by request and grant, and the cipher and memory links pass straight through.
module tupiza_mae (
  // test and clock
  input  wire           clk,
  input  wire           rst_n,
  input  wire           scan_en,
  input  wire [55:0]    scan_in,
  output wire [55:0]    scan_out,

  // L2 port 0
  input  wire           l2_0_req_valid,
  output wire           l2_0_req_ready,
  input  wire [1:0]     l2_0_req_op,
  input  wire [7:0]     l2_0_req_id,
  input  wire [2:0]     l2_0_req_slice,
  input  wire [24:0]    l2_0_req_addr,
  input  wire [2:0]     l2_0_req_key,
  input  wire [31:0]    l2_0_req_mask,
  input  wire [255:0]   l2_0_req_data,
  output wire           l2_0_rsp_valid,
  input  wire           l2_0_rsp_ready,
  output wire [7:0]     l2_0_rsp_id,
  output wire [1:0]     l2_0_rsp_status,
  output wire [255:0]   l2_0_rsp_data,

  // L2 port 1
  input  wire           l2_1_req_valid,
  output wire           l2_1_req_ready,
  input  wire [1:0]     l2_1_req_op,
  input  wire [7:0]     l2_1_req_id,
  input  wire [2:0]     l2_1_req_slice,
  input  wire [24:0]    l2_1_req_addr,
  input  wire [2:0]     l2_1_req_key,
  input  wire [31:0]    l2_1_req_mask,
  input  wire [255:0]   l2_1_req_data,
  output wire           l2_1_rsp_valid,
  input  wire           l2_1_rsp_ready,
  output wire [7:0]     l2_1_rsp_id,
  output wire [1:0]     l2_1_rsp_status,
  output wire [255:0]   l2_1_rsp_data,

  // L2 port 2
  input  wire           l2_2_req_valid,
  output wire           l2_2_req_ready,
  input  wire [1:0]     l2_2_req_op,
  input  wire [7:0]     l2_2_req_id,
  input  wire [2:0]     l2_2_req_slice,
  input  wire [24:0]    l2_2_req_addr,
  input  wire [2:0]     l2_2_req_key,
  input  wire [31:0]    l2_2_req_mask,
  input  wire [255:0]   l2_2_req_data,
  output wire           l2_2_rsp_valid,
  input  wire           l2_2_rsp_ready,
  output wire [7:0]     l2_2_rsp_id,
  output wire [1:0]     l2_2_rsp_status,
  output wire [255:0]   l2_2_rsp_data,

  // L2 port 3
  input  wire           l2_3_req_valid,
  output wire           l2_3_req_ready,
  input  wire [1:0]     l2_3_req_op,
  input  wire [7:0]     l2_3_req_id,
  input  wire [2:0]     l2_3_req_slice,
  input  wire [24:0]    l2_3_req_addr,
  input  wire [2:0]     l2_3_req_key,
  input  wire [31:0]    l2_3_req_mask,
  input  wire [255:0]   l2_3_req_data,
  output wire           l2_3_rsp_valid,
  input  wire           l2_3_rsp_ready,
  output wire [7:0]     l2_3_rsp_id,
  output wire [1:0]     l2_3_rsp_status,
  output wire [255:0]   l2_3_rsp_data,

  // L2 port 4
  input  wire           l2_4_req_valid,
  output wire           l2_4_req_ready,
  input  wire [1:0]     l2_4_req_op,
  input  wire [7:0]     l2_4_req_id,
  input  wire [2:0]     l2_4_req_slice,
  input  wire [24:0]    l2_4_req_addr,
  input  wire [2:0]     l2_4_req_key,
  input  wire [31:0]    l2_4_req_mask,
  input  wire [255:0]   l2_4_req_data,
  output wire           l2_4_rsp_valid,
  input  wire           l2_4_rsp_ready,
  output wire [7:0]     l2_4_rsp_id,
  output wire [1:0]     l2_4_rsp_status,
  output wire [255:0]   l2_4_rsp_data,

  // L2 port 5
  input  wire           l2_5_req_valid,
  output wire           l2_5_req_ready,
  input  wire [1:0]     l2_5_req_op,
  input  wire [7:0]     l2_5_req_id,
  input  wire [2:0]     l2_5_req_slice,
  input  wire [24:0]    l2_5_req_addr,
  input  wire [2:0]     l2_5_req_key,
  input  wire [31:0]    l2_5_req_mask,
  input  wire [255:0]   l2_5_req_data,
  output wire           l2_5_rsp_valid,
  input  wire           l2_5_rsp_ready,
  output wire [7:0]     l2_5_rsp_id,
  output wire [1:0]     l2_5_rsp_status,
  output wire [255:0]   l2_5_rsp_data,

  // cipher link 0
  output wire           cph_0_req_valid,
  input  wire           cph_0_req_ready,
  output wire           cph_0_req_kind,
  output wire [2:0]     cph_0_req_key,
  output wire           cph_0_req_epoch,
  output wire [25:0]    cph_0_req_addr,
  output wire [69:0]    cph_0_req_counter,
  input  wire           cph_0_rsp_valid,
  output wire           cph_0_rsp_ready,
  input  wire [255:0]   cph_0_rsp_keystream,
  input  wire [63:0]    cph_0_rsp_pad,

  // memory links 0
  output wire           mc_0_rreq_valid,
  input  wire           mc_0_rreq_ready,
  output wire [25:0]    mc_0_rreq_addr,
  output wire           mc_0_wreq_valid,
  input  wire           mc_0_wreq_ready,
  output wire [25:0]    mc_0_wreq_addr,
  output wire [255:0]   mc_0_wreq_data,
  input  wire           mc_0_rdat_valid,
  output wire           mc_0_rdat_ready,
  input  wire [255:0]   mc_0_rdat_data,
  input  wire           mc_0_rdat_error,
  output wire           mc_0_trreq_valid,
  input  wire           mc_0_trreq_ready,
  output wire [25:0]    mc_0_trreq_addr,
  output wire           mc_0_twreq_valid,
  input  wire           mc_0_twreq_ready,
  output wire [25:0]    mc_0_twreq_addr,
  output wire [255:0]   mc_0_twreq_data,
  input  wire           mc_0_trdat_valid,
  output wire           mc_0_trdat_ready,
  input  wire [255:0]   mc_0_trdat_data,
  input  wire           mc_0_trdat_error,

  // cipher link 1
  output wire           cph_1_req_valid,
  input  wire           cph_1_req_ready,
  output wire           cph_1_req_kind,
  output wire [2:0]     cph_1_req_key,
  output wire           cph_1_req_epoch,
  output wire [25:0]    cph_1_req_addr,
  output wire [69:0]    cph_1_req_counter,
  input  wire           cph_1_rsp_valid,
  output wire           cph_1_rsp_ready,
  input  wire [255:0]   cph_1_rsp_keystream,
  input  wire [63:0]    cph_1_rsp_pad,

  // memory links 1
  output wire           mc_1_rreq_valid,
  input  wire           mc_1_rreq_ready,
  output wire [25:0]    mc_1_rreq_addr,
  output wire           mc_1_wreq_valid,
  input  wire           mc_1_wreq_ready,
  output wire [25:0]    mc_1_wreq_addr,
  output wire [255:0]   mc_1_wreq_data,
  input  wire           mc_1_rdat_valid,
  output wire           mc_1_rdat_ready,
  input  wire [255:0]   mc_1_rdat_data,
  input  wire           mc_1_rdat_error,
  output wire           mc_1_trreq_valid,
  input  wire           mc_1_trreq_ready,
  output wire [25:0]    mc_1_trreq_addr,
  output wire           mc_1_twreq_valid,
  input  wire           mc_1_twreq_ready,
  output wire [25:0]    mc_1_twreq_addr,
  output wire [255:0]   mc_1_twreq_data,
  input  wire           mc_1_trdat_valid,
  output wire           mc_1_trdat_ready,
  input  wire [255:0]   mc_1_trdat_data,
  input  wire           mc_1_trdat_error,

  // cipher link 2
  output wire           cph_2_req_valid,
  input  wire           cph_2_req_ready,
  output wire           cph_2_req_kind,
  output wire [2:0]     cph_2_req_key,
  output wire           cph_2_req_epoch,
  output wire [25:0]    cph_2_req_addr,
  output wire [69:0]    cph_2_req_counter,
  input  wire           cph_2_rsp_valid,
  output wire           cph_2_rsp_ready,
  input  wire [255:0]   cph_2_rsp_keystream,
  input  wire [63:0]    cph_2_rsp_pad,

  // memory links 2
  output wire           mc_2_rreq_valid,
  input  wire           mc_2_rreq_ready,
  output wire [25:0]    mc_2_rreq_addr,
  output wire           mc_2_wreq_valid,
  input  wire           mc_2_wreq_ready,
  output wire [25:0]    mc_2_wreq_addr,
  output wire [255:0]   mc_2_wreq_data,
  input  wire           mc_2_rdat_valid,
  output wire           mc_2_rdat_ready,
  input  wire [255:0]   mc_2_rdat_data,
  input  wire           mc_2_rdat_error,
  output wire           mc_2_trreq_valid,
  input  wire           mc_2_trreq_ready,
  output wire [25:0]    mc_2_trreq_addr,
  output wire           mc_2_twreq_valid,
  input  wire           mc_2_twreq_ready,
  output wire [25:0]    mc_2_twreq_addr,
  output wire [255:0]   mc_2_twreq_data,
  input  wire           mc_2_trdat_valid,
  output wire           mc_2_trdat_ready,
  input  wire [255:0]   mc_2_trdat_data,
  input  wire           mc_2_trdat_error,

  // cipher link 3
  output wire           cph_3_req_valid,
  input  wire           cph_3_req_ready,
  output wire           cph_3_req_kind,
  output wire [2:0]     cph_3_req_key,
  output wire           cph_3_req_epoch,
  output wire [25:0]    cph_3_req_addr,
  output wire [69:0]    cph_3_req_counter,
  input  wire           cph_3_rsp_valid,
  output wire           cph_3_rsp_ready,
  input  wire [255:0]   cph_3_rsp_keystream,
  input  wire [63:0]    cph_3_rsp_pad,

  // memory links 3
  output wire           mc_3_rreq_valid,
  input  wire           mc_3_rreq_ready,
  output wire [25:0]    mc_3_rreq_addr,
  output wire           mc_3_wreq_valid,
  input  wire           mc_3_wreq_ready,
  output wire [25:0]    mc_3_wreq_addr,
  output wire [255:0]   mc_3_wreq_data,
  input  wire           mc_3_rdat_valid,
  output wire           mc_3_rdat_ready,
  input  wire [255:0]   mc_3_rdat_data,
  input  wire           mc_3_rdat_error,
  output wire           mc_3_trreq_valid,
  input  wire           mc_3_trreq_ready,
  output wire [25:0]    mc_3_trreq_addr,
  output wire           mc_3_twreq_valid,
  input  wire           mc_3_twreq_ready,
  output wire [25:0]    mc_3_twreq_addr,
  output wire [255:0]   mc_3_twreq_data,
  input  wire           mc_3_trdat_valid,
  output wire           mc_3_trdat_ready,
  input  wire [255:0]   mc_3_trdat_data,
  input  wire           mc_3_trdat_error,

  // cipher link 4
  output wire           cph_4_req_valid,
  input  wire           cph_4_req_ready,
  output wire           cph_4_req_kind,
  output wire [2:0]     cph_4_req_key,
  output wire           cph_4_req_epoch,
  output wire [25:0]    cph_4_req_addr,
  output wire [69:0]    cph_4_req_counter,
  input  wire           cph_4_rsp_valid,
  output wire           cph_4_rsp_ready,
  input  wire [255:0]   cph_4_rsp_keystream,
  input  wire [63:0]    cph_4_rsp_pad,

  // memory links 4
  output wire           mc_4_rreq_valid,
  input  wire           mc_4_rreq_ready,
  output wire [25:0]    mc_4_rreq_addr,
  output wire           mc_4_wreq_valid,
  input  wire           mc_4_wreq_ready,
  output wire [25:0]    mc_4_wreq_addr,
  output wire [255:0]   mc_4_wreq_data,
  input  wire           mc_4_rdat_valid,
  output wire           mc_4_rdat_ready,
  input  wire [255:0]   mc_4_rdat_data,
  input  wire           mc_4_rdat_error,
  output wire           mc_4_trreq_valid,
  input  wire           mc_4_trreq_ready,
  output wire [25:0]    mc_4_trreq_addr,
  output wire           mc_4_twreq_valid,
  input  wire           mc_4_twreq_ready,
  output wire [25:0]    mc_4_twreq_addr,
  output wire [255:0]   mc_4_twreq_data,
  input  wire           mc_4_trdat_valid,
  output wire           mc_4_trdat_ready,
  input  wire [255:0]   mc_4_trdat_data,
  input  wire           mc_4_trdat_error,

  // cipher link 5
  output wire           cph_5_req_valid,
  input  wire           cph_5_req_ready,
  output wire           cph_5_req_kind,
  output wire [2:0]     cph_5_req_key,
  output wire           cph_5_req_epoch,
  output wire [25:0]    cph_5_req_addr,
  output wire [69:0]    cph_5_req_counter,
  input  wire           cph_5_rsp_valid,
  output wire           cph_5_rsp_ready,
  input  wire [255:0]   cph_5_rsp_keystream,
  input  wire [63:0]    cph_5_rsp_pad,

  // memory links 5
  output wire           mc_5_rreq_valid,
  input  wire           mc_5_rreq_ready,
  output wire [25:0]    mc_5_rreq_addr,
  output wire           mc_5_wreq_valid,
  input  wire           mc_5_wreq_ready,
  output wire [25:0]    mc_5_wreq_addr,
  output wire [255:0]   mc_5_wreq_data,
  input  wire           mc_5_rdat_valid,
  output wire           mc_5_rdat_ready,
  input  wire [255:0]   mc_5_rdat_data,
  input  wire           mc_5_rdat_error,
  output wire           mc_5_trreq_valid,
  input  wire           mc_5_trreq_ready,
  output wire [25:0]    mc_5_trreq_addr,
  output wire           mc_5_twreq_valid,
  input  wire           mc_5_twreq_ready,
  output wire [25:0]    mc_5_twreq_addr,
  output wire [255:0]   mc_5_twreq_data,
  input  wire           mc_5_trdat_valid,
  output wire           mc_5_trdat_ready,
  input  wire [255:0]   mc_5_trdat_data,
  input  wire           mc_5_trdat_error
);

  integer s;
  genvar column;
  genvar port;

  // reset
  wire       rst_n_sync;
  wire [5:0] rst_n_ready;

  mae_reset_sync #(
    .COPIES (6)
  ) u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_n_sync (rst_n_sync),
    .rst_n_copy (rst_n_ready)
  );

  // crossbar wiring, indexed [6 * port + slice] or by slice
  wire [35:0]     port_request_one;
  wire [35:0]     port_request_two;
  wire [35:0]     port_send;
  wire [35:0]     port_response_grant;
  wire [1955:0]   port_send_payload;
  wire [35:0]     column_request_one;
  wire [35:0]     column_request_two;
  wire [35:0]     column_grant;
  wire [35:0]     column_arrive;
  wire [35:0]     port_request_grant;
  wire [5:0]      column_ready_seen;

  generate
    for (column = 0; column < 6; column = column + 1) begin : gen_transpose
      for (port = 0; port < 6; port = port + 1) begin : gen_port
        assign column_request_one[6*column+port] = port_request_one[6*port+column];
        assign column_request_two[6*column+port] = port_request_two[6*port+column];
        assign column_arrive[6*column+port] = port_send[6*port+column];
        assign port_request_grant[6*port+column] = column_grant[6*column+port];
      end
    end
  endgenerate

  // slice links
  wire [5:0]     slice_xb_req_valid;
  wire [11:0]    slice_xb_req_op;
  wire [17:0]    slice_xb_req_port;
  wire [47:0]    slice_xb_req_id;
  wire [149:0]   slice_xb_req_addr;
  wire [17:0]    slice_xb_req_key;
  wire [191:0]   slice_xb_req_mask;
  wire [1535:0]  slice_xb_req_data;
  wire [5:0]      slice_xb_req_ready;
  wire [5:0]     slice_xb_rsp_req;
  wire [17:0]    slice_xb_rsp_req_port;
  wire [5:0]     slice_xb_rsp_valid;
  wire [17:0]    slice_xb_rsp_port;
  wire [47:0]    slice_xb_rsp_id;
  wire [11:0]    slice_xb_rsp_status;
  wire [1535:0]  slice_xb_rsp_data;
  reg  [5:0]      slice_xb_rsp_grant;

  // Each slice names one port in its response request, so at most one
  // port grants a slice in a cycle.
  always @* begin
    for (s = 0; s < 6; s = s + 1)
      slice_xb_rsp_grant[s] = port_response_grant[s] | port_response_grant[6+s] | port_response_grant[12+s]
                            | port_response_grant[18+s] | port_response_grant[24+s] | port_response_grant[30+s];
  end

  // L2 requests wait until every slice has finished its initialisation
  reg slices_ready;

  always @(posedge clk) begin
    if (!rst_n_sync)
      slices_ready <= 1'b0;
    else
      slices_ready <= &column_ready_seen;
  end

  // L2 ports
  mae_l2_port #(
    .PORT (0)
  ) u_port0 (
    .clk             (clk),
    .rst_n           (rst_n_sync),
    .rst_n_ready     (rst_n_ready[0]),
    .test_enable     (scan_en),
    .slices_ready    (slices_ready),
    .l2_req_valid    (l2_0_req_valid),
    .l2_req_ready    (l2_0_req_ready),
    .l2_req_op       (l2_0_req_op),
    .l2_req_id       (l2_0_req_id),
    .l2_req_slice    (l2_0_req_slice),
    .l2_req_addr     (l2_0_req_addr),
    .l2_req_key      (l2_0_req_key),
    .l2_req_mask     (l2_0_req_mask),
    .l2_req_data     (l2_0_req_data),
    .l2_rsp_valid    (l2_0_rsp_valid),
    .l2_rsp_ready    (l2_0_rsp_ready),
    .l2_rsp_id       (l2_0_rsp_id),
    .l2_rsp_status   (l2_0_rsp_status),
    .l2_rsp_data     (l2_0_rsp_data),
    .request_one     (port_request_one[5:0]),
    .request_two     (port_request_two[5:0]),
    .request_grant   (port_request_grant[5:0]),
    .send            (port_send[5:0]),
    .send_payload    (port_send_payload[325:0]),
    .xb_rsp_req      (slice_xb_rsp_req),
    .xb_rsp_req_port (slice_xb_rsp_req_port),
    .response_grant  (port_response_grant[5:0]),
    .xb_rsp_valid    (slice_xb_rsp_valid),
    .xb_rsp_port     (slice_xb_rsp_port),
    .xb_rsp_id       (slice_xb_rsp_id),
    .xb_rsp_status   (slice_xb_rsp_status),
    .xb_rsp_data     (slice_xb_rsp_data)
  );

  mae_l2_port #(
    .PORT (1)
  ) u_port1 (
    .clk             (clk),
    .rst_n           (rst_n_sync),
    .rst_n_ready     (rst_n_ready[1]),
    .test_enable     (scan_en),
    .slices_ready    (slices_ready),
    .l2_req_valid    (l2_1_req_valid),
    .l2_req_ready    (l2_1_req_ready),
    .l2_req_op       (l2_1_req_op),
    .l2_req_id       (l2_1_req_id),
    .l2_req_slice    (l2_1_req_slice),
    .l2_req_addr     (l2_1_req_addr),
    .l2_req_key      (l2_1_req_key),
    .l2_req_mask     (l2_1_req_mask),
    .l2_req_data     (l2_1_req_data),
    .l2_rsp_valid    (l2_1_rsp_valid),
    .l2_rsp_ready    (l2_1_rsp_ready),
    .l2_rsp_id       (l2_1_rsp_id),
    .l2_rsp_status   (l2_1_rsp_status),
    .l2_rsp_data     (l2_1_rsp_data),
    .request_one     (port_request_one[11:6]),
    .request_two     (port_request_two[11:6]),
    .request_grant   (port_request_grant[11:6]),
    .send            (port_send[11:6]),
    .send_payload    (port_send_payload[651:326]),
    .xb_rsp_req      (slice_xb_rsp_req),
    .xb_rsp_req_port (slice_xb_rsp_req_port),
    .response_grant  (port_response_grant[11:6]),
    .xb_rsp_valid    (slice_xb_rsp_valid),
    .xb_rsp_port     (slice_xb_rsp_port),
    .xb_rsp_id       (slice_xb_rsp_id),
    .xb_rsp_status   (slice_xb_rsp_status),
    .xb_rsp_data     (slice_xb_rsp_data)
  );

  mae_l2_port #(
    .PORT (2)
  ) u_port2 (
    .clk             (clk),
    .rst_n           (rst_n_sync),
    .rst_n_ready     (rst_n_ready[2]),
    .test_enable     (scan_en),
    .slices_ready    (slices_ready),
    .l2_req_valid    (l2_2_req_valid),
    .l2_req_ready    (l2_2_req_ready),
    .l2_req_op       (l2_2_req_op),
    .l2_req_id       (l2_2_req_id),
    .l2_req_slice    (l2_2_req_slice),
    .l2_req_addr     (l2_2_req_addr),
    .l2_req_key      (l2_2_req_key),
    .l2_req_mask     (l2_2_req_mask),
    .l2_req_data     (l2_2_req_data),
    .l2_rsp_valid    (l2_2_rsp_valid),
    .l2_rsp_ready    (l2_2_rsp_ready),
    .l2_rsp_id       (l2_2_rsp_id),
    .l2_rsp_status   (l2_2_rsp_status),
    .l2_rsp_data     (l2_2_rsp_data),
    .request_one     (port_request_one[17:12]),
    .request_two     (port_request_two[17:12]),
    .request_grant   (port_request_grant[17:12]),
    .send            (port_send[17:12]),
    .send_payload    (port_send_payload[977:652]),
    .xb_rsp_req      (slice_xb_rsp_req),
    .xb_rsp_req_port (slice_xb_rsp_req_port),
    .response_grant  (port_response_grant[17:12]),
    .xb_rsp_valid    (slice_xb_rsp_valid),
    .xb_rsp_port     (slice_xb_rsp_port),
    .xb_rsp_id       (slice_xb_rsp_id),
    .xb_rsp_status   (slice_xb_rsp_status),
    .xb_rsp_data     (slice_xb_rsp_data)
  );

  mae_l2_port #(
    .PORT (3)
  ) u_port3 (
    .clk             (clk),
    .rst_n           (rst_n_sync),
    .rst_n_ready     (rst_n_ready[3]),
    .test_enable     (scan_en),
    .slices_ready    (slices_ready),
    .l2_req_valid    (l2_3_req_valid),
    .l2_req_ready    (l2_3_req_ready),
    .l2_req_op       (l2_3_req_op),
    .l2_req_id       (l2_3_req_id),
    .l2_req_slice    (l2_3_req_slice),
    .l2_req_addr     (l2_3_req_addr),
    .l2_req_key      (l2_3_req_key),
    .l2_req_mask     (l2_3_req_mask),
    .l2_req_data     (l2_3_req_data),
    .l2_rsp_valid    (l2_3_rsp_valid),
    .l2_rsp_ready    (l2_3_rsp_ready),
    .l2_rsp_id       (l2_3_rsp_id),
    .l2_rsp_status   (l2_3_rsp_status),
    .l2_rsp_data     (l2_3_rsp_data),
    .request_one     (port_request_one[23:18]),
    .request_two     (port_request_two[23:18]),
    .request_grant   (port_request_grant[23:18]),
    .send            (port_send[23:18]),
    .send_payload    (port_send_payload[1303:978]),
    .xb_rsp_req      (slice_xb_rsp_req),
    .xb_rsp_req_port (slice_xb_rsp_req_port),
    .response_grant  (port_response_grant[23:18]),
    .xb_rsp_valid    (slice_xb_rsp_valid),
    .xb_rsp_port     (slice_xb_rsp_port),
    .xb_rsp_id       (slice_xb_rsp_id),
    .xb_rsp_status   (slice_xb_rsp_status),
    .xb_rsp_data     (slice_xb_rsp_data)
  );

  mae_l2_port #(
    .PORT (4)
  ) u_port4 (
    .clk             (clk),
    .rst_n           (rst_n_sync),
    .rst_n_ready     (rst_n_ready[4]),
    .test_enable     (scan_en),
    .slices_ready    (slices_ready),
    .l2_req_valid    (l2_4_req_valid),
    .l2_req_ready    (l2_4_req_ready),
    .l2_req_op       (l2_4_req_op),
    .l2_req_id       (l2_4_req_id),
    .l2_req_slice    (l2_4_req_slice),
    .l2_req_addr     (l2_4_req_addr),
    .l2_req_key      (l2_4_req_key),
    .l2_req_mask     (l2_4_req_mask),
    .l2_req_data     (l2_4_req_data),
    .l2_rsp_valid    (l2_4_rsp_valid),
    .l2_rsp_ready    (l2_4_rsp_ready),
    .l2_rsp_id       (l2_4_rsp_id),
    .l2_rsp_status   (l2_4_rsp_status),
    .l2_rsp_data     (l2_4_rsp_data),
    .request_one     (port_request_one[29:24]),
    .request_two     (port_request_two[29:24]),
    .request_grant   (port_request_grant[29:24]),
    .send            (port_send[29:24]),
    .send_payload    (port_send_payload[1629:1304]),
    .xb_rsp_req      (slice_xb_rsp_req),
    .xb_rsp_req_port (slice_xb_rsp_req_port),
    .response_grant  (port_response_grant[29:24]),
    .xb_rsp_valid    (slice_xb_rsp_valid),
    .xb_rsp_port     (slice_xb_rsp_port),
    .xb_rsp_id       (slice_xb_rsp_id),
    .xb_rsp_status   (slice_xb_rsp_status),
    .xb_rsp_data     (slice_xb_rsp_data)
  );

  mae_l2_port #(
    .PORT (5)
  ) u_port5 (
    .clk             (clk),
    .rst_n           (rst_n_sync),
    .rst_n_ready     (rst_n_ready[5]),
    .test_enable     (scan_en),
    .slices_ready    (slices_ready),
    .l2_req_valid    (l2_5_req_valid),
    .l2_req_ready    (l2_5_req_ready),
    .l2_req_op       (l2_5_req_op),
    .l2_req_id       (l2_5_req_id),
    .l2_req_slice    (l2_5_req_slice),
    .l2_req_addr     (l2_5_req_addr),
    .l2_req_key      (l2_5_req_key),
    .l2_req_mask     (l2_5_req_mask),
    .l2_req_data     (l2_5_req_data),
    .l2_rsp_valid    (l2_5_rsp_valid),
    .l2_rsp_ready    (l2_5_rsp_ready),
    .l2_rsp_id       (l2_5_rsp_id),
    .l2_rsp_status   (l2_5_rsp_status),
    .l2_rsp_data     (l2_5_rsp_data),
    .request_one     (port_request_one[35:30]),
    .request_two     (port_request_two[35:30]),
    .request_grant   (port_request_grant[35:30]),
    .send            (port_send[35:30]),
    .send_payload    (port_send_payload[1955:1630]),
    .xb_rsp_req      (slice_xb_rsp_req),
    .xb_rsp_req_port (slice_xb_rsp_req_port),
    .response_grant  (port_response_grant[35:30]),
    .xb_rsp_valid    (slice_xb_rsp_valid),
    .xb_rsp_port     (slice_xb_rsp_port),
    .xb_rsp_id       (slice_xb_rsp_id),
    .xb_rsp_status   (slice_xb_rsp_status),
    .xb_rsp_data     (slice_xb_rsp_data)
  );

  // request columns
  generate
    for (column = 0; column < 6; column = column + 1) begin : gen_column
      mae_request_column u_column (
        .clk            (clk),
        .rst_n          (rst_n_sync),
        .test_enable    (scan_en),
        .request_one    (column_request_one[6*column +: 6]),
        .request_two    (column_request_two[6*column +: 6]),
        .grant          (column_grant[6*column +: 6]),
        .arrive         (column_arrive[6*column +: 6]),
        .arrive_payload (port_send_payload),
        .xb_req_valid   (slice_xb_req_valid[column]),
        .xb_req_ready   (slice_xb_req_ready[column]),
        .xb_req_op      (slice_xb_req_op[2*column +: 2]),
        .xb_req_port    (slice_xb_req_port[3*column +: 3]),
        .xb_req_id      (slice_xb_req_id[8*column +: 8]),
        .xb_req_addr    (slice_xb_req_addr[25*column +: 25]),
        .xb_req_key     (slice_xb_req_key[3*column +: 3]),
        .xb_req_mask    (slice_xb_req_mask[32*column +: 32]),
        .xb_req_data    (slice_xb_req_data[256*column +: 256]),
        .ready_seen     (column_ready_seen[column])
      );
    end
  endgenerate

  // The chains are stitched by the flow, so the slices' scan outputs and
  // the top's own scan inputs (scan_in[55:48]) are unread here.
  /* verilator lint_off UNUSEDSIGNAL */
  wire [47:0]    slice_scan_out;
  wire [7:0]     top_scan_in = scan_in[55:48];
  /* verilator lint_on UNUSEDSIGNAL */

  // Constant outputs of the slices
  // The epoch is 0 in this revision, and every tag-block address lies in the tag region,
  // whose base 0x2000000 gives bits 25 to 23. The top drives these ports from constants,
  // so that each has a driver of its own, and the slices' pins of them stay unconnected.
  localparam [2:0] TAG_REGION = 3'b100;

  /* verilator lint_off UNUSEDSIGNAL */
  wire [155:0]   slice_trreq_addr;
  wire [155:0]   slice_twreq_addr;
  /* verilator lint_on UNUSEDSIGNAL */

  assign cph_0_req_epoch = 1'b0;
  assign mc_0_trreq_addr = {TAG_REGION, slice_trreq_addr[22:0]};
  assign mc_0_twreq_addr = {TAG_REGION, slice_twreq_addr[22:0]};

  assign cph_1_req_epoch = 1'b0;
  assign mc_1_trreq_addr = {TAG_REGION, slice_trreq_addr[48:26]};
  assign mc_1_twreq_addr = {TAG_REGION, slice_twreq_addr[48:26]};

  assign cph_2_req_epoch = 1'b0;
  assign mc_2_trreq_addr = {TAG_REGION, slice_trreq_addr[74:52]};
  assign mc_2_twreq_addr = {TAG_REGION, slice_twreq_addr[74:52]};

  assign cph_3_req_epoch = 1'b0;
  assign mc_3_trreq_addr = {TAG_REGION, slice_trreq_addr[100:78]};
  assign mc_3_twreq_addr = {TAG_REGION, slice_twreq_addr[100:78]};

  assign cph_4_req_epoch = 1'b0;
  assign mc_4_trreq_addr = {TAG_REGION, slice_trreq_addr[126:104]};
  assign mc_4_twreq_addr = {TAG_REGION, slice_twreq_addr[126:104]};

  assign cph_5_req_epoch = 1'b0;
  assign mc_5_trreq_addr = {TAG_REGION, slice_trreq_addr[152:130]};
  assign mc_5_twreq_addr = {TAG_REGION, slice_twreq_addr[152:130]};

  // slices
  mae_slice u_slice0 (
    .clk               (clk),
    .rst_n             (rst_n_sync),
    .xb_req_valid      (slice_xb_req_valid[0]),
    .xb_req_ready      (slice_xb_req_ready[0]),
    .xb_req_op         (slice_xb_req_op[1:0]),
    .xb_req_port       (slice_xb_req_port[2:0]),
    .xb_req_id         (slice_xb_req_id[7:0]),
    .xb_req_addr       (slice_xb_req_addr[24:0]),
    .xb_req_key        (slice_xb_req_key[2:0]),
    .xb_req_mask       (slice_xb_req_mask[31:0]),
    .xb_req_data       (slice_xb_req_data[255:0]),
    .xb_rsp_req        (slice_xb_rsp_req[0]),
    .xb_rsp_req_port   (slice_xb_rsp_req_port[2:0]),
    .xb_rsp_grant      (slice_xb_rsp_grant[0]),
    .xb_rsp_valid      (slice_xb_rsp_valid[0]),
    .xb_rsp_port       (slice_xb_rsp_port[2:0]),
    .xb_rsp_id         (slice_xb_rsp_id[7:0]),
    .xb_rsp_status     (slice_xb_rsp_status[1:0]),
    .xb_rsp_data       (slice_xb_rsp_data[255:0]),
    .cph_req_valid     (cph_0_req_valid),
    .cph_req_ready     (cph_0_req_ready),
    .cph_req_kind      (cph_0_req_kind),
    .cph_req_key       (cph_0_req_key),
    .cph_req_epoch     (),
    .cph_req_addr      (cph_0_req_addr),
    .cph_req_counter   (cph_0_req_counter),
    .cph_rsp_valid     (cph_0_rsp_valid),
    .cph_rsp_ready     (cph_0_rsp_ready),
    .cph_rsp_keystream (cph_0_rsp_keystream),
    .cph_rsp_pad       (cph_0_rsp_pad),
    .mc_rreq_valid     (mc_0_rreq_valid),
    .mc_rreq_ready     (mc_0_rreq_ready),
    .mc_rreq_addr      (mc_0_rreq_addr),
    .mc_wreq_valid     (mc_0_wreq_valid),
    .mc_wreq_ready     (mc_0_wreq_ready),
    .mc_wreq_addr      (mc_0_wreq_addr),
    .mc_wreq_data      (mc_0_wreq_data),
    .mc_rdat_valid     (mc_0_rdat_valid),
    .mc_rdat_ready     (mc_0_rdat_ready),
    .mc_rdat_data      (mc_0_rdat_data),
    .mc_rdat_error     (mc_0_rdat_error),
    .mc_trreq_valid    (mc_0_trreq_valid),
    .mc_trreq_ready    (mc_0_trreq_ready),
    .mc_trreq_addr     (slice_trreq_addr[25:0]),
    .mc_twreq_valid    (mc_0_twreq_valid),
    .mc_twreq_ready    (mc_0_twreq_ready),
    .mc_twreq_addr     (slice_twreq_addr[25:0]),
    .mc_twreq_data     (mc_0_twreq_data),
    .mc_trdat_valid    (mc_0_trdat_valid),
    .mc_trdat_ready    (mc_0_trdat_ready),
    .mc_trdat_data     (mc_0_trdat_data),
    .mc_trdat_error    (mc_0_trdat_error),
    .scan_en           (scan_en),
    .scan_in           (scan_in[7:0]),
    .scan_out          (slice_scan_out[7:0])
  );

  mae_slice u_slice1 (
    .clk               (clk),
    .rst_n             (rst_n_sync),
    .xb_req_valid      (slice_xb_req_valid[1]),
    .xb_req_ready      (slice_xb_req_ready[1]),
    .xb_req_op         (slice_xb_req_op[3:2]),
    .xb_req_port       (slice_xb_req_port[5:3]),
    .xb_req_id         (slice_xb_req_id[15:8]),
    .xb_req_addr       (slice_xb_req_addr[49:25]),
    .xb_req_key        (slice_xb_req_key[5:3]),
    .xb_req_mask       (slice_xb_req_mask[63:32]),
    .xb_req_data       (slice_xb_req_data[511:256]),
    .xb_rsp_req        (slice_xb_rsp_req[1]),
    .xb_rsp_req_port   (slice_xb_rsp_req_port[5:3]),
    .xb_rsp_grant      (slice_xb_rsp_grant[1]),
    .xb_rsp_valid      (slice_xb_rsp_valid[1]),
    .xb_rsp_port       (slice_xb_rsp_port[5:3]),
    .xb_rsp_id         (slice_xb_rsp_id[15:8]),
    .xb_rsp_status     (slice_xb_rsp_status[3:2]),
    .xb_rsp_data       (slice_xb_rsp_data[511:256]),
    .cph_req_valid     (cph_1_req_valid),
    .cph_req_ready     (cph_1_req_ready),
    .cph_req_kind      (cph_1_req_kind),
    .cph_req_key       (cph_1_req_key),
    .cph_req_epoch     (),
    .cph_req_addr      (cph_1_req_addr),
    .cph_req_counter   (cph_1_req_counter),
    .cph_rsp_valid     (cph_1_rsp_valid),
    .cph_rsp_ready     (cph_1_rsp_ready),
    .cph_rsp_keystream (cph_1_rsp_keystream),
    .cph_rsp_pad       (cph_1_rsp_pad),
    .mc_rreq_valid     (mc_1_rreq_valid),
    .mc_rreq_ready     (mc_1_rreq_ready),
    .mc_rreq_addr      (mc_1_rreq_addr),
    .mc_wreq_valid     (mc_1_wreq_valid),
    .mc_wreq_ready     (mc_1_wreq_ready),
    .mc_wreq_addr      (mc_1_wreq_addr),
    .mc_wreq_data      (mc_1_wreq_data),
    .mc_rdat_valid     (mc_1_rdat_valid),
    .mc_rdat_ready     (mc_1_rdat_ready),
    .mc_rdat_data      (mc_1_rdat_data),
    .mc_rdat_error     (mc_1_rdat_error),
    .mc_trreq_valid    (mc_1_trreq_valid),
    .mc_trreq_ready    (mc_1_trreq_ready),
    .mc_trreq_addr     (slice_trreq_addr[51:26]),
    .mc_twreq_valid    (mc_1_twreq_valid),
    .mc_twreq_ready    (mc_1_twreq_ready),
    .mc_twreq_addr     (slice_twreq_addr[51:26]),
    .mc_twreq_data     (mc_1_twreq_data),
    .mc_trdat_valid    (mc_1_trdat_valid),
    .mc_trdat_ready    (mc_1_trdat_ready),
    .mc_trdat_data     (mc_1_trdat_data),
    .mc_trdat_error    (mc_1_trdat_error),
    .scan_en           (scan_en),
    .scan_in           (scan_in[15:8]),
    .scan_out          (slice_scan_out[15:8])
  );

  mae_slice u_slice2 (
    .clk               (clk),
    .rst_n             (rst_n_sync),
    .xb_req_valid      (slice_xb_req_valid[2]),
    .xb_req_ready      (slice_xb_req_ready[2]),
    .xb_req_op         (slice_xb_req_op[5:4]),
    .xb_req_port       (slice_xb_req_port[8:6]),
    .xb_req_id         (slice_xb_req_id[23:16]),
    .xb_req_addr       (slice_xb_req_addr[74:50]),
    .xb_req_key        (slice_xb_req_key[8:6]),
    .xb_req_mask       (slice_xb_req_mask[95:64]),
    .xb_req_data       (slice_xb_req_data[767:512]),
    .xb_rsp_req        (slice_xb_rsp_req[2]),
    .xb_rsp_req_port   (slice_xb_rsp_req_port[8:6]),
    .xb_rsp_grant      (slice_xb_rsp_grant[2]),
    .xb_rsp_valid      (slice_xb_rsp_valid[2]),
    .xb_rsp_port       (slice_xb_rsp_port[8:6]),
    .xb_rsp_id         (slice_xb_rsp_id[23:16]),
    .xb_rsp_status     (slice_xb_rsp_status[5:4]),
    .xb_rsp_data       (slice_xb_rsp_data[767:512]),
    .cph_req_valid     (cph_2_req_valid),
    .cph_req_ready     (cph_2_req_ready),
    .cph_req_kind      (cph_2_req_kind),
    .cph_req_key       (cph_2_req_key),
    .cph_req_epoch     (),
    .cph_req_addr      (cph_2_req_addr),
    .cph_req_counter   (cph_2_req_counter),
    .cph_rsp_valid     (cph_2_rsp_valid),
    .cph_rsp_ready     (cph_2_rsp_ready),
    .cph_rsp_keystream (cph_2_rsp_keystream),
    .cph_rsp_pad       (cph_2_rsp_pad),
    .mc_rreq_valid     (mc_2_rreq_valid),
    .mc_rreq_ready     (mc_2_rreq_ready),
    .mc_rreq_addr      (mc_2_rreq_addr),
    .mc_wreq_valid     (mc_2_wreq_valid),
    .mc_wreq_ready     (mc_2_wreq_ready),
    .mc_wreq_addr      (mc_2_wreq_addr),
    .mc_wreq_data      (mc_2_wreq_data),
    .mc_rdat_valid     (mc_2_rdat_valid),
    .mc_rdat_ready     (mc_2_rdat_ready),
    .mc_rdat_data      (mc_2_rdat_data),
    .mc_rdat_error     (mc_2_rdat_error),
    .mc_trreq_valid    (mc_2_trreq_valid),
    .mc_trreq_ready    (mc_2_trreq_ready),
    .mc_trreq_addr     (slice_trreq_addr[77:52]),
    .mc_twreq_valid    (mc_2_twreq_valid),
    .mc_twreq_ready    (mc_2_twreq_ready),
    .mc_twreq_addr     (slice_twreq_addr[77:52]),
    .mc_twreq_data     (mc_2_twreq_data),
    .mc_trdat_valid    (mc_2_trdat_valid),
    .mc_trdat_ready    (mc_2_trdat_ready),
    .mc_trdat_data     (mc_2_trdat_data),
    .mc_trdat_error    (mc_2_trdat_error),
    .scan_en           (scan_en),
    .scan_in           (scan_in[23:16]),
    .scan_out          (slice_scan_out[23:16])
  );

  mae_slice u_slice3 (
    .clk               (clk),
    .rst_n             (rst_n_sync),
    .xb_req_valid      (slice_xb_req_valid[3]),
    .xb_req_ready      (slice_xb_req_ready[3]),
    .xb_req_op         (slice_xb_req_op[7:6]),
    .xb_req_port       (slice_xb_req_port[11:9]),
    .xb_req_id         (slice_xb_req_id[31:24]),
    .xb_req_addr       (slice_xb_req_addr[99:75]),
    .xb_req_key        (slice_xb_req_key[11:9]),
    .xb_req_mask       (slice_xb_req_mask[127:96]),
    .xb_req_data       (slice_xb_req_data[1023:768]),
    .xb_rsp_req        (slice_xb_rsp_req[3]),
    .xb_rsp_req_port   (slice_xb_rsp_req_port[11:9]),
    .xb_rsp_grant      (slice_xb_rsp_grant[3]),
    .xb_rsp_valid      (slice_xb_rsp_valid[3]),
    .xb_rsp_port       (slice_xb_rsp_port[11:9]),
    .xb_rsp_id         (slice_xb_rsp_id[31:24]),
    .xb_rsp_status     (slice_xb_rsp_status[7:6]),
    .xb_rsp_data       (slice_xb_rsp_data[1023:768]),
    .cph_req_valid     (cph_3_req_valid),
    .cph_req_ready     (cph_3_req_ready),
    .cph_req_kind      (cph_3_req_kind),
    .cph_req_key       (cph_3_req_key),
    .cph_req_epoch     (),
    .cph_req_addr      (cph_3_req_addr),
    .cph_req_counter   (cph_3_req_counter),
    .cph_rsp_valid     (cph_3_rsp_valid),
    .cph_rsp_ready     (cph_3_rsp_ready),
    .cph_rsp_keystream (cph_3_rsp_keystream),
    .cph_rsp_pad       (cph_3_rsp_pad),
    .mc_rreq_valid     (mc_3_rreq_valid),
    .mc_rreq_ready     (mc_3_rreq_ready),
    .mc_rreq_addr      (mc_3_rreq_addr),
    .mc_wreq_valid     (mc_3_wreq_valid),
    .mc_wreq_ready     (mc_3_wreq_ready),
    .mc_wreq_addr      (mc_3_wreq_addr),
    .mc_wreq_data      (mc_3_wreq_data),
    .mc_rdat_valid     (mc_3_rdat_valid),
    .mc_rdat_ready     (mc_3_rdat_ready),
    .mc_rdat_data      (mc_3_rdat_data),
    .mc_rdat_error     (mc_3_rdat_error),
    .mc_trreq_valid    (mc_3_trreq_valid),
    .mc_trreq_ready    (mc_3_trreq_ready),
    .mc_trreq_addr     (slice_trreq_addr[103:78]),
    .mc_twreq_valid    (mc_3_twreq_valid),
    .mc_twreq_ready    (mc_3_twreq_ready),
    .mc_twreq_addr     (slice_twreq_addr[103:78]),
    .mc_twreq_data     (mc_3_twreq_data),
    .mc_trdat_valid    (mc_3_trdat_valid),
    .mc_trdat_ready    (mc_3_trdat_ready),
    .mc_trdat_data     (mc_3_trdat_data),
    .mc_trdat_error    (mc_3_trdat_error),
    .scan_en           (scan_en),
    .scan_in           (scan_in[31:24]),
    .scan_out          (slice_scan_out[31:24])
  );

  mae_slice u_slice4 (
    .clk               (clk),
    .rst_n             (rst_n_sync),
    .xb_req_valid      (slice_xb_req_valid[4]),
    .xb_req_ready      (slice_xb_req_ready[4]),
    .xb_req_op         (slice_xb_req_op[9:8]),
    .xb_req_port       (slice_xb_req_port[14:12]),
    .xb_req_id         (slice_xb_req_id[39:32]),
    .xb_req_addr       (slice_xb_req_addr[124:100]),
    .xb_req_key        (slice_xb_req_key[14:12]),
    .xb_req_mask       (slice_xb_req_mask[159:128]),
    .xb_req_data       (slice_xb_req_data[1279:1024]),
    .xb_rsp_req        (slice_xb_rsp_req[4]),
    .xb_rsp_req_port   (slice_xb_rsp_req_port[14:12]),
    .xb_rsp_grant      (slice_xb_rsp_grant[4]),
    .xb_rsp_valid      (slice_xb_rsp_valid[4]),
    .xb_rsp_port       (slice_xb_rsp_port[14:12]),
    .xb_rsp_id         (slice_xb_rsp_id[39:32]),
    .xb_rsp_status     (slice_xb_rsp_status[9:8]),
    .xb_rsp_data       (slice_xb_rsp_data[1279:1024]),
    .cph_req_valid     (cph_4_req_valid),
    .cph_req_ready     (cph_4_req_ready),
    .cph_req_kind      (cph_4_req_kind),
    .cph_req_key       (cph_4_req_key),
    .cph_req_epoch     (),
    .cph_req_addr      (cph_4_req_addr),
    .cph_req_counter   (cph_4_req_counter),
    .cph_rsp_valid     (cph_4_rsp_valid),
    .cph_rsp_ready     (cph_4_rsp_ready),
    .cph_rsp_keystream (cph_4_rsp_keystream),
    .cph_rsp_pad       (cph_4_rsp_pad),
    .mc_rreq_valid     (mc_4_rreq_valid),
    .mc_rreq_ready     (mc_4_rreq_ready),
    .mc_rreq_addr      (mc_4_rreq_addr),
    .mc_wreq_valid     (mc_4_wreq_valid),
    .mc_wreq_ready     (mc_4_wreq_ready),
    .mc_wreq_addr      (mc_4_wreq_addr),
    .mc_wreq_data      (mc_4_wreq_data),
    .mc_rdat_valid     (mc_4_rdat_valid),
    .mc_rdat_ready     (mc_4_rdat_ready),
    .mc_rdat_data      (mc_4_rdat_data),
    .mc_rdat_error     (mc_4_rdat_error),
    .mc_trreq_valid    (mc_4_trreq_valid),
    .mc_trreq_ready    (mc_4_trreq_ready),
    .mc_trreq_addr     (slice_trreq_addr[129:104]),
    .mc_twreq_valid    (mc_4_twreq_valid),
    .mc_twreq_ready    (mc_4_twreq_ready),
    .mc_twreq_addr     (slice_twreq_addr[129:104]),
    .mc_twreq_data     (mc_4_twreq_data),
    .mc_trdat_valid    (mc_4_trdat_valid),
    .mc_trdat_ready    (mc_4_trdat_ready),
    .mc_trdat_data     (mc_4_trdat_data),
    .mc_trdat_error    (mc_4_trdat_error),
    .scan_en           (scan_en),
    .scan_in           (scan_in[39:32]),
    .scan_out          (slice_scan_out[39:32])
  );

  mae_slice u_slice5 (
    .clk               (clk),
    .rst_n             (rst_n_sync),
    .xb_req_valid      (slice_xb_req_valid[5]),
    .xb_req_ready      (slice_xb_req_ready[5]),
    .xb_req_op         (slice_xb_req_op[11:10]),
    .xb_req_port       (slice_xb_req_port[17:15]),
    .xb_req_id         (slice_xb_req_id[47:40]),
    .xb_req_addr       (slice_xb_req_addr[149:125]),
    .xb_req_key        (slice_xb_req_key[17:15]),
    .xb_req_mask       (slice_xb_req_mask[191:160]),
    .xb_req_data       (slice_xb_req_data[1535:1280]),
    .xb_rsp_req        (slice_xb_rsp_req[5]),
    .xb_rsp_req_port   (slice_xb_rsp_req_port[17:15]),
    .xb_rsp_grant      (slice_xb_rsp_grant[5]),
    .xb_rsp_valid      (slice_xb_rsp_valid[5]),
    .xb_rsp_port       (slice_xb_rsp_port[17:15]),
    .xb_rsp_id         (slice_xb_rsp_id[47:40]),
    .xb_rsp_status     (slice_xb_rsp_status[11:10]),
    .xb_rsp_data       (slice_xb_rsp_data[1535:1280]),
    .cph_req_valid     (cph_5_req_valid),
    .cph_req_ready     (cph_5_req_ready),
    .cph_req_kind      (cph_5_req_kind),
    .cph_req_key       (cph_5_req_key),
    .cph_req_epoch     (),
    .cph_req_addr      (cph_5_req_addr),
    .cph_req_counter   (cph_5_req_counter),
    .cph_rsp_valid     (cph_5_rsp_valid),
    .cph_rsp_ready     (cph_5_rsp_ready),
    .cph_rsp_keystream (cph_5_rsp_keystream),
    .cph_rsp_pad       (cph_5_rsp_pad),
    .mc_rreq_valid     (mc_5_rreq_valid),
    .mc_rreq_ready     (mc_5_rreq_ready),
    .mc_rreq_addr      (mc_5_rreq_addr),
    .mc_wreq_valid     (mc_5_wreq_valid),
    .mc_wreq_ready     (mc_5_wreq_ready),
    .mc_wreq_addr      (mc_5_wreq_addr),
    .mc_wreq_data      (mc_5_wreq_data),
    .mc_rdat_valid     (mc_5_rdat_valid),
    .mc_rdat_ready     (mc_5_rdat_ready),
    .mc_rdat_data      (mc_5_rdat_data),
    .mc_rdat_error     (mc_5_rdat_error),
    .mc_trreq_valid    (mc_5_trreq_valid),
    .mc_trreq_ready    (mc_5_trreq_ready),
    .mc_trreq_addr     (slice_trreq_addr[155:130]),
    .mc_twreq_valid    (mc_5_twreq_valid),
    .mc_twreq_ready    (mc_5_twreq_ready),
    .mc_twreq_addr     (slice_twreq_addr[155:130]),
    .mc_twreq_data     (mc_5_twreq_data),
    .mc_trdat_valid    (mc_5_trdat_valid),
    .mc_trdat_ready    (mc_5_trdat_ready),
    .mc_trdat_data     (mc_5_trdat_data),
    .mc_trdat_error    (mc_5_trdat_error),
    .scan_en           (scan_en),
    .scan_in           (scan_in[47:40]),
    .scan_out          (slice_scan_out[47:40])
  );

  // scan outputs, driven by the stitched chains
  assign scan_out = 56'd0;

endmodule
