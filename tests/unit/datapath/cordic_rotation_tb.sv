`timescale 1ns / 1ps

module cordic_rotation_tb;

  localparam string NAME = "cordic_rotation";
  localparam int INPUTS = 3;
  localparam int LATENCY = 22;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic [17:0] in_x = '0;
  logic [17:0] in_y = '0;
  logic [17:0] in_angle = '0;
  logic        out_valid;
  logic [17:0] out_x;
  logic [17:0] out_y;

  always #0.5 clk = ~clk;

  cordic_rotation dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (1'b0),
    .in_valid      (in_valid),
    .in_x          (in_x),
    .in_y          (in_y),
    .in_angle      (in_angle),
    .out_valid     (out_valid),
    .out_x         (out_x),
    .out_y         (out_y)
  );

  wire [1:0][17:0] result = {out_x, out_y};

  // vector lines: x, y, angle, expected x, expected y
  task automatic drive(input logic [INPUTS-1:0][17:0] stimulus);
    in_x = stimulus[0];
    in_y = stimulus[1];
    in_angle = stimulus[2];
  endtask

  `include "cordic_bench.svh"

endmodule
