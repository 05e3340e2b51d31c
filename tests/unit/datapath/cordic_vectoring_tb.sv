`timescale 1ns / 1ps

module cordic_vectoring_tb;

  localparam string NAME = "cordic_vectoring";
  localparam int INPUTS = 2;
  localparam int LATENCY = 22;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic [17:0] in_x = '0;
  logic [17:0] in_y = '0;
  logic        out_valid;
  logic [17:0] out_magnitude;
  logic [17:0] out_angle;

  always #0.5 clk = ~clk;

  cordic_vectoring dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (1'b0),
    .in_valid      (in_valid),
    .in_x          (in_x),
    .in_y          (in_y),
    .out_valid     (out_valid),
    .out_magnitude (out_magnitude),
    .out_angle     (out_angle)
  );

  wire [1:0][17:0] result = {out_magnitude, out_angle};

  // vector lines: x, y, expected magnitude, expected angle
  task automatic drive(input logic [INPUTS-1:0][17:0] stimulus);
    in_x = stimulus[0];
    in_y = stimulus[1];
  endtask

  `include "cordic_bench.svh"

endmodule
