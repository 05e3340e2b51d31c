module feedthrough_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         rst_next_n = 1'b0;
  logic         accept = 1'b0;
  logic [511:0] in_data = '0;
  logic         in_valid = 1'b0;
  logic [511:0] out_data;
  logic         out_valid;

  feedthrough_pipe dut (
    .clk         (clk),
    .rst_next_n  (rst_next_n),
    .test_enable (1'b0),
    .accept      (accept),
    .in_data     (in_data),
    .in_valid    (in_valid),
    .out_data    (out_data),
    .out_valid   (out_valid)
  );

  always #5 clk = ~clk;

  // rst_n is the core reset, the synchronizer's output one register later, and the top's
  // accept window is a copy of it
  always @(posedge clk) begin
    rst_n <= rst_next_n;
  end

  // inputs of the last two cycles
  logic         valid_history [2];
  logic [511:0] data_history [2];
  logic         reset_history [2];
  logic [511:0] last_shown;
  logic         shown = 1'b0;
  int           errors = 0;
  int           beats = 0;
  int           cycle = 0;

  function automatic logic [511:0] random_word();
    logic [511:0] word;
    for (int part = 0; part < 16; part++) begin
      word[32 * part +: 32] = $urandom();
    end
    return word;
  endfunction

  // inputs change at the falling edge and outputs are checked just before it
  task automatic step(input int valid_percent, input int accept_percent, input logic reset_n);
    @(negedge clk);
    cycle++;
    if (cycle > 2) begin
      logic expected_valid;
      expected_valid = valid_history[1] & reset_history[0];
      if (out_valid !== expected_valid) begin
        $display("cycle %0d: out_valid %b, expected %b", cycle, out_valid, expected_valid);
        errors++;
      end
      if (expected_valid) begin
        if (out_data !== data_history[1]) begin
          $display("cycle %0d: out_data differs from the beat two cycles earlier", cycle);
          errors++;
        end
        last_shown = data_history[1];
        shown = 1'b1;
        beats++;
      end else if (shown && (out_data !== last_shown)) begin
        $display("cycle %0d: out_data did not hold the last beat", cycle);
        errors++;
      end
    end
    valid_history[1] = valid_history[0];
    data_history[1] = data_history[0];
    reset_history[1] = reset_history[0];
    rst_next_n = reset_n;
    accept = ($urandom_range(99) < accept_percent) & reset_history[1];
    in_valid = ($urandom_range(99) < valid_percent);
    in_data = random_word();
    valid_history[0] = in_valid & accept;
    data_history[0] = in_data;
    reset_history[0] = reset_n;
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    valid_history = '{1'b0, 1'b0};
    reset_history = '{1'b0, 1'b0};

    // reset, then single beats with long gaps
    repeat (4) step(50, 100, 1'b0);
    repeat (200) step(10, 100, 1'b1);

    // bursts, random valid and the accept window
    repeat (2000) step(90, 100, 1'b1);
    repeat (2000) step(50, 100, 1'b1);
    repeat (2000) step(50, 80, 1'b1);

    // reset in mid traffic and beats in the first cycle after it
    repeat (3) step(100, 100, 1'b0);
    repeat (500) step(60, 100, 1'b1);
    step(100, 100, 1'b0);
    repeat (500) step(100, 100, 1'b1);
    repeat (200) step(0, 100, 1'b1);

    if (beats < 4000) begin
      $display("only %0d beats checked", beats);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS feedthrough: %0d cycles, %0d beats", cycle, beats);
    end else begin
      $fatal(1, "FAIL feedthrough: %0d errors", errors);
    end
    $finish;
  end

endmodule
