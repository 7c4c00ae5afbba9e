// Karatsuba sums of a GHASH operand down to its 32-bit or 16-bit pieces
module mae_ghash_split #(
  parameter LEVELS = 2
) (
  input  wire [127:0]                      value,
  output wire [(LEVELS == 3 ? 432 : 288)-1:0] pieces
);

  // Piece 3g+d takes digit g at the level above and d at its own level,
  // each choosing the low half (0), the high half (1) or their sum (2).
  wire [63:0] half [0:2];
  wire [31:0] quarter [0:8];
  assign half[0] = value[63:0];
  assign half[1] = value[127:64];
  assign half[2] = value[63:0] ^ value[127:64];

  genvar g;
  generate
    for (g = 0; g < 3; g = g + 1) begin : g_half
      assign quarter[3 * g] = half[g][31:0];
      assign quarter[3 * g + 1] = half[g][63:32];
      assign quarter[3 * g + 2] = half[g][31:0] ^ half[g][63:32];
    end

    if (LEVELS == 3) begin : g_sixteen
      for (g = 0; g < 9; g = g + 1) begin : g_quarter
        assign pieces[48*g +: 16] = quarter[g][15:0];
        assign pieces[48*g + 16 +: 16] = quarter[g][31:16];
        assign pieces[48*g + 32 +: 16] = quarter[g][15:0] ^ quarter[g][31:16];
      end
    end else begin : g_thirty_two
      for (g = 0; g < 9; g = g + 1) begin : g_quarter
        assign pieces[32*g +: 32] = quarter[g];
      end
    end
  endgenerate

endmodule
