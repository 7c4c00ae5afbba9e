// Sector-merge buffer of a slice. Sixty-four rows: rows 0 to 31 belong to the
// hazard entries of the same number and rows 32 to 63 to the children of an
// overflow walk. A partial write stores its data and byte mask here when it
// is accepted; the verified old plaintext is merged into the row (a read of
// data and mask, then a write), and the write path loads the merged sector.
// A walk child writes its plaintext whole. After reset the mask and state
// rows are cleared.
module mae_merge (
  input  wire         clk,
  input  wire         reset,
  output reg          ready,

  // store a partial write; store_waiting says one waits at the request head
  input  wire         store_waiting,
  input  wire         store_valid,
  output wire         store_ready,
  input  wire [5:0]   store_row,
  input  wire [255:0] store_data,
  input  wire [31:0]  store_mask,

  // merge old plaintext, from the read path
  input  wire         merge_a_valid,
  output wire         merge_a_ready,
  input  wire [5:0]   merge_a_row,
  input  wire [255:0] merge_a_plain,
  input  wire         merge_a_force,

  // merge zeros for a sector never written, from the dispatch
  input  wire         merge_b_valid,
  output wire         merge_b_ready,
  input  wire [5:0]   merge_b_row,
  input  wire         merge_b_force,

  // merged row written back
  output reg          merged_valid,
  output reg  [5:0]   merged_row,
  output reg          merged_zero,

  // load a merged sector, data the next cycle
  input  wire         load_valid,
  output wire         load_ready,
  input  wire [5:0]   load_row,
  output wire [255:0] load_data
);

  // A merge takes three cycles. The first reads the row of a masked merge
  // and takes the plaintext into a register, the second takes the merged or
  // forced row into another, and the third writes it. So the SRAM's inputs
  // start from flops and never wait for its own outputs or for the read
  // path's keystream select.
  reg         step_valid;
  reg         step_force;
  reg [5:0]   step_row;
  reg [255:0] step_plain_inverted;
  wire [255:0] step_plain = ~step_plain_inverted;
  reg         step_zero;
  reg         write_valid;
  reg [5:0]   write_row;
  reg [255:0] write_inverted;
  reg         write_zero;
  reg [5:0]   init_row;

  wire a_go = merge_a_valid & merge_a_ready;
  wire b_go = merge_b_valid & merge_b_ready;
  // While a partial write waits, every second cycle is kept for its store,
  // so its ready comes from flops and does not wait for the other users.
  reg store_turn;
  wire busy = step_valid | write_valid;
  assign merge_a_ready = ~busy & ready & ~store_turn;
  assign merge_b_ready = ~busy & ready & ~store_turn & ~merge_a_valid;
  assign load_ready = ~busy & ready & ~store_turn & ~merge_a_valid & ~merge_b_valid;
  assign store_ready = ~busy & ready & store_turn;
  wire load_go = load_valid & load_ready;
  wire store_go = store_valid & store_ready;

  wire go_force = (a_go & merge_a_force) | (b_go & merge_b_force);
  wire go_masked = (a_go & ~merge_a_force) | (b_go & ~merge_b_force);
  wire go = a_go | b_go;
  wire [5:0] go_row = a_go ? merge_a_row : merge_b_row;
  wire [255:0] go_plain = a_go ? merge_a_plain : 256'd0;

  // merged bytes
  wire [255:0] data_read;
  wire [27:0]  mask_low_read;
  wire [27:0]  mask_high_read;
  wire [31:0]  mask = {mask_high_read[3:0], mask_low_read};
  reg  [255:0] merged;
  integer b;
  always @(*) begin
    for (b = 0; b < 32; b = b + 1) begin
      merged[8*b +: 8] = mask[b] ? data_read[8*b +: 8] : step_plain[8*b +: 8];
    end
  end

  // SRAM ports
  reg         data_enable;
  reg         data_write;
  reg [5:0]   data_address;
  reg [255:0] data_in;
  reg         mask_enable;
  reg         mask_write;
  reg [5:0]   mask_address;
  reg [31:0]  mask_in;
  always @(*) begin
    data_enable = 1'b0;
    data_write = 1'b0;
    data_address = store_row;
    data_in = store_data;
    mask_enable = 1'b0;
    mask_write = 1'b0;
    mask_address = store_row;
    mask_in = store_mask;
    if (~ready) begin
      mask_enable = 1'b1;
      mask_write = 1'b1;
      mask_address = init_row;
      mask_in = 32'd0;
    end else if (write_valid) begin
      data_enable = 1'b1;
      data_write = 1'b1;
      data_address = write_row;
      data_in = ~write_inverted;
    end else if (go_masked) begin
      data_enable = 1'b1;
      data_address = go_row;
      mask_enable = 1'b1;
      mask_address = go_row;
    end else if (load_go) begin
      data_enable = 1'b1;
      data_address = load_row;
    end else if (store_go) begin
      data_enable = 1'b1;
      data_write = 1'b1;
      mask_enable = 1'b1;
      mask_write = 1'b1;
    end
  end

  mae_sram_64x256 u_data (
    .clk        (clk),
    .enable     (data_enable),
    .write      (data_write),
    .address    (data_address),
    .write_data (data_in),
    .read_data  (data_read)
  );
  mae_sram_64x28 u_mask_low (
    .clk        (clk),
    .enable     (mask_enable),
    .write      (mask_write),
    .address    (mask_address),
    .write_data (mask_in[27:0]),
    .read_data  (mask_low_read)
  );
  mae_sram_64x28 u_mask_high (
    .clk        (clk),
    .enable     (mask_enable),
    .write      (mask_write),
    .address    (mask_address),
    .write_data ({24'd0, mask_in[31:28]}),
    .read_data  (mask_high_read)
  );
  // A loaded row waits in a register for the write path, which takes it the
  // cycle after.
  reg         load_pending;
  reg [255:0] load_inverted;
  always @(posedge clk) begin
    if (load_pending) begin
      load_inverted <= ~data_read;
    end
  end
  assign load_data = ~load_inverted;

  // the high mask SRAM holds four mask bits in a 28-bit word
  /* verilator lint_off UNUSEDSIGNAL */
  wire unused = &{1'b0, mask_high_read[27:4]};
  /* verilator lint_on UNUSEDSIGNAL */

  // control
  always @(posedge clk) begin
    if (reset) begin
      ready <= 1'b0;
      init_row <= 6'd0;
      step_valid <= 1'b0;
      write_valid <= 1'b0;
      load_pending <= 1'b0;
      merged_valid <= 1'b0;
      store_turn <= 1'b0;
    end else begin
      if (~ready) begin
        init_row <= init_row + 6'd1;
        if (init_row == 6'd63) begin
          ready <= 1'b1;
        end
      end
      step_valid <= go;
      write_valid <= step_valid;
      load_pending <= load_go;
      merged_valid <= write_valid;
      store_turn <= store_waiting & ~store_turn & ~go & ~step_valid;
    end
  end

  always @(posedge clk) begin
    if (go) begin
      step_force <= go_force;
      step_row <= go_row;
      step_plain_inverted <= ~go_plain;
      step_zero <= b_go;
    end
    if (step_valid) begin
      write_row <= step_row;
      write_inverted <= ~(step_force ? step_plain : merged);
      write_zero <= step_zero;
    end
    if (write_valid) begin
      merged_row <= write_row;
      merged_zero <= write_zero;
    end
  end

endmodule
