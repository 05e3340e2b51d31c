`timescale 1ns / 1ps

module givens_engine_tb #(
  parameter int USER_TONES = 6
);

  localparam int INTERVAL = givens_schedule_pkg::interval(USER_TONES);
  localparam int SOUNDINGS = 4;
  localparam int TONES = 250;
  localparam int MAX_WORDS = SOUNDINGS * 4 * TONES;
  localparam int TIMEOUT = 2_000_000;

  logic         clk;
  logic         rst_n;
  logic         store_full;
  logic [7:0]   pair_user;
  logic [7:0]   pair_nc;
  logic         load_read;
  logic [1:0]   load_pair;
  logic [7:0]   load_tone;
  logic [255:0] load_data;
  logic         store_released;
  logic         credit_available;
  logic         credit_take;
  logic         word_valid;
  logic [63:0]  word_data;
  logic         word_last;
  logic         sounding_done;
  logic         engine_busy;

  givens_engine #(
    .USER_TONES (USER_TONES)
  ) dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_enable      (1'b0),
    .store_full       (store_full),
    .pair_user        (pair_user),
    .pair_nc          (pair_nc),
    .load_read        (load_read),
    .load_pair        (load_pair),
    .load_tone        (load_tone),
    .load_data        (load_data),
    .store_released   (store_released),
    .credit_available (credit_available),
    .credit_take      (credit_take),
    .word_valid       (word_valid),
    .word_data        (word_data),
    .word_last        (word_last),
    .sounding_done    (sounding_done),
    .engine_busy      (engine_busy)
  );

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  // vectors from make_vectors.py
  logic [255:0] store_image [SOUNDINGS * 4 * TONES];
  logic [31:0]  maps [SOUNDINGS];
  logic [79:0]  expected [MAX_WORDS];
  string        vectors;
  int           expected_words = 0;

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "FAIL: no +vectors=DIR");
    end
    $readmemh({vectors, "/store.hex"}, store_image);
    $readmemh({vectors, "/maps.hex"}, maps);
    for (int s = 0; s < SOUNDINGS; s++) begin
      expected_words += int'(maps[s][31:16]);
    end
    $readmemh({vectors, "/words.hex"}, expected, 0, expected_words - 1);
  end

  int errors = 0;
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // channel store model, with the word two cycles after the load read and noise in the
  // cycle after the read, so a load write outside its window is caught
  int           sounding = 0;
  logic [255:0] store_word;
  logic         store_reading = 1'b0;

  always @(posedge clk) begin
    store_reading <= load_read;
    if (load_read) begin
      store_word <= store_image[(sounding * 4 + int'(load_pair)) * TONES + int'(load_tone)];
      load_data <= {8{$urandom()}};
    end else if (store_reading) begin
      load_data <= store_word;
    end
  end

  // feedback buffer credits against a small FIFO whose reader stalls for long stretches
  int   capacity = 1024;
  int   reserved = 0;
  int   held = 0;
  bit   stalls = 1'b0;
  int   stall_left = 0;
  logic reader_ready;

  assign credit_available = reserved < capacity;

  always @(posedge clk) begin
    if (!rst_n) begin
      reserved <= 0;
      held <= 0;
      stall_left <= 0;
    end else begin
      if (credit_take && reserved >= capacity) begin
        fail("credit taken with none available");
      end
      if (word_valid && held >= reserved) begin
        fail("word without a reserved entry");
      end
      reserved <= reserved + int'(credit_take) - int'(reader_ready && held > 0);
      held <= held + int'(word_valid) - int'(reader_ready && held > 0);
      if (stall_left > 0) begin
        stall_left <= stall_left - 1;
      end else if (stalls && $urandom_range(0, 999) == 0) begin
        stall_left <= $urandom_range(200, 3000);
      end
    end
  end

  assign reader_ready = stall_left == 0 && (!stalls || $urandom_range(0, 3) != 0);

  // words against the model, in order, with their flags
  int words = 0;
  int last_word_cycle = 0;
  int interval_low = 0;
  int interval_high = 0;
  int measured = 0;
  bit measuring = 1'b0;

  always @(posedge clk) begin
    if (rst_n && word_valid) begin
      if (words >= expected_words) begin
        fail("word beyond the expected stream");
      end else begin
        if (word_data !== expected[words][63:0]) begin
          fail($sformatf("word %0d (pair %0d tone %0d) is %016h, expected %016h", words,
                         expected[words][75:72], expected[words][71:64], word_data, expected[words][63:0]));
        end
        if (word_last !== expected[words][76]) begin
          fail($sformatf("word %0d has word_last %b", words, word_last));
        end
        if (sounding_done !== expected[words][77]) begin
          fail($sformatf("word %0d has sounding_done %b", words, sounding_done));
        end
      end
      if (measuring && words > 0 && !expected[words - 1][77]) begin
        measured++;
        if (interval_low == 0 || cycle - last_word_cycle < interval_low) begin
          interval_low = cycle - last_word_cycle;
        end
        if (cycle - last_word_cycle > interval_high) begin
          interval_high = cycle - last_word_cycle;
        end
      end
      last_word_cycle <= cycle;
      words <= words + 1;
    end
  end

  // loads in user order
  int loads = 0;

  always @(posedge clk) begin
    if (rst_n && load_read) begin
      if (!store_full) begin
        fail("load while the store is not full");
      end
      if (credit_take !== 1'b1) begin
        fail("load without a credit");
      end
      if ({load_pair, load_tone} !== {expected[loads][73:72], expected[loads][71:64]}) begin
        fail($sformatf("load %0d of pair %0d tone %0d, expected pair %0d tone %0d", loads, load_pair,
                       load_tone, expected[loads][75:72], expected[loads][71:64]));
      end
      if (store_released !== expected[loads][77]) begin
        fail($sformatf("load %0d has store_released %b", loads, store_released));
      end
      loads <= loads + 1;
    end
    if (rst_n && credit_take && !load_read) begin
      fail("credit taken without a load");
    end
    if (rst_n && sounding_done && !word_valid && !store_released) begin
      fail("sounding_done without a word or a release");
    end
  end

  // soundings, each filled, walked and released, with the next map applied at once and
  // the stimulus changed on the falling edge
  initial begin
    rst_n = 1'b0;
    store_full = 1'b0;
    pair_user = '0;
    pair_nc = '0;
    load_data = '0;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (20) @(negedge clk);
    if (engine_busy !== 1'b0) begin
      fail("engine busy after reset");
    end

    for (int s = 0; s < SOUNDINGS; s++) begin
      sounding = s;
      pair_user = maps[s][7:0];
      pair_nc = maps[s][15:8];
      measuring = s == 0;
      stalls = s != 0;
      capacity = s == 0 ? 1024 : 1 + $urandom_range(0, 8);
      repeat (s == 0 ? 10 : 40 + $urandom_range(0, 40)) @(negedge clk);
      store_full = 1'b1;

      do begin
        @(negedge clk);
      end while (!store_released);
      if (maps[s][31:16] == 0 && sounding_done !== 1'b1) begin
        fail("no sounding_done with the release of an empty sounding");
      end

      // the ingest drops store_full in the cycle after the release
      @(negedge clk);
      if (store_released) begin
        fail("store_released longer than one cycle");
      end
      store_full = 1'b0;
    end

    // drain
    while (words < loads) begin
      @(negedge clk);
    end
    repeat (5) @(negedge clk);
    if (engine_busy !== 1'b0) begin
      fail("engine still busy after the last word");
    end

    if (loads != words) begin
      fail($sformatf("%0d loads but %0d words", loads, words));
    end
    if (words != expected_words) begin
      fail($sformatf("%0d of %0d words arrived", words, expected_words));
    end
    if (interval_low != INTERVAL || interval_high != INTERVAL) begin
      fail($sformatf("words %0d to %0d cycles apart with free credits, expected %0d", interval_low,
                     interval_high, INTERVAL));
    end
    $display("USER_TONES %0d: %0d words checked, %0d cycles, %0d cycles per word over %0d intervals",
             USER_TONES, words, cycle, interval_low, measured);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

  always @(posedge clk) begin
    if (cycle > TIMEOUT) begin
      $display("FAIL: time-out with %0d of %0d loads as words", words, loads);
      $finish;
    end
  end

endmodule
