// read with read_verilog -formal, since read_slang has no $global_clock or $initstate
module formal_clock (
  input  clk,
  output first
);

  reg last_clk;

  always @($global_clock)
    last_clk <= clk;

  assign first = $initstate;

  // one edge of clk per solver step, the first step in the high phase
  always @* begin
    if (first)
      assume (clk);
    else
      assume (clk != last_clk);
  end

endmodule

// first solver step, for miters whose clocks are free inputs
module formal_start (
  output first
);

  assign first = $initstate;

endmodule
