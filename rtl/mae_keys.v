// Key table: eight slots of the subkeys H and H^2. Each half of a slot has
// its own clock gate, opened by a configuration write to it or by reset, so
// the key registers need no enable. The read port returns a slot's keys one
// cycle after its number, already split into the 16-bit Karatsuba pieces
// that the lanes multiply, and slot 0, the tree key, is read without a mux.
// The port reads two slots at once and takes one of them at the last step,
// so that a late choice only passes one mux.
module mae_keys (
  input  wire         clk,
  input  wire         reset,
  input  wire         test_enable,

  // configuration writes
  input  wire         cfg_valid,
  input  wire [2:0]   cfg_slot,
  input  wire         cfg_set,
  input  wire         cfg_index,
  input  wire [127:0] cfg_data,

  // registered read port
  input  wire [2:0]   read_slot_a,
  input  wire [2:0]   read_slot_b,
  input  wire         read_take_b,
  output wire [431:0] read_h,
  output wire [431:0] read_h2,

  // tree key
  output wire [127:0] tree_h,
  output wire [127:0] tree_h2
);

  wire [127:0] h [0:7];
  wire [127:0] h2 [0:7];

  // Writes to set 1 belong to the re-key revision and are dropped here.
  wire write = cfg_valid & ~cfg_set;

  genvar slot;
  generate
    for (slot = 0; slot < 8; slot = slot + 1) begin : g_slot
      reg  [127:0] h_key;
      reg  [127:0] h2_key;
      wire         h_clk;
      wire         h2_clk;

      mae_clock_gate u_h_gate (
        .clk         (clk),
        .enable      (reset | (write & (cfg_slot == slot) & ~cfg_index)),
        .test_enable (test_enable),
        .gated_clk   (h_clk)
      );

      mae_clock_gate u_h2_gate (
        .clk         (clk),
        .enable      (reset | (write & (cfg_slot == slot) & cfg_index)),
        .test_enable (test_enable),
        .gated_clk   (h2_clk)
      );

      always @(posedge h_clk) begin
        if (reset) begin
          h_key <= 128'd0;
        end else begin
          h_key <= cfg_data;
        end
      end

      always @(posedge h2_clk) begin
        if (reset) begin
          h2_key <= 128'd0;
        end else begin
          h2_key <= cfg_data;
        end
      end

      assign h[slot] = h_key;
      assign h2[slot] = h2_key;
    end
  endgenerate

  // read port, held inverted, since the flops drive the lanes from an
  // inverting output
  wire [431:0] h_pieces_a;
  wire [431:0] h2_pieces_a;
  wire [431:0] h_pieces_b;
  wire [431:0] h2_pieces_b;
  reg  [431:0] read_h_inverted;
  reg  [431:0] read_h2_inverted;

  mae_ghash_split #(
    .LEVELS (3)
  ) u_h_split_a (
    .value  (h[read_slot_a]),
    .pieces (h_pieces_a)
  );

  mae_ghash_split #(
    .LEVELS (3)
  ) u_h2_split_a (
    .value  (h2[read_slot_a]),
    .pieces (h2_pieces_a)
  );

  mae_ghash_split #(
    .LEVELS (3)
  ) u_h_split_b (
    .value  (h[read_slot_b]),
    .pieces (h_pieces_b)
  );

  mae_ghash_split #(
    .LEVELS (3)
  ) u_h2_split_b (
    .value  (h2[read_slot_b]),
    .pieces (h2_pieces_b)
  );

  always @(posedge clk) begin
    read_h_inverted <= ~(read_take_b ? h_pieces_b : h_pieces_a);
    read_h2_inverted <= ~(read_take_b ? h2_pieces_b : h2_pieces_a);
  end
  assign read_h = ~read_h_inverted;
  assign read_h2 = ~read_h2_inverted;

  assign tree_h = h[0];
  assign tree_h2 = h2[0];

endmodule
