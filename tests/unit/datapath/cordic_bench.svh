// checker and stimulus for the cordic pipeline benches, included at the end of the bench module. the
// bench declares NAME, INPUTS, LATENCY, the pipeline's ports, its two outputs packed as result, and
// drive(), which puts one set of input words on the pipeline

typedef logic [INPUTS-1:0][17:0] stimulus_t;
typedef logic [1:0][17:0] result_t;

// vectors
stimulus_t vector_stimulus [$];
result_t   vector_result [$];

// a line holds the input words, then the two expected outputs
task automatic load_vectors(input string path);
  int file;
  string line;
  int fields;
  logic [19:0] word [5];
  stimulus_t stimulus;

  file = $fopen(path, "r");
  if (file == 0) begin
    $fatal(1, "cannot open %s", path);
  end
  while ($fgets(line, file) != 0) begin
    // one format for each line width, since verilator's $sscanf returns -1 instead of the count when
    // the line ends before the format does
    if (INPUTS == 2) begin
      fields = $sscanf(line, "%h %h %h %h", word[0], word[1], word[2], word[3]);
    end else begin
      fields = $sscanf(line, "%h %h %h %h %h", word[0], word[1], word[2], word[3], word[4]);
    end
    if (fields == INPUTS + 2) begin
      for (int i = 0; i < INPUTS; i++) begin
        stimulus[i] = word[i][17:0];
      end
      vector_stimulus.push_back(stimulus);
      vector_result.push_back({word[INPUTS][17:0], word[INPUTS + 1][17:0]});
    end else if (line.len() > 1) begin
      $fatal(1, "bad line in %s", path);
    end
  end
  $fclose(file);
endtask

// expected results in issue order
int      expected_cycle [$];
result_t expected_result [$];

int cycle = 0;
int checked = 0;
int errors = 0;

always @(posedge clk) begin
  cycle <= cycle + 1;
end

task automatic check_outputs();
  logic due;
  result_t expected;

  due = expected_cycle.size() > 0 && expected_cycle[0] + LATENCY == cycle;
  if (out_valid !== due) begin
    errors++;
    if (errors <= 10) begin
      $display("cycle %0d: out_valid %b, expected %b", cycle, out_valid, due);
    end
  end
  if (due) begin
    expected = expected_result[0];
    if (result !== expected) begin
      errors++;
      if (errors <= 10) begin
        $display("cycle %0d: result %h %h, expected %h %h", cycle, result[1], result[0], expected[1], expected[0]);
      end
    end
    void'(expected_cycle.pop_front());
    void'(expected_result.pop_front());
    checked++;
  end
endtask

// inputs change at the falling edge, outputs are checked there before the inputs move
task automatic idle_cycle();
  stimulus_t stimulus;

  @(negedge clk);
  check_outputs();
  in_valid = 1'b0;
  for (int i = 0; i < INPUTS; i++) begin
    stimulus[i] = 18'($urandom);
  end
  drive(stimulus);
endtask

task automatic issue(input int index, input logic expect_result);
  @(negedge clk);
  check_outputs();
  in_valid = 1'b1;
  drive(vector_stimulus[index]);
  if (expect_result) begin
    expected_cycle.push_back(cycle);
    expected_result.push_back(vector_result[index]);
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
  if (vector_stimulus.size() == 0) begin
    $fatal(1, "no vectors in %s", path);
  end

  repeat (4) idle_cycle();
  rst_n = 1'b1;

  // first half in random gaps and bursts
  middle = vector_stimulus.size() / 2;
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
  for (int i = middle; i < vector_stimulus.size(); i++) begin
    issue(i, 1'b1);
  end
  repeat (LATENCY + 2) idle_cycle();

  if (expected_cycle.size() != 0) begin
    errors++;
    $display("%0d results never came out", expected_cycle.size());
  end
  if (errors == 0 && checked == vector_stimulus.size()) begin
    $display("PASS %s: %0d vectors bit-exact", NAME, checked);
  end else begin
    $fatal(1, "FAIL %s: %0d errors, %0d of %0d vectors checked", NAME, errors, checked, vector_stimulus.size());
  end
  $finish;
end
