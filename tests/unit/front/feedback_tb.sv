module feedback_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        word_valid = 1'b0;
  logic [63:0] word_data = '0;
  logic        word_last = 1'b0;
  logic        credit_take = 1'b0;
  logic        credit_available;
  logic [63:0] fb_tdata;
  logic        fb_tvalid;
  logic        fb_tlast;
  logic        fb_tready = 1'b0;

  feedback_buffer u_dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .rst_next_n       (rst_n),
    .test_enable      (1'b0),
    .word_valid       (word_valid),
    .word_data        (word_data),
    .word_last        (word_last),
    .credit_take      (credit_take),
    .credit_available (credit_available),
    .fb_tdata         (fb_tdata),
    .fb_tvalid        (fb_tvalid),
    .fb_tlast         (fb_tlast),
    .fb_tready        (fb_tready)
  );

  always #5 clk = ~clk;

  int errors = 0;
  int cycle = 0;

  task automatic fail(input string message);
    $display("cycle %0d: %s", cycle, message);
    errors++;
  endtask

  // words written and not yet seen on the stream, with word_last in bit 63
  logic [63:0] expected [$];
  int          words_written = 0;
  int          words_read = 0;

  // engine side: credits taken and not yet used, and the reservation count as the block keeps it
  int credits_held = 0;
  int takes = 0;
  int transfers = 0;
  int transfers_before = 0;

  // stream side
  logic        last_valid = 1'b0;
  logic        last_ready = 1'b0;
  logic [63:0] last_data = '0;
  logic        last_last = 1'b0;

  // coverage
  int held_writes = 0;
  int held_with_new = 0;

  // one cycle: check the outputs, then drive the next inputs at the falling edge
  task automatic step(input int take_percent, input int word_percent, input int ready_percent);
    int reserved;
    @(negedge clk);
    cycle++;

    // the count drops one cycle after a transfer
    reserved = takes - transfers_before;
    transfers_before = transfers;
    if (rst_n && (credit_available !== (reserved < 1024))) begin
      fail($sformatf("credit_available %b with %0d reserved", credit_available, reserved));
    end

    if (last_valid && !last_ready && rst_n) begin
      if (!fb_tvalid || (fb_tdata !== last_data) || (fb_tlast !== last_last)) begin
        fail("stream changed while fb_tvalid was high and fb_tready low");
      end
    end
    if (fb_tvalid === 1'bx) begin
      fail("fb_tvalid unknown");
    end
    if (fb_tvalid && (fb_tdata[63] !== 1'b0)) begin
      fail("fb_tdata[63] set");
    end

    fb_tready = $urandom_range(99) < ready_percent;
    if (fb_tvalid && fb_tready) begin
      if (expected.size() == 0) begin
        fail("word on the stream that was never written");
      end else begin
        logic [63:0] word;
        word = expected.pop_front();
        if ((fb_tdata !== {1'b0, word[62:0]}) || (fb_tlast !== word[63])) begin
          fail($sformatf("word %0d: %h last %b, expected %h last %b", words_read, fb_tdata, fb_tlast, {1'b0, word[62:0]}, word[63]));
        end
      end
      words_read++;
      transfers++;
    end
    last_valid = fb_tvalid;
    last_ready = fb_tready;
    last_data = fb_tdata;
    last_last = fb_tlast;

    credit_take = credit_available && ($urandom_range(99) < take_percent);
    if (credit_take) begin
      takes++;
      credits_held++;
    end
    word_valid = (credits_held > 0) && ($urandom_range(99) < word_percent);
    word_data = {2'b00, $urandom(), $urandom()} & 64'h3fff_ffff_ffff_ffff;
    word_last = $urandom_range(7) == 0;
    if (word_valid) begin
      credits_held--;
      expected.push_back({word_last, word_data[62:0]});
      words_written++;
    end

    // the held word is written in the cycle now starting, next to the new word
    if (u_dut.held_valid) begin
      held_writes++;
      if (word_valid) begin
        held_with_new++;
      end
    end
  endtask

  task automatic reset_block(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    credit_take = 1'b0;
    word_valid = 1'b0;
    repeat (cycles) begin
      @(negedge clk);
      cycle++;
      if (rst_n == 1'b0 && cycles > 1 && fb_tvalid) begin
        fail("fb_tvalid high during reset");
      end
    end
    rst_n = 1'b1;
    expected.delete();
    credits_held = 0;
    takes = 0;
    transfers = 0;
    transfers_before = 0;
    last_valid = 1'b0;
  endtask

  initial begin
    int seed;
    int first;
    int drained;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    reset_block(4);
    step(0, 0, 0);
    if (fb_tvalid || !credit_available) begin
      fail("state after reset");
    end

    // random traffic
    repeat (3000) step(70, 50, 50);
    repeat (2000) step(90, 90, 20);

    // fill to 1024 reserved entries with the stream stalled
    while (credit_available || (credits_held > 0)) begin
      step(100, 100, 0);
    end
    repeat (50) step(100, 100, 0);
    if (credit_available || (expected.size() != 1024)) begin
      fail($sformatf("full: credit_available %b with %0d words held", credit_available, expected.size()));
    end

    // drain with fb_tready high, new words meeting the reads
    first = words_read;
    drained = 0;
    while ((words_read - first) < 1024) begin
      step(30, 30, 100);
      drained++;
    end
    if (drained > 1060) begin
      fail($sformatf("1024 words took %0d cycles to drain", drained));
    end

    // back-to-back words while the stream runs
    repeat (4000) step(100, 100, 90);
    repeat (2000) step(60, 60, 70);

    // core reset while the stream is stalled on a word
    repeat (200) step(100, 100, 0);
    reset_block(1);
    step(0, 0, 0);
    if (fb_tvalid || !credit_available) begin
      fail("state after reset in mid-traffic");
    end
    repeat (3000) step(80, 70, 60);

    // empty it
    while (expected.size() > 0 || credits_held > 0) begin
      step(0, 100, 100);
    end
    repeat (10) step(0, 0, 100);
    if (fb_tvalid || !credit_available) begin
      fail("not empty at the end");
    end

    if ((held_writes == 0) || (held_with_new == 0) || (words_written < 4096)) begin
      fail($sformatf("coverage: %0d held writes, %0d with a new word, %0d words", held_writes, held_with_new, words_written));
    end
    if (errors == 0) begin
      $display("PASS feedback: %0d cycles, %0d words written, %0d read, 1024 words drained in %0d cycles, %0d held writes (%0d with a new word)", cycle, words_written, words_read, drained, held_writes, held_with_new);
    end else begin
      $fatal(1, "FAIL feedback: %0d errors", errors);
    end
    $finish;
  end

endmodule
