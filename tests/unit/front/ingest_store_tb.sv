module ingest_store_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         core_ready = 1'b0;
  logic [95:0]  tdata = '0;
  logic         tvalid = 1'b0;
  logic         tlast = 1'b0;
  logic [2:0]   tuser = '0;
  logic         arm = 1'b0;
  logic         store_released = 1'b0;
  logic         load_read = 1'b0;
  logic [1:0]   load_pair = '0;
  logic [7:0]   load_tone = '0;
  logic         accumulate_idle;
  logic         armed;
  logic         store_full;
  logic         store_free;
  logic         kept_valid;
  logic [7:0]   kept_tone;
  logic [2:0]   kept_symbol;
  logic [95:0]  kept_data;
  logic         abort;
  logic [1:0]   abort_code;
  logic [15:0]  dropped_count;
  logic [255:0] load_data;

  sounding_ingest u_ingest (
    .clk             (clk),
    .rst_n           (rst_n),
    .tdata           (tdata),
    .tvalid          (tvalid),
    .tlast           (tlast),
    .tuser           (tuser),
    .tready          (core_ready),
    .arm             (arm),
    .store_released  (store_released),
    .accumulate_idle (accumulate_idle),
    .armed           (armed),
    .store_full      (store_full),
    .store_free      (store_free),
    .kept_valid      (kept_valid),
    .kept_tone       (kept_tone),
    .kept_symbol     (kept_symbol),
    .kept_data       (kept_data),
    .abort           (abort),
    .abort_code      (abort_code),
    .dropped_count   (dropped_count)
  );

  channel_store u_store (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_enable     (1'b0),
    .kept_valid      (kept_valid),
    .kept_tone       (kept_tone),
    .kept_symbol     (kept_symbol),
    .kept_data       (kept_data),
    .accumulate_idle (accumulate_idle),
    .load_read       (load_read),
    .load_pair       (load_pair),
    .load_tone       (load_tone),
    .load_data       (load_data)
  );

  always #5 clk = ~clk;

  always @(posedge clk) begin
    core_ready <= rst_n;
  end

  // edges counted at the rising edge, everything else happens at the falling edge
  int edge_count = 0;
  int errors = 0;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  task automatic fail(input string message);
    $display("edge %0d: %s", edge_count, message);
    errors++;
  endtask

  // beats of the sounding under test, by symbol and kept-tone index
  logic [95:0] samples [8][250];
  int          dropped_expected = 0;

  // expected kept beats and aborts, in order
  int          kept_edge [$];
  int          kept_index [$];
  logic [95:0] kept_word [$];
  int          abort_edge [$];
  int          abort_value [$];

  // coverage of the boundary cases
  int          boundary_gap_seen [3] = '{0, 0, 0};
  int          held_writes = 0;
  int          kept_checked = 0;

  always @(negedge clk) begin
    if (u_store.write_valid & kept_valid) begin
      held_writes++;
    end

    if (kept_valid) begin
      if (kept_edge.size() == 0) begin
        fail("kept_valid without a kept beat");
      end else begin
        if (kept_edge[0] != edge_count) begin
          fail($sformatf("kept beat accepted at edge %0d shown at edge %0d", kept_edge[0], edge_count));
        end
        if ((kept_tone != 8'(kept_index[0] % 256)) || (kept_symbol != 3'(kept_index[0] / 256))) begin
          fail($sformatf("kept tone %0d symbol %0d, expected tone %0d symbol %0d", kept_tone, kept_symbol, kept_index[0] % 256, kept_index[0] / 256));
        end
        if (kept_data !== kept_word[0]) begin
          fail("kept_data differs from the beat");
        end
        void'(kept_edge.pop_front());
        void'(kept_index.pop_front());
        void'(kept_word.pop_front());
        kept_checked++;
      end
    end else if ((kept_edge.size() != 0) && (kept_edge[0] <= edge_count)) begin
      fail($sformatf("kept beat accepted at edge %0d never shown", kept_edge[0]));
      void'(kept_edge.pop_front());
      void'(kept_index.pop_front());
      void'(kept_word.pop_front());
    end

    if (abort) begin
      if (abort_edge.size() == 0) begin
        fail("unexpected abort");
      end else begin
        if ((abort_edge[0] != edge_count) || (abort_code != 2'(abort_value[0]))) begin
          fail($sformatf("abort code %0d at edge %0d, expected code %0d at edge %0d", abort_code, edge_count, abort_value[0], abort_edge[0]));
        end
        void'(abort_edge.pop_front());
        void'(abort_value.pop_front());
      end
    end else if ((abort_edge.size() != 0) && (abort_edge[0] <= edge_count)) begin
      fail($sformatf("abort expected at edge %0d missing", abort_edge[0]));
      void'(abort_edge.pop_front());
      void'(abort_value.pop_front());
    end
  end

  function automatic logic [95:0] random_beat();
    return {$urandom(), $urandom(), $urandom()};
  endfunction

  function automatic int p4(input int row, input int column);
    if (((row + 1) % 4) == column) begin
      return -1;
    end
    return 1;
  endfunction

  function automatic int p8(input int stream, input int symbol);
    if ((stream >= 4) && (symbol >= 4)) begin
      return -p4(stream % 4, symbol % 4);
    end
    return p4(stream % 4, symbol % 4);
  endfunction

  function automatic int signed_field(input logic [11:0] value);
    return int'($signed(value));
  endfunction

  function automatic logic [255:0] expected_word(input int pair, input int tone);
    logic [255:0] word;
    for (int column = 0; column < 2; column++) begin
      for (int row = 0; row < 4; row++) begin
        int sum_i;
        int sum_q;
        sum_i = 0;
        sum_q = 0;
        for (int symbol = 0; symbol < 8; symbol++) begin
          sum_i += p8(2 * pair + column, symbol) * signed_field(samples[symbol][tone][24 * row +: 12]);
          sum_q += p8(2 * pair + column, symbol) * signed_field(samples[symbol][tone][24 * row + 12 +: 12]);
        end
        word[32 * (4 * column + row) +: 16] = 16'(sum_i);
        word[32 * (4 * column + row) + 16 +: 16] = 16'(sum_q);
      end
    end
    return word;
  endfunction

  function automatic logic beat_is_kept(input int beat);
    return ((beat % 4 == 0) && (beat <= 496)) || ((beat % 4 == 3) && (beat >= 503));
  endfunction

  function automatic int random_gap();
    int draw;
    draw = $urandom_range(99);
    if (draw < 60) begin
      return 0;
    end else if (draw < 90) begin
      return 1;
    end
    return $urandom_range(5, 2);
  endfunction

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      tvalid = 1'b0;
      tdata = random_beat();
      tlast = $urandom_range(1);
      tuser = $urandom_range(7);
      arm = 1'b0;
      store_released = 1'b0;
      load_read = 1'b0;
    end
  endtask

  // one beat after gap idle cycles; kept beats and aborts are expected at the next edge
  typedef enum int {
    PASSED,
    KEPT,
    DROPPED,
    ABORT_1,
    ABORT_2,
    ABORT_3
  } beat_fate_t;

  task automatic send(input int gap, input int user, input logic last, input logic [95:0] data, input beat_fate_t fate, input int tone, input int symbol);
    idle(gap);
    @(negedge clk);
    while (!core_ready) begin
      tvalid = 1'b0;
      @(negedge clk);
    end
    tvalid = 1'b1;
    tdata = data;
    tlast = last;
    tuser = 3'(user);
    case (fate)
      KEPT: begin
        kept_edge.push_back(edge_count + 1);
        kept_index.push_back(256 * symbol + tone);
        kept_word.push_back(data);
      end
      DROPPED: begin
        dropped_expected++;
      end
      ABORT_1, ABORT_2, ABORT_3: begin
        dropped_expected++;
        abort_edge.push_back(edge_count + 1);
        abort_value.push_back(fate == ABORT_1 ? 1 : (fate == ABORT_2 ? 2 : 3));
      end
      default: begin
      end
    endcase
  endtask

  // beats first to last of a symbol, none of them part of a sounding
  task automatic send_dropped(input int user, input int first, input int last_beat, input logic with_last);
    for (int beat = first; beat <= last_beat; beat++) begin
      send(random_gap(), user, with_last && (beat == last_beat), random_beat(), DROPPED, 0, 0);
    end
  endtask

  // one symbol of a sounding, with an optional faulty beat at which it stops
  task automatic send_symbol(input int symbol, input int first_gap, input int fault_beat, input int fault_user, input logic fault_last, input beat_fate_t fault_fate);
    for (int beat = 0; beat < 1000; beat++) begin
      int gap;
      gap = (beat == 0) ? first_gap : random_gap();
      if (beat == fault_beat) begin
        send(gap, fault_user, fault_last, random_beat(), fault_fate, 0, 0);
        return;
      end
      if (beat_is_kept(beat)) begin
        samples[symbol][beat / 4] = random_beat();
        send(gap, symbol, beat == 999, samples[symbol][beat / 4], KEPT, beat / 4, symbol);
      end else begin
        send(gap, symbol, beat == 999, random_beat(), PASSED, 0, 0);
      end
    end
  endtask

  task automatic pulse_arm();
    idle(1);
    arm = 1'b1;
    idle(1);
    if (!armed || store_free) begin
      fail("not armed after arm");
    end
  endtask

  task automatic release_store();
    idle(1);
    store_released = 1'b1;
    idle(1);
    if (!store_free || store_full) begin
      fail("store not free after release");
    end
  endtask

  task automatic check_dropped();
    idle(3);
    if (dropped_count != 16'(dropped_expected)) begin
      fail($sformatf("dropped count %0d, expected %0d", dropped_count, dropped_expected));
    end
  endtask

  task automatic check_aborted();
    idle(2);
    if (armed || !store_free || store_full) begin
      fail($sformatf("after abort: armed %b store_free %b store_full %b", armed, store_free, store_full));
    end
  endtask

  // a whole sounding; digit n of gaps gives the idle cycles before beat 0 of symbol n
  task automatic send_sounding(input string gaps);
    for (int symbol = 0; symbol < 8; symbol++) begin
      int gap;
      gap = gaps[symbol] - "0";
      if ((symbol > 0) && (gap < 3)) begin
        boundary_gap_seen[gap]++;
      end
      send_symbol(symbol, gap, -1, 0, 1'b0, PASSED);
    end
  endtask

  // store_full must wait for the last write, then every word is read back
  task automatic check_store();
    int waited;
    int order [1000];
    waited = 0;
    idle(1);
    while (!store_full) begin
      if (u_store.write_valid || u_store.update_valid || u_store.fetch_valid) begin
        waited = 0;
      end
      if (armed) begin
        fail("still armed after the last symbol");
      end
      idle(1);
      waited++;
      if (waited > 10) begin
        fail("store_full never rose");
        return;
      end
    end
    if (!accumulate_idle || u_store.write_valid || u_store.update_valid || u_store.fetch_valid || store_free || armed) begin
      fail("store_full before the last write");
    end
    for (int index = 0; index < 1000; index++) begin
      order[index] = index;
    end
    for (int index = 999; index > 0; index--) begin
      int other;
      int swap;
      other = $urandom_range(index);
      swap = order[index];
      order[index] = order[other];
      order[other] = swap;
    end
    for (int index = 0; index < 1000; index++) begin
      int pair;
      int tone;
      logic [255:0] word;
      pair = order[index] / 250;
      tone = order[index] % 250;
      idle(1);
      load_read = 1'b1;
      load_pair = 2'(pair);
      load_tone = 8'(tone);
      idle(1);
      load_pair = 2'($urandom_range(3));
      load_tone = 8'($urandom_range(255));
      word = expected_word(pair, tone);
      repeat ($urandom_range(4, 1)) begin
        idle(1);
        if (load_data !== word) begin
          fail($sformatf("pair %0d tone %0d: load_data %h, expected %h", pair, tone, load_data, word));
        end
      end
    end
    if (!store_full) begin
      fail("store_full fell during loads");
    end
  endtask

  task automatic reset_core(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    tvalid = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
    kept_edge.delete();
    kept_index.delete();
    kept_word.delete();
    abort_edge.delete();
    abort_value.delete();
    dropped_expected = 0;
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    reset_core(5);
    @(negedge clk);
    if (!store_free || armed || store_full || (dropped_count != 0)) begin
      fail("state after reset");
    end

    // beats before arming are dropped, and arming mid-symbol waits for a first beat with tuser 0
    send_dropped(0, 0, 999, 1'b1);
    send_dropped(0, 0, 499, 1'b0);
    pulse_arm();
    send_dropped(0, 500, 999, 1'b1);
    send_dropped(3, 0, 999, 1'b1);
    if (!armed) begin
      fail("disarmed by a first beat with tuser 3");
    end
    check_dropped();

    // sounding with the boundary gaps 0, 1 and 2
    send_sounding("00120120");
    check_store();
    check_dropped();

    // beats while the store is full are dropped
    send_dropped(0, 0, 999, 1'b1);
    check_dropped();
    release_store();

    // code 3: wrong ltf index in mid-symbol, the rest of the symbol is dropped
    pulse_arm();
    send_symbol(0, 0, -1, 0, 1'b0, PASSED);
    send_symbol(1, 0, -1, 0, 1'b0, PASSED);
    send_symbol(2, 1, 300, 5, 1'b0, ABORT_3);
    check_aborted();
    send_dropped(2, 301, 999, 1'b1);
    check_dropped();

    // code 1: tlast on kept beat 599
    pulse_arm();
    send_symbol(0, 2, -1, 0, 1'b0, PASSED);
    send_symbol(1, 1, 599, 1, 1'b1, ABORT_1);
    check_aborted();
    check_dropped();

    // code 2: no tlast on beat 999, then the source ends its symbol one beat late
    pulse_arm();
    send_symbol(0, 0, 999, 0, 1'b0, ABORT_2);
    check_aborted();
    send_dropped(0, 1000, 1000, 1'b1);
    check_dropped();

    // code 3 wins over code 1 and over code 2
    pulse_arm();
    send_symbol(0, 0, -1, 0, 1'b0, PASSED);
    send_symbol(1, 0, 100, 6, 1'b1, ABORT_3);
    check_aborted();
    send_dropped(1, 0, 999, 1'b1);
    pulse_arm();
    send_symbol(0, 0, -1, 0, 1'b0, PASSED);
    send_symbol(1, 0, 999, 4, 1'b0, ABORT_3);
    check_aborted();
    send_dropped(1, 1000, 1000, 1'b1);
    check_dropped();

    // the start beat itself with tlast aborts with code 1
    pulse_arm();
    send(1, 0, 1'b1, random_beat(), ABORT_1, 0, 0);
    check_aborted();
    check_dropped();

    // clean soundings back to back after the aborts
    pulse_arm();
    send_sounding("32102101");
    check_store();
    release_store();
    pulse_arm();
    send_sounding("01122001");
    check_store();
    release_store();
    check_dropped();

    // core reset with a write in flight, then a clean sounding
    pulse_arm();
    send_symbol(0, 0, -1, 0, 1'b0, PASSED);
    send_symbol(1, 0, -1, 0, 1'b0, PASSED);
    send_symbol(2, 0, -1, 0, 1'b0, PASSED);
    send_symbol(3, 0, 508, 3, 1'b0, PASSED);
    reset_core(3);
    @(negedge clk);
    if (!store_free || armed || store_full || (dropped_count != 0)) begin
      fail("state after reset in mid-sounding");
    end
    pulse_arm();
    send_sounding("02010210");
    check_store();
    release_store();
    check_dropped();

    // dropped count saturates
    for (int symbol = 0; symbol < 66; symbol++) begin
      for (int beat = 0; beat < 1000; beat++) begin
        send(0, 0, beat == 999, random_beat(), PASSED, 0, 0);
      end
    end
    idle(3);
    if (dropped_count != 16'hffff) begin
      fail($sformatf("dropped count %0d after 66,000 beats", dropped_count));
    end

    if ((boundary_gap_seen[0] == 0) || (boundary_gap_seen[1] == 0) || (boundary_gap_seen[2] == 0) || (held_writes < boundary_gap_seen[2])) begin
      fail($sformatf("coverage: boundary gaps %0d/%0d/%0d, held writes %0d", boundary_gap_seen[0], boundary_gap_seen[1], boundary_gap_seen[2], held_writes));
    end
    if (errors == 0) begin
      $display("PASS ingest_store: %0d edges, %0d kept beats, boundary gaps 0/1/2 seen %0d/%0d/%0d times, %0d held writes", edge_count, kept_checked, boundary_gap_seen[0], boundary_gap_seen[1], boundary_gap_seen[2], held_writes);
    end else begin
      $fatal(1, "FAIL ingest_store: %0d errors", errors);
    end
    $finish;
  end

endmodule
