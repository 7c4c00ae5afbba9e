// Self-checking testbench of tupiza_mae

`timescale 1ns / 1ps

module tupiza_mae_tb;
  import mae_tb_pkg::*;

  // clock, reset and run settings
  real period_ns = 0.740;
  int seed = 1;
  string test = "workload";
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic judge = 1'b0;
  longint watchdog_cycles = 100000;
  int reset_cycles = 16;
  int before_reads = 0;

  // L2 ports
  logic         l2_req_valid [PORTS];
  logic         l2_req_ready [PORTS];
  logic [1:0]   l2_req_op [PORTS];
  logic [7:0]   l2_req_id [PORTS];
  logic [2:0]   l2_req_slice [PORTS];
  logic [24:0]  l2_req_addr [PORTS];
  logic [2:0]   l2_req_key [PORTS];
  logic [31:0]  l2_req_mask [PORTS];
  logic [255:0] l2_req_data [PORTS];
  logic         l2_rsp_valid [PORTS];
  logic         l2_rsp_ready [PORTS];
  logic [7:0]   l2_rsp_id [PORTS];
  logic [1:0]   l2_rsp_status [PORTS];
  logic [255:0] l2_rsp_data [PORTS];

  // cipher links
  logic         cph_req_valid [SLICES];
  logic         cph_req_ready [SLICES];
  logic         cph_req_kind [SLICES];
  logic [2:0]   cph_req_key [SLICES];
  logic         cph_req_epoch [SLICES];
  logic [25:0]  cph_req_addr [SLICES];
  logic [69:0]  cph_req_counter [SLICES];
  logic         cph_rsp_valid [SLICES];
  logic         cph_rsp_ready [SLICES];
  logic [255:0] cph_rsp_keystream [SLICES];
  logic [63:0]  cph_rsp_pad [SLICES];

  // memory-controller links
  logic         mc_rreq_valid [SLICES];
  logic         mc_rreq_ready [SLICES];
  logic [25:0]  mc_rreq_addr [SLICES];
  logic         mc_wreq_valid [SLICES];
  logic         mc_wreq_ready [SLICES];
  logic [25:0]  mc_wreq_addr [SLICES];
  logic [255:0] mc_wreq_data [SLICES];
  logic         mc_rdat_valid [SLICES];
  logic         mc_rdat_ready [SLICES];
  logic [255:0] mc_rdat_data [SLICES];
  logic         mc_rdat_error [SLICES];
  logic         mc_trreq_valid [SLICES];
  logic         mc_trreq_ready [SLICES];
  logic [25:0]  mc_trreq_addr [SLICES];
  logic         mc_twreq_valid [SLICES];
  logic         mc_twreq_ready [SLICES];
  logic [25:0]  mc_twreq_addr [SLICES];
  logic [255:0] mc_twreq_data [SLICES];
  logic         mc_trdat_valid [SLICES];
  logic         mc_trdat_ready [SLICES];
  logic [255:0] mc_trdat_data [SLICES];
  logic         mc_trdat_error [SLICES];

  logic [55:0]  scan_out;

  tupiza_mae dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_in(56'b0),
    .scan_out(scan_out),
    .l2_0_req_valid(l2_req_valid[0]),
    .l2_0_req_ready(l2_req_ready[0]),
    .l2_0_req_op(l2_req_op[0]),
    .l2_0_req_id(l2_req_id[0]),
    .l2_0_req_slice(l2_req_slice[0]),
    .l2_0_req_addr(l2_req_addr[0]),
    .l2_0_req_key(l2_req_key[0]),
    .l2_0_req_mask(l2_req_mask[0]),
    .l2_0_req_data(l2_req_data[0]),
    .l2_0_rsp_valid(l2_rsp_valid[0]),
    .l2_0_rsp_ready(l2_rsp_ready[0]),
    .l2_0_rsp_id(l2_rsp_id[0]),
    .l2_0_rsp_status(l2_rsp_status[0]),
    .l2_0_rsp_data(l2_rsp_data[0]),
    .l2_1_req_valid(l2_req_valid[1]),
    .l2_1_req_ready(l2_req_ready[1]),
    .l2_1_req_op(l2_req_op[1]),
    .l2_1_req_id(l2_req_id[1]),
    .l2_1_req_slice(l2_req_slice[1]),
    .l2_1_req_addr(l2_req_addr[1]),
    .l2_1_req_key(l2_req_key[1]),
    .l2_1_req_mask(l2_req_mask[1]),
    .l2_1_req_data(l2_req_data[1]),
    .l2_1_rsp_valid(l2_rsp_valid[1]),
    .l2_1_rsp_ready(l2_rsp_ready[1]),
    .l2_1_rsp_id(l2_rsp_id[1]),
    .l2_1_rsp_status(l2_rsp_status[1]),
    .l2_1_rsp_data(l2_rsp_data[1]),
    .l2_2_req_valid(l2_req_valid[2]),
    .l2_2_req_ready(l2_req_ready[2]),
    .l2_2_req_op(l2_req_op[2]),
    .l2_2_req_id(l2_req_id[2]),
    .l2_2_req_slice(l2_req_slice[2]),
    .l2_2_req_addr(l2_req_addr[2]),
    .l2_2_req_key(l2_req_key[2]),
    .l2_2_req_mask(l2_req_mask[2]),
    .l2_2_req_data(l2_req_data[2]),
    .l2_2_rsp_valid(l2_rsp_valid[2]),
    .l2_2_rsp_ready(l2_rsp_ready[2]),
    .l2_2_rsp_id(l2_rsp_id[2]),
    .l2_2_rsp_status(l2_rsp_status[2]),
    .l2_2_rsp_data(l2_rsp_data[2]),
    .l2_3_req_valid(l2_req_valid[3]),
    .l2_3_req_ready(l2_req_ready[3]),
    .l2_3_req_op(l2_req_op[3]),
    .l2_3_req_id(l2_req_id[3]),
    .l2_3_req_slice(l2_req_slice[3]),
    .l2_3_req_addr(l2_req_addr[3]),
    .l2_3_req_key(l2_req_key[3]),
    .l2_3_req_mask(l2_req_mask[3]),
    .l2_3_req_data(l2_req_data[3]),
    .l2_3_rsp_valid(l2_rsp_valid[3]),
    .l2_3_rsp_ready(l2_rsp_ready[3]),
    .l2_3_rsp_id(l2_rsp_id[3]),
    .l2_3_rsp_status(l2_rsp_status[3]),
    .l2_3_rsp_data(l2_rsp_data[3]),
    .l2_4_req_valid(l2_req_valid[4]),
    .l2_4_req_ready(l2_req_ready[4]),
    .l2_4_req_op(l2_req_op[4]),
    .l2_4_req_id(l2_req_id[4]),
    .l2_4_req_slice(l2_req_slice[4]),
    .l2_4_req_addr(l2_req_addr[4]),
    .l2_4_req_key(l2_req_key[4]),
    .l2_4_req_mask(l2_req_mask[4]),
    .l2_4_req_data(l2_req_data[4]),
    .l2_4_rsp_valid(l2_rsp_valid[4]),
    .l2_4_rsp_ready(l2_rsp_ready[4]),
    .l2_4_rsp_id(l2_rsp_id[4]),
    .l2_4_rsp_status(l2_rsp_status[4]),
    .l2_4_rsp_data(l2_rsp_data[4]),
    .l2_5_req_valid(l2_req_valid[5]),
    .l2_5_req_ready(l2_req_ready[5]),
    .l2_5_req_op(l2_req_op[5]),
    .l2_5_req_id(l2_req_id[5]),
    .l2_5_req_slice(l2_req_slice[5]),
    .l2_5_req_addr(l2_req_addr[5]),
    .l2_5_req_key(l2_req_key[5]),
    .l2_5_req_mask(l2_req_mask[5]),
    .l2_5_req_data(l2_req_data[5]),
    .l2_5_rsp_valid(l2_rsp_valid[5]),
    .l2_5_rsp_ready(l2_rsp_ready[5]),
    .l2_5_rsp_id(l2_rsp_id[5]),
    .l2_5_rsp_status(l2_rsp_status[5]),
    .l2_5_rsp_data(l2_rsp_data[5]),
    .cph_0_req_valid(cph_req_valid[0]),
    .cph_0_req_ready(cph_req_ready[0]),
    .cph_0_req_kind(cph_req_kind[0]),
    .cph_0_req_key(cph_req_key[0]),
    .cph_0_req_epoch(cph_req_epoch[0]),
    .cph_0_req_addr(cph_req_addr[0]),
    .cph_0_req_counter(cph_req_counter[0]),
    .cph_0_rsp_valid(cph_rsp_valid[0]),
    .cph_0_rsp_ready(cph_rsp_ready[0]),
    .cph_0_rsp_keystream(cph_rsp_keystream[0]),
    .cph_0_rsp_pad(cph_rsp_pad[0]),
    .cph_1_req_valid(cph_req_valid[1]),
    .cph_1_req_ready(cph_req_ready[1]),
    .cph_1_req_kind(cph_req_kind[1]),
    .cph_1_req_key(cph_req_key[1]),
    .cph_1_req_epoch(cph_req_epoch[1]),
    .cph_1_req_addr(cph_req_addr[1]),
    .cph_1_req_counter(cph_req_counter[1]),
    .cph_1_rsp_valid(cph_rsp_valid[1]),
    .cph_1_rsp_ready(cph_rsp_ready[1]),
    .cph_1_rsp_keystream(cph_rsp_keystream[1]),
    .cph_1_rsp_pad(cph_rsp_pad[1]),
    .cph_2_req_valid(cph_req_valid[2]),
    .cph_2_req_ready(cph_req_ready[2]),
    .cph_2_req_kind(cph_req_kind[2]),
    .cph_2_req_key(cph_req_key[2]),
    .cph_2_req_epoch(cph_req_epoch[2]),
    .cph_2_req_addr(cph_req_addr[2]),
    .cph_2_req_counter(cph_req_counter[2]),
    .cph_2_rsp_valid(cph_rsp_valid[2]),
    .cph_2_rsp_ready(cph_rsp_ready[2]),
    .cph_2_rsp_keystream(cph_rsp_keystream[2]),
    .cph_2_rsp_pad(cph_rsp_pad[2]),
    .cph_3_req_valid(cph_req_valid[3]),
    .cph_3_req_ready(cph_req_ready[3]),
    .cph_3_req_kind(cph_req_kind[3]),
    .cph_3_req_key(cph_req_key[3]),
    .cph_3_req_epoch(cph_req_epoch[3]),
    .cph_3_req_addr(cph_req_addr[3]),
    .cph_3_req_counter(cph_req_counter[3]),
    .cph_3_rsp_valid(cph_rsp_valid[3]),
    .cph_3_rsp_ready(cph_rsp_ready[3]),
    .cph_3_rsp_keystream(cph_rsp_keystream[3]),
    .cph_3_rsp_pad(cph_rsp_pad[3]),
    .cph_4_req_valid(cph_req_valid[4]),
    .cph_4_req_ready(cph_req_ready[4]),
    .cph_4_req_kind(cph_req_kind[4]),
    .cph_4_req_key(cph_req_key[4]),
    .cph_4_req_epoch(cph_req_epoch[4]),
    .cph_4_req_addr(cph_req_addr[4]),
    .cph_4_req_counter(cph_req_counter[4]),
    .cph_4_rsp_valid(cph_rsp_valid[4]),
    .cph_4_rsp_ready(cph_rsp_ready[4]),
    .cph_4_rsp_keystream(cph_rsp_keystream[4]),
    .cph_4_rsp_pad(cph_rsp_pad[4]),
    .cph_5_req_valid(cph_req_valid[5]),
    .cph_5_req_ready(cph_req_ready[5]),
    .cph_5_req_kind(cph_req_kind[5]),
    .cph_5_req_key(cph_req_key[5]),
    .cph_5_req_epoch(cph_req_epoch[5]),
    .cph_5_req_addr(cph_req_addr[5]),
    .cph_5_req_counter(cph_req_counter[5]),
    .cph_5_rsp_valid(cph_rsp_valid[5]),
    .cph_5_rsp_ready(cph_rsp_ready[5]),
    .cph_5_rsp_keystream(cph_rsp_keystream[5]),
    .cph_5_rsp_pad(cph_rsp_pad[5]),
    .mc_0_rreq_valid(mc_rreq_valid[0]),
    .mc_0_rreq_ready(mc_rreq_ready[0]),
    .mc_0_rreq_addr(mc_rreq_addr[0]),
    .mc_0_wreq_valid(mc_wreq_valid[0]),
    .mc_0_wreq_ready(mc_wreq_ready[0]),
    .mc_0_wreq_addr(mc_wreq_addr[0]),
    .mc_0_wreq_data(mc_wreq_data[0]),
    .mc_0_rdat_valid(mc_rdat_valid[0]),
    .mc_0_rdat_ready(mc_rdat_ready[0]),
    .mc_0_rdat_data(mc_rdat_data[0]),
    .mc_0_rdat_error(mc_rdat_error[0]),
    .mc_0_trreq_valid(mc_trreq_valid[0]),
    .mc_0_trreq_ready(mc_trreq_ready[0]),
    .mc_0_trreq_addr(mc_trreq_addr[0]),
    .mc_0_twreq_valid(mc_twreq_valid[0]),
    .mc_0_twreq_ready(mc_twreq_ready[0]),
    .mc_0_twreq_addr(mc_twreq_addr[0]),
    .mc_0_twreq_data(mc_twreq_data[0]),
    .mc_0_trdat_valid(mc_trdat_valid[0]),
    .mc_0_trdat_ready(mc_trdat_ready[0]),
    .mc_0_trdat_data(mc_trdat_data[0]),
    .mc_0_trdat_error(mc_trdat_error[0]),
    .mc_1_rreq_valid(mc_rreq_valid[1]),
    .mc_1_rreq_ready(mc_rreq_ready[1]),
    .mc_1_rreq_addr(mc_rreq_addr[1]),
    .mc_1_wreq_valid(mc_wreq_valid[1]),
    .mc_1_wreq_ready(mc_wreq_ready[1]),
    .mc_1_wreq_addr(mc_wreq_addr[1]),
    .mc_1_wreq_data(mc_wreq_data[1]),
    .mc_1_rdat_valid(mc_rdat_valid[1]),
    .mc_1_rdat_ready(mc_rdat_ready[1]),
    .mc_1_rdat_data(mc_rdat_data[1]),
    .mc_1_rdat_error(mc_rdat_error[1]),
    .mc_1_trreq_valid(mc_trreq_valid[1]),
    .mc_1_trreq_ready(mc_trreq_ready[1]),
    .mc_1_trreq_addr(mc_trreq_addr[1]),
    .mc_1_twreq_valid(mc_twreq_valid[1]),
    .mc_1_twreq_ready(mc_twreq_ready[1]),
    .mc_1_twreq_addr(mc_twreq_addr[1]),
    .mc_1_twreq_data(mc_twreq_data[1]),
    .mc_1_trdat_valid(mc_trdat_valid[1]),
    .mc_1_trdat_ready(mc_trdat_ready[1]),
    .mc_1_trdat_data(mc_trdat_data[1]),
    .mc_1_trdat_error(mc_trdat_error[1]),
    .mc_2_rreq_valid(mc_rreq_valid[2]),
    .mc_2_rreq_ready(mc_rreq_ready[2]),
    .mc_2_rreq_addr(mc_rreq_addr[2]),
    .mc_2_wreq_valid(mc_wreq_valid[2]),
    .mc_2_wreq_ready(mc_wreq_ready[2]),
    .mc_2_wreq_addr(mc_wreq_addr[2]),
    .mc_2_wreq_data(mc_wreq_data[2]),
    .mc_2_rdat_valid(mc_rdat_valid[2]),
    .mc_2_rdat_ready(mc_rdat_ready[2]),
    .mc_2_rdat_data(mc_rdat_data[2]),
    .mc_2_rdat_error(mc_rdat_error[2]),
    .mc_2_trreq_valid(mc_trreq_valid[2]),
    .mc_2_trreq_ready(mc_trreq_ready[2]),
    .mc_2_trreq_addr(mc_trreq_addr[2]),
    .mc_2_twreq_valid(mc_twreq_valid[2]),
    .mc_2_twreq_ready(mc_twreq_ready[2]),
    .mc_2_twreq_addr(mc_twreq_addr[2]),
    .mc_2_twreq_data(mc_twreq_data[2]),
    .mc_2_trdat_valid(mc_trdat_valid[2]),
    .mc_2_trdat_ready(mc_trdat_ready[2]),
    .mc_2_trdat_data(mc_trdat_data[2]),
    .mc_2_trdat_error(mc_trdat_error[2]),
    .mc_3_rreq_valid(mc_rreq_valid[3]),
    .mc_3_rreq_ready(mc_rreq_ready[3]),
    .mc_3_rreq_addr(mc_rreq_addr[3]),
    .mc_3_wreq_valid(mc_wreq_valid[3]),
    .mc_3_wreq_ready(mc_wreq_ready[3]),
    .mc_3_wreq_addr(mc_wreq_addr[3]),
    .mc_3_wreq_data(mc_wreq_data[3]),
    .mc_3_rdat_valid(mc_rdat_valid[3]),
    .mc_3_rdat_ready(mc_rdat_ready[3]),
    .mc_3_rdat_data(mc_rdat_data[3]),
    .mc_3_rdat_error(mc_rdat_error[3]),
    .mc_3_trreq_valid(mc_trreq_valid[3]),
    .mc_3_trreq_ready(mc_trreq_ready[3]),
    .mc_3_trreq_addr(mc_trreq_addr[3]),
    .mc_3_twreq_valid(mc_twreq_valid[3]),
    .mc_3_twreq_ready(mc_twreq_ready[3]),
    .mc_3_twreq_addr(mc_twreq_addr[3]),
    .mc_3_twreq_data(mc_twreq_data[3]),
    .mc_3_trdat_valid(mc_trdat_valid[3]),
    .mc_3_trdat_ready(mc_trdat_ready[3]),
    .mc_3_trdat_data(mc_trdat_data[3]),
    .mc_3_trdat_error(mc_trdat_error[3]),
    .mc_4_rreq_valid(mc_rreq_valid[4]),
    .mc_4_rreq_ready(mc_rreq_ready[4]),
    .mc_4_rreq_addr(mc_rreq_addr[4]),
    .mc_4_wreq_valid(mc_wreq_valid[4]),
    .mc_4_wreq_ready(mc_wreq_ready[4]),
    .mc_4_wreq_addr(mc_wreq_addr[4]),
    .mc_4_wreq_data(mc_wreq_data[4]),
    .mc_4_rdat_valid(mc_rdat_valid[4]),
    .mc_4_rdat_ready(mc_rdat_ready[4]),
    .mc_4_rdat_data(mc_rdat_data[4]),
    .mc_4_rdat_error(mc_rdat_error[4]),
    .mc_4_trreq_valid(mc_trreq_valid[4]),
    .mc_4_trreq_ready(mc_trreq_ready[4]),
    .mc_4_trreq_addr(mc_trreq_addr[4]),
    .mc_4_twreq_valid(mc_twreq_valid[4]),
    .mc_4_twreq_ready(mc_twreq_ready[4]),
    .mc_4_twreq_addr(mc_twreq_addr[4]),
    .mc_4_twreq_data(mc_twreq_data[4]),
    .mc_4_trdat_valid(mc_trdat_valid[4]),
    .mc_4_trdat_ready(mc_trdat_ready[4]),
    .mc_4_trdat_data(mc_trdat_data[4]),
    .mc_4_trdat_error(mc_trdat_error[4]),
    .mc_5_rreq_valid(mc_rreq_valid[5]),
    .mc_5_rreq_ready(mc_rreq_ready[5]),
    .mc_5_rreq_addr(mc_rreq_addr[5]),
    .mc_5_wreq_valid(mc_wreq_valid[5]),
    .mc_5_wreq_ready(mc_wreq_ready[5]),
    .mc_5_wreq_addr(mc_wreq_addr[5]),
    .mc_5_wreq_data(mc_wreq_data[5]),
    .mc_5_rdat_valid(mc_rdat_valid[5]),
    .mc_5_rdat_ready(mc_rdat_ready[5]),
    .mc_5_rdat_data(mc_rdat_data[5]),
    .mc_5_rdat_error(mc_rdat_error[5]),
    .mc_5_trreq_valid(mc_trreq_valid[5]),
    .mc_5_trreq_ready(mc_trreq_ready[5]),
    .mc_5_trreq_addr(mc_trreq_addr[5]),
    .mc_5_twreq_valid(mc_twreq_valid[5]),
    .mc_5_twreq_ready(mc_twreq_ready[5]),
    .mc_5_twreq_addr(mc_twreq_addr[5]),
    .mc_5_twreq_data(mc_twreq_data[5]),
    .mc_5_trdat_valid(mc_trdat_valid[5]),
    .mc_5_trdat_ready(mc_trdat_ready[5]),
    .mc_5_trdat_data(mc_trdat_data[5]),
    .mc_5_trdat_error(mc_trdat_error[5])
  );

  // neighbours
  for (genvar p = 0; p < PORTS; p++) begin : port
    mae_tb_port #(.PORT(p)) u_port (
      .clk(clk),
      .rst_n(rst_n),
      .judge(judge),
      .req_valid(l2_req_valid[p]),
      .req_ready(l2_req_ready[p]),
      .req_op(l2_req_op[p]),
      .req_id(l2_req_id[p]),
      .req_slice(l2_req_slice[p]),
      .req_addr(l2_req_addr[p]),
      .req_key(l2_req_key[p]),
      .req_mask(l2_req_mask[p]),
      .req_data(l2_req_data[p]),
      .rsp_valid(l2_rsp_valid[p]),
      .rsp_ready(l2_rsp_ready[p]),
      .rsp_id(l2_rsp_id[p]),
      .rsp_status(l2_rsp_status[p]),
      .rsp_data(l2_rsp_data[p])
    );
  end

  for (genvar s = 0; s < SLICES; s++) begin : channel
    mae_tb_cipher #(.SLICE(s)) u_cipher (
      .clk(clk),
      .rst_n(rst_n),
      .req_valid(cph_req_valid[s]),
      .req_ready(cph_req_ready[s]),
      .req_kind(cph_req_kind[s]),
      .req_key(cph_req_key[s]),
      .req_epoch(cph_req_epoch[s]),
      .req_addr(cph_req_addr[s]),
      .req_counter(cph_req_counter[s]),
      .rsp_valid(cph_rsp_valid[s]),
      .rsp_ready(cph_rsp_ready[s]),
      .rsp_keystream(cph_rsp_keystream[s]),
      .rsp_pad(cph_rsp_pad[s])
    );

    mae_tb_memory #(.SLICE(s)) u_memory (
      .clk(clk),
      .rst_n(rst_n),
      .rreq_valid(mc_rreq_valid[s]),
      .rreq_ready(mc_rreq_ready[s]),
      .rreq_addr(mc_rreq_addr[s]),
      .wreq_valid(mc_wreq_valid[s]),
      .wreq_ready(mc_wreq_ready[s]),
      .wreq_addr(mc_wreq_addr[s]),
      .wreq_data(mc_wreq_data[s]),
      .rdat_valid(mc_rdat_valid[s]),
      .rdat_ready(mc_rdat_ready[s]),
      .rdat_data(mc_rdat_data[s]),
      .rdat_error(mc_rdat_error[s]),
      .trreq_valid(mc_trreq_valid[s]),
      .trreq_ready(mc_trreq_ready[s]),
      .trreq_addr(mc_trreq_addr[s]),
      .twreq_valid(mc_twreq_valid[s]),
      .twreq_ready(mc_twreq_ready[s]),
      .twreq_addr(mc_twreq_addr[s]),
      .twreq_data(mc_twreq_data[s]),
      .trdat_valid(mc_trdat_valid[s]),
      .trdat_ready(mc_trdat_ready[s]),
      .trdat_data(mc_trdat_data[s]),
      .trdat_error(mc_trdat_error[s])
    );
  end

  // ------------------------------------------------------------------
  // clock, cycle count, watchdog

  always @(posedge clk)
    cycle <= cycle + 1;

  // the verdict is printed between clock edges, so that it is the last line
  initial
    forever begin
      @(negedge clk);
      if (cycle >= watchdog_cycles) begin
        fail($sformatf("watchdog: test %s still running after %0d cycles", test, cycle));
        show_waiting();
        $display("checks %0d failures %0d", checks, failures);
        $display("BENCH FAIL");
        $finish;
      end
    end

  function automatic bit all_ready();
    for (int p = 0; p < PORTS; p++)
      if (l2_req_ready[p] !== 1'b1)
        return 1'b0;
    return 1'b1;
  endfunction

  always @(posedge clk)
    if (!rst_n)
      out_of_reset <= 1'b0;
    else if (all_ready())
      out_of_reset <= 1'b1;

  // between the end of a reset and the first ready, nothing may move
  always @(posedge clk)
    if (judge && rst_n && !out_of_reset) begin
      for (int s = 0; s < SLICES; s++)
        if (cph_req_valid[s] !== 1'b0 || mc_rreq_valid[s] !== 1'b0 || mc_wreq_valid[s] !== 1'b0
            || mc_trreq_valid[s] !== 1'b0 || mc_twreq_valid[s] !== 1'b0)
          fail($sformatf("slice %0d link request before the end of initialisation", s));
      for (int p = 0; p < PORTS; p++)
        if (l2_rsp_valid[p] !== 1'b0)
          fail($sformatf("l2_%0d response before the end of initialisation", p));
    end

  // ------------------------------------------------------------------
  // requests and waits

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // waits for every request to be answered
  task automatic drain(int limit = 6000);
    int waited;
    waited = 0;
    while (busy() && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (busy()) begin
      fail($sformatf("%0d requests unanswered and %0d not accepted after %0d cycles",
                     outstanding.size(), waiting(0) + waiting(1) + waiting(2) + waiting(3)
                     + waiting(4) + waiting(5), limit));
      show_waiting();
      outstanding.delete();
      for (int p = 0; p < PORTS; p++) begin
        request_queue queue;
        queue = queue_of(p);
        queue.items.delete();
      end
    end
    @(posedge clk);
  endtask

  // Waits for every request to be answered, and ends the run with each
  // request that got no response once limit cycles have passed, since a
  // slice that hangs would fail every case after it.
  task automatic drain_or_end(string name, int limit);
    int waited;
    int rewritten[SLICES];
    rewritten = reencrypted_sectors;
    waited = 0;
    while (busy() && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (busy()) begin
      fail($sformatf("%s: %0d requests unanswered and %0d not accepted after %0d cycles", name,
                     outstanding.size(), waiting(0) + waiting(1) + waiting(2) + waiting(3)
                     + waiting(4) + waiting(5), limit));
      foreach (outstanding[k])
        $display("    unanswered: %s accepted at %0d", describe(outstanding[k]),
                 outstanding[k].t_accept);
      for (int p = 0; p < PORTS; p++)
        if (waiting(p) != 0)
          $display("    port %0d has %0d requests not accepted", p, waiting(p));
      for (int s = 0; s < SLICES; s++)
        $display("    slice %0d re-encrypted %0d sectors in that time", s,
                 reencrypted_sectors[s] - rewritten[s]);
      @(negedge clk);
      $display("checks %0d failures %0d", checks, failures);
      $display("BENCH FAIL");
      $finish;
    end
    @(posedge clk);
  endtask

  // rising edges of clk since rst_n fell, counted while it is low
  int reset_edges = 0;

  always @(posedge clk)
    reset_edges <= rst_n ? 0 : reset_edges + 1;

  // The reset's promises after a given number of rising edges with rst_n
  // low: every l2_<p>_req_ready is low throughout, the L2 responses fall at
  // the first edge, and the slices' valids and readies at the third.
  task automatic check_quiet(int edges);
    for (int p = 0; p < PORTS; p++) begin
      if (l2_req_ready[p] !== 1'b0)
        fail($sformatf("l2_%0d_req_ready not low in reset, %0d rising edges after rst_n fell", p,
                       edges));
      if (edges >= 1 && l2_rsp_valid[p] !== 1'b0)
        fail($sformatf("l2_%0d_rsp_valid not low in reset, %0d rising edges after rst_n fell", p,
                       edges));
    end
    if (edges < 3)
      return;
    for (int s = 0; s < SLICES; s++) begin
      if (cph_rsp_ready[s] !== 1'b0 || mc_rdat_ready[s] !== 1'b0 || mc_trdat_ready[s] !== 1'b0)
        fail($sformatf("slice %0d response ready not low in reset, %0d rising edges after rst_n fell",
                       s, edges));
      if (cph_req_valid[s] !== 1'b0 || mc_rreq_valid[s] !== 1'b0 || mc_wreq_valid[s] !== 1'b0
          || mc_trreq_valid[s] !== 1'b0 || mc_twreq_valid[s] !== 1'b0)
        fail($sformatf("slice %0d request valid not low in reset, %0d rising edges after rst_n fell",
                       s, edges));
    end
  endtask

  // Holds rst_n low for length cycles; the neighbours and the model drop all.
  // The promises are checked a quarter cycle after rst_n falls, for the L2
  // ready gates' asynchronous path, and then between every two edges. The
  // run's first reset falls before the clock starts.
  task automatic reset_dut(int length, bit mid_traffic = 1'b0);
    @(negedge clk);
    if (rst_n) begin
      rst_n = 1'b0;
      #(period_ns / 4.0);
      check_quiet(0);
    end
    // in mid-traffic the reset may drop a sector whose tag block has left
    if (mid_traffic)
      tag_waiting.delete();
    else
      check_waiting_tags();
    model_reset();
    while (reset_edges < length) begin
      @(negedge clk);
      check_quiet(reset_edges);
    end
    rst_n = 1'b1;
    judge = 1'b1;
  endtask

  task automatic wait_ready(int limit = 4000);
    int waited;
    waited = 0;
    while (!all_ready() && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!all_ready())
      fail($sformatf("L2 ports not ready %0d cycles after reset", limit));
  endtask

  task automatic load_keys(int generation);
    for (int s = 0; s < SLICES; s++)
      for (int k = 0; k < 8; k++) begin
        bit [127:0] h;
        h = subkey(s, k, generation);
        void'(cfg(s, s, k, 0, h));
        void'(cfg(s, s, k, 1, gf_multiply(h, h)));
      end
    drain();
  endtask

  // both subkeys of slot 0, sent from one port without waiting
  task automatic send_tree_key(int port, int slice, int generation);
    bit [127:0] h;
    h = subkey(slice, 0, generation);
    void'(cfg(port, slice, 0, 0, h));
    void'(cfg(port, slice, 0, 1, gf_multiply(h, h)));
  endtask

  task automatic setup();
    reset_dut(reset_cycles);
    wait_ready();
    load_keys(0);
  endtask

  task automatic begin_test(string name);
    $display("TEST %s begins at cycle %0d", name, cycle);
  endtask

  task automatic end_test(string name);
    $display("TEST %s ends at cycle %0d, failures so far %0d", name, cycle, failures);
  endtask

  task automatic settle_neighbours();
    for (int s = 0; s < SLICES; s++) begin
      mc_latency[s] = 16;
      mc_tag_latency[s] = 16;
      mc_stall_percent[s] = 0;
      mc_gap_percent[s] = 0;
      mc_hold_until[s] = 0;
      mc_wreq_hold_until[s] = 0;
      mc_latency_spread[s] = 0;
      mc_tag_latency_spread[s] = 0;
      mc_rdat_every[s] = 0;
      mc_twreq_stall_percent[s] = 0;
      mc_twreq_ready_every[s] = 0;
      cph_latency_min[s] = 1;
      cph_latency_max[s] = 8;
      cph_stall_percent[s] = 0;
      cph_hold_until[s] = 0;
    end
    for (int p = 0; p < PORTS; p++) begin
      req_gap_percent[p] = 0;
      rsp_stall_percent[p] = 0;
    end
  endtask

  task automatic all_noise(int percent);
    for (int s = 0; s < SLICES; s++) begin
      mc_stall_percent[s] = percent;
      mc_gap_percent[s] = percent;
      cph_stall_percent[s] = percent;
    end
    for (int p = 0; p < PORTS; p++) begin
      req_gap_percent[p] = percent;
      rsp_stall_percent[p] = percent;
    end
  endtask

  // pushes old tag blocks out of the slice's tag-block buffer
  task automatic evict_tags(int port, int slice, int round);
    for (int i = 0; i < 12; i++)
      void'(wr(port, slice, 25'h1f00000 + 25'(64 * (round % 32)) + 25'(4 * i), pattern(round, i)));
    drain();
  endtask

  // Pushes a level-0 line out of the counter cache by writing lines 64 apart,
  // which share its set when the set is the line number's low six bits. The
  // replacement order is the design's own, so this writes one such line at a
  // time, up to 24, until the line has been written back.
  int evictions = 0;

  task automatic evict_line(int port, int slice, bit [24:0] line);
    int written;
    int count;
    written = line_writes(slice, line);
    count = 0;
    while (count < 24 && line_writes(slice, line) == written) begin
      count++;
      void'(wr(port, slice, 25'((line + 25'(64 * count)) << 6) + 25'(evictions % 64),
               pattern(7000 + count, evictions)));
      drain();
    end
    evictions++;
    if (line_writes(slice, line) == written)
      fail($sformatf("bench: level-0 line 0x%05h of slice %0d was not written back after writes to 24 lines 64 apart",
                     line, slice));
  endtask

  // Pushes out a line of any level whose children have left, by writing
  // under lines of its set at a level below the top (each keeps a child of
  // its own in the cache), one at a time, up to 24.
  task automatic evict_any(int port, int slice, int level, bit [24:0] index, int filler_level,
                           bit [24:0] first_filler);
    int written;
    int count;
    written = line_writes(slice, index, level);
    count = 0;
    while (count < 24 && line_writes(slice, index, level) == written) begin
      void'(wr(port, slice, 25'((first_filler + 25'(64 * count)) << (6 * (filler_level + 1))),
               pattern(7300 + level, count)));
      drain();
      count++;
    end
    if (line_writes(slice, index, level) == written)
      fail($sformatf("bench: level-%0d line 0x%05h of slice %0d was not written back", level, index,
                     slice));
  endtask

  // Pushes a level-1 line out once its children have left: writes under six
  // level-1 lines of its set keep their own children cached, so the line is
  // the only victim there.
  task automatic evict_parent(int port, int slice, bit [24:0] parent);
    int written;
    int round;
    written = line_writes(slice, parent, 1);
    round = 0;
    while (round < 4 && line_writes(slice, parent, 1) == written) begin
      for (int k = 1; k <= 6; k++)
        void'(wr(port, slice, 25'((parent + 25'(64 * (6 * round + k))) << 12) + 25'(64 * round),
                 pattern(7200 + k, round)));
      drain();
      round++;
    end
    if (line_writes(slice, parent, 1) == written)
      fail($sformatf("bench: level-1 line 0x%04h of slice %0d was not written back", parent, slice));
  endtask

  // writes more lines than the counter cache holds
  task automatic sweep(int slice, bit [24:0] first_line, int count);
    for (int i = 0; i < count; i++)
      void'(wr(i % PORTS, slice, 25'((first_line + 25'(i)) << 6), pattern(7100, i)));
    drain(30000);
  endtask

  // random traffic over a small pool of sectors, so that requests collide
  task automatic random_traffic(int per_port, int decode_percent);
    bit [63:0] state;
    state = 64'h9e37_79b9_7f4a_7c15 ^ 64'(seed);
    for (int i = 0; i < per_port; i++)
      for (int p = 0; p < PORTS; p++) begin
        int slice;
        int choice;
        bit [24:0] sector;
        slice = int'(next_random(state) % SLICES);
        choice = int'(next_random(state) % 100);
        sector = 25'h0123000 + 25'(next_random(state) % 40)
                 + ((next_random(state) % 4 == 0) ? 25'(64 * (next_random(state) % 3 + 1)) : 25'd0);
        if (choice < decode_percent)
          void'(new_request(p, (choice % 2) ? OP_RESERVED : OP_READ,
                            (choice % 2) ? slice : 6 + (choice % 4) / 2, sector, 3'd1, '0, '0));
        else if (choice < 45)
          void'(rd(p, slice, sector));
        else if (choice < 80)
          void'(wr(p, slice, sector, pattern(1000 + p, i)));
        else
          void'(pw(p, slice, sector, next_random(state) & next_random(state),
                   pattern(2000 + p, i)));
      end
  endtask

  // ------------------------------------------------------------------
  // throughput

  real window_from_ns = 0.0;
  real window_to_ns = 0.0;

  // Kind 0 alternates reads and full writes, 1 reads only, 2 writes only.
  // Slice p is fed from port p, or from ports p and p+1 in turn (feed 2),
  // or from all six ports in turn (feed 6).
  task automatic measure_stream(string figure, int kind, int count, int skip, int window,
                                bit [24:0] base, output int rate, input int feed = 1);
    int earlier[SLICES];
    int lowest;
    longint start;
    start = cycle;
    for (int i = 0; i < count; i++)
      for (int p = 0; p < PORTS; p++) begin
        bit [24:0] sector;
        int port;
        sector = base + 25'(i);
        port = feed == 6 ? (p + i) % PORTS : feed == 2 ? (p + i % 2) % PORTS : p;
        if (kind == 1 || (kind == 0 && i % 2 == 0))
          void'(rd(port, p, sector));
        else
          void'(wr(port, p, sector, pattern(p, 50000 + i)));
      end
    wait_cycles(skip);
    for (int s = 0; s < SLICES; s++)
      earlier[s] = completed[s];
    window_from_ns = $realtime;
    wait_cycles(window);
    window_to_ns = $realtime;
    lowest = 1000000;
    for (int s = 0; s < SLICES; s++) begin
      int done;
      done = (completed[s] - earlier[s]) * 1000 / window;
      $display("slice %0d completed %0d sectors in %0d cycles", s, completed[s] - earlier[s], window);
      if (done < lowest)
        lowest = done;
    end
    drain();
    rate = lowest;
    $display("FIGURE %s %0d", figure, lowest);
  endtask

  // One slice fed from ports 0 to ports-1, each alternating reads and full
  // writes over count consecutive sectors of its own. Each sector is written
  // once first, so that its counter lines are resident.
  task automatic measure_one_slice(string figure, int slice, int ports, int count, int skip,
                                   int window, bit [24:0] base, output int rate);
    int earlier;
    for (int i = 0; i < count; i++)
      for (int p = 0; p < ports; p++)
        void'(wr(p, slice, base + 25'(p * count + i), pattern(p, 60000 + i)));
    drain();
    for (int i = 0; i < count; i++)
      for (int p = 0; p < ports; p++)
        if (i % 2 == 0)
          void'(rd(p, slice, base + 25'(p * count + i)));
        else
          void'(wr(p, slice, base + 25'(p * count + i), pattern(p, 61000 + i)));
    wait_cycles(skip);
    earlier = completed[slice];
    wait_cycles(window);
    rate = (completed[slice] - earlier) * 1000 / window;
    $display("slice %0d completed %0d sectors in %0d cycles from %0d ports", slice,
             completed[slice] - earlier, window, ports);
    drain();
    $display("FIGURE %s %0d", figure, rate);
  endtask

  task automatic warm(bit [24:0] base, int count);
    for (int i = 0; i < count; i++)
      for (int p = 0; p < PORTS; p++)
        void'(wr(p, p, base + 25'(i), pattern(p, i)));
    drain();
  endtask

  task automatic test_workload();
    int rate;
    begin_test("workload");
    setup();
    // warm-up writes every sector once, so its counter lines are resident
    warm(25'h0040000, 1600);
    measure_stream("slice_sectors_per_kcycle", 0, 1600, 300, 1000, 25'h0040000, rate);
    // the measured window, for the power of the workload
    $display("FIGURE workload_from_ns %0d", longint'(window_from_ns));
    $display("FIGURE workload_to_ns %0d", longint'(window_to_ns));
    if (rate < 996)
      fail($sformatf("sustained workload at %0d sectors per 1,000 cycles, below 996", rate));
    end_test("workload");
    $display("FIGURE cycles %0d", cycle);
  endtask

  // read-only and write-only streams, and the workload at memory latencies 24 and 32
  task automatic test_streams();
    int rate;
    int least;
    begin_test("case6_streams");
    setup();
    warm(25'h0080000, 900);
    measure_stream("read_stream_sectors_per_kcycle", 1, 900, 200, 500, 25'h0080000, rate);
    if (rate < 996)
      fail($sformatf("read-only stream at %0d sectors per 1,000 cycles, below 996", rate));
    measure_stream("write_stream_sectors_per_kcycle", 2, 900, 200, 500, 25'h0080000, rate);
    if (rate < 996)
      fail($sformatf("write-only stream at %0d sectors per 1,000 cycles, below 996", rate));
    end_test("case6_streams");
    for (int latency = 24; latency <= 32; latency += 8) begin
      begin_test($sformatf("workload_latency%0d", latency));
      for (int s = 0; s < SLICES; s++) begin
        mc_latency[s] = latency;
        mc_tag_latency[s] = latency;
      end
      measure_stream($sformatf("workload_latency%0d_sectors_per_kcycle", latency), 0, 900, 200,
                     500, 25'h0080000, rate);
      // stated rates at 24 and 32 cycles
      least = latency == 24 ? 836 : 694;
      if (rate < least)
        fail($sformatf("workload at memory latency %0d at %0d sectors per 1,000 cycles, below %0d",
                       latency, rate, least));
      end_test($sformatf("workload_latency%0d", latency));
    end
  endtask

  // ------------------------------------------------------------------
  // the third review round's cases, named t1 to t3

  task automatic test_review3();
    int rate;
    bit [24:0] sector;

    // T1: a partial write in the line is in flight when the walk starts
    begin_test("t1_partial_write_in_walk");
    setup();
    sector = 25'h0c00000;
    void'(wr(1, 1, sector, pattern(140, 0)));
    for (int i = 0; i < 63; i++) begin
      void'(wr(1, 1, sector + 25'd1, pattern(141, i)));
      if (i % 20 == 19)
        drain();
    end
    drain();
    void'(pw(2, 1, sector, 32'h00ff00ff, pattern(142, 0)));
    void'(wr(3, 1, sector + 25'd1, pattern(143, 0)));
    void'(pw(4, 1, sector + 25'd2, 32'hff000000, pattern(144, 0)));
    drain();
    for (int c = 0; c < 4; c++)
      void'(rd(c, 1, sector + 25'(c)));
    drain();
    end_test("t1_partial_write_in_walk");

    // T2: reads of seven other tag blocks take the buffer's places while
    // the walk needs one for each child's tag block
    begin_test("t2_tag_places_in_walk");
    setup();
    sector = 25'h0c10000;
    for (int b = 0; b < 7; b++)
      void'(wr(0, 2, 25'h0c20000 + 25'(64 * b), pattern(145, b)));
    for (int i = 0; i < 63; i++) begin
      void'(wr(1, 2, sector, pattern(146, i)));
      if (i % 20 == 19)
        drain();
    end
    drain();
    evict_tags(3, 2, 7);
    void'(wr(1, 2, sector, pattern(147, 0)));
    for (int b = 0; b < 7; b++)
      void'(rd(2 + b % 4, 2, 25'h0c20000 + 25'(64 * b)));
    drain();
    for (int c = 0; c < 8; c++)
      void'(rd(c % PORTS, 2, sector + 25'(c)));
    drain();
    end_test("t2_tag_places_in_walk");

    // T3: the sustained workload on all six slices at once, each slice fed
    // from two ports (its reads from its own port, its writes from the next)
    // and then from all six in turn
    begin_test("t3_two_ports");
    setup();
    warm(25'h0090000, 900);
    measure_stream("six_slices_two_ports_sectors_per_kcycle", 0, 900, 200, 500, 25'h0090000,
                   rate, 2);
    if (rate < 996)
      fail($sformatf("six slices loaded at once, each fed from two ports: %0d sectors per 1,000 cycles, below 996",
                     rate));
    end_test("t3_two_ports");
    begin_test("t3_six_ports");
    measure_stream("six_slices_six_ports_sectors_per_kcycle", 0, 900, 200, 500, 25'h0090000,
                   rate, 6);
    if (rate < 996)
      fail($sformatf("six slices loaded at once, each fed from all six ports: %0d sectors per 1,000 cycles, below 996",
                     rate));
    end_test("t3_six_ports");
    settle_neighbours();

    // T3 on slice 0 alone, fed from ports 0 and 1 and then from all six, each
    // port over sectors of its own written once before, with keystreams at 8
    // cycles
    begin_test("t3_one_slice_two_ports");
    setup();
    cph_latency_min[0] = 8;
    cph_latency_max[0] = 8;
    measure_one_slice("one_slice_two_ports_sectors_per_kcycle", 0, 2, 400, 200, 1000,
                      25'h00b0000, rate);
    if (rate < 996)
      fail($sformatf("slice 0 alone fed from two ports: %0d sectors per 1,000 cycles, below 996",
                     rate));
    end_test("t3_one_slice_two_ports");
    begin_test("t3_one_slice_six_ports");
    measure_one_slice("one_slice_six_ports_sectors_per_kcycle", 0, 6, 150, 200, 1000,
                      25'h00b1000, rate);
    if (rate < 996)
      fail($sformatf("slice 0 alone fed from six ports: %0d sectors per 1,000 cycles, below 996",
                     rate));
    end_test("t3_one_slice_six_ports");
    settle_neighbours();

    // T4: two responses to one port, the second granted in the cycle after
    // the first, and the second's sector tampered: it must answer AUTH_FAIL
    begin_test("t4_second_response_tag");
    setup();
    sector = 25'h0c30000;
    for (int i = 0; i < 32; i++)
      void'(wr(2, 3, sector + 25'(i), pattern(160, i)));
    drain();
    for (int i = 1; i < 32; i += 2) begin
      tamper_block(3, {1'b0, sector + 25'(i)}, 3 * i);
      mark_tampered(3, sector + 25'(i));
    end
    for (int latency = 1; latency <= 8; latency += 7) begin
      cph_latency_max[3] = latency;
      for (int i = 0; i < 32; i += 2) begin
        void'(rd(2, 3, sector + 25'(i)));
        void'(rd(2, 3, sector + 25'(i + 1)));
      end
      drain();
    end
    settle_neighbours();
    end_test("t4_second_response_tag");

    // T5: a read from one port reaches the slice before another port's
    // packets for slot 0. The read is refused, so the seal waits for the
    // tree key and closes on the first access after it. The old body of a
    // level-0 line under its present tag, with the sector and tag block that
    // it counted, must then fail.
    begin_test("t5_tree_key_sealed_at_zero");
    reset_dut(reset_cycles);
    wait_ready();
    sector = 25'h0c40000;
    begin
      request early;
      request key_h;
      request key_h2;
      request late_key;
      request replayed;
      bit [25:0] first;
      bit [25:0] tag_block;
      bit [255:0] old_low;
      bit [255:0] old_high;
      bit [255:0] new_high;
      bit [255:0] old_data;
      bit [255:0] old_tags;
      early = rd(0, 1, 25'h0c40100);
      drain();
      key_h = cfg(1, 1, 0, 0, subkey(1, 0, 5));
      key_h2 = cfg(1, 1, 0, 1, gf_multiply(subkey(1, 0, 5), subkey(1, 0, 5)));
      drain();
      load_keys(5);
      if (early.status != DECODE_ERROR)
        fail($sformatf("t5: read before the tree key answered %s, expected DECODE_ERROR",
                       status_name(early.status)));
      if (key_h.status != OKAY || key_h2.status != OKAY)
        fail($sformatf("t5: packets of slot 0 after the refused read answered %s and %s, expected OKAY",
                       status_name(key_h.status), status_name(key_h2.status)));
      first = line_address(0, 26'(sector >> 6));
      tag_block = TAG_BASE + 26'(sector >> 2);
      void'(wr(1, 1, sector, pattern(161, 0)));
      drain();
      // the first accepted access has sealed slot 0
      late_key = cfg(2, 1, 0, 0, subkey(1, 0, 6));
      drain();
      if (late_key.status != DECODE_ERROR)
        fail($sformatf("t5: packet for slot 0 after the first access answered %s, expected DECODE_ERROR",
                       status_name(late_key.status)));
      evict_line(1, 1, sector >> 6);
      evict_tags(1, 1, 20);
      old_low = memory_read(1, first);
      old_high = memory_read(1, first + 26'd1);
      old_data = memory_read(1, {1'b0, sector});
      old_tags = memory_read(1, tag_block);
      void'(wr(1, 1, sector, pattern(161, 1)));
      drain();
      evict_line(1, 1, sector >> 6);
      evict_tags(1, 1, 21);
      store[block_key(1, first)] = old_low;
      // the old counters under the present tag
      new_high = memory_read(1, first + 26'd1);
      store[block_key(1, first + 26'd1)] = {new_high[255:192], old_high[191:0]};
      store[block_key(1, {1'b0, sector})] = old_data;
      store[block_key(1, tag_block)] = old_tags;
      bad_lines[bad_line_key(1, 0, 26'(sector >> 6))] = 1'b1;
      replayed = rd(1, 1, sector);
      drain();
      if (replayed.status == OKAY)
        fail("t5: the replayed level-0 line with its old sector and tag block answered OKAY");
    end
    end_test("t5_tree_key_sealed_at_zero");

    // T5 with half a tree key: after H[0] alone a read is still refused, and
    // H2[0] then lets reads and writes in
    begin_test("t5_tree_key_half_written");
    reset_dut(reset_cycles);
    wait_ready();
    sector = 25'h0c48000;
    begin
      request key_h;
      request key_h2;
      request early_read;
      request early_write;
      request first_read;
      key_h = cfg(2, 2, 0, 0, subkey(2, 0, 11));
      drain();
      early_read = rd(3, 2, sector);
      early_write = wr(3, 2, sector + 25'd1, pattern(163, 0));
      drain();
      key_h2 = cfg(2, 2, 0, 1, gf_multiply(subkey(2, 0, 11), subkey(2, 0, 11)));
      drain();
      first_read = rd(3, 2, sector);
      drain();
      if (key_h.status != OKAY || key_h2.status != OKAY)
        fail($sformatf("t5: packets of slot 0 answered %s and %s, expected OKAY",
                       status_name(key_h.status), status_name(key_h2.status)));
      if (early_read.status != DECODE_ERROR || early_write.status != DECODE_ERROR)
        fail($sformatf("t5: read and write with only H[0] written answered %s and %s, expected DECODE_ERROR",
                       status_name(early_read.status), status_name(early_write.status)));
      if (first_read.status != OKAY)
        fail($sformatf("t5: read after both subkeys of slot 0 answered %s, expected OKAY",
                       status_name(first_read.status)));
      void'(wr(3, 2, sector + 25'd1, pattern(163, 1)));
      drain();
      evict_line(3, 2, sector >> 6);
      evict_tags(3, 2, 22);
      void'(rd(4, 2, sector + 25'd1));
      drain();
    end
    end_test("t5_tree_key_half_written");

    // T6: a stream of full writes whose tag blocks all miss, with the tag
    // link at 16 cycles and every keystream at the cipher block's limit
    begin_test("t6_write_stream_tag_misses");
    setup();
    warm(25'h00a0000, 600);
    for (int s = 0; s < SLICES; s++) begin
      cph_latency_min[s] = 8;
      cph_latency_max[s] = 8;
    end
    measure_stream("t6_write_stream_sectors_per_kcycle", 2, 900, 200, 500, 25'h00a0000, rate);
    if (rate < 996)
      fail($sformatf("write stream with every tag block fetched at %0d sectors per 1,000 cycles, below 996",
                     rate));
    settle_neighbours();
    end_test("t6_write_stream_tag_misses");

    // T10: a sector written at {0, 1} before a reset and again after it
    begin_test("t10_keystream_after_reset");
    setup();
    keystream_reuse_check = 1'b1;
    void'(wr(0, 0, 25'h0c50000, pattern(162, 0)));
    drain();
    setup();
    void'(wr(0, 0, 25'h0c50000, pattern(162, 1)));
    drain();
    keystream_reuse_check = 1'b0;
    keystream_requested.delete();
    end_test("t10_keystream_after_reset");

    // Not a finding of the review: only the tag-block write link stalls, so
    // a block's write-back can wait in the link's output stage when the block
    // is taken again, and its fetch must still wait until the write is
    // accepted.
    begin_test("tag_fetch_behind_stalled_write");
    setup();
    mc_twreq_stall_percent[4] = 85;
    tag_block_turns(4, 25'h0c60000, 16);
    settle_neighbours();
    end_test("tag_fetch_behind_stalled_write");
  endtask

  // ------------------------------------------------------------------
  // read latency without contention

  task automatic test_latency();
    begin_test("latency");
    setup();
    for (int s = 0; s < SLICES; s++)
      mc_tag_latency[s] = 4;
    for (int i = 0; i < 48; i++)
      for (int s = 0; s < SLICES; s++)
        void'(wr(s, s, 25'h0200000 + 25'(i), pattern(s, i)));
    drain();
    // tags in the buffer for the last blocks, fetched for the first ones
    for (int i = 0; i < 48; i += 3) begin
      for (int s = 0; s < SLICES; s++) begin
        request r;
        r = rd(s, s, 25'h0200000 + 25'(i));
        r.measure_latency = 1'b1;
      end
      drain();
      wait_cycles(4);
    end
    $display("FIGURE read_latency_cycles %0d", max_latency);
    if (latency_samples == 0)
      fail("latency: no read was measured");
    else if (max_latency > 9)
      fail($sformatf("read latency %0d cycles from the memory beat to the response, above 9",
                     max_latency));
    end_test("latency");
    response_after_grant();
  endtask

  // Reads of written sectors, each slice's to one port, with the memory
  // beats in every second cycle. A slice asks again in the cycle of a grant
  // and the top grants at once, so a grant in the next cycle could take a
  // read whose beat came two cycles after the one before, before its tag
  // check is done. Each response must still be on xb_rsp_valid in the cycle
  // after its grant, which the slice's own assertions check. The case fails
  // if no two reads of one slice, answered one after the other at one port,
  // had their mc_rdat beats two cycles apart.
  task automatic response_after_grant();
    int pairs_before;
    begin_test("response_after_grant");
    setup();
    settle_neighbours();
    for (int i = 0; i < 32; i++)
      for (int s = 0; s < SLICES; s++)
        void'(wr(s, s, 25'h0210000 + 25'(i), pattern(s, 300 + i)));
    drain();
    pairs_before = read_pairs_two_apart;
    for (int s = 0; s < SLICES; s++)
      mc_rdat_every[s] = 2;
    for (int i = 0; i < 32; i++)
      for (int s = 0; s < SLICES; s++)
        void'(rd(s, s, 25'h0210000 + 25'(i)));
    drain();
    $display("response_after_grant: %0d pairs of reads answered one after the other at one port with mc_rdat beats two cycles apart",
             read_pairs_two_apart - pairs_before);
    if (read_pairs_two_apart == pairs_before)
      fail("bench: no two reads of one slice answered one after the other at one port had their mc_rdat beats two cycles apart");
    settle_neighbours();
    end_test("response_after_grant");
  endtask

  // ------------------------------------------------------------------
  // collisions, read after write, partial writes, six ports to one slice

  task automatic test_collisions();
    bit [24:0] sector;

    begin_test("collide_sector");
    setup();
    sector = 25'h0300005;
    for (int round = 0; round < 3; round++)
      for (int p = 0; p < PORTS; p++) begin
        void'(wr(p, 2, sector, pattern(p, round)));
        void'(rd(p, 2, sector));
      end
    drain();
    for (int p = 0; p < PORTS; p++)
      void'(rd(p, 2, sector));
    drain();
    end_test("collide_sector");

    begin_test("collide_line");
    setup();
    for (int round = 0; round < 4; round++)
      for (int p = 0; p < PORTS; p++) begin
        void'(wr(p, 3, 25'h0300040 + 25'(p * 9 + round), pattern(10 + p, round)));
        void'(rd(p, 3, 25'h0300040 + 25'(((p + 1) % PORTS) * 9 + round)));
      end
    drain();
    for (int c = 0; c < 64; c++)
      void'(rd(c % PORTS, 3, 25'h0300040 + 25'(c)));
    drain();
    end_test("collide_line");

    begin_test("r6_tag_block");
    setup();
    for (int round = 0; round < 4; round++) begin
      for (int p = 0; p < 4; p++)
        void'(wr(p, 4, 25'h0300080 + 25'(p), pattern(20 + p, round)));
      void'(pw(4, 4, 25'h0300080, 32'h0000ffff, pattern(24, round)));
      void'(pw(5, 4, 25'h0300081, 32'hffff0000, pattern(25, round)));
    end
    drain();
    for (int p = 0; p < 4; p++)
      void'(rd(5 - p, 4, 25'h0300080 + 25'(p)));
    drain();
    evict_tags(0, 4, 0);
    for (int p = 0; p < 4; p++)
      void'(rd(p, 4, 25'h0300080 + 25'(p)));
    drain();
    end_test("r6_tag_block");

    begin_test("r1_read_after_write");
    setup();
    for (int s = 0; s < SLICES; s++)
      mc_stall_percent[s] = 60;
    for (int i = 0; i < 16; i++) begin
      void'(wr(1, 1, 25'h03000c0 + 25'(i), pattern(30, i)));
      void'(rd(1, 1, 25'h03000c0 + 25'(i)));
    end
    for (int i = 0; i < 16; i++) begin
      void'(wr(1, 1, 25'h03000c0 + 25'(i), pattern(31, i)));
      void'(rd(1, 1, 25'h03000c0 + 25'(i)));
    end
    drain();
    for (int i = 0; i < 8; i++) begin
      void'(wr(2, 1, 25'h03000d0 + 25'(i), pattern(32, i)));
      drain();
      void'(rd(3, 1, 25'h03000d0 + 25'(i)));
      drain();
    end
    settle_neighbours();
    end_test("r1_read_after_write");

    begin_test("partial_writes");
    setup();
    void'(pw(5, 5, 25'h0300100, 32'h0000ffff, pattern(40, 0)));
    void'(rd(5, 5, 25'h0300100));
    void'(pw(5, 5, 25'h0300100, 32'hff00ff00, pattern(40, 1)));
    void'(rd(5, 5, 25'h0300100));
    void'(pw(5, 5, 25'h0300100, 32'h00000000, pattern(40, 2)));
    void'(rd(5, 5, 25'h0300100));
    drain();
    for (int p = 0; p < PORTS; p++)
      void'(pw(p, 5, 25'h0300101, 32'h1f << (5 * p), pattern(41 + p, 0)));
    drain();
    void'(rd(0, 5, 25'h0300101));
    for (int i = 0; i < 32; i++) begin
      void'(wr(i % PORTS, 5, 25'h0300110 + 25'(i), pattern(48, i)));
      void'(pw((i + 1) % PORTS, 5, 25'h0300110 + 25'(i), 32'h0f0f0f0f << (i % 4), pattern(49, i)));
      void'(rd((i + 2) % PORTS, 5, 25'h0300110 + 25'(i)));
    end
    drain();
    for (int i = 0; i < 32; i++)
      void'(rd(i % PORTS, 5, 25'h0300110 + 25'(i)));
    drain();
    end_test("partial_writes");

    begin_test("r9_six_ports_one_slice");
    setup();
    for (int i = 0; i < 48; i++)
      for (int p = 0; p < PORTS; p++)
        void'(wr(p, 0, 25'h0300200 + 25'(p * 64 + i), pattern(50 + p, i)));
    for (int i = 0; i < 48; i++)
      for (int p = 0; p < PORTS; p++)
        void'(rd(p, 0, 25'h0300200 + 25'(p * 64 + i)));
    drain(4000);
    end_test("r9_six_ports_one_slice");
    tag_place_in_flight();
    read_after_held_write();
  endtask

  // A write of sector 9 is answered while the memory controller holds
  // mc_wreq_ready low for 300 cycles, so its data may still wait in the
  // slice. What is issued after the answer must see the new data: a read
  // from its own port or another (round 0), a partial write and a read
  // (round 1), and the overflow walk of its line, which reads the sector as
  // a child (round 2, with sector 5 at minor 63).
  task automatic read_after_held_write();
    bit [24:0] sector;
    bit [24:0] trigger;
    sector = 25'd9;
    trigger = 25'd5;
    for (int round = 0; round < 3; round++) begin
      begin_test($sformatf("read_after_held_write_%0d", round));
      setup();
      for (int s = 0; s < SLICES; s++)
        void'(wr(s, s, sector, pattern(170 + round, s)));
      if (round == 2)
        for (int i = 0; i < 63; i++) begin
          for (int s = 0; s < SLICES; s++)
            void'(wr(s, s, trigger, pattern(173, i)));
          if (i % 20 == 19)
            drain();
        end
      drain();
      for (int s = 0; s < SLICES; s++) begin
        mc_wreq_hold_until[s] = cycle + 300;
        void'(wr(s, s, sector, pattern(174 + round, s)));
      end
      drain();
      for (int s = 0; s < SLICES; s++)
        case (round)
          0: void'(rd(s % 2 == 0 ? s : (s + 1) % PORTS, s, sector));
          1: begin
            void'(pw((s + 1) % PORTS, s, sector, 32'h0000ffff << (4 * s), pattern(177, s)));
            void'(rd((s + 1) % PORTS, s, sector));
          end
          default:
            void'(wr(s, s, trigger, pattern(178, s)));
        endcase
      drain();
      if (round == 2) begin
        for (int s = 0; s < SLICES; s++)
          void'(rd((s + 1) % PORTS, s, sector));
        drain();
      end
      settle_neighbours();
      end_test($sformatf("read_after_held_write_%0d", round));
    end
  endtask

  // A read of a sector never written answers at once, while the fetch of its
  // tag block is still out. That place must not take another block before the
  // fetch has arrived, or the other block's request takes its tags. Here seven
  // reads hold the other places while their blocks are fetched, and a request
  // for a ninth block comes once the first read has answered: it must wait
  // for a place. It reads in even rounds and writes in odd ones.
  task automatic tag_place_in_flight();
    request first[SLICES];
    bit [24:0] base;
    int waited;
    bit answered;
    begin_test("tag_place_in_flight");
    setup();
    for (int round = 0; round < 16; round++) begin
      base = 25'h0310000 + 25'(64 * round);
      for (int s = 0; s < SLICES; s++)
        for (int b = 0; b < 9; b++)
          void'(wr(s, s, base + 25'(4 * b), pattern(56 + round, b)));
      drain();
      // a miss more in each round, so that the read takes each place in turn
      for (int s = 0; s < SLICES; s++) begin
        evict_tags(s, s, 10 + round);
        for (int m = 0; m < round; m++)
          void'(wr(s, s, 25'h0318000 + 25'(64 * round + 4 * m), pattern(59, m)));
      end
      drain();
      for (int s = 0; s < SLICES; s++) begin
        mc_tag_latency[s] = 48;
        for (int b = 0; b < 7; b++)
          void'(rd(s, s, base + 25'(4 * b)));
        first[s] = rd(s, s, base + 25'd49);
      end
      waited = 0;
      answered = 1'b0;
      while (!answered && waited < 300) begin
        @(posedge clk);
        waited++;
        answered = 1'b1;
        for (int s = 0; s < SLICES; s++)
          answered &= first[s].answered;
      end
      for (int s = 0; s < SLICES; s++)
        if (round % 2 == 0)
          void'(rd(s, s, base + 25'd32));
        else
          void'(wr(s, s, base + 25'd32, pattern(60, round)));
      drain();
      for (int s = 0; s < SLICES; s++) begin
        mc_tag_latency[s] = 16;
        for (int b = 0; b < 9; b++)
          void'(rd((s + b) % PORTS, s, base + 25'(4 * b)));
      end
      drain();
    end
    end_test("tag_place_in_flight");
  endtask

  // ------------------------------------------------------------------
  // misses, tree walks, evictions and the overflow walks

  task automatic test_tree();
    int start_count;
    bit [24:0] sector;
    cipher_list pads;

    begin_test("r4_overflow_level0");
    setup();
    for (int c = 0; c < 10; c++)
      void'(wr(1, 1, 25'h0400000 + 25'(c), pattern(70, c)));
    for (int i = 0; i < 62; i++) begin
      void'(wr(1, 1, 25'h0400005, pattern(71, i)));
      if (i % 20 == 19)
        drain();
    end
    drain();
    void'(rd(1, 1, 25'h0400005));
    drain();
    start_count = reencrypted_sectors[1];
    // older reads of the line, then the write that overflows, with requests
    // to the same line from other ports behind it
    for (int c = 1; c < 5; c++)
      void'(rd(2, 1, 25'h0400000 + 25'(c)));
    void'(wr(1, 1, 25'h0400005, pattern(72, 0)));
    void'(rd(3, 1, 25'h0400006));
    void'(wr(3, 1, 25'h0400007, pattern(72, 7)));
    void'(rd(3, 1, 25'h0400007));
    void'(rd(4, 1, 25'h0400005));
    void'(wr(5, 1, 25'h0400020, pattern(72, 32)));
    drain();
    for (int c = 0; c < 64; c++)
      void'(rd(c % PORTS, 1, 25'h0400000 + 25'(c)));
    drain();
    if (reencrypted_sectors[1] - start_count < 63)
      fail($sformatf("overflow walk of level-0 line 0x%05h re-encrypted %0d sectors, not 63",
                     25'h0400000 >> 6, reencrypted_sectors[1] - start_count));
    // the next writes of the line get fresh counters
    for (int c = 0; c < 8; c++)
      void'(wr(c % PORTS, 1, 25'h0400000 + 25'(c), pattern(73, c)));
    drain();
    for (int c = 0; c < 8; c++)
      void'(rd(c % PORTS, 1, 25'h0400000 + 25'(c)));
    drain();
    end_test("r4_overflow_level0");
    walk_other_key();
    walk_holds_line_requests();
    line_register_after_miss();

    // A sector under level-3 line 1: its four lines leave the cache from the
    // bottom up, pushed by lines under level-3 line 0, so that line 1 is
    // written back and its root counter increments. Reading the sector then
    // fetches and checks all four again.
    begin_test("root_write_back");
    setup();
    sector = 25'h1349140;
    void'(wr(1, 1, sector, pattern(65, 0)));
    drain();
    evict_any(1, 1, 0, sector >> 6, 0, (sector >> 6) - 25'h40000 + 25'd64);
    evict_any(1, 1, 1, sector >> 12, 1, 25'h00349 + 25'd64);
    evict_any(1, 1, 2, sector >> 18, 1, 25'h0000d + 25'd64);
    evict_any(1, 1, 3, 25'd1, 1, 25'h00001 + 25'd64);
    void'(rd(2, 1, sector));
    drain();
    if (cipher_log.exists(block_key(1, line_address(3, 26'd1))))
      pads = cipher_log[block_key(1, line_address(3, 26'd1))];
    if (pads.size() == 0 || pads[pads.size() - 1].counter != {64'd1, 6'd0})
      fail("level-3 line 1 was not fetched under root counter 1 after its write-back");
    void'(wr(2, 1, sector, pattern(65, 1)));
    void'(rd(3, 1, sector));
    drain();
    end_test("root_write_back");

    begin_test("tree_walks");
    setup();
    for (int k = 0; k < 24; k++) begin
      bit [24:0] sector;
      sector = 25'(k) * 25'h0040000 + 25'((k * 37) % 4096) + ((k % 2) ? 25'h1000000 : 25'd0);
      void'(wr(k % PORTS, 0, sector, pattern(60, k)));
    end
    drain();
    // more lines than the cache holds: every line above is written back
    sweep(0, 25'h0010000, 320);
    for (int k = 0; k < 24; k++) begin
      bit [24:0] sector;
      sector = 25'(k) * 25'h0040000 + 25'((k * 37) % 4096) + ((k % 2) ? 25'h1000000 : 25'd0);
      void'(rd((k + 1) % PORTS, 0, sector));
    end
    drain();
    end_test("tree_walks");
  endtask

  // The trigger of a walk takes hazard entry k behind k reads of another line,
  // which stay live on a slow memory while the walk's children take their
  // tag-block places. A read of another sector of the walked line, sent once
  // the walk has rewritten a child, waits until the trigger is answered, and
  // so does a packet behind it on its port (slot 0 is sealed, so the packet
  // changes nothing).
  task automatic walk_holds_line_requests();
    int entries[6] = '{2, 6, 8, 13, 20, 31};
    bit [24:0] filler;
    bit [24:0] first;
    request trigger[SLICES];
    request later[SLICES];
    request behind[SLICES];
    int start_count[SLICES];
    bit sent[SLICES];
    bit all_sent;
    int waited;
    begin_test("walk_holds_line_requests");
    setup();
    filler = 25'h0428000;
    for (int s = 0; s < SLICES; s++) begin
      for (int i = 0; i < 32; i++)
        void'(wr(s, s, filler + 25'(i), pattern(78, i)));
      for (int w = 0; w < 6; w++) begin
        first = 25'h0420000 + 25'(64 * w);
        void'(wr(s, s, first + 25'd1, pattern(79, w)));
        void'(wr(s, s, first + 25'd2, pattern(80, w)));
      end
    end
    for (int i = 0; i < 63; i++) begin
      for (int s = 0; s < SLICES; s++)
        for (int w = 0; w < 6; w++)
          void'(wr(s, s, 25'h0420000 + 25'(64 * w + 5), pattern(81 + w, i)));
      if (i % 20 == 19)
        drain();
    end
    drain();
    // slice s is fed from port s, and the requests behind come from port s + 3
    for (int w = 0; w < 6; w++) begin
      first = 25'h0420000 + 25'(64 * w);
      for (int s = 0; s < SLICES; s++) begin
        mc_latency[s] = 100;
        for (int i = 0; i < entries[w]; i++)
          void'(rd(s, s, filler + 25'(i)));
        trigger[s] = wr(s, s, first + 25'd5, pattern(86, w));
        start_count[s] = reencrypted_sectors[s];
        sent[s] = 1'b0;
      end
      waited = 0;
      all_sent = 1'b0;
      while (!all_sent && waited < 3000) begin
        @(posedge clk);
        waited++;
        all_sent = 1'b1;
        for (int s = 0; s < SLICES; s++) begin
          if (!sent[s] && reencrypted_sectors[s] != start_count[s]) begin
            mc_latency[s] = 16;
            later[s] = rd((s + 3) % PORTS, s, first + 25'd9);
            behind[s] = cfg((s + 3) % PORTS, s, 0, 0, 128'h1);
            sent[s] = 1'b1;
          end
          all_sent &= sent[s];
        end
      end
      for (int s = 0; s < SLICES; s++)
        if (!sent[s]) begin
          fail($sformatf("bench: no child of the walk of line 0x%05h of slice %0d was rewritten",
                         first >> 6, s));
          mc_latency[s] = 16;
        end
      drain();
      for (int s = 0; s < SLICES; s++)
        if (sent[s] && (later[s].t_response <= trigger[s].t_response
                        || behind[s].t_response <= trigger[s].t_response))
          fail($sformatf("walk of line 0x%05h of slice %0d with its trigger behind %0d reads: a request of the line or one behind it was answered at %0d and %0d, before the trigger at %0d",
                         first >> 6, s, entries[w], later[s].t_response, behind[s].t_response,
                         trigger[s].t_response));
    end
    end_test("walk_holds_line_requests");
  endtask

  // The line register holds the last line used and writes it to the data
  // SRAMs when another line takes its place, or when a miss hands the SRAMs
  // to the walker. Sector p of line P is written three times with reads of
  // line Q between, so that P leaves the register for a hit once, and the
  // third write's counter reaches the SRAMs only when a miss on line M
  // flushes the register. Reads of the clean lines M and Q must then leave
  // that counter in place for the read of p.
  task automatic line_register_after_miss();
    bit [24:0] sector_p;
    bit [24:0] sector_q;
    bit [24:0] sector_m;
    begin_test("line_register_after_miss");
    setup();
    sector_p = 25'h0430045;
    sector_q = 25'h0430087;
    sector_m = 25'h04300c9;
    for (int s = 0; s < SLICES; s++)
      void'(wr(s, s, sector_p, pattern(88, 1)));
    drain();
    for (int s = 0; s < SLICES; s++)
      void'(rd(s, s, sector_q));
    drain();
    for (int s = 0; s < SLICES; s++)
      void'(wr(s, s, sector_p, pattern(88, 2)));
    drain();
    for (int s = 0; s < SLICES; s++)
      void'(rd(s, s, sector_q));
    drain();
    for (int s = 0; s < SLICES; s++)
      void'(wr(s, s, sector_p, pattern(88, 3)));
    drain();
    for (int s = 0; s < SLICES; s++)
      void'(rd(s, s, sector_m));
    drain();
    for (int s = 0; s < SLICES; s++)
      void'(rd(s, s, sector_q));
    drain();
    for (int s = 0; s < SLICES; s++)
      void'(rd(s, s, sector_p));
    drain();
    // the read asks for the keystream of the last write's counter
    for (int s = 0; s < SLICES; s++) begin
      cipher_list list;
      line_record line;
      bit [69:0] counter;
      bit [69:0] expected;
      list = cipher_log[block_key(s, {1'b0, sector_p})];
      counter = list[list.size() - 1].counter;
      line = get_line0(s, sector_p);
      expected = {line.major, 6'(line.minor[sector_p[5:0]])};
      checks++;
      if (counter != expected)
        fail($sformatf("slice %0d read sector 0x%07h under counter %016h.%02h, not %016h.%02h of its last write",
                       s, sector_p, counter[69:6], counter[5:0], expected[69:6], expected[5:0]));
    end
    end_test("line_register_after_miss");
  endtask

  // An overflow walk meets a sector last written under another key slot,
  // against the rule for software: the sector is left unwritten, it fails
  // from then on, and the write that started the walk answers AUTH_FAIL.
  task automatic walk_other_key();
    bit [24:0] sector;
    bit [2:0] other;
    begin_test("walk_other_key");
    setup();
    sector = 25'h0410000;
    other = key_of(sector) % 7 + 3'd1;
    for (int c = 0; c < 4; c++)
      void'(wr(3, 3, sector + 25'(c), pattern(75, c)));
    void'(new_request(3, OP_WRITE, 3, sector + 25'd2, other, '1, pattern(75, 9)));
    for (int i = 0; i < 62; i++) begin
      void'(wr(3, 3, sector, pattern(76, i)));
      if (i % 20 == 19)
        drain();
    end
    drain();
    void'(wr(3, 3, sector, pattern(77, 0)));
    drain();
    for (int c = 0; c < 4; c++)
      void'(rd(c % PORTS, 3, sector + 25'(c)));
    void'(new_request(4, OP_READ, 3, sector + 25'd2, other, '0, '0));
    drain();
    end_test("walk_other_key");
  endtask

  // level-1 overflow: one level-0 line written back 64 times, on slice 0
  task automatic test_overflow();
    int slice = 0;
    bit [24:0] line;
    int start_count;
    int iterations;
    setup();
    begin_test("r5_overflow_level1");
    line = 25'h0004040;
    // siblings with their own counters: one stays good, one is tampered
    void'(wr(2, slice, (line + 25'd1) << 6, pattern(80, 1)));
    void'(wr(2, slice, (line + 25'd2) << 6, pattern(80, 2)));
    drain();
    evict_line(2, slice, line + 25'd1);
    evict_line(2, slice, line + 25'd2);
    tamper_block(slice, line_address(0, 26'(line + 25'd2)) + 26'd1, 44);
    bad_lines[bad_line_key(slice, 0, 26'(line + 25'd2))] = 1'b1;
    // Siblings at positions 40 to 43 are cached and clean at the walk. The
    // one at 40 + i sits behind i level-1 lines of its set, each kept from
    // being a leaf by a cached child, so it takes way i.
    for (int i = 0; i < 4; i++) begin
      for (int m = 1; m <= i; m++)
        void'(rd(0, slice, ((25'(40 + i + 64 * (56 + m)) << 6) + 25'(44 + 2 * i + m)) << 6));
      drain();
      void'(rd(0, slice, (line + 25'(40 + i)) << 6));
      drain();
    end
    start_count = retagged_lines[slice];
    iterations = 0;
    while (retagged_lines[slice] == start_count && iterations < 90) begin
      void'(wr(2, slice, (line << 6) + 25'(iterations % 64), pattern(81, iterations)));
      drain();
      evict_line(2, slice, line);
      iterations++;
    end
    $display("level-1 overflow after %0d write-backs of line 0x%05h", iterations, line);
    if (retagged_lines[slice] == start_count)
      fail("no level-1 overflow walk seen after 90 write-backs of one line");
    for (int c = 0; c < 64; c++)
      void'(rd(c % PORTS, slice, (line << 6) + 25'(c)));
    void'(rd(0, slice, (line + 25'd1) << 6));
    void'(rd(1, slice, (line + 25'd2) << 6));
    drain();
    end_test("r5_overflow_level1");

    // The walk marked each cached sibling dirty, so when clean lines of its
    // set push it out it is written back, and reads under it pass.
    begin_test("r5_cached_siblings");
    for (int i = 0; i < 4; i++) begin
      for (int n = 1; n <= 4; n++) begin
        void'(rd(1, slice, (line + 25'(40 + i + 64 * n)) << 6));
        drain();
      end
      void'(rd(2, slice, ((line + 25'(40 + i)) << 6) + 25'd3));
      drain();
    end
    end_test("r5_cached_siblings");
    walk_behind_partial_write();
  endtask

  // An overflow walk starts while a partial write waits between its two
  // lookups, and six requests of other lines follow the trigger at once,
  // each in a tag block of its own. The partial write's commit waits for the
  // walk, so its tag-block place stays in use throughout, and the walk's
  // children must still find a place. On slices 0 to 2 the partial write
  // (byte mask all zero) is of child 1 of the walked line, on slices 3 to 5
  // of another line. Level-0 line 0x001c0 has key slot 1 and the six requests
  // are in lines 0x001c1 to 0x001c5, slots 2 to 6. A hang ends the run.
  task automatic walk_behind_partial_write();
    bit [24:0] first;
    bit [24:0] others[12];
    begin_test("walk_behind_partial_write");
    setup();
    first = 25'h0007000;
    for (int k = 0; k < 12; k++)
      others[k] = first + 25'(64 * (1 + k % 6) + 32 * (k / 6));
    for (int s = 0; s < SLICES; s++) begin
      mc_latency[s] = 30;
      mc_latency_spread[s] = 50;
      mc_tag_latency[s] = 1;
      mc_tag_latency_spread[s] = 49;
      cph_stall_percent[s] = 72;
      cph_latency_min[s] = 8;
      cph_latency_max[s] = 8;
    end
    for (int s = 0; s < SLICES; s++)
      for (int c = 0; c < 7; c++)
        void'(wr(s, s, first + 25'(c), pattern(180, c)));
    for (int i = 0; i < 63; i++) begin
      for (int s = 0; s < SLICES; s++)
        void'(wr(s, s, first + 25'd7, pattern(181, i)));
      if (i % 20 == 19)
        drain();
    end
    for (int s = 0; s < SLICES; s++)
      foreach (others[k])
        void'(wr(s, s, others[k], pattern(182, k)));
    drain();
    for (int s = 0; s < SLICES; s++) begin
      if (s < 3)
        void'(pw(s, s, first + 25'd1, 32'h0, pattern(183, s)));
      else
        void'(pw(s, s, others[11], 32'h0, pattern(183, s)));
      void'(wr(s, s, first + 25'd7, pattern(184, s)));
      void'(rd(s, s, others[0]));
      void'(wr(s, s, others[1], pattern(185, s)));
      void'(pw(s, s, others[2], 32'h00ff00ff, pattern(186, s)));
      void'(rd(s, s, others[3]));
      void'(pw(s, s, others[4], 32'hff000000, pattern(187, s)));
      void'(wr(s, s, others[6], pattern(188, s)));
    end
    drain_or_end("walk_behind_partial_write", 4000);
    for (int s = 0; s < SLICES; s++) begin
      for (int c = 0; c < 9; c++)
        void'(rd((s + c) % PORTS, s, first + 25'(c)));
      foreach (others[k])
        void'(rd((s + k) % PORTS, s, others[k]));
    end
    drain_or_end("walk_behind_partial_write", 4000);
    settle_neighbours();
    end_test("walk_behind_partial_write");
  endtask

  // ------------------------------------------------------------------
  // tampering, replay, forged lines and memory errors

  // The lines that these tests evict sit in sets that no other line of the
  // test uses, since a line with cached children is never a victim.
  task automatic test_tamper();
    bit [24:0] sector;
    bit [255:0] saved_data;
    bit [255:0] saved_tags;
    bit [255:0] saved_low;
    bit [255:0] saved_high;
    bit [25:0] tag_block;
    bit [25:0] first;
    sector_record record;
    request r;

    begin_test("tamper_sector");
    setup();
    sector = 25'h0500010;
    void'(wr(3, 3, sector, pattern(90, 0)));
    void'(wr(3, 3, sector + 25'd1, pattern(90, 1)));
    drain();
    tamper_block(3, {1'b0, sector}, 17);
    mark_tampered(3, sector);
    void'(rd(3, 3, sector));
    void'(rd(3, 3, sector + 25'd1));
    void'(pw(3, 3, sector, 32'h000000ff, pattern(90, 2)));
    drain();
    void'(wr(3, 3, sector, pattern(90, 3)));
    void'(rd(3, 3, sector));
    drain();
    end_test("tamper_sector");

    begin_test("replay_sector");
    setup();
    sector = 25'h0500020;
    tag_block = TAG_BASE + 26'(sector >> 2);
    void'(wr(3, 3, sector, pattern(91, 0)));
    drain();
    evict_tags(3, 3, 1);
    saved_data = memory_read(3, {1'b0, sector});
    saved_tags = memory_read(3, tag_block);
    void'(wr(3, 3, sector, pattern(91, 1)));
    drain();
    evict_tags(3, 3, 2);
    store[block_key(3, {1'b0, sector})] = saved_data;
    store[block_key(3, tag_block)] = saved_tags;
    mark_tampered(3, sector);
    void'(rd(3, 3, sector));
    drain();
    end_test("replay_sector");

    begin_test("tamper_tag");
    setup();
    sector = 25'h0500030;
    tag_block = TAG_BASE + 26'(sector >> 2);
    void'(wr(3, 3, sector, pattern(92, 0)));
    void'(wr(3, 3, sector + 25'd1, pattern(92, 1)));
    drain();
    evict_tags(3, 3, 3);
    tamper_block(3, tag_block, 5);
    mark_tampered(3, sector);
    void'(rd(3, 3, sector));
    void'(rd(3, 3, sector + 25'd1));
    drain();
    end_test("tamper_tag");

    begin_test("replay_tag");
    setup();
    sector = 25'h0500042;
    tag_block = TAG_BASE + 26'(sector >> 2);
    void'(wr(3, 3, sector, pattern(95, 0)));
    void'(wr(3, 3, sector + 25'd1, pattern(95, 1)));
    drain();
    evict_tags(3, 3, 5);
    saved_tags = memory_read(3, tag_block);
    void'(wr(3, 3, sector, pattern(95, 2)));
    drain();
    evict_tags(3, 3, 6);
    // the old tags with the new data: only the rewritten sector fails
    store[block_key(3, tag_block)] = saved_tags;
    mark_tampered(3, sector);
    void'(rd(3, 3, sector));
    void'(rd(3, 3, sector + 25'd1));
    drain();
    end_test("replay_tag");

    begin_test("tamper_line");
    setup();
    sector = 25'h0501a40;
    first = line_address(0, 26'(sector >> 6));
    void'(wr(3, 3, sector, pattern(93, 0)));
    void'(wr(3, 3, sector + 25'd9, pattern(93, 9)));
    drain();
    evict_line(3, 3, sector >> 6);
    saved_low = memory_read(3, first);
    tamper_block(3, first, 64 + 6 * 9);
    bad_lines[bad_line_key(3, 0, 26'(sector >> 6))] = 1'b1;
    void'(rd(3, 3, sector));
    void'(rd(3, 3, sector + 25'd9));
    drain();
    store[block_key(3, first)] = saved_low;
    bad_lines.delete(bad_line_key(3, 0, 26'(sector >> 6)));
    void'(rd(3, 3, sector));
    void'(rd(3, 3, sector + 25'd9));
    drain();
    end_test("tamper_line");

    // Full writes under a line that fails its check write nothing, and the
    // data of the full writes between them must not slip.
    begin_test("full_writes_under_failed_line");
    setup();
    sector = 25'h0508040;
    first = line_address(0, 26'(sector >> 6));
    for (int s = 0; s < SLICES; s++)
      void'(wr(s, s, sector, pattern(114, s)));
    drain();
    for (int s = 0; s < SLICES; s++) begin
      evict_line(s, s, sector >> 6);
      tamper_block(s, first, 64 + 6 * 1);
      bad_lines[bad_line_key(s, 0, 26'(sector >> 6))] = 1'b1;
    end
    for (int s = 0; s < SLICES; s++)
      for (int i = 0; i < 3; i++) begin
        void'(wr(s, s, sector + 25'(20 + i), pattern(115, 20 + i)));
        void'(wr(s, s, 25'h0509000 + 25'(i), pattern(115, 30 + i)));
      end
    drain();
    for (int s = 0; s < SLICES; s++)
      for (int i = 0; i < 3; i++)
        void'(rd((s + 1) % PORTS, s, 25'h0509000 + 25'(i)));
    drain();
    end_test("full_writes_under_failed_line");

    begin_test("replay_line");
    setup();
    sector = 25'h05022c0;
    first = line_address(0, 26'(sector >> 6));
    void'(wr(3, 3, sector, pattern(94, 0)));
    drain();
    evict_line(3, 3, sector >> 6);
    saved_low = memory_read(3, first);
    saved_high = memory_read(3, first + 26'd1);
    void'(wr(3, 3, sector + 25'd1, pattern(94, 1)));
    drain();
    evict_line(3, 3, sector >> 6);
    saved_data = memory_read(3, first);
    saved_tags = memory_read(3, first + 26'd1);
    store[block_key(3, first)] = saved_low;
    store[block_key(3, first + 26'd1)] = saved_high;
    bad_lines[bad_line_key(3, 0, 26'(sector >> 6))] = 1'b1;
    void'(rd(3, 3, sector));
    drain();
    store[block_key(3, first)] = saved_data;
    store[block_key(3, first + 26'd1)] = saved_tags;
    bad_lines.delete(bad_line_key(3, 0, 26'(sector >> 6)));
    void'(rd(3, 3, sector));
    void'(rd(3, 3, sector + 25'd1));
    drain();
    end_test("replay_line");

    begin_test("tamper_level1_line");
    setup();
    sector = 25'h0a5b2c7;
    first = line_address(1, 26'(sector >> 12));
    void'(wr(3, 3, sector, pattern(100, 0)));
    drain();
    evict_line(3, 3, sector >> 6);
    evict_parent(3, 3, sector >> 12);
    saved_low = memory_read(3, first);
    saved_high = memory_read(3, first + 26'd1);
    tamper_block(3, first + 26'd1, 37);
    bad_lines[bad_line_key(3, 1, 26'(sector >> 12))] = 1'b1;
    void'(rd(3, 3, sector));
    drain();
    // replay: the parent's own write-back under a newer counter, then the old copy
    store[block_key(3, first + 26'd1)] = saved_high;
    bad_lines.delete(bad_line_key(3, 1, 26'(sector >> 12)));
    void'(rd(3, 3, sector));
    void'(wr(3, 3, sector + 25'd1, pattern(100, 1)));
    drain();
    evict_line(3, 3, sector >> 6);
    evict_parent(3, 3, sector >> 12);
    store[block_key(3, first)] = saved_low;
    store[block_key(3, first + 26'd1)] = saved_high;
    bad_lines[bad_line_key(3, 1, 26'(sector >> 12))] = 1'b1;
    void'(rd(3, 3, sector + 25'd1));
    drain();
    end_test("tamper_level1_line");

    begin_test("r5_tamper_during_walk");
    setup();
    sector = 25'h0503000;
    for (int c = 0; c < 10; c++)
      void'(wr(4, 4, sector + 25'(c), pattern(95, c)));
    for (int i = 0; i < 62; i++) begin
      void'(wr(4, 4, sector + 25'd9, pattern(96, i)));
      if (i % 20 == 19)
        drain();
    end
    drain();
    tamper_block(4, {1'b0, sector + 25'd3}, 200);
    mark_tampered(4, sector + 25'd3);
    void'(wr(4, 4, sector + 25'd9, pattern(97, 0)));
    drain();
    for (int c = 0; c < 12; c++)
      void'(rd(c % PORTS, 4, sector + 25'(c)));
    drain();
    end_test("r5_tamper_during_walk");

    begin_test("memory_errors");
    setup();
    sector = 25'h0504540;
    void'(wr(5, 5, sector, pattern(98, 0)));
    void'(wr(5, 5, sector + 25'd1, pattern(98, 1)));
    void'(wr(5, 5, sector + 25'd8, pattern(98, 8)));
    drain();
    error_once[block_key(5, {1'b0, sector})] = 1'b1;
    r = rd(5, 5, sector);
    r.expect_status = MEM_ERROR;
    drain();
    check_error_used(5, {1'b0, sector});
    error_once[block_key(5, {1'b0, sector + 25'd1})] = 1'b1;
    r = pw(5, 5, sector + 25'd1, 32'h0000ff00, pattern(98, 2));
    r.expect_status = MEM_ERROR;
    drain();
    check_error_used(5, {1'b0, sector + 25'd1});
    void'(rd(5, 5, sector + 25'd1));
    drain();
    evict_tags(5, 5, 4);
    error_once[block_key(5, TAG_BASE + 26'((sector + 25'd8) >> 2))] = 1'b1;
    r = rd(5, 5, sector + 25'd8);
    r.expect_status = MEM_ERROR;
    drain();
    check_error_used(5, TAG_BASE + 26'((sector + 25'd8) >> 2));
    evict_line(5, 5, sector >> 6);
    error_once[block_key(5, line_address(0, 26'(sector >> 6)))] = 1'b1;
    r = rd(5, 5, sector);
    r.expect_status = MEM_ERROR;
    drain();
    check_error_used(5, line_address(0, 26'(sector >> 6)));
    void'(rd(5, 5, sector));
    void'(rd(5, 5, sector + 25'd8));
    drain();
    end_test("memory_errors");

    // A tag block read with an error while a walk holds the lookups: the
    // read that needs it sits in hazard entry 7, behind a miss and six reads,
    // with one more request behind it, and must still answer MEM_ERROR.
    begin_test("tag_error_behind_walk");
    setup();
    sector = 25'h0506000;
    for (int s = 0; s < SLICES; s++) begin
      void'(wr(s, s, sector, pattern(110, 0)));
      for (int i = 0; i < 6; i++)
        void'(wr(s, s, 25'h0507000 + 25'(i), pattern(111, i)));
      void'(wr(s, s, 25'h0507010, pattern(112, 0)));
      void'(wr(s, s, 25'h0507020, pattern(113, 0)));
    end
    drain();
    for (int s = 0; s < SLICES; s++) begin
      evict_line(s, s, sector >> 6);
      evict_tags(s, s, 12);
    end
    for (int s = 0; s < SLICES; s++) begin
      mc_latency[s] = 40;
      mc_tag_latency[s] = 4;
      error_once[block_key(s, TAG_BASE + 26'(25'h0507010 >> 2))] = 1'b1;
      void'(rd(s, s, sector));
      for (int i = 0; i < 6; i++)
        void'(rd(s, s, 25'h0507000 + 25'(i)));
      r = rd(s, s, 25'h0507010);
      r.expect_status = MEM_ERROR;
      void'(rd(s, s, 25'h0507020));
    end
    drain();
    settle_neighbours();
    for (int s = 0; s < SLICES; s++) begin
      check_error_used(s, TAG_BASE + 26'(25'h0507010 >> 2));
      void'(rd((s + 1) % PORTS, s, 25'h0507010));
    end
    drain();
    end_test("tag_error_behind_walk");

    begin_test("r8_forged_line");
    reset_dut(reset_cycles);
    wait_ready();
    load_keys(1);
    sector = 25'h0501000;
    first = line_address(0, 26'(sector >> 6));
    // a line in memory with a good-looking tag under counter {0, 1}
    begin
      bit [511:0] forged;
      forged = {pattern(99, 1), pattern(99, 0)};
      forged[63:0] = 64'd0;
      forged[511:448] = line_tag(forged, subkey_h[3][0], subkey_h2[3][0],
                                 pad_of(1'b1, 3'd0, 1'b0, first, 70'd1));
      store[block_key(3, first)] = forged[255:0];
      store[block_key(3, first + 26'd1)] = forged[511:256];
    end
    before_reads = reads_of(3, first) + reads_of(3, {1'b0, sector});
    void'(rd(3, 3, sector));
    void'(rd(3, 3, sector + 25'd9));
    drain();
    if (reads_of(3, first) + reads_of(3, {1'b0, sector}) != before_reads)
      fail("a line or sector under a zero counter was fetched");
    void'(wr(3, 3, sector + 25'd9, pattern(99, 9)));
    void'(rd(3, 3, sector + 25'd9));
    void'(rd(3, 3, sector));
    drain();
    end_test("r8_forged_line");
  endtask

  // ------------------------------------------------------------------
  // configuration packets

  task automatic test_config();
    bit [24:0] sector;
    request r;

    begin_test("case5_decode_errors");
    setup();
    void'(new_request(0, OP_RESERVED, 0, 25'h10, 3'd1, '0, '0));
    void'(new_request(1, OP_READ, 6, 25'h10, 3'd1, '0, '0));
    void'(new_request(2, OP_WRITE, 7, 25'h10, 3'd1, '1, pattern(1, 1)));
    void'(new_request(3, OP_CONFIG, 6, 25'h04, 3'd0, '0, '0));
    void'(new_request(4, OP_RESERVED, 7, 25'h10, 3'd1, '0, '0));
    void'(cfg(5, 5, 2, 2, 128'h1));
    void'(cfg(5, 5, 2, 3, 128'h1));
    void'(cfg(4, 4, 3, 0, 128'h1, 1));
    drain();
    // a decode error between ordinary requests of one port
    void'(wr(0, 1, 25'h0600000, pattern(100, 0)));
    void'(new_request(0, OP_RESERVED, 1, 25'h0600000, 3'd1, '0, '0));
    void'(rd(0, 1, 25'h0600000));
    void'(new_request(0, OP_READ, 6, 25'h0600000, 3'd1, '0, '0));
    void'(rd(0, 1, 25'h0600000));
    drain();
    end_test("case5_decode_errors");

    begin_test("case1_tree_key_sealed");
    setup();
    for (int s = 0; s < SLICES; s++)
      void'(rd(s, s, 25'h0600100));
    drain();
    for (int s = 0; s < SLICES; s++) begin
      void'(cfg(s, s, 0, 0, subkey(s, 0, 7)));
      void'(cfg(s, s, 0, 1, subkey(s, 0, 8)));
    end
    drain();
    void'(wr(2, 2, 25'h0600100, pattern(101, 0)));
    void'(rd(2, 2, 25'h0600100));
    drain();
    end_test("case1_tree_key_sealed");

    begin_test("wrong_key");
    setup();
    sector = 25'h0600400;
    void'(wr(2, 2, sector, pattern(108, 0)));
    void'(wr(2, 2, sector + 25'd1, pattern(108, 1)));
    drain();
    void'(new_request(2, OP_READ, 2, sector, key_of(sector) % 7 + 3'd1, '0, '0));
    void'(new_request(3, OP_WRITE, 2, sector + 25'd1, 3'd0, 32'h00ff00ff, pattern(108, 2)));
    drain();
    void'(rd(4, 2, sector));
    void'(rd(4, 2, sector + 25'd1));
    drain();
    end_test("wrong_key");

    begin_test("r12_rewrite_slot_in_use");
    setup();
    // a line whose sectors use key slot 3
    sector = 25'h0600200;
    while (key_of(sector) != 3'd3)
      sector += 25'd64;
    for (int i = 0; i < 6; i++)
      void'(wr(1, 1, sector + 25'(i), pattern(102, i)));
    drain();
    // the read is older than the rewrite on the same port, so it passes
    void'(rd(1, 1, sector));
    void'(rd(1, 1, sector + 25'd1));
    void'(cfg(1, 1, 3, 0, subkey(1, 3, 5)));
    void'(cfg(1, 1, 3, 1, gf_multiply(subkey(1, 3, 5), subkey(1, 3, 5))));
    void'(wr(1, 1, sector + 25'd2, pattern(103, 2)));
    void'(rd(1, 1, sector + 25'd2));
    // requests of other slots from other ports go on meanwhile
    for (int i = 0; i < 8; i++) begin
      void'(wr(2, 1, 25'h0600280 + 25'(i), pattern(104, i)));
      void'(rd(3, 1, 25'h0600280 + 25'(i)));
    end
    drain();
    // sectors tagged under the old subkeys fail now
    void'(rd(1, 1, sector + 25'd3));
    void'(wr(1, 1, sector + 25'd4, pattern(105, 4)));
    void'(rd(1, 1, sector + 25'd4));
    drain();
    // a rewrite behind a stream of requests of its slot
    for (int i = 0; i < 12; i++) begin
      void'(wr(4, 1, sector + 25'(8 + i), pattern(106, i)));
      void'(rd(4, 1, sector + 25'(8 + i)));
    end
    void'(cfg(4, 1, 3, 0, subkey(1, 3, 6)));
    void'(cfg(4, 1, 3, 1, gf_multiply(subkey(1, 3, 6), subkey(1, 3, 6))));
    void'(rd(4, 1, sector + 25'd8));
    void'(wr(4, 1, sector + 25'd30, pattern(107, 0)));
    void'(rd(4, 1, sector + 25'd30));
    drain();
    end_test("r12_rewrite_slot_in_use");
  endtask

  // ------------------------------------------------------------------
  // back-pressure everywhere, long memory stalls, hits behind misses

  task automatic test_backpressure();

    begin_test("r3_backpressure_all_links");
    setup();
    all_noise(30);
    random_traffic(60, 4);
    drain();
    settle_neighbours();
    end_test("r3_backpressure_all_links");

    begin_test("r3_long_memory_stall");
    setup();
    for (int s = 0; s < SLICES; s++)
      mc_hold_until[s] = cycle + 300 + 20 * s;
    for (int i = 0; i < 24; i++)
      for (int p = 0; p < PORTS; p++) begin
        void'(wr(p, (p + i) % SLICES, 25'h0700000 + 25'(i), pattern(110 + p, i)));
        void'(rd(p, (p + i + 1) % SLICES, 25'h0123000 + 25'(i % 40)));
      end
    drain();
    settle_neighbours();
    end_test("r3_long_memory_stall");

    begin_test("r2_hits_behind_misses");
    setup();
    // twelve lines written back, so that reading them misses and walks
    for (int i = 0; i < 12; i++)
      void'(wr(i % PORTS, 0, 25'h0710000 + 25'(i * 64 * 64), pattern(120, i)));
    void'(wr(0, 0, 25'h0720000, pattern(121, 0)));
    drain();
    sweep(0, 25'h0020000, 320);
    for (int s = 0; s < SLICES; s++)
      mc_latency[s] = 40;
    void'(wr(0, 0, 25'h0720001, pattern(121, 1)));
    drain();
    for (int i = 0; i < 12; i++)
      void'(rd(i % 3, 0, 25'h0710000 + 25'(i * 64 * 64)));
    for (int i = 0; i < 12; i++)
      void'(rd(3 + i % 3, 0, 25'h0720000 + 25'(i % 2)));
    drain();
    settle_neighbours();
    end_test("r2_hits_behind_misses");

    begin_test("case4_response_grants");
    setup();
    for (int p = 0; p < PORTS; p++)
      rsp_stall_percent[p] = (p == 0) ? 100 : 20;
    for (int i = 0; i < 16; i++)
      for (int p = 0; p < PORTS; p++)
        for (int s = 0; s < 2; s++)
          void'(rd(p, s, 25'h0123000 + 25'(i)));
    wait_cycles(300);
    rsp_stall_percent[0] = 50;
    drain();
    settle_neighbours();
    end_test("case4_response_grants");

    // Ten tag blocks take turns in the eight places, so that blocks come
    // back while their write-backs still wait in their places behind others.
    begin_test("tag_write_back_churn");
    setup();
    for (int s = 0; s < SLICES; s++)
      tag_block_turns(s, 25'h0730000, 16);
    end_test("tag_write_back_churn");

    // The eight places hold two dirty blocks and six clean ones, two more
    // blocks take the places of the dirty two, and the next request wants the
    // second back while its write-back still waits in its place behind the
    // first one's, and takes a clean place that has nothing to write back. The
    // tag-block write link takes a block only every sixteenth cycle meanwhile,
    // so the fetch must wait until the second write-back is accepted. A miss
    // more in each round moves the place that waits.
    begin_test("tag_block_back_at_once");
    setup();
    for (int round = 0; round < 16; round++) begin
      bit [24:0] base;
      base = 25'h0740000 + 25'(256 * round);
      for (int s = 0; s < SLICES; s++) begin
        for (int m = 0; m < round; m++)
          void'(wr(s, s, 25'h0748000 + 25'(256 * round + 4 * m), pattern(160, m)));
        for (int b = 0; b < 8; b++)
          if (b < 2)
            void'(wr(s, s, base + 25'(4 * b), pattern(161, b)));
          else
            void'(rd(s, s, base + 25'(4 * b)));
      end
      drain();
      for (int s = 0; s < SLICES; s++) begin
        mc_twreq_ready_every[s] = 16;
        void'(wr(s, s, base + 25'd32, pattern(162, round)));
        void'(wr(s, s, base + 25'd36, pattern(163, round)));
        void'(rd(s, s, base + 25'd4));
      end
      drain();
      for (int s = 0; s < SLICES; s++)
        mc_twreq_ready_every[s] = 0;
    end
    end_test("tag_block_back_at_once");
    cipher_requests_after_stall();
  endtask

  // The cipher block holds its request ready low while four reads of one
  // tag block wait for keystream, the first already on the link when the
  // other three arrive. The link's two-entry buffer takes the second behind
  // it, so once ready rises the four requests leave in consecutive cycles.
  task automatic cipher_requests_after_stall();
    bit [24:0] base;
    bit first_held[SLICES];
    begin_test("cipher_requests_after_stall");
    setup();
    base = 25'h0750000;
    for (int s = 0; s < SLICES; s++)
      for (int i = 0; i < 4; i++)
        void'(wr(s, s, base + 25'(i), pattern(164, i)));
    drain();
    for (int s = 0; s < SLICES; s++) begin
      cph_hold_until[s] = cycle + 300;
      void'(rd(s, s, base));
    end
    wait_cycles(100);
    for (int s = 0; s < SLICES; s++) begin
      first_held[s] = cph_req_valid[s] === 1'b1;
      if (!first_held[s])
        fail($sformatf("bench: no cipher request of slice %0d waits on its held link", s));
      for (int i = 1; i < 4; i++)
        void'(rd(s, s, base + 25'(i)));
    end
    drain();
    for (int s = 0; s < SLICES; s++) begin
      longint sent[4];
      for (int i = 0; i < 4; i++) begin
        cipher_list list;
        list = cipher_log[block_key(s, {1'b0, base + 25'(i)})];
        sent[i] = list[list.size() - 1].when;
      end
      for (int i = 1; i < 4; i++)
        if (first_held[s] && sent[i] != sent[i - 1] + 1)
          fail($sformatf("slice %0d cipher requests after a held link: read %0d left at cycle %0d and read %0d at cycle %0d, not in consecutive cycles",
                         s, i - 1, sent[i - 1], i, sent[i]));
    end
    settle_neighbours();
    end_test("cipher_requests_after_stall");
  endtask

  // Writes and reads from every port over ten tag blocks of one slice in
  // turn, then a read of each sector.
  task automatic tag_block_turns(int slice, bit [24:0] base, int rounds);
    for (int round = 0; round < rounds; round++)
      for (int b = 0; b < 10; b++) begin
        void'(wr(b % PORTS, slice, base + 25'(4 * b + round % 4), pattern(150 + round, b)));
        if (round > 0)
          void'(rd((b + 3) % PORTS, slice, base + 25'(4 * ((b + 5) % 10) + (round - 1) % 4)));
      end
    drain();
    for (int i = 0; i < 40; i++)
      void'(rd(i % PORTS, slice, base + 25'(i)));
    drain();
  endtask

  // ------------------------------------------------------------------
  // reset alone at its minimum length, in mid-traffic

  task automatic test_reset();
    bit [63:0] state;
    begin_test("r13_reset_from_random_state");
    // the run starts from a random state; the first reset is the minimum
    reset_dut(reset_cycles);
    // First accesses in the first cycle after the reset. Slices 0 to 2 get a
    // read and a write before their tree key and refuse both. Slices 3 to 5
    // get the tree key first, and the read behind it on the same port reads
    // zero.
    for (int p = 0; p < PORTS; p++) begin
      if (p < 3) begin
        void'(rd(p, p, 25'h0800000 + 25'(p)));
        void'(wr(p, p, 25'h0800008 + 25'(p), pattern(129, p)));
      end else begin
        send_tree_key(p, p, 1);
        void'(rd(p, p, 25'h0800000 + 25'(p)));
      end
    end
    drain();
    end_test("r13_reset_from_random_state");

    // Every subkey but the tree key is zero until its packet, so a write under
    // slots 1 to 7 is tagged with its pad alone. The tags are checked as their
    // blocks leave.
    begin_test("keys_clear_at_reset");
    for (int s = 0; s < 3; s++)
      send_tree_key(s, s, 1);
    drain();
    for (int s = 0; s < SLICES; s++)
      for (int k = 0; k < 8; k++)
        void'(new_request(s, OP_WRITE, s, 25'h0810000 + 25'(k), 3'(k), '1, pattern(132 + s, k)));
    drain();
    for (int s = 0; s < SLICES; s++)
      evict_tags(s, s, 9 + s);
    check_waiting_tags();
    for (int s = 0; s < SLICES; s++)
      for (int k = 0; k < 8; k++)
        void'(new_request((s + 1) % PORTS, OP_READ, s, 25'h0810000 + 25'(k), 3'(k), '0, '0));
    drain();
    end_test("keys_clear_at_reset");

    begin_test("first_keys_after_reset");
    load_keys(2);
    for (int p = 0; p < PORTS; p++) begin
      void'(wr(p, p, 25'h0800000 + 25'(p), pattern(130, p)));
      void'(rd(p, p, 25'h0800000 + 25'(p)));
    end
    drain();
    end_test("first_keys_after_reset");

    state = 64'h5bd1_e995_1234_5678 ^ 64'(seed);
    for (int round = 0; round < 4; round++) begin
      int delay;
      begin_test($sformatf("r7_reset_mid_traffic_%0d", round));
      if (round == 3)
        all_noise(20);
      random_traffic(40, 2);
      delay = 20 + int'(next_random(state) % 120);
      wait_cycles(delay);
      reset_dut(reset_cycles, 1'b1);
      // The first access follows the reset at once. On even ports it is a
      // read before the tree key, which is refused. Odd ports send the tree
      // key first, and the read behind it reads zero.
      for (int p = 0; p < PORTS; p++) begin
        if (p % 2 == 1)
          send_tree_key(p, (p + round) % SLICES, 3 + round);
        void'(rd(p, (p + round) % SLICES, 25'h0123000 + 25'(p)));
      end
      drain();
      settle_neighbours();
      load_keys(3 + round);
      for (int p = 0; p < PORTS; p++) begin
        void'(wr(p, (p + round) % SLICES, 25'h0123000 + 25'(p), pattern(131, p)));
        void'(rd(p, (p + round) % SLICES, 25'h0123000 + 25'(p)));
      end
      drain();
      end_test($sformatf("r7_reset_mid_traffic_%0d", round));
    end

    begin_test("r13_reset_while_idle");
    wait_cycles(60);
    reset_dut(reset_cycles);
    send_tree_key(0, 0, 9);
    void'(rd(0, 0, 25'h0123000));
    void'(new_request(1, OP_RESERVED, 1, 25'h0, 3'd0, '0, '0));
    void'(rd(2, 2, 25'h0123000));
    void'(wr(3, 3, 25'h0123000, pattern(133, 3)));
    drain();
    end_test("r13_reset_while_idle");
  endtask

  // ------------------------------------------------------------------
  // random traffic

  task automatic test_random();
    begin_test("random");
    setup();
    all_noise(10);
    random_traffic(150, 3);
    drain();
    settle_neighbours();
    end_test("random");
  endtask

  // ------------------------------------------------------------------

  initial begin : main
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    bench_seed = seed;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("trace_slice=%d", trace_slice));
    $display("tupiza_mae_tb: test %s seed %0d period %0.3f ns", test, seed, period_ns);
    // rst_n falls once the block's processes wait for it, so that its
    // asynchronous paths see the edge
    #(period_ns / 8.0);
    rst_n = 1'b0;
    #(period_ns / 8.0);
    check_quiet(0);
    fork
      forever begin
        #(period_ns / 2.0);
        clk = ~clk;
      end
    join_none
    settle_neighbours();
    case (test)
      "workload": begin
        watchdog_cycles = 12000;
        test_workload();
      end
      "streams": begin
        watchdog_cycles = 12000;
        test_streams();
      end
      "latency": begin
        watchdog_cycles = 6000;
        test_latency();
      end
      "collisions": begin
        watchdog_cycles = 30000;
        test_collisions();
      end
      "tree": begin
        watchdog_cycles = 60000;
        test_tree();
      end
      "overflow": begin
        watchdog_cycles = 80000;
        test_overflow();
      end
      "tamper": begin
        watchdog_cycles = 40000;
        test_tamper();
      end
      "config": begin
        watchdog_cycles = 10000;
        test_config();
      end
      "backpressure": begin
        watchdog_cycles = 40000;
        test_backpressure();
      end
      "reset": begin
        watchdog_cycles = 20000;
        test_reset();
      end
      "review3": begin
        watchdog_cycles = 60000;
        test_review3();
      end
      "random": begin
        watchdog_cycles = 30000;
        test_random();
      end
      default:
        fail($sformatf("unknown test %s", test));
    endcase
    drain();
    wait_cycles(40);
    check_waiting_tags();
    @(negedge clk);
    $display("checks %0d failures %0d requests %0d responses %0d overlapping groups %0d cycles %0d",
             checks, failures, requests_total, responses_total, groups_ordered, cycle);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
