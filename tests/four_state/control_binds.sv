// Control signals of both levels, each checked for unknowns after reset

// top ports
bind tupiza_mae control_known #(
  .WIDTH(60),
  .NAMES("l2_0_req_ready l2_0_rsp_valid l2_1_req_ready l2_1_rsp_valid l2_2_req_ready l2_2_rsp_valid l2_3_req_ready l2_3_rsp_valid l2_4_req_ready l2_4_rsp_valid l2_5_req_ready l2_5_rsp_valid cph_0_req_valid cph_0_rsp_ready mc_0_rreq_valid mc_0_wreq_valid mc_0_rdat_ready mc_0_trreq_valid mc_0_twreq_valid mc_0_trdat_ready cph_1_req_valid cph_1_rsp_ready mc_1_rreq_valid mc_1_wreq_valid mc_1_rdat_ready mc_1_trreq_valid mc_1_twreq_valid mc_1_trdat_ready cph_2_req_valid cph_2_rsp_ready mc_2_rreq_valid mc_2_wreq_valid mc_2_rdat_ready mc_2_trreq_valid mc_2_twreq_valid mc_2_trdat_ready cph_3_req_valid cph_3_rsp_ready mc_3_rreq_valid mc_3_wreq_valid mc_3_rdat_ready mc_3_trreq_valid mc_3_twreq_valid mc_3_trdat_ready cph_4_req_valid cph_4_rsp_ready mc_4_rreq_valid mc_4_wreq_valid mc_4_rdat_ready mc_4_trreq_valid mc_4_twreq_valid mc_4_trdat_ready cph_5_req_valid cph_5_rsp_ready mc_5_rreq_valid mc_5_wreq_valid mc_5_rdat_ready mc_5_trreq_valid mc_5_twreq_valid mc_5_trdat_ready")
) control_known_top (
  .clk(clk),
  .rst_n(rst_n),
  .control({
    l2_0_req_ready,
    l2_0_rsp_valid,
    l2_1_req_ready,
    l2_1_rsp_valid,
    l2_2_req_ready,
    l2_2_rsp_valid,
    l2_3_req_ready,
    l2_3_rsp_valid,
    l2_4_req_ready,
    l2_4_rsp_valid,
    l2_5_req_ready,
    l2_5_rsp_valid,
    cph_0_req_valid,
    cph_0_rsp_ready,
    mc_0_rreq_valid,
    mc_0_wreq_valid,
    mc_0_rdat_ready,
    mc_0_trreq_valid,
    mc_0_twreq_valid,
    mc_0_trdat_ready,
    cph_1_req_valid,
    cph_1_rsp_ready,
    mc_1_rreq_valid,
    mc_1_wreq_valid,
    mc_1_rdat_ready,
    mc_1_trreq_valid,
    mc_1_twreq_valid,
    mc_1_trdat_ready,
    cph_2_req_valid,
    cph_2_rsp_ready,
    mc_2_rreq_valid,
    mc_2_wreq_valid,
    mc_2_rdat_ready,
    mc_2_trreq_valid,
    mc_2_twreq_valid,
    mc_2_trdat_ready,
    cph_3_req_valid,
    cph_3_rsp_ready,
    mc_3_rreq_valid,
    mc_3_wreq_valid,
    mc_3_rdat_ready,
    mc_3_trreq_valid,
    mc_3_twreq_valid,
    mc_3_trdat_ready,
    cph_4_req_valid,
    cph_4_rsp_ready,
    mc_4_rreq_valid,
    mc_4_wreq_valid,
    mc_4_rdat_ready,
    mc_4_trreq_valid,
    mc_4_twreq_valid,
    mc_4_trdat_ready,
    cph_5_req_valid,
    cph_5_rsp_ready,
    mc_5_rreq_valid,
    mc_5_wreq_valid,
    mc_5_rdat_ready,
    mc_5_trreq_valid,
    mc_5_twreq_valid,
    mc_5_trdat_ready
  })
);

// slice ports and the top's grant
bind mae_slice control_known #(
  .WIDTH(13),
  .NAMES("xb_req_valid xb_req_ready xb_rsp_req xb_rsp_grant xb_rsp_valid cph_req_valid cph_rsp_ready mc_rreq_valid mc_wreq_valid mc_rdat_ready mc_trreq_valid mc_twreq_valid mc_trdat_ready")
) control_known_slice (
  .clk(clk),
  .rst_n(rst_n),
  .control({
    xb_req_valid,
    xb_req_ready,
    xb_rsp_req,
    xb_rsp_grant,
    xb_rsp_valid,
    cph_req_valid,
    cph_rsp_ready,
    mc_rreq_valid,
    mc_wreq_valid,
    mc_rdat_ready,
    mc_trreq_valid,
    mc_twreq_valid,
    mc_trdat_ready
  })
);
