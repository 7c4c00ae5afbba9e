// GHASH pass engine: result = c0*h2 + c1*h + addend + pad in GF(2^128), four
// cycles after a pass is accepted. Operands come as their 32-bit and subkeys
// as their 16-bit Karatsuba pieces, and the two 64-bit addends are summed
// beside the lanes. With two lanes both products run side by
// side and a pass is taken every cycle. With one lane the second product
// follows the first a cycle later, so a pass is taken every second cycle and
// the sum of the first product and the addend waits one cycle for it.
module mae_ghash #(
  parameter LANES = 2,
  parameter TAG_WIDTH = 8
) (
  input  wire                 clk,
  input  wire                 reset,
  input  wire                 test_enable,

  input  wire                 pass_valid,
  output wire                 pass_ready,
  input  wire [287:0]         pass_c0,
  input  wire [287:0]         pass_c1,
  input  wire [431:0]         pass_h,
  input  wire [431:0]         pass_h2,
  input  wire [63:0]          pass_addend,
  input  wire [63:0]          pass_pad,
  input  wire [TAG_WIDTH-1:0] pass_tag,

  output wire                 result_valid,
  output wire [127:0]         result,
  output wire [TAG_WIDTH-1:0] result_tag,
  output wire                 result_zero
);

  wire pass_accept = pass_valid & pass_ready;

  generate
    if (LANES == 2) begin : g_two

      // lanes
      wire         high_valid;
      wire [127:0] high_product;
      wire         low_valid;
      wire [127:0] low_product;

      mae_ghash_lane u_lane_high (
        .clk         (clk),
        .reset       (reset),
        .test_enable (test_enable),
        .in_valid    (pass_accept),
        .a_pieces    (pass_c0),
        .b_pieces    (pass_h2),
        .out_valid   (high_valid),
        .product     (high_product)
      );

      mae_ghash_lane u_lane_low (
        .clk         (clk),
        .reset       (reset),
        .test_enable (test_enable),
        .in_valid    (pass_accept),
        .a_pieces    (pass_c1),
        .b_pieces    (pass_h),
        .out_valid   (low_valid),
        .product     (low_product)
      );

      // addend and tag beside the lanes
      reg                 side_valid1;
      reg                 side_valid2;
      reg [63:0]          addend1;
      reg [63:0]          pad1;
      reg [63:0]          addend2;
      reg [63:0]          addend3;
      reg [TAG_WIDTH-1:0] tag1;
      reg [TAG_WIDTH-1:0] tag2;
      reg [TAG_WIDTH-1:0] tag3;
      wire                side_clk1;
      wire                side_clk2;
      wire                side_clk3;

      always @(posedge clk) begin
        if (reset) begin
          side_valid1 <= 1'b0;
          side_valid2 <= 1'b0;
        end else begin
          side_valid1 <= pass_accept;
          side_valid2 <= side_valid1;
        end
      end

      mae_clock_gate u_side_gate1 (
        .clk         (clk),
        .enable      (pass_accept),
        .test_enable (test_enable),
        .gated_clk   (side_clk1)
      );

      mae_clock_gate u_side_gate2 (
        .clk         (clk),
        .enable      (side_valid1),
        .test_enable (test_enable),
        .gated_clk   (side_clk2)
      );

      mae_clock_gate u_side_gate3 (
        .clk         (clk),
        .enable      (side_valid2),
        .test_enable (test_enable),
        .gated_clk   (side_clk3)
      );

      always @(posedge side_clk1) begin
        addend1 <= pass_addend;
        pad1 <= pass_pad;
        tag1 <= pass_tag;
      end

      always @(posedge side_clk2) begin
        addend2 <= addend1 ^ pad1;
        tag2 <= tag1;
      end

      always @(posedge side_clk3) begin
        addend3 <= addend2;
        tag3 <= tag2;
      end

      // fold and add
      wire [127:0] sum = high_product ^ low_product ^ {64'd0, addend3};
      reg          fold_valid;
      reg [127:0]  fold_inverted;
      reg [TAG_WIDTH-1:0] fold_tag;
      reg          fold_zero;
      wire         fold_clk;

      always @(posedge clk) begin
        if (reset) begin
          fold_valid <= 1'b0;
        end else begin
          fold_valid <= high_valid;
        end
      end

      mae_clock_gate u_fold_gate (
        .clk         (clk),
        .enable      (high_valid),
        .test_enable (test_enable),
        .gated_clk   (fold_clk)
      );

      // The sum is held inverted, since the flops drive their loads from an
      // inverting output.
      always @(posedge fold_clk) begin
        fold_inverted <= ~sum;
        fold_tag <= tag3;
        fold_zero <= ~|sum[63:0];
      end

      assign pass_ready = 1'b1;
      assign result_valid = fold_valid;
      assign result = ~fold_inverted;
      assign result_tag = fold_tag;
      assign result_zero = fold_zero;

      // Both lanes run in step, so the low lane's valid adds nothing.
      wire unused = low_valid;

    end else begin : g_one

      // The second product of a pass enters the lane a cycle after the first.
      reg                 second;
      reg                 ready;
      reg [287:0]         held_c1;
      reg [431:0]         held_h;
      wire                hold_clk;

      always @(posedge clk) begin
        if (reset) begin
          second <= 1'b0;
          ready <= 1'b0;
        end else begin
          second <= pass_accept;
          ready <= ~pass_accept;
        end
      end

      mae_clock_gate u_hold_gate (
        .clk         (clk),
        .enable      (pass_accept),
        .test_enable (test_enable),
        .gated_clk   (hold_clk)
      );

      always @(posedge hold_clk) begin
        held_c1 <= pass_c1;
        held_h <= pass_h;
      end

      // lane
      wire         lane_valid;
      wire [127:0] lane_product;

      mae_ghash_lane u_lane (
        .clk         (clk),
        .reset       (reset),
        .test_enable (test_enable),
        .in_valid    (pass_accept | second),
        .a_pieces    (second ? held_c1 : pass_c0),
        .b_pieces    (second ? held_h : pass_h2),
        .out_valid   (lane_valid),
        .product     (lane_product)
      );

      // addend and tag beside the lane
      reg                 side_valid1;
      reg                 side_valid2;
      reg                 side_valid3;
      reg                 side_valid4;
      reg [63:0]          addend1;
      reg [63:0]          pad1;
      reg [63:0]          addend2;
      reg [63:0]          addend3;
      reg [TAG_WIDTH-1:0] tag1;
      reg [TAG_WIDTH-1:0] tag2;
      reg [TAG_WIDTH-1:0] tag3;
      wire                side_clk1;
      wire                side_clk2;
      wire                side_clk3;

      always @(posedge clk) begin
        if (reset) begin
          side_valid1 <= 1'b0;
          side_valid2 <= 1'b0;
          side_valid3 <= 1'b0;
          side_valid4 <= 1'b0;
        end else begin
          side_valid1 <= pass_accept;
          side_valid2 <= side_valid1;
          side_valid3 <= side_valid2;
          side_valid4 <= side_valid3;
        end
      end

      mae_clock_gate u_side_gate1 (
        .clk         (clk),
        .enable      (pass_accept),
        .test_enable (test_enable),
        .gated_clk   (side_clk1)
      );

      mae_clock_gate u_side_gate2 (
        .clk         (clk),
        .enable      (side_valid1),
        .test_enable (test_enable),
        .gated_clk   (side_clk2)
      );

      mae_clock_gate u_side_gate3 (
        .clk         (clk),
        .enable      (side_valid2),
        .test_enable (test_enable),
        .gated_clk   (side_clk3)
      );

      always @(posedge side_clk1) begin
        addend1 <= pass_addend;
        pad1 <= pass_pad;
        tag1 <= pass_tag;
      end

      always @(posedge side_clk2) begin
        addend2 <= addend1 ^ pad1;
        tag2 <= tag1;
      end

      always @(posedge side_clk3) begin
        addend3 <= addend2;
        tag3 <= tag2;
      end

      // first product plus addend, waiting for the second
      reg [127:0]         partial;
      reg [TAG_WIDTH-1:0] partial_tag;
      wire                partial_clk;

      mae_clock_gate u_partial_gate (
        .clk         (clk),
        .enable      (side_valid3),
        .test_enable (test_enable),
        .gated_clk   (partial_clk)
      );

      always @(posedge partial_clk) begin
        partial <= lane_product ^ {64'd0, addend3};
        partial_tag <= tag3;
      end

      wire [127:0] sum = partial ^ lane_product;

      assign pass_ready = ready;
      assign result_valid = side_valid4;
      assign result = sum;
      assign result_tag = partial_tag;
      assign result_zero = ~|sum[63:0];

      // The lane's valid is known from the side pipeline.
      wire unused = lane_valid;

    end
  endgenerate

endmodule
