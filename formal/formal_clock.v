// Formal clock

module formal_clock (
  output reg clk
);

  // toggle at every solver step, so one core cycle takes two steps
  initial clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

endmodule
