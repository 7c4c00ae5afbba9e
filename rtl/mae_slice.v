// Channel slice of Tupiza-MAE. It serves 32-byte sector reads and byte-masked
// writes of one HBM3 channel: requests take a hazard entry and a tag-block
// place, look up their counters in allocation order, and then go through the
// read path or the write path, which share the GHASH lanes and the cipher
// link. The walker fills the counter cache from the tree in memory. Every
// port output comes from a flop.
module mae_slice #(
  parameter LANES = 2
) (
  input  wire         clk,
  input  wire         rst_n,

  // crossbar requests
  input  wire         xb_req_valid,
  output wire         xb_req_ready,
  input  wire [1:0]   xb_req_op,
  input  wire [2:0]   xb_req_port,
  input  wire [7:0]   xb_req_id,
  input  wire [24:0]  xb_req_addr,
  input  wire [2:0]   xb_req_key,
  input  wire [31:0]  xb_req_mask,
  input  wire [255:0] xb_req_data,

  // crossbar responses
  output wire         xb_rsp_req,
  output wire [2:0]   xb_rsp_req_port,
  input  wire         xb_rsp_grant,
  output wire         xb_rsp_valid,
  output wire [2:0]   xb_rsp_port,
  output wire [7:0]   xb_rsp_id,
  output wire [1:0]   xb_rsp_status,
  output wire [255:0] xb_rsp_data,

  // cipher block
  output wire         cph_req_valid,
  input  wire         cph_req_ready,
  output wire         cph_req_kind,
  output wire [2:0]   cph_req_key,
  output wire         cph_req_epoch,
  output wire [25:0]  cph_req_addr,
  output wire [69:0]  cph_req_counter,
  input  wire         cph_rsp_valid,
  output wire         cph_rsp_ready,
  input  wire [255:0] cph_rsp_keystream,
  input  wire [63:0]  cph_rsp_pad,

  // memory controller
  output wire         mc_rreq_valid,
  input  wire         mc_rreq_ready,
  output wire [25:0]  mc_rreq_addr,
  output wire         mc_wreq_valid,
  input  wire         mc_wreq_ready,
  output wire [25:0]  mc_wreq_addr,
  output wire [255:0] mc_wreq_data,
  input  wire         mc_rdat_valid,
  output wire         mc_rdat_ready,
  input  wire [255:0] mc_rdat_data,
  input  wire         mc_rdat_error,
  output wire         mc_trreq_valid,
  input  wire         mc_trreq_ready,
  output wire [25:0]  mc_trreq_addr,
  output wire         mc_twreq_valid,
  input  wire         mc_twreq_ready,
  output wire [25:0]  mc_twreq_addr,
  output wire [255:0] mc_twreq_data,
  input  wire         mc_trdat_valid,
  output wire         mc_trdat_ready,
  input  wire [255:0] mc_trdat_data,
  input  wire         mc_trdat_error,

  // test
  input  wire         scan_en,
  input  wire [7:0]   scan_in,
  output wire [7:0]   scan_out
);

  // Scan chains are stitched by the flow, so scan_in is read only after that.
  // The tree key is read through the key table's second port instead of its
  // direct outputs.
  assign scan_out = 8'd0;
  /* verilator lint_off UNUSEDSIGNAL */
  wire unused = &{1'b0, scan_in, tree_h, tree_h2};
  /* verilator lint_on UNUSEDSIGNAL */

  // retimed reset
  wire reset;
  mae_reset_retime u_reset (
    .clk   (clk),
    .rst_n (rst_n),
    .reset (reset)
  );

  // initialised once the tag rows and merge state rows are clear
  wire cache_ready;
  wire merge_ready_all;
  reg  initialised;
  always @(posedge clk) begin
    if (reset) begin
      initialised <= 1'b0;
    end else begin
      initialised <= cache_ready & merge_ready_all;
    end
  end

  // memory links
  wire         rreq_valid;
  wire         rreq_ready;
  wire [25:0]  rreq_addr;
  wire         wreq_valid;
  wire         wreq_ready;
  wire [25:0]  wreq_addr;
  wire [255:0] wreq_data;
  wire [2:0]   wreq_held_valid;
  wire [77:0]  wreq_held_addr;
  wire         rdat_valid;
  wire         rdat_valid_copy;
  wire         rdat_ready;
  wire [255:0] rdat_data;
  wire         rdat_error;
  wire [575:0] rdat_pieces;
  wire         rdat_waiting;
  wire [15:0]  rdat_select;
  wire         trreq_valid;
  wire         trreq_ready;
  wire [22:0]  trreq_block;
  wire         twreq_valid;
  wire         twreq_ready;
  wire [22:0]  twreq_block;
  wire [255:0] twreq_data;
  wire         trdat_valid;
  wire [255:0] trdat_data;
  wire         trdat_error;

  mae_mc_if u_mc_if (
    .clk            (clk),
    .reset          (reset),
    .rreq_valid     (rreq_valid),
    .rreq_ready     (rreq_ready),
    .rreq_addr      (rreq_addr),
    .wreq_valid     (wreq_valid),
    .wreq_ready     (wreq_ready),
    .wreq_addr      (wreq_addr),
    .wreq_data      (wreq_data),
    .wreq_held_valid (wreq_held_valid),
    .wreq_held_addr (wreq_held_addr),
    .rdat_valid     (rdat_valid),
    .rdat_valid_copy (rdat_valid_copy),
    .rdat_ready     (rdat_ready),
    .rdat_data      (rdat_data),
    .rdat_error     (rdat_error),
    .rdat_pieces    (rdat_pieces),
    .rdat_waiting   (rdat_waiting),
    .rdat_select    (rdat_select),
    .trreq_valid    (trreq_valid),
    .trreq_ready    (trreq_ready),
    .trreq_block    (trreq_block),
    .twreq_valid    (twreq_valid),
    .twreq_ready    (twreq_ready),
    .twreq_block    (twreq_block),
    .twreq_data     (twreq_data),
    .trdat_valid    (trdat_valid),
    .trdat_data     (trdat_data),
    .trdat_error    (trdat_error),
    .mc_rreq_valid  (mc_rreq_valid),
    .mc_rreq_ready  (mc_rreq_ready),
    .mc_rreq_addr   (mc_rreq_addr),
    .mc_wreq_valid  (mc_wreq_valid),
    .mc_wreq_ready  (mc_wreq_ready),
    .mc_wreq_addr   (mc_wreq_addr),
    .mc_wreq_data   (mc_wreq_data),
    .mc_rdat_valid  (mc_rdat_valid),
    .mc_rdat_ready  (mc_rdat_ready),
    .mc_rdat_data   (mc_rdat_data),
    .mc_rdat_error  (mc_rdat_error),
    .mc_trreq_valid (mc_trreq_valid),
    .mc_trreq_ready (mc_trreq_ready),
    .mc_trreq_addr  (mc_trreq_addr),
    .mc_twreq_valid (mc_twreq_valid),
    .mc_twreq_ready (mc_twreq_ready),
    .mc_twreq_addr  (mc_twreq_addr),
    .mc_twreq_data  (mc_twreq_data),
    .mc_trdat_valid (mc_trdat_valid),
    .mc_trdat_ready (mc_trdat_ready),
    .mc_trdat_data  (mc_trdat_data),
    .mc_trdat_error (mc_trdat_error)
  );

  // cipher link and keystream buffer
  wire         cipher_request_valid;
  wire         cipher_request_ready;
  wire         cipher_request_kind;
  wire [2:0]   cipher_request_key;
  wire [25:0]  cipher_request_addr;
  wire [69:0]  cipher_request_counter;
  wire         cipher_response_valid;
  wire [255:0] cipher_response_keystream;
  wire [63:0]  cipher_response_pad;

  mae_cipher_if u_cipher_if (
    .clk                (clk),
    .reset              (reset),
    .request_valid      (cipher_request_valid),
    .request_ready      (cipher_request_ready),
    .request_kind       (cipher_request_kind),
    .request_key        (cipher_request_key),
    .request_addr       (cipher_request_addr),
    .request_counter    (cipher_request_counter),
    .response_valid     (cipher_response_valid),
    .response_keystream (cipher_response_keystream),
    .response_pad       (cipher_response_pad),
    .cph_req_valid      (cph_req_valid),
    .cph_req_ready      (cph_req_ready),
    .cph_req_kind       (cph_req_kind),
    .cph_req_key        (cph_req_key),
    .cph_req_epoch      (cph_req_epoch),
    .cph_req_addr       (cph_req_addr),
    .cph_req_counter    (cph_req_counter),
    .cph_rsp_valid      (cph_rsp_valid),
    .cph_rsp_ready      (cph_rsp_ready),
    .cph_rsp_keystream  (cph_rsp_keystream),
    .cph_rsp_pad        (cph_rsp_pad)
  );

  wire         read_can_issue;
  wire         read_issue_valid;
  wire         read_issue_cipher;
  wire         read_issue_kind;
  wire [2:0]   read_issue_key;
  wire [25:0]  read_issue_addr;
  wire [69:0]  read_issue_counter;
  wire         read_head_valid;
  wire [255:0] read_head_keystream;
  wire [63:0]  read_head_pad;
  wire         read_head_pop;
  wire         write_request_valid;
  wire         write_request_ready;
  wire [2:0]   write_request_key;
  wire [24:0]  write_request_addr;
  wire [69:0]  write_request_counter;
  wire         write_response_valid;
  wire [255:0] write_response_keystream;
  wire [63:0]  write_response_pad;
  wire         write_response_ready;
  wire         line_request_valid;
  wire         line_request_ready;
  wire [20:1]  line_request_addr;
  wire [69:0]  line_request_counter;
  wire         line_response_valid;
  wire [63:0]  line_response_pad;
  wire         line_response_ready;

  mae_keystream u_keystream (
    .clk                      (clk),
    .reset                    (reset),
    .test_enable              (scan_en),
    .read_can_issue           (read_can_issue),
    .read_issue_valid         (read_issue_valid),
    .read_issue_cipher        (read_issue_cipher),
    .read_issue_kind          (read_issue_kind),
    .read_issue_key           (read_issue_key),
    .read_issue_addr          (read_issue_addr),
    .read_issue_counter       (read_issue_counter),
    .read_head_valid          (read_head_valid),
    .read_head_keystream      (read_head_keystream),
    .read_head_pad            (read_head_pad),
    .read_head_pop            (read_head_pop),
    .write_request_valid      (write_request_valid),
    .write_request_ready      (write_request_ready),
    .write_request_key        (write_request_key),
    .write_request_addr       (write_request_addr),
    .write_request_counter    (write_request_counter),
    .write_response_valid     (write_response_valid),
    .write_response_keystream (write_response_keystream),
    .write_response_pad       (write_response_pad),
    .write_response_ready     (write_response_ready),
    .line_request_valid       (line_request_valid),
    .line_request_ready       (line_request_ready),
    .line_request_addr        (line_request_addr),
    .line_request_counter     (line_request_counter),
    .line_response_valid      (line_response_valid),
    .line_response_pad        (line_response_pad),
    .line_response_ready      (line_response_ready),
    .cipher_request_valid     (cipher_request_valid),
    .cipher_request_ready     (cipher_request_ready),
    .cipher_request_kind      (cipher_request_kind),
    .cipher_request_key       (cipher_request_key),
    .cipher_request_addr      (cipher_request_addr),
    .cipher_request_counter   (cipher_request_counter),
    .cipher_response_valid    (cipher_response_valid),
    .cipher_response_keystream (cipher_response_keystream),
    .cipher_response_pad      (cipher_response_pad)
  );

  // key table
  wire         cfg_valid;
  wire [2:0]   cfg_slot;
  wire         cfg_set;
  wire         cfg_index;
  wire [127:0] cfg_data;
  wire [2:0]   read_key_stay;
  wire [2:0]   read_key_pop;
  wire [2:0]   write_key_stay;
  wire [2:0]   write_key_fire;
  wire [431:0] lane_h;
  wire [431:0] lane_h2;
  wire [127:0] tree_h;
  wire [127:0] tree_h2;

  // One key port serves the lanes. A read beat in the memory link's output
  // register has the lanes to itself, so the port reads the read path's slot
  // when a beat will be there in the next cycle and the write path's slot
  // otherwise. Whether the head beat enters the lanes in this cycle, or the
  // secondary pass does, is known late, so the port reads the slots for both
  // cases and that event picks one. The two events never meet, since a beat
  // in the output register holds the lanes from the secondary pass.
  reg  [2:0]   lane_key_loaded;
  wire         secondary_accept;
  wire         lane_move = rdat_ready | secondary_accept;
  wire [2:0]   lane_key_still = (rdat_valid | rdat_waiting) ? read_key_stay : write_key_stay;
  wire [2:0]   lane_key_moved = rdat_valid ? (rdat_waiting ? read_key_pop : write_key_stay)
                                           : (rdat_waiting ? read_key_stay : write_key_fire);
  always @(posedge clk) begin
    lane_key_loaded <= lane_move ? lane_key_moved : lane_key_still;
  end

  mae_keys u_keys (
    .clk         (clk),
    .reset       (reset),
    .test_enable (scan_en),
    .cfg_valid   (cfg_valid),
    .cfg_slot    (cfg_slot),
    .cfg_set     (cfg_set),
    .cfg_index   (cfg_index),
    .cfg_data    (cfg_data),
    .read_slot_a (lane_key_still),
    .read_slot_b (lane_key_moved),
    .read_take_b (lane_move),
    .read_h      (lane_h),
    .read_h2     (lane_h2),
    .tree_h      (tree_h),
    .tree_h2     (tree_h2)
  );

  // hazard table
  wire         hazard_valid;
  wire [24:0]  hazard_address;
  wire [2:0]   hazard_key;
  wire [2:0]   hazard_port;
  wire [7:0]   hazard_id;
  wire         hazard_partial;
  wire [24:0]  probe_address;
  wire         probe_load;
  wire         slot_valid;
  wire [4:0]   slot_index;
  wire [2:0]   slot_value;
  wire         hazard_allowed;
  wire         hazard_allocate;
  wire [4:0]   hazard_index;
  wire [31:0]  release_read;
  wire [31:0]  release_write;
  wire [31:0]  release_dispatch;
  wire         counted_valid;
  wire [4:0]   counted_tag;
  wire         counted_commit;
  wire         counted_failed;
  wire         commit_valid;
  wire [4:0]   commit_tag;
  wire [1:0]   commit_status;
  wire         result_commit;
  wire [7:0]   key_busy;
  wire         others_counted;
  wire [32*25-1:0] entry_address;
  wire [32*3-1:0]  entry_key;
  wire [32*3-1:0]  entry_port;
  wire [32*8-1:0]  entry_id;
  wire [31:0]      entry_partial;
  wire [32*3-1:0]  entry_slot;

  mae_hazard u_hazard (
    .clk                 (clk),
    .reset               (reset),
    .test_enable         (scan_en),
    .probe_address       (probe_address),
    .probe_load          (probe_load),
    .request_valid       (hazard_valid),
    .request_address     (hazard_address),
    .request_key         (hazard_key),
    .request_port        (hazard_port),
    .request_id          (hazard_id),
    .request_partial     (hazard_partial),
    .request_allowed     (hazard_allowed),
    .allocate            (hazard_allocate),
    .allocate_index      (hazard_index),
    .slot_valid          (slot_valid),
    .slot_index          (slot_index),
    .slot_value          (slot_value),
    .release_vector      (release_read | release_write | release_dispatch),
    .counted_valid       (counted_valid),
    .counted_commit      (counted_commit),
    .counted_index       (counted_tag),
    .line_valid          (walker_line_valid),
    .line_index          (walker_line_index),
    .line_others_counted (others_counted),
    .key_busy            (key_busy),
    .entry_address       (entry_address),
    .entry_key           (entry_key),
    .entry_port          (entry_port),
    .entry_id            (entry_id),
    .entry_partial       (entry_partial),
    .entry_slot          (entry_slot)
  );

  // A partial write's commit cannot be looked up while an overflow walk
  // runs, so its tag-block place counts as waiting until its last lookup:
  // the commit, or a first lookup that a failed walk answers.
  wire         counted_last = counted_valid & (counted_commit | counted_failed | ~entry_partial[counted_tag]);

  // tag-block buffer
  wire         tag_acquire_valid;
  wire [22:0]  tag_acquire_block;
  wire [2:0]   tag_acquire_slot;
  wire         tag_release_read;
  wire [2:0]   tag_release_read_slot;
  wire         tag_release_write;
  wire [2:0]   tag_release_write_slot;
  wire         tag_release_dispatch;
  wire [2:0]   tag_release_dispatch_slot;
  wire [2:0]   tag_read_slot;
  wire [1:0]   tag_read_sub;
  wire [63:0]  tag_read_tag;
  wire [2:0]   tag_read_b_slot;
  wire [1:0]   tag_read_b_sub;
  wire [63:0]  tag_read_b_tag;
  wire [7:0]   tag_slot_ready;
  wire [7:0]   tag_slot_error;
  wire         tag_update_valid;
  wire [2:0]   tag_update_slot;
  wire [1:0]   tag_update_sub;
  wire [63:0]  tag_update_tag;

  // the walker's children take tag-block places ahead of new requests
  wire         walker_acquire;
  wire [22:0]  walker_acquire_block;
  wire         stage_acquire_valid;
  wire [22:0]  stage_acquire_block;
  wire         tag_acquire_request_ok;
  wire         tag_acquire_walker_ok;
  assign tag_acquire_valid = walker_acquire ? tag_acquire_walker_ok : stage_acquire_valid;
  assign tag_acquire_block = walker_acquire ? walker_acquire_block : stage_acquire_block;

  mae_tag_buffer u_tag_buffer (
    .clk             (clk),
    .reset           (reset),
    .test_enable     (scan_en),
    .acquire_valid   (tag_acquire_valid),
    .acquire_block   (tag_acquire_block),
    .acquire_request_block (stage_acquire_block),
    .acquire_walker_block  (walker_acquire_block),
    .acquire_request (~walker_acquire),
    .acquire_request_ok (tag_acquire_request_ok),
    .acquire_walker_ok  (tag_acquire_walker_ok),
    .acquire_slot    (tag_acquire_slot),
    .count_valid     (counted_last),
    .count_slot      (entry_slot[3*counted_tag +: 3]),
    .release_a_valid (tag_release_read),
    .release_a_slot  (tag_release_read_slot),
    .release_b_valid (tag_release_write),
    .release_b_slot  (tag_release_write_slot),
    .release_c_valid (tag_release_dispatch),
    .release_c_slot  (tag_release_dispatch_slot),
    .read_slot       (tag_read_slot),
    .read_sub        (tag_read_sub),
    .read_tag        (tag_read_tag),
    .read_b_slot     (tag_read_b_slot),
    .read_b_sub      (tag_read_b_sub),
    .read_b_tag      (tag_read_b_tag),
    .slot_ready      (tag_slot_ready),
    .slot_error      (tag_slot_error),
    .update_valid    (tag_update_valid),
    .update_slot     (tag_update_slot),
    .update_sub      (tag_update_sub),
    .update_tag      (tag_update_tag),
    .trreq_valid     (trreq_valid),
    .trreq_ready     (trreq_ready),
    .trreq_block     (trreq_block),
    .twreq_valid     (twreq_valid),
    .twreq_ready     (twreq_ready),
    .twreq_pending   (mc_twreq_valid),
    .twreq_pending_block (mc_twreq_addr[22:0]),
    .twreq_block     (twreq_block),
    .twreq_data      (twreq_data),
    .trdat_valid     (trdat_valid),
    .trdat_data      (trdat_data),
    .trdat_error     (trdat_error)
  );

  // request input
  wire         lookup_push;
  wire         lookup_fill;
  wire [4:0]   lookup_tag;
  wire [24:0]  lookup_sector;
  wire         lookup_write;
  wire         data_push;
  wire [255:0] data_push_data;
  wire         data_space;
  wire         store_waiting;
  wire         store_valid;
  wire         store_ready;
  wire [5:0]   store_row;
  wire [255:0] store_data;
  wire [31:0]  store_mask;
  wire         input_response_valid;
  wire         input_response_ready;
  wire [2:0]   input_response_port;
  wire [7:0]   input_response_id;
  wire         input_response_refused;

  mae_request_pipeline u_request (
    .clk               (clk),
    .reset             (reset),
    .initialised       (initialised),
    .xb_req_valid      (xb_req_valid),
    .xb_req_ready      (xb_req_ready),
    .xb_req_op         (xb_req_op),
    .xb_req_port       (xb_req_port),
    .xb_req_id         (xb_req_id),
    .xb_req_addr       (xb_req_addr),
    .xb_req_key        (xb_req_key),
    .xb_req_mask       (xb_req_mask),
    .xb_req_data       (xb_req_data),
    .probe_address     (probe_address),
    .probe_load        (probe_load),
    .hazard_valid      (hazard_valid),
    .hazard_address    (hazard_address),
    .hazard_key        (hazard_key),
    .hazard_port       (hazard_port),
    .hazard_id         (hazard_id),
    .hazard_partial    (hazard_partial),
    .hazard_allowed    (hazard_allowed),
    .hazard_allocate   (hazard_allocate),
    .hazard_index      (hazard_index),
    .key_busy          (key_busy),
    .slot_valid        (slot_valid),
    .slot_index        (slot_index),
    .slot_value        (slot_value),
    .walker_acquire    (walker_acquire),
    .tag_acquire_valid (stage_acquire_valid),
    .tag_acquire_block (stage_acquire_block),
    .tag_acquire_ok    (tag_acquire_request_ok),
    .tag_acquire_slot  (tag_acquire_slot),
    .lookup_busy       (commit_valid),
    .lookup_push       (lookup_push),
    .lookup_fill       (lookup_fill),
    .lookup_tag        (lookup_tag),
    .lookup_sector     (lookup_sector),
    .lookup_write      (lookup_write),
    .data_push         (data_push),
    .data_push_data    (data_push_data),
    .data_space        (data_space),
    .store_waiting     (store_waiting),
    .store_valid       (store_valid),
    .store_ready       (store_ready),
    .store_row         (store_row),
    .store_data        (store_data),
    .store_mask        (store_mask),
    .cfg_valid         (cfg_valid),
    .cfg_slot          (cfg_slot),
    .cfg_set           (cfg_set),
    .cfg_index         (cfg_index),
    .cfg_data          (cfg_data),
    .response_valid    (input_response_valid),
    .response_ready    (input_response_ready),
    .response_port     (input_response_port),
    .response_id       (input_response_id),
    .response_refused  (input_response_refused)
  );

  // counter cache and walker
  wire         result_valid;
  wire         result_ready;
  wire [5:0]   result_tag;
  wire [24:0]  result_sector;
  wire         result_write;
  wire [63:0]  result_major;
  wire [5:0]   result_minor;
  wire [1:0]   result_status;
  wire         result_walk_failed;
  wire         walk_start;
  wire         walk_overflow;
  wire [4:0]   walk_tag;
  wire [24:0]  walk_sector;
  wire [7:0]   walk_row;
  wire         walk_done;
  wire [1:0]   walk_status;
  wire         walk_failed;
  wire         walker_tag_enable;
  wire         walker_tag_write;
  wire [3:0]   walker_tag_ways;
  wire [5:0]   walker_tag_set;
  wire [27:0]  walker_tag_word;
  wire [111:0] tag_read_data;
  wire         walker_data_enable;
  wire         walker_data_write;
  wire [7:0]   walker_data_row;
  wire [511:0] walker_data_line;
  wire [511:0] data_read_line;
  wire         walker_dirty_set;
  wire         walker_dirty_clear;
  wire [7:0]   walker_dirty_row;
  wire [5:0]   walker_dirty_probe;
  wire [3:0]   dirty_ways;

  mae_counter_cache u_counter_cache (
    .clk                (clk),
    .reset              (reset),
    .test_enable        (scan_en),
    .ready              (cache_ready),
    .push_valid         (lookup_push),
    .push_fill          (lookup_fill),
    .push_tag           (lookup_tag),
    .push_sector        (lookup_sector),
    .push_write         (lookup_write),
    .commit_valid       (commit_valid),
    .commit_tag         (commit_tag),
    .commit_sector      (entry_address[25*commit_tag +: 25]),
    .commit_status      (commit_status),
    .result_valid       (result_valid),
    .result_ready       (result_ready),
    .result_tag         (result_tag),
    .result_sector      (result_sector),
    .result_write       (result_write),
    .result_major       (result_major),
    .result_minor       (result_minor),
    .result_status      (result_status),
    .result_walk_failed (result_walk_failed),
    .result_commit      (result_commit),
    .counted_valid      (counted_valid),
    .counted_tag        (counted_tag),
    .counted_commit     (counted_commit),
    .counted_failed     (counted_failed),
    .walk_start         (walk_start),
    .walk_overflow      (walk_overflow),
    .walk_tag           (walk_tag),
    .walk_sector        (walk_sector),
    .walk_row           (walk_row),
    .walk_done          (walk_done),
    .walk_status        (walk_status),
    .walk_failed        (walk_failed),
    .walker_tag_enable  (walker_tag_enable),
    .walker_tag_write   (walker_tag_write),
    .walker_tag_ways    (walker_tag_ways),
    .walker_tag_set     (walker_tag_set),
    .walker_tag_word    (walker_tag_word),
    .tag_read_data      (tag_read_data),
    .walker_data_enable (walker_data_enable),
    .walker_data_write  (walker_data_write),
    .walker_data_row    (walker_data_row),
    .walker_data_line   (walker_data_line),
    .data_read_line     (data_read_line),
    .walker_dirty_set   (walker_dirty_set),
    .walker_dirty_clear (walker_dirty_clear),
    .walker_dirty_row   (walker_dirty_row),
    .walker_dirty_probe (walker_dirty_probe),
    .dirty_ways         (dirty_ways)
  );

  wire         fetch_valid;
  wire         fetch_ready;
  wire [20:1]  fetch_address;
  wire [69:0]  fetch_counter;
  wire         beat_valid;
  wire         beat_second;
  wire [255:0] beat_data;
  wire         beat_error;
  wire [63:0]  beat_pad;
  wire         walker_pass_valid;
  wire         walker_pass_ready;
  wire [127:0] walker_pass_c0;
  wire [127:0] walker_pass_c1;
  wire [63:0]  walker_pass_addend;
  wire         walker_result_valid;
  wire         walker_write_valid;
  wire         walker_write_ready;
  wire [25:0]  walker_write_addr;
  wire [255:0] walker_write_data;
  wire [127:0] lane_result;
  wire         walker_line_valid;
  wire [4:0]   walker_line_index;
  wire         child_valid;
  wire         child_ready;
  wire [5:0]   child_tag;
  wire [24:0]  child_sector;
  wire [2:0]   child_key;
  wire [2:0]   child_slot;
  wire [69:0]  child_old_counter;
  wire [69:0]  child_new_counter;
  wire         child_done_valid;
  wire         child_done_failed;

  mae_walker u_walker (
    .clk                 (clk),
    .reset               (reset),
    .walk_start          (walk_start),
    .walk_overflow       (walk_overflow),
    .walk_tag            (walk_tag),
    .walk_sector         (walk_sector),
    .walk_row            (walk_row),
    .walk_key            (entry_key[3*walk_tag +: 3]),
    .walk_done           (walk_done),
    .walk_status         (walk_status),
    .walk_failed         (walk_failed),
    .tag_enable          (walker_tag_enable),
    .tag_write           (walker_tag_write),
    .tag_ways            (walker_tag_ways),
    .tag_set             (walker_tag_set),
    .tag_word            (walker_tag_word),
    .tag_read_data       (tag_read_data),
    .data_enable         (walker_data_enable),
    .data_write          (walker_data_write),
    .data_row            (walker_data_row),
    .data_line           (walker_data_line),
    .data_read_line      (data_read_line),
    .dirty_set           (walker_dirty_set),
    .dirty_clear         (walker_dirty_clear),
    .dirty_row           (walker_dirty_row),
    .dirty_probe_set     (walker_dirty_probe),
    .dirty_ways          (dirty_ways),
    .fetch_valid         (fetch_valid),
    .fetch_ready         (fetch_ready),
    .fetch_address       (fetch_address),
    .fetch_counter       (fetch_counter),
    .beat_valid          (beat_valid),
    .beat_second         (beat_second),
    .beat_data           (beat_data),
    .beat_error          (beat_error),
    .beat_pad            (beat_pad),
    .pad_request_valid   (line_request_valid),
    .pad_request_ready   (line_request_ready),
    .pad_request_addr    (line_request_addr),
    .pad_request_counter (line_request_counter),
    .pad_response_valid  (line_response_valid),
    .pad_response_pad    (line_response_pad),
    .pad_response_ready  (line_response_ready),
    .pass_valid          (walker_pass_valid),
    .pass_ready          (walker_pass_ready),
    .pass_c0             (walker_pass_c0),
    .pass_c1             (walker_pass_c1),
    .pass_addend         (walker_pass_addend),
    .result_valid        (walker_result_valid),
    .result              (lane_result),
    .write_valid         (walker_write_valid),
    .write_ready         (walker_write_ready),
    .write_addr          (walker_write_addr),
    .write_data          (walker_write_data),
    .writes_drained      (~mc_wreq_valid),
    .line_valid          (walker_line_valid),
    .line_index          (walker_line_index),
    .others_counted      (others_counted),
    .acquire_valid       (walker_acquire),
    .acquire_block       (walker_acquire_block),
    .acquire_ok          (tag_acquire_walker_ok),
    .acquire_slot        (tag_acquire_slot),
    .child_valid         (child_valid),
    .child_ready         (child_ready),
    .child_tag           (child_tag),
    .child_sector        (child_sector),
    .child_key           (child_key),
    .child_slot          (child_slot),
    .child_old_counter   (child_old_counter),
    .child_new_counter   (child_new_counter),
    .child_done_valid    (child_done_valid),
    .child_done_failed   (child_done_failed)
  );

  // dispatch of looked-up requests
  wire         issue_valid;
  wire         issue_ready;
  wire [1:0]   issue_kind;
  wire [5:0]   issue_tag;
  wire [24:0]  issue_sector;
  wire [2:0]   issue_key;
  wire [69:0]  issue_counter;
  wire [2:0]   issue_slot;
  wire         order_valid;
  wire         order_ready;
  wire [5:0]   order_tag;
  wire [1:0]   order_kind;
  wire [24:0]  order_sector;
  wire [2:0]   order_key;
  wire [2:0]   order_slot;
  wire         order_failed;
  wire         zero_merge_valid;
  wire         zero_merge_ready;
  wire [5:0]   zero_merge_row;
  wire         zero_merge_force;
  wire         dispatch_response_valid;
  wire         dispatch_response_ready;
  wire [2:0]   dispatch_response_port;
  wire [7:0]   dispatch_response_id;
  wire [1:0]   dispatch_response_status;

  mae_lookup_dispatch u_dispatch (
    .result_valid          (result_valid),
    .result_ready          (result_ready),
    .result_tag            (result_tag),
    .result_sector         (result_sector),
    .result_write          (result_write),
    .result_major          (result_major),
    .result_minor          (result_minor),
    .result_status         (result_status),
    .result_walk_failed    (result_walk_failed),
    .result_commit         (result_commit),
    .child_valid           (child_valid),
    .child_ready           (child_ready),
    .child_tag             (child_tag),
    .child_sector          (child_sector),
    .child_key             (child_key),
    .child_slot            (child_slot),
    .child_old_counter     (child_old_counter),
    .child_new_counter     (child_new_counter),
    .entry_key             (entry_key),
    .entry_port            (entry_port),
    .entry_id              (entry_id),
    .entry_partial         (entry_partial),
    .entry_slot            (entry_slot),
    .release_vector        (release_dispatch),
    .read_valid            (issue_valid),
    .read_ready            (issue_ready),
    .read_kind             (issue_kind),
    .read_tag              (issue_tag),
    .read_sector           (issue_sector),
    .read_key              (issue_key),
    .read_counter          (issue_counter),
    .read_slot             (issue_slot),
    .write_request_valid   (write_request_valid),
    .write_request_ready   (write_request_ready),
    .write_request_key     (write_request_key),
    .write_request_addr    (write_request_addr),
    .write_request_counter (write_request_counter),
    .order_valid           (order_valid),
    .order_ready           (order_ready),
    .order_tag             (order_tag),
    .order_kind            (order_kind),
    .order_sector          (order_sector),
    .order_key             (order_key),
    .order_slot            (order_slot),
    .order_failed          (order_failed),
    .merge_valid           (zero_merge_valid),
    .merge_ready           (zero_merge_ready),
    .merge_row             (zero_merge_row),
    .merge_force           (zero_merge_force),
    .response_valid        (dispatch_response_valid),
    .response_ready        (dispatch_response_ready),
    .response_port         (dispatch_response_port),
    .response_id           (dispatch_response_id),
    .response_status       (dispatch_response_status),
    .tag_release_valid     (tag_release_dispatch),
    .tag_release_slot      (tag_release_dispatch_slot)
  );

  // lanes, shared by the read path and the secondary pass register
  wire         primary_valid;
  wire [63:0]  primary_addend;
  wire [63:0]  primary_pad;
  wire [7:0]   primary_tag;
  wire         secondary_valid;
  wire [127:0] secondary_c0;
  wire [127:0] secondary_c1;
  wire [63:0]  secondary_addend;
  wire [7:0]   secondary_tag;
  wire         lane_ready;
  wire         lane_result_valid;
  wire [7:0]   lane_result_tag;
  wire         lane_result_zero;
  // The operand select is the memory link's output valid, so that it comes
  // from a flop; a waiting read beat holds the lanes from the secondary
  // source. The select has sixteen copies, each driving one sixteenth of the
  // selected bits, and the keys come straight from the key port. A read
  // beat comes already split into its Karatsuba pieces, and the secondary
  // source is split here.
  wire         primary_select = rdat_valid;
  assign secondary_accept = secondary_valid & ~primary_select & lane_ready;
  wire [711:0] primary_operands = {rdat_pieces[287:0], rdat_pieces[575:288], primary_addend, primary_pad, primary_tag};
  wire [287:0] secondary_c0_pieces;
  wire [287:0] secondary_c1_pieces;

  mae_ghash_split u_secondary_c0_split (
    .value  (secondary_c0),
    .pieces (secondary_c0_pieces)
  );

  mae_ghash_split u_secondary_c1_split (
    .value  (secondary_c1),
    .pieces (secondary_c1_pieces)
  );

  wire [711:0] secondary_operands = {secondary_c0_pieces, secondary_c1_pieces, secondary_addend, 64'd0, secondary_tag};
  wire [711:0] lane_operands;

  genvar part;
  generate
    for (part = 0; part < 8; part = part + 1) begin : g_operand
      assign lane_operands[89*part +: 45] = rdat_select[2*part] ? primary_operands[89*part +: 45] : secondary_operands[89*part +: 45];
      assign lane_operands[89*part + 45 +: 44] = rdat_select[2*part+1] ? primary_operands[89*part + 45 +: 44] : secondary_operands[89*part + 45 +: 44];
    end
  endgenerate

  mae_ghash #(
    .LANES     (LANES),
    .TAG_WIDTH (8)
  ) u_ghash (
    .clk          (clk),
    .reset        (reset),
    .test_enable  (scan_en),
    .pass_valid   (primary_valid | (secondary_valid & ~primary_select)),
    .pass_ready   (lane_ready),
    .pass_c0      (lane_operands[711:424]),
    .pass_c1      (lane_operands[423:136]),
    .pass_h       (lane_h),
    .pass_h2      (lane_h2),
    .pass_addend  (lane_operands[135:72]),
    .pass_pad     (lane_operands[71:8]),
    .pass_tag     (lane_operands[7:0]),
    .result_valid (lane_result_valid),
    .result       (lane_result),
    .result_tag   (lane_result_tag),
    .result_zero  (lane_result_zero)
  );

  // Merges of zeros reach the merge buffer through a register stage, so that
  // the dispatch's decision does not reach the buffer's SRAM pins.
  wire         staged_merge_valid;
  wire         staged_merge_ready;
  wire [5:0]   staged_merge_row;
  wire         staged_merge_force;
  /* verilator lint_off UNUSEDSIGNAL */
  wire         staged_merge_next;
  wire         staged_merge_skid_valid;
  wire [6:0]   staged_merge_skid;
  /* verilator lint_on UNUSEDSIGNAL */

  mae_skid_buffer #(
    .WIDTH (7)
  ) u_zero_merge (
    .clk            (clk),
    .reset          (reset),
    .in_valid       (zero_merge_valid),
    .in_ready       (zero_merge_ready),
    .in_data        ({zero_merge_row, zero_merge_force}),
    .out_valid      (staged_merge_valid),
    .out_ready      (staged_merge_ready),
    .out_data       ({staged_merge_row, staged_merge_force}),
    .out_valid_next (staged_merge_next),
    .skid_valid     (staged_merge_skid_valid),
    .skid_data      (staged_merge_skid)
  );

  // merge buffer
  wire         merge_valid;
  wire         merge_ready;
  wire [5:0]   merge_row;
  wire [255:0] merge_plain;
  wire         merge_force;
  wire         merged_valid;
  wire [5:0]   merged_row;
  wire         merged_zero;
  wire         load_valid;
  wire         load_ready;
  wire [5:0]   load_row;
  wire [255:0] load_data;

  mae_merge u_merge (
    .clk           (clk),
    .reset         (reset),
    .ready         (merge_ready_all),
    .store_waiting (store_waiting),
    .store_valid   (store_valid),
    .store_ready   (store_ready),
    .store_row     (store_row),
    .store_data    (store_data),
    .store_mask    (store_mask),
    .merge_a_valid (merge_valid),
    .merge_a_ready (merge_ready),
    .merge_a_row   (merge_row),
    .merge_a_plain (merge_plain),
    .merge_a_force (merge_force),
    .merge_b_valid (staged_merge_valid),
    .merge_b_ready (staged_merge_ready),
    .merge_b_row   (staged_merge_row),
    .merge_b_force (staged_merge_force),
    .merged_valid  (merged_valid),
    .merged_row    (merged_row),
    .merged_zero   (merged_zero),
    .load_valid    (load_valid),
    .load_ready    (load_ready),
    .load_row      (load_row),
    .load_data     (load_data)
  );

  // read path
  wire         response_read_space;
  wire         response_read_valid;
  wire [2:0]   response_read_port;
  wire [7:0]   response_read_id;
  wire [255:0] response_read_data;
  wire [2:0]   response_read_index;
  wire         response_result_valid;
  wire [2:0]   response_result_index;
  wire [1:0]   response_result_status;
  wire         verify_valid;
  wire [5:0]   verify_tag;
  wire [1:0]   verify_status;

  mae_read_path u_read_path (
    .clk                    (clk),
    .reset                  (reset),
    .test_enable            (scan_en),
    .issue_valid            (issue_valid),
    .issue_ready            (issue_ready),
    .issue_kind             (issue_kind),
    .issue_tag              (issue_tag),
    .issue_sector           (issue_sector),
    .issue_key              (issue_key),
    .issue_counter          (issue_counter),
    .issue_slot             (issue_slot),
    .line_valid             (fetch_valid),
    .line_ready             (fetch_ready),
    .line_address           (fetch_address),
    .line_counter           (fetch_counter),
    .rreq_valid             (rreq_valid),
    .rreq_ready             (rreq_ready),
    .rreq_addr              (rreq_addr),
    .write_held_valid       (wreq_held_valid),
    .write_held_addr        (wreq_held_addr),
    .read_can_issue         (read_can_issue),
    .read_issue_valid       (read_issue_valid),
    .read_issue_cipher      (read_issue_cipher),
    .read_issue_kind        (read_issue_kind),
    .read_issue_key         (read_issue_key),
    .read_issue_addr        (read_issue_addr),
    .read_issue_counter     (read_issue_counter),
    .read_head_valid        (read_head_valid),
    .read_head_keystream    (read_head_keystream),
    .read_head_pad          (read_head_pad),
    .read_head_pop          (read_head_pop),
    .rdat_valid             (rdat_valid_copy),
    .rdat_ready             (rdat_ready),
    .rdat_data              (rdat_data),
    .rdat_error             (rdat_error),
    .tag_read_slot          (tag_read_slot),
    .tag_read_sub           (tag_read_sub),
    .tag_read_tag           (tag_read_tag),
    .tag_read_b_slot        (tag_read_b_slot),
    .tag_read_b_sub         (tag_read_b_sub),
    .tag_read_b_tag         (tag_read_b_tag),
    .tag_slot_ready         (tag_slot_ready),
    .tag_slot_error         (tag_slot_error),
    .tag_release_valid      (tag_release_read),
    .tag_release_slot       (tag_release_read_slot),
    .key_slot_stay          (read_key_stay),
    .key_slot_pop           (read_key_pop),
    .pass_valid             (primary_valid),
    .pass_ready             (lane_ready),
    .pass_addend            (primary_addend),
    .pass_pad               (primary_pad),
    .pass_tag               (primary_tag),
    .result_valid           (lane_result_valid),
    .result_tag             (lane_result_tag),
    .result_zero            (lane_result_zero),
    .entry_port             (entry_port),
    .entry_id               (entry_id),
    .release_vector         (release_read),
    .response_space         (response_read_space),
    .response_valid         (response_read_valid),
    .response_port          (response_read_port),
    .response_id            (response_read_id),
    .response_data          (response_read_data),
    .response_index         (response_read_index),
    .response_result_valid  (response_result_valid),
    .response_result_index  (response_result_index),
    .response_result_status (response_result_status),
    .merge_ready            (merge_ready),
    .merge_valid            (merge_valid),
    .merge_row              (merge_row),
    .merge_plain            (merge_plain),
    .merge_force            (merge_force),
    .verify_valid           (verify_valid),
    .verify_tag             (verify_tag),
    .verify_status          (verify_status),
    .beat_valid             (beat_valid),
    .beat_second            (beat_second),
    .beat_data              (beat_data),
    .beat_error             (beat_error),
    .beat_pad               (beat_pad)
  );

  // write path
  wire         write_response_valid_other;
  wire         write_response_ready_other;
  wire [2:0]   write_response_port;
  wire [7:0]   write_response_id;
  wire [1:0]   write_response_status;

  mae_write_path u_write_path (
    .clk                (clk),
    .reset              (reset),
    .test_enable        (scan_en),
    .data_push          (data_push),
    .data_push_data     (data_push_data),
    .data_space         (data_space),
    .order_valid        (order_valid),
    .order_ready        (order_ready),
    .order_tag          (order_tag),
    .order_kind         (order_kind),
    .order_sector       (order_sector),
    .order_key          (order_key),
    .order_slot         (order_slot),
    .order_failed       (order_failed),
    .keystream_valid    (write_response_valid),
    .keystream          (write_response_keystream),
    .keystream_pad      (write_response_pad),
    .keystream_pop      (write_response_ready),
    .verify_valid       (verify_valid),
    .verify_tag         (verify_tag),
    .verify_status      (verify_status),
    .merged_valid       (merged_valid),
    .merged_row         (merged_row),
    .merged_zero        (merged_zero),
    .commit_valid       (commit_valid),
    .commit_tag         (commit_tag),
    .commit_status      (commit_status),
    .load_valid         (load_valid),
    .load_ready         (load_ready),
    .load_row           (load_row),
    .load_data          (load_data),
    .walker_pass_valid  (walker_pass_valid),
    .walker_pass_ready  (walker_pass_ready),
    .walker_pass_c0     (walker_pass_c0),
    .walker_pass_c1     (walker_pass_c1),
    .walker_pass_addend (walker_pass_addend),
    .walker_write_valid (walker_write_valid),
    .walker_write_ready (walker_write_ready),
    .walker_write_addr  (walker_write_addr),
    .walker_write_data  (walker_write_data),
    .key_slot_stay      (write_key_stay),
    .key_slot_fire      (write_key_fire),
    .key_loaded         (lane_key_loaded),
    .pass_valid         (secondary_valid),
    .pass_accept        (secondary_accept),
    .pass_c0            (secondary_c0),
    .pass_c1            (secondary_c1),
    .pass_addend        (secondary_addend),
    .pass_tag           (secondary_tag),
    .result_valid       (lane_result_valid),
    .result_tag         (lane_result_tag),
    .result             (lane_result),
    .walker_result_valid (walker_result_valid),
    .wreq_valid         (wreq_valid),
    .wreq_ready         (wreq_ready),
    .wreq_addr          (wreq_addr),
    .wreq_data          (wreq_data),
    .tag_slot_ready     (tag_slot_ready),
    .tag_slot_error     (tag_slot_error),
    .tag_update_valid   (tag_update_valid),
    .tag_update_slot    (tag_update_slot),
    .tag_update_sub     (tag_update_sub),
    .tag_update_tag     (tag_update_tag),
    .tag_release_valid  (tag_release_write),
    .tag_release_slot   (tag_release_write_slot),
    .entry_port         (entry_port),
    .entry_id           (entry_id),
    .release_vector     (release_write),
    .response_valid     (write_response_valid_other),
    .response_ready     (write_response_ready_other),
    .response_port      (write_response_port),
    .response_id        (write_response_id),
    .response_status    (write_response_status),
    .child_done_valid   (child_done_valid),
    .child_done_failed  (child_done_failed)
  );

  // responses without data: write path first, then dispatch; the request
  // input's answers have a port of their own
  wire         other_valid = write_response_valid_other | dispatch_response_valid;
  wire         other_ready;
  wire [2:0]   other_port = write_response_valid_other ? write_response_port : dispatch_response_port;
  wire [7:0]   other_id = write_response_valid_other ? write_response_id : dispatch_response_id;
  wire [1:0]   other_status = write_response_valid_other ? write_response_status : dispatch_response_status;
  assign write_response_ready_other = other_ready;
  assign dispatch_response_ready = other_ready & ~write_response_valid_other;

  mae_response_queue u_response (
    .clk             (clk),
    .reset           (reset),
    .test_enable     (scan_en),
    .read_space      (response_read_space),
    .read_valid      (response_read_valid),
    .read_port       (response_read_port),
    .read_id         (response_read_id),
    .read_data       (response_read_data),
    .read_index      (response_read_index),
    .result_valid    (response_result_valid),
    .result_index    (response_result_index),
    .result_status   (response_result_status),
    .other_valid     (other_valid),
    .other_ready     (other_ready),
    .other_port      (other_port),
    .other_id        (other_id),
    .other_status    (other_status),
    .input_valid     (input_response_valid),
    .input_ready     (input_response_ready),
    .input_port      (input_response_port),
    .input_id        (input_response_id),
    .input_refused   (input_response_refused),
    .xb_rsp_req      (xb_rsp_req),
    .xb_rsp_req_port (xb_rsp_req_port),
    .xb_rsp_grant    (xb_rsp_grant),
    .xb_rsp_valid    (xb_rsp_valid),
    .xb_rsp_port     (xb_rsp_port),
    .xb_rsp_id       (xb_rsp_id),
    .xb_rsp_status   (xb_rsp_status),
    .xb_rsp_data     (xb_rsp_data)
  );

  // The response link's rules (the interface document, section Response
  // request and grant): the crossbar grants only a request of the cycle
  // before, and a response is on xb_rsp_valid in the cycle after its grant
  // and in no other cycle. Simulation checks them in every run.
  a_grant_follows_request: assert property (@(posedge clk) disable iff (reset)
    xb_rsp_grant |-> $past(xb_rsp_req));
  a_response_follows_grant: assert property (@(posedge clk) disable iff (reset)
    xb_rsp_grant |=> xb_rsp_valid);
  a_response_only_after_grant: assert property (@(posedge clk) disable iff (reset)
    !xb_rsp_grant |=> !xb_rsp_valid);

endmodule
