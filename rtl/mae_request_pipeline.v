// Request input of a slice. Requests from the crossbar land in a two-entry
// skid buffer, whose ready stays low until the slice has initialised. The
// request at its head is compared with the hazard table and moves into the
// head register with its matches. There it either takes a hazard entry (its
// data going to the write queue or the merge buffer) or, as a configuration
// write, waits until no live entry uses its key slot and is then applied and
// answered. An allocated request takes its tag-block place in a two-entry
// stage behind and then joins the lookup order. Key slot 0 is sealed by the first read or
// write after reset.
module mae_request_pipeline (
  input  wire         clk,
  input  wire         reset,
  input  wire         initialised,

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

  // hazard table
  output wire [24:0]  probe_address,
  output wire         probe_load,
  output wire         hazard_valid,
  output wire [24:0]  hazard_address,
  output wire [2:0]   hazard_key,
  output wire [2:0]   hazard_port,
  output wire [7:0]   hazard_id,
  output wire         hazard_partial,
  output wire         hazard_allowed,
  input  wire         hazard_allocate,
  input  wire [4:0]   hazard_index,
  input  wire [7:0]   key_busy,
  output wire         slot_valid,
  output wire [4:0]   slot_index,
  output wire [2:0]   slot_value,

  // tag-block buffer
  input  wire         walker_acquire,
  output wire         tag_acquire_valid,
  output wire [22:0]  tag_acquire_block,
  input  wire         tag_acquire_ok,
  input  wire [2:0]   tag_acquire_slot,

  // lookup order
  input  wire         lookup_busy,
  output wire         lookup_push,
  output wire         lookup_fill,
  output wire [4:0]   lookup_tag,
  output wire [24:0]  lookup_sector,
  output wire         lookup_write,

  // full-write data
  output wire         data_push,
  output wire [255:0] data_push_data,
  input  wire         data_space,

  // partial-write data
  output wire         store_waiting,
  output wire         store_valid,
  input  wire         store_ready,
  output wire [5:0]   store_row,
  output wire [255:0] store_data,
  output wire [31:0]  store_mask,

  // key table
  output wire         cfg_valid,
  output wire [2:0]   cfg_slot,
  output wire         cfg_set,
  output wire         cfg_index,
  output wire [127:0] cfg_data,

  // responses without data
  output wire         response_valid,
  input  wire         response_ready,
  output wire [2:0]   response_port,
  output wire [7:0]   response_id,
  output wire         response_refused
);

  localparam OP_READ = 2'd0;
  localparam OP_WRITE = 2'd1;
  localparam OP_CONFIG = 2'd2;

  // landing buffer, held in reset until initialised
  wire         landed_valid;
  wire         landed_pop;
  wire [328:0] landed_bits;
  // The stage's next valid and second place are not used.
  /* verilator lint_off UNUSEDSIGNAL */
  wire landing_next;
  wire landing_skid_valid;
  wire [328:0] landing_skid;
  /* verilator lint_on UNUSEDSIGNAL */

  mae_skid_buffer #(
    .WIDTH (329)
  ) u_landing (
    .clk       (clk),
    .reset     (reset | ~initialised),
    .in_valid  (xb_req_valid),
    .in_ready  (xb_req_ready),
    .in_data   ({xb_req_op, xb_req_port, xb_req_id, xb_req_addr, xb_req_key, xb_req_mask, xb_req_data}),
    .out_valid (landed_valid),
    .out_ready (landed_pop),
    .out_data  (landed_bits),
    .out_valid_next (landing_next),
    .skid_valid (landing_skid_valid),
    .skid_data  (landing_skid)
  );
  assign probe_address = landed_bits[315:291];

  // head register
  reg          head_valid;
  reg [328:0]  head_bits;
  wire         head_pop;
  wire         head_free = ~head_valid | head_pop;
  assign landed_pop = head_free;
  assign probe_load = head_free & landed_valid;

  always @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
    end else if (head_free) begin
      head_valid <= landed_valid;
    end
  end
  always @(posedge clk) begin
    if (probe_load) begin
      head_bits <= landed_bits;
    end
  end

  wire [1:0]   op = head_bits[328:327];
  wire [2:0]   port = head_bits[326:324];
  wire [7:0]   id = head_bits[323:316];
  wire [24:0]  address = head_bits[315:291];
  wire [2:0]   key = head_bits[290:288];
  wire [31:0]  mask = head_bits[287:256];
  wire [255:0] data = head_bits[255:0];

  // tag-block stage, two entries in fixed places, so allocation and the
  // entries' clock gates do not wait for the tag-block compare
  reg  [1:0]  place_valid;
  reg  [4:0]  place_index [0:1];
  reg  [24:0] place_address [0:1];
  reg         place_write [0:1];
  reg         stage_head;
  reg         stage_tail;
  wire        stage_valid = place_valid[stage_head];
  wire [4:0]  stage_index = place_index[stage_head];
  wire [24:0] stage_address = place_address[stage_head];
  wire        stage_write = place_write[stage_head];
  wire        stage_take = stage_valid & tag_acquire_ok & ~walker_acquire & ~lookup_busy;
  wire        stage_room = ~place_valid[stage_tail];

  // Sector requests are refused until both words of the tree key have been
  // written since the reset, so the seal never closes on a zero key.
  reg  tree_h_loaded;
  reg  tree_h2_loaded;
  wire tree_loaded = tree_h_loaded & tree_h2_loaded;
  wire is_sector = head_valid & ((op == OP_READ) | (op == OP_WRITE));
  wire is_access = is_sector & tree_loaded;
  wire is_early = is_sector & ~tree_loaded;
  wire is_write = (op == OP_WRITE);
  wire is_partial = is_write & (mask != 32'hffffffff);
  wire room = is_write ? (is_partial ? store_ready : data_space) : 1'b1;

  assign hazard_valid = is_access;
  assign hazard_address = address;
  assign hazard_key = key;
  assign hazard_port = port;
  assign hazard_id = id;
  assign hazard_partial = is_partial;
  assign hazard_allowed = stage_room & room;

  assign data_push = hazard_allocate & is_write & ~is_partial;
  assign data_push_data = data;
  assign store_waiting = is_access & is_partial;
  assign store_valid = hazard_allocate & is_partial;
  assign store_row = {1'b0, hazard_index};
  assign store_data = data;
  assign store_mask = mask;

  always @(posedge clk) begin
    if (reset) begin
      place_valid <= 2'b00;
      stage_head <= 1'b0;
      stage_tail <= 1'b0;
    end else begin
      if (hazard_allocate) begin
        place_valid[stage_tail] <= 1'b1;
        stage_tail <= ~stage_tail;
      end
      if (stage_take) begin
        place_valid[stage_head] <= 1'b0;
        stage_head <= ~stage_head;
      end
    end
  end
  always @(posedge clk) begin
    if (hazard_allocate) begin
      place_index[stage_tail] <= hazard_index;
      place_address[stage_tail] <= address;
      place_write[stage_tail] <= is_write & ~is_partial;
    end
  end

  // The head's tag block also waits in a register of its own, so that the
  // tag-block compare starts from flops; it follows the places' writes.
  reg  [22:0] stage_first_block;
  wire [24:2] stage_other_block = place_address[~stage_head][24:2];
  wire [22:0] first_if_taken = (hazard_allocate & (stage_tail != stage_head)) ? address[24:2] : stage_other_block;
  wire [22:0] first_if_kept = (hazard_allocate & (stage_tail == stage_head)) ? address[24:2] : stage_address[24:2];
  always @(posedge clk) begin
    stage_first_block <= stage_take ? first_if_taken : first_if_kept;
  end

  assign tag_acquire_valid = stage_take;
  assign tag_acquire_block = stage_first_block;
  // The head of the stage is written to the hazard entry's place field and
  // to the lookup queue's free entry in every cycle, so those clock gates do
  // not wait for the block compare; only the take moves the lookup queue on.
  assign slot_valid = stage_valid;
  assign slot_index = stage_index;
  assign slot_value = tag_acquire_slot;
  assign lookup_push = stage_take;
  assign lookup_fill = stage_valid;
  assign lookup_tag = stage_index;
  assign lookup_sector = stage_address;
  // A partial write is first looked up as a read; its counter advances in a
  // second lookup once the old sector has been verified.
  assign lookup_write = stage_write;

  // seal of the tree key
  reg sealed;
  always @(posedge clk) begin
    if (reset) begin
      sealed <= 1'b0;
    end else if (hazard_allocate) begin
      sealed <= 1'b1;
    end
  end

  // configuration writes and reserved operations
  wire is_config = head_valid & (op == OP_CONFIG);
  wire is_reserved = head_valid & (op == 2'd3);
  wire config_bad = address[1] | address[5] | ((address[4:2] == 3'd0) & sealed);
  wire config_wait = ~config_bad & key_busy[address[4:2]];
  assign response_valid = is_reserved | is_early | (is_config & ~config_wait);
  assign response_port = port;
  assign response_id = id;
  assign response_refused = is_reserved | is_early | config_bad;
  wire answered = response_valid & response_ready;

  assign cfg_valid = answered & is_config & ~config_bad;
  assign cfg_slot = address[4:2];
  assign cfg_set = 1'b0;
  assign cfg_index = address[0];
  assign cfg_data = data[127:0];

  always @(posedge clk) begin
    if (reset) begin
      tree_h_loaded <= 1'b0;
      tree_h2_loaded <= 1'b0;
    end else if (cfg_valid & (cfg_slot == 3'd0)) begin
      tree_h_loaded <= tree_h_loaded | ~cfg_index;
      tree_h2_loaded <= tree_h2_loaded | cfg_index;
    end
  end

  assign head_pop = hazard_allocate | answered;

endmodule
