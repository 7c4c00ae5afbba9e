// Forces slice 2's response request unknown for one cycle, 200 cycles after the first reset
module four_state_forced_x;

  initial begin
    wait (tupiza_mae_tb.dut.rst_n === 1'b0);
    wait (tupiza_mae_tb.dut.rst_n === 1'b1);
    repeat (200)
      @(posedge tupiza_mae_tb.clk);
    @(negedge tupiza_mae_tb.clk);
    force tupiza_mae_tb.dut.u_slice2.xb_rsp_req = 1'bx;
    @(negedge tupiza_mae_tb.clk);
    release tupiza_mae_tb.dut.u_slice2.xb_rsp_req;
  end

endmodule
