// Reset synchronizer, asserted at once and released on the clock. Each L2 port's
// ready gate has a register of its own one stage after the last, so that the first
// stage feeds the second alone.
module mae_reset_sync #(
  parameter COPIES = 6
) (
  input  wire              clk,
  input  wire              rst_n,
  output wire              rst_n_sync,
  output wire [COPIES-1:0] rst_n_copy
);

  reg              first;
  reg              second;
  reg [COPIES-1:0] copy;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first <= 1'b0;
      second <= 1'b0;
      copy <= {COPIES{1'b0}};
    end else begin
      first <= 1'b1;
      second <= first;
      copy <= {COPIES{second}};
    end
  end

  assign rst_n_sync = second;
  assign rst_n_copy = copy;

endmodule
