`timescale 1ns / 1ps

module cordic_rotation_tb;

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

  // vectors
  logic [17:0] vector_x [$];
  logic [17:0] vector_y [$];
  logic [17:0] vector_angle [$];
  logic [17:0] vector_out_x [$];
  logic [17:0] vector_out_y [$];

  task automatic load_vectors(input string path);
    int file;
    int fields;
    logic [19:0] x;
    logic [19:0] y;
    logic [19:0] angle;
    logic [19:0] x_out;
    logic [19:0] y_out;

    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    while (!$feof(file)) begin
      fields = $fscanf(file, "%h %h %h %h %h\n", x, y, angle, x_out, y_out);
      if (fields == 5) begin
        vector_x.push_back(x[17:0]);
        vector_y.push_back(y[17:0]);
        vector_angle.push_back(angle[17:0]);
        vector_out_x.push_back(x_out[17:0]);
        vector_out_y.push_back(y_out[17:0]);
      end else if (fields > 0) begin
        $fatal(1, "bad line in %s", path);
      end
    end
    $fclose(file);
  endtask

  // expected results in issue order
  int          expected_cycle [$];
  logic [17:0] expected_x [$];
  logic [17:0] expected_y [$];

  int cycle = 0;
  int checked = 0;
  int errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic check_outputs();
    logic due;

    due = expected_cycle.size() > 0 && expected_cycle[0] + LATENCY == cycle;
    if (out_valid !== due) begin
      errors++;
      if (errors <= 10) begin
        $display("cycle %0d: out_valid %b, expected %b", cycle, out_valid, due);
      end
    end
    if (due) begin
      if (out_x !== expected_x[0] || out_y !== expected_y[0]) begin
        errors++;
        if (errors <= 10) begin
          $display("cycle %0d: x %h y %h, expected %h %h", cycle, out_x, out_y, expected_x[0], expected_y[0]);
        end
      end
      void'(expected_cycle.pop_front());
      void'(expected_x.pop_front());
      void'(expected_y.pop_front());
      checked++;
    end
  endtask

  // inputs change at the falling edge, outputs are checked there before the inputs move
  task automatic idle_cycle();
    @(negedge clk);
    check_outputs();
    in_valid = 1'b0;
    in_x = 18'($urandom);
    in_y = 18'($urandom);
    in_angle = 18'($urandom);
  endtask

  task automatic issue(input int index, input logic expect_result);
    @(negedge clk);
    check_outputs();
    in_valid = 1'b1;
    in_x = vector_x[index];
    in_y = vector_y[index];
    in_angle = vector_angle[index];
    if (expect_result) begin
      expected_cycle.push_back(cycle);
      expected_x.push_back(vector_out_x[index]);
      expected_y.push_back(vector_out_y[index]);
    end
  endtask

  initial begin
    string path;
    int seed;
    int middle;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors= given");
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    load_vectors(path);
    if (vector_x.size() == 0) begin
      $fatal(1, "no vectors in %s", path);
    end

    repeat (4) idle_cycle();
    rst_n = 1'b1;

    // first half in random gaps and bursts
    middle = vector_x.size() / 2;
    for (int i = 0; i < middle; i++) begin
      while ($urandom_range(99) < 30) begin
        idle_cycle();
      end
      issue(i, 1'b1);
    end

    // operations in flight at a reset must never come out
    repeat (LATENCY + 2) idle_cycle();
    for (int i = 0; i < 10; i++) begin
      issue(i, 1'b0);
    end
    idle_cycle();
    rst_n = 1'b0;
    repeat (2) idle_cycle();
    rst_n = 1'b1;

    // second half back to back
    for (int i = middle; i < vector_x.size(); i++) begin
      issue(i, 1'b1);
    end
    repeat (LATENCY + 2) idle_cycle();

    if (expected_cycle.size() != 0) begin
      errors++;
      $display("%0d results never came out", expected_cycle.size());
    end
    if (errors == 0 && checked == vector_x.size()) begin
      $display("PASS cordic_rotation: %0d vectors bit-exact", checked);
    end else begin
      $fatal(1, "FAIL cordic_rotation: %0d errors, %0d of %0d vectors checked", errors, checked, vector_x.size());
    end
    $finish;
  end

endmodule
