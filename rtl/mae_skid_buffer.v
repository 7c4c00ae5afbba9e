// Two-entry valid/ready register stage with its outputs straight from flops
module mae_skid_buffer #(
  parameter WIDTH = 32
) (
  input  wire             clk,
  input  wire             reset,

  input  wire             in_valid,
  output reg              in_ready,
  input  wire [WIDTH-1:0] in_data,

  output reg              out_valid,
  input  wire             out_ready,
  output wire [WIDTH-1:0] out_data,

  // out_valid of the next cycle
  output wire             out_valid_next,

  // entry in the second place
  output reg              skid_valid,
  output reg  [WIDTH-1:0] skid_data
);

  wire in_fire = in_valid & in_ready;
  wire main_free = ~out_valid | out_ready;
  assign out_valid_next = (out_valid & ~out_ready) | skid_valid | in_fire;

  // control
  always @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (main_free) begin
        out_valid <= skid_valid | in_fire;
        skid_valid <= 1'b0;
        in_ready <= 1'b1;
      end else if (in_fire) begin
        skid_valid <= 1'b1;
        in_ready <= 1'b0;
      end else begin
        in_ready <= ~skid_valid;
      end
    end
  end

  // data
  // The output register holds the data inverted, since the flops drive their
  // loads from an inverting output. It loads whenever it is free, so its
  // clock gate does not wait for the input's valid.
  reg [WIDTH-1:0] out_inverted;
  always @(posedge clk) begin
    if (main_free) begin
      out_inverted <= ~(skid_valid ? skid_data : in_data);
    end
    if (~main_free & in_fire) begin
      skid_data <= in_data;
    end
  end
  assign out_data = ~out_inverted;

endmodule
