// Fails on a control signal that is unknown in any cycle after its level's reset is released
module control_known #(
  parameter int    WIDTH = 1,
  parameter string NAMES = ""
) (
  input wire             clk,
  input wire             rst_n,
  input wire [WIDTH-1:0] control
);

  bit released;
  longint cycles;
  longint unknown;

  // the name of bit index, counted from the right of NAMES
  function automatic string name_of(int index);
    string names [$];
    string word;
    word = "";
    for (int position = 0; position <= NAMES.len(); position++)
      if (position == NAMES.len() || NAMES[position] == " ") begin
        if (word != "")
          names.push_back(word);
        word = "";
      end else
        word = {word, string'(NAMES[position])};
    return index < names.size() ? names[names.size() - 1 - index] : $sformatf("bit %0d", index);
  endfunction

  always @(posedge clk) begin
    if (rst_n === 1'b0)
      released <= 1'b1;
    if (released && rst_n === 1'b1) begin
      cycles++;
      if ($isunknown(control)) begin
        unknown++;
        for (int index = 0; index < WIDTH; index++)
          if ($isunknown(control[index]) && unknown <= 10)
            $error("%m: %s is %b at %0t, after reset", name_of(index), control[index], $time);
      end
    end
  end

  final
    $display("CONTROL %s %m: %0d cycles after reset, %0d with a control signal unknown",
             unknown == 0 ? "KNOWN" : "UNKNOWN", cycles, unknown);

endmodule
