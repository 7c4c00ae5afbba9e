// One GF(2^128) multiply a cycle, bit i holding the coefficient of x^i.
// Four levels of Karatsuba split each operand into 8-bit pieces and their
// sums, and stage one registers the 81 schoolbook 8x8 products. The first
// operand arrives already split to its nine 32-bit pieces and the second, a
// subkey, to its 27 16-bit pieces, so stage one is left with the last one or
// two levels of sums. Stage two
// recombines them into the 255-bit product, and stage three reduces it modulo
// x^128 + x^7 + x^2 + x + 1. Each stage is clocked only when it holds a value.
module mae_ghash_lane (
  input  wire         clk,
  input  wire         reset,
  input  wire         test_enable,

  input  wire         in_valid,
  input  wire [287:0] a_pieces,
  input  wire [431:0] b_pieces,

  output reg          out_valid,
  output reg  [127:0] product
);

  // carry-less 8x8 product
  function [14:0] multiply8;
    input [7:0] x;
    input [7:0] y;
    integer i;
    begin
      multiply8 = 15'd0;
      for (i = 0; i < 8; i = i + 1) begin
        multiply8 = multiply8 ^ ({7'd0, x & {8{y[i]}}} << i);
      end
    end
  endfunction

  // Karatsuba recombination, low, high and sum products of n-bit halves
  function [30:0] combine8;
    input [14:0] low;
    input [14:0] high;
    input [14:0] sum;
    begin
      combine8 = {16'd0, low} ^ ({16'd0, low ^ high ^ sum} << 8) ^ ({16'd0, high} << 16);
    end
  endfunction

  function [62:0] combine16;
    input [30:0] low;
    input [30:0] high;
    input [30:0] sum;
    begin
      combine16 = {32'd0, low} ^ ({32'd0, low ^ high ^ sum} << 16) ^ ({32'd0, high} << 32);
    end
  endfunction

  function [126:0] combine32;
    input [62:0] low;
    input [62:0] high;
    input [62:0] sum;
    begin
      combine32 = {64'd0, low} ^ ({64'd0, low ^ high ^ sum} << 32) ^ ({64'd0, high} << 64);
    end
  endfunction

  function [254:0] combine64;
    input [126:0] low;
    input [126:0] high;
    input [126:0] sum;
    begin
      combine64 = {128'd0, low} ^ ({128'd0, low ^ high ^ sum} << 64) ^ ({128'd0, high} << 128);
    end
  endfunction

  // Piece k uses digits k/27, k/9, k/3 and k at the 64, 32, 16 and 8-bit
  // levels, each digit choosing the low half (0), the high half (1) or their
  // sum (2).
  wire [31:0]  a_level2 [0:8];
  wire [15:0]  a_level3 [0:26];
  wire [15:0]  b_level3 [0:26];
  wire [7:0]   a_level4 [0:80];
  wire [7:0]   b_level4 [0:80];
  wire [14:0]  piece [0:80];

  genvar g;
  generate
    for (g = 0; g < 9; g = g + 1) begin : g_level2
      assign a_level2[g] = a_pieces[32*g +: 32];
    end

    for (g = 0; g < 9; g = g + 1) begin : g_level3
      assign a_level3[3 * g] = a_level2[g][15:0];
      assign a_level3[3 * g + 1] = a_level2[g][31:16];
      assign a_level3[3 * g + 2] = a_level2[g][15:0] ^ a_level2[g][31:16];
    end

    for (g = 0; g < 27; g = g + 1) begin : g_level3b
      assign b_level3[g] = b_pieces[16*g +: 16];
    end

    for (g = 0; g < 27; g = g + 1) begin : g_level4
      assign a_level4[3 * g] = a_level3[g][7:0];
      assign a_level4[3 * g + 1] = a_level3[g][15:8];
      assign a_level4[3 * g + 2] = a_level3[g][7:0] ^ a_level3[g][15:8];
      assign b_level4[3 * g] = b_level3[g][7:0];
      assign b_level4[3 * g + 1] = b_level3[g][15:8];
      assign b_level4[3 * g + 2] = b_level3[g][7:0] ^ b_level3[g][15:8];
    end

    for (g = 0; g < 81; g = g + 1) begin : g_piece
      assign piece[g] = multiply8(a_level4[g], b_level4[g]);
    end
  endgenerate

  // stage clocks
  reg valid1;
  reg valid2;
  wire clk1;
  wire clk2;
  wire clk3;

  mae_clock_gate u_gate1 (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (test_enable),
    .gated_clk   (clk1)
  );

  mae_clock_gate u_gate2 (
    .clk         (clk),
    .enable      (valid1),
    .test_enable (test_enable),
    .gated_clk   (clk2)
  );

  mae_clock_gate u_gate3 (
    .clk         (clk),
    .enable      (valid2),
    .test_enable (test_enable),
    .gated_clk   (clk3)
  );

  always @(posedge clk) begin
    if (reset) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid1 <= in_valid;
      valid2 <= valid1;
      out_valid <= valid2;
    end
  end

  // stage 1, the 8x8 products
  reg [14:0] piece_q [0:80];

  integer k;
  always @(posedge clk1) begin
    for (k = 0; k < 81; k = k + 1) begin
      piece_q[k] <= piece[k];
    end
  end

  // stage 2, recombination
  wire [30:0]  part16 [0:26];
  wire [62:0]  part32 [0:8];
  wire [126:0] part64 [0:2];
  wire [254:0] full;

  generate
    for (g = 0; g < 27; g = g + 1) begin : g_combine16
      assign part16[g] = combine8(piece_q[3 * g], piece_q[3 * g + 1], piece_q[3 * g + 2]);
    end

    for (g = 0; g < 9; g = g + 1) begin : g_combine32
      assign part32[g] = combine16(part16[3 * g], part16[3 * g + 1], part16[3 * g + 2]);
    end

    for (g = 0; g < 3; g = g + 1) begin : g_combine64
      assign part64[g] = combine32(part32[3 * g], part32[3 * g + 1], part32[3 * g + 2]);
    end
  endgenerate

  assign full = combine64(part64[0], part64[1], part64[2]);

  reg [254:0] full_q;

  always @(posedge clk2) begin
    full_q <= full;
  end

  // stage 3, reduction
  // The high half times x^7 + x^2 + x + 1 reaches bit 133, so its top
  // six bits are folded a second time.
  wire [126:0] high = full_q[254:128];
  wire [133:0] fold = {7'd0, high} ^ {6'd0, high, 1'b0} ^ {5'd0, high, 2'b0} ^ {high, 7'd0};
  wire [5:0]   over = fold[133:128];
  wire [12:0]  refold = {7'd0, over} ^ {6'd0, over, 1'b0} ^ {5'd0, over, 2'b0} ^ {over, 7'd0};
  wire [127:0] reduced = full_q[127:0] ^ fold[127:0] ^ {115'd0, refold};

  always @(posedge clk3) begin
    product <= reduced;
  end

endmodule
