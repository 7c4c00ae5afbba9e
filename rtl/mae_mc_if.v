// Memory-controller links of a slice, each behind a register stage
module mae_mc_if (
  input  wire         clk,
  input  wire         reset,

  // core side
  input  wire         rreq_valid,
  output wire         rreq_ready,
  input  wire [25:0]  rreq_addr,

  input  wire         wreq_valid,
  output wire         wreq_ready,
  input  wire [25:0]  wreq_addr,
  input  wire [255:0] wreq_data,
  // the writes that the mc_wreq stage held or took in the cycle before
  output reg  [2:0]   wreq_held_valid,
  output reg  [77:0]  wreq_held_addr,

  output wire         rdat_valid,
  output reg          rdat_valid_copy,
  input  wire         rdat_ready,
  output wire [255:0] rdat_data,
  output wire         rdat_error,
  output wire [575:0] rdat_pieces,
  output wire         rdat_waiting,
  output reg  [15:0]  rdat_select,

  input  wire         trreq_valid,
  output wire         trreq_ready,
  input  wire [22:0]  trreq_block,

  input  wire         twreq_valid,
  output wire         twreq_ready,
  input  wire [22:0]  twreq_block,
  input  wire [255:0] twreq_data,

  output reg          trdat_valid,
  output wire [255:0] trdat_data,
  output wire         trdat_error,

  // memory-controller ports
  output wire         mc_rreq_valid,
  input  wire         mc_rreq_ready,
  output wire [25:0]  mc_rreq_addr,

  output wire         mc_wreq_valid,
  input  wire         mc_wreq_ready,
  output wire [25:0]  mc_wreq_addr,
  output wire [255:0] mc_wreq_data,

  input  wire         mc_rdat_valid,
  output reg          mc_rdat_ready,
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
  output reg          mc_trdat_ready,
  input  wire [255:0] mc_trdat_data,
  input  wire         mc_trdat_error
);

  // Of the stages' next valids and second places, only the write stage's
  // second place and its address are used.
  /* verilator lint_off UNUSEDSIGNAL */
  wire rreq_next;
  wire rreq_skid_valid;
  wire [25:0] rreq_skid;
  wire wreq_next;
  wire [281:0] wreq_skid;
  /* verilator lint_on UNUSEDSIGNAL */
  wire wreq_skid_valid;

  // sector and line reads
  mae_skid_buffer #(
    .WIDTH (26)
  ) u_rreq (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (rreq_valid),
    .in_ready  (rreq_ready),
    .in_data   (rreq_addr),
    .out_valid (mc_rreq_valid),
    .out_ready (mc_rreq_ready),
    .out_data  (mc_rreq_addr),
    .out_valid_next (rreq_next),
    .skid_valid (rreq_skid_valid),
    .skid_data  (rreq_skid)
  );

  // sector and line writes
  mae_skid_buffer #(
    .WIDTH (282)
  ) u_wreq (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (wreq_valid),
    .in_ready  (wreq_ready),
    .in_data   ({wreq_addr, wreq_data}),
    .out_valid (mc_wreq_valid),
    .out_ready (mc_wreq_ready),
    .out_data  ({mc_wreq_addr, mc_wreq_data}),
    .out_valid_next (wreq_next),
    .skid_valid (wreq_skid_valid),
    .skid_data  (wreq_skid)
  );

  // Copies, for the read path's compares, of the writes that the stage held
  // in the cycle before (the one on mc_wreq and the one in the second place)
  // and of the one that entered it then: every write that the stage can hold
  // in this cycle is among them. Sector reads wait on mc_rreq behind these,
  // because the write path answers a write once its data has entered the
  // stage. The copies are the compares' only load on the stage, whose
  // registers stay by the pins, and no compare reads mc_wreq_ready.
  always @(posedge clk) begin
    if (reset) begin
      wreq_held_valid <= 3'b000;
    end else begin
      wreq_held_valid <= {wreq_valid & wreq_ready, wreq_skid_valid, mc_wreq_valid};
    end
    wreq_held_addr <= {wreq_addr, wreq_skid[281:256], mc_wreq_addr};
  end

  // read data
  // Beats enter through a plain register at the south edge, so that
  // mc_rdat_valid reaches nothing but that register and the ready of the
  // next cycle is decided from flops. Behind it are a spare place and the
  // output register, which the lanes read. mc_rdat_ready promises a place to
  // a beat taken now, so it counts every place in use and assumes that a beat
  // came whenever it was high.
  // The output register holds each half of the beat as the nine 32-bit
  // Karatsuba pieces that the lanes multiply; four of them are the half's
  // own words.
  reg         arrive_valid;
  reg [256:0] arrive_inverted;
  reg         spare_valid;
  reg [256:0] spare_inverted;
  reg         out_valid;
  reg         out_error_inverted;
  reg [575:0] out_pieces_inverted;

  wire       accept = mc_rdat_valid & mc_rdat_ready;
  wire       pop = out_valid & rdat_ready;
  wire       out_free = ~out_valid | pop;
  wire [1:0] places = {1'b0, arrive_valid} + {1'b0, spare_valid} + {1'b0, out_valid};
  wire [2:0] places_next = {1'b0, places} + {2'b00, mc_rdat_ready} - {2'b00, pop};
  wire       arrive_hold = arrive_valid & spare_valid & ~out_free;
  wire       spare_load = arrive_valid & (out_free == spare_valid);
  assign rdat_waiting = spare_valid | arrive_valid;
  wire       rdat_valid_next = (out_valid & ~pop) | rdat_waiting;

  // control
  always @(posedge clk) begin
    if (reset) begin
      mc_rdat_ready <= 1'b0;
      arrive_valid <= 1'b0;
      spare_valid <= 1'b0;
      out_valid <= 1'b0;
      rdat_valid_copy <= 1'b0;
    end else begin
      mc_rdat_ready <= (places_next <= 3'd2);
      arrive_valid <= accept | arrive_hold;
      if (out_free) begin
        out_valid <= spare_valid | arrive_valid;
        rdat_valid_copy <= spare_valid | arrive_valid;
        spare_valid <= spare_valid & arrive_valid;
      end else if (arrive_valid) begin
        spare_valid <= 1'b1;
      end
    end
  end

  // data, held inverted since the flops drive their loads from an inverting
  // output
  // The input register loads in every cycle unless all three places are
  // full, when mc_rdat_ready is low.
  wire [256:0] next_beat = ~(spare_valid ? spare_inverted : arrive_inverted);
  wire [575:0] next_pieces;

  mae_ghash_split u_low_split (
    .value  (next_beat[127:0]),
    .pieces (next_pieces[287:0])
  );

  mae_ghash_split u_high_split (
    .value  (next_beat[255:128]),
    .pieces (next_pieces[575:288])
  );

  always @(posedge clk) begin
    if (~(arrive_valid & spare_valid & out_valid)) begin
      arrive_inverted <= ~{mc_rdat_error, mc_rdat_data};
    end
    if (spare_load) begin
      spare_inverted <= arrive_inverted;
    end
    if (out_free) begin
      out_error_inverted <= ~next_beat[256];
      out_pieces_inverted <= ~next_pieces;
    end
  end
  assign rdat_valid = out_valid;
  assign rdat_error = ~out_error_inverted;
  assign rdat_pieces = ~out_pieces_inverted;

  // words of the beat among the pieces
  genvar half;
  generate
    for (half = 0; half < 2; half = half + 1) begin : g_words
      assign rdat_data[128*half +: 64] = rdat_pieces[288*half +: 64];
      assign rdat_data[128*half + 64 +: 64] = rdat_pieces[288*half + 96 +: 64];
    end
  endgenerate

  // Copies of the read-data valid select the lane operands, each for a
  // sixteenth of the bits. Another copy serves the read path's control.
  always @(posedge clk) begin
    if (reset) begin
      rdat_select <= 16'd0;
    end else begin
      rdat_select <= {16{rdat_valid_next}};
    end
  end

  // Tag-block reads and writes carry the block's index in the tag region,
  // which starts at 0x2000000.
  wire [22:0] trreq_out;
  wire [22:0] twreq_out;
  assign mc_trreq_addr = {3'b100, trreq_out};
  assign mc_twreq_addr = {3'b100, twreq_out};

  // Tag-block reads and writes each carry one block for four sectors, so a
  // stage at half rate is enough for them.
  mae_half_rate_buffer #(
    .WIDTH (23)
  ) u_trreq (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (trreq_valid),
    .in_ready  (trreq_ready),
    .in_data   (trreq_block),
    .out_valid (mc_trreq_valid),
    .out_ready (mc_trreq_ready),
    .out_data  (trreq_out)
  );

  mae_half_rate_buffer #(
    .WIDTH (279)
  ) u_twreq (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (twreq_valid),
    .in_ready  (twreq_ready),
    .in_data   ({twreq_block, twreq_data}),
    .out_valid (mc_twreq_valid),
    .out_ready (mc_twreq_ready),
    .out_data  ({twreq_out, mc_twreq_data})
  );

  // Tag-block read data enters through one register, since the tag-block
  // buffer takes every beat.
  always @(posedge clk) begin
    if (reset) begin
      mc_trdat_ready <= 1'b0;
      trdat_valid <= 1'b0;
    end else begin
      mc_trdat_ready <= 1'b1;
      trdat_valid <= mc_trdat_valid & mc_trdat_ready;
    end
  end
  // The data is held inverted, since the flops drive their loads from an
  // inverting output.
  reg [256:0] trdat_inverted;
  always @(posedge clk) begin
    trdat_inverted <= ~{mc_trdat_error, mc_trdat_data};
  end
  assign {trdat_error, trdat_data} = ~trdat_inverted;

endmodule
