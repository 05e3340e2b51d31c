`timescale 1ns/1ps

module tomball_snd_tb;

  localparam int BEATS = 1000;
  localparam int SYMBOLS = 8;
  localparam int CASE_BEATS = SYMBOLS * BEATS;
  localparam int CASE_WORDS = 1000;
  localparam int CASES = 4;
  localparam int WORKLOAD = 0;
  localparam int MIXED = 1;
  localparam int FADED = 2;
  localparam int SECOND = 3;

  localparam real PCLK_PERIOD_NS = 10.0;
  localparam real PCLK_PHASE_NS = 3.37;

  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_MAP = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_DROPPED = 12'h00c;

  localparam logic [31:0] PENDING = 32'h0001;
  localparam logic [31:0] ARMED = 32'h0002;
  localparam logic [31:0] STORE_FREE = 32'h0004;
  localparam logic [31:0] ENGINE_BUSY = 32'h0008;
  localparam logic [31:0] CORE_READY = 32'h0010;
  localparam logic [31:0] DONE = 32'h0100;
  localparam logic [31:0] ERROR = 32'h0200;
  localparam logic [31:0] CORE_RESET = 32'h0400;
  localparam logic [31:0] WITHDRAWN = 32'h0800;
  localparam logic [31:0] ERROR_CODE = 32'h3000;
  localparam logic [31:0] STATUS_ALL = 32'h3f1f;
  localparam logic [31:0] IDLE_STATUS = CORE_READY | STORE_FREE;

  typedef enum int {CLEAN, EARLY_LAST, MISSING_LAST, WRONG_USER, USER_AND_EARLY_LAST, USER_AND_MISSING_LAST} fault_t;
  typedef enum int {FT_IDLE, FT_RANDOM, FT_FOLLOW, FT_EVERY} ft_mode_t;
  typedef enum int {FB_HIGH, FB_LOW, FB_RANDOM} fb_mode_t;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  logic [95:0] snd_tdata = '0;
  logic snd_tvalid = 1'b0;
  logic snd_tlast = 1'b0;
  logic [2:0] snd_tuser = '0;
  wire snd_tready;

  logic [511:0] ft_in_data = '0;
  logic ft_in_valid = 1'b0;
  wire [511:0] ft_out_data;
  wire ft_out_valid;

  wire [63:0] fb_tdata;
  wire fb_tvalid;
  wire fb_tlast;
  logic fb_tready = 1'b1;

  logic [11:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  tomball_snd dut (
    .clk(clk),
    .rst_n(rst_n),
    .snd_tdata(snd_tdata),
    .snd_tvalid(snd_tvalid),
    .snd_tlast(snd_tlast),
    .snd_tuser(snd_tuser),
    .snd_tready(snd_tready),
    .ft_in_data(ft_in_data),
    .ft_in_valid(ft_in_valid),
    .ft_out_data(ft_out_data),
    .ft_out_valid(ft_out_valid),
    .fb_tdata(fb_tdata),
    .fb_tvalid(fb_tvalid),
    .fb_tlast(fb_tlast),
    .fb_tready(fb_tready),
    .pclk(pclk),
    .presetn(presetn),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run state
  real period_ns = 1.0;
  string test_name = "";
  longint cycle = 0;
  longint watchdog_cycles = 0;
  int errors = 0;
  string first_error = "";
  bit checking = 1'b0;
  bit apb_checking = 1'b0;

  // stimulus state
  ft_mode_t ft_mode = FT_IDLE;
  fb_mode_t fb_mode = FB_HIGH;
  int fb_percent = 50;
  bit random_gaps = 1'b0;
  bit stream_stop = 1'b0;
  bit stream_stopped = 1'b0;
  longint beats_taken = 0;
  longint beats_since_reset = 0;
  longint beats_before_reset = 0;
  longint first_cycle_beats = 0;
  longint first_cycle_ft_beats = 0;
  longint ft_beats_shown = 0;
  longint sounding_first_cycle = 0;
  longint last_beat_cycle = 0;

  // expected feedback words, {tlast, word}, in stream order
  logic [64:0] expected_words [$];
  longint words_seen = 0;
  longint last_word_cycle = 0;

  // test data from the reference model
  logic [95:0] case_beats [CASES * CASE_BEATS];
  logic [67:0] case_words [CASES * CASE_WORDS];
  logic [31:0] map_line [1];
  logic [31:0] case_map [CASES];
  int case_word_count [CASES];
  string case_names [CASES] = '{"workload", "mixed", "faded", "second"};

  // reporting
  function automatic void fail(string message);
    errors++;
    if (errors == 1) first_error = message;
    if (errors <= 20) $display("ERROR cycle %0d (%0t): %s", cycle, $realtime, message);
  endfunction

  function automatic void finish_bench();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors, first: %s", errors, first_error);
    $finish;
  endfunction

  // a sweep fails once, naming how many of its trials missed and the first of them
  function automatic void miss(inout int count, inout string first, input string detail);
    if (count == 0) first = detail;
    count++;
  endfunction

  function automatic void report_misses(input int count, input int trials, input string first, input string what);
    if (count != 0) fail($sformatf("%s in %0d of %0d trials, first: %s", what, count, trials, first));
  endfunction

  function automatic logic [511:0] random_wide();
    logic [511:0] value;
    for (int i = 0; i < 16; i++) value[32*i +: 32] = $urandom;
    return value;
  endfunction

  // cycle count and watchdog
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (watchdog_cycles != 0 && cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
      finish_bench();
    end
    if (errors >= 50) finish_bench();
  end

  // core reset timing: snd_tready follows rst_n after a fixed two or three edges
  logic [3:0] rst_history = '0;
  int ready_delay = 0;
  logic ready_before = 1'b0;

  always @(posedge clk) begin
    if (checking) begin
      if (ready_delay == 0) begin
        if (snd_tready) begin
          if (!rst_history[1]) fail("snd_tready rose less than two clk edges after rst_n");
          else if (rst_history[3]) fail("snd_tready rose more than three clk edges after rst_n");
          ready_delay = rst_history[2] ? 3 : 2;
        end
      end else if (snd_tready != rst_history[ready_delay - 1]) begin
        fail($sformatf("snd_tready is %b, but rst_n was %b %0d clk edges before", snd_tready, rst_history[ready_delay - 1], ready_delay));
      end
      if (snd_tvalid && snd_tready && !ready_before) first_cycle_beats++;
      if (snd_tvalid && snd_tready) begin
        beats_taken++;
        last_beat_cycle = cycle;
      end
      if (!snd_tready && ready_before) beats_before_reset = beats_since_reset;
      if (!snd_tready) beats_since_reset = 0;
      else if (snd_tvalid) beats_since_reset++;
    end
    rst_history <= {rst_history[2:0], rst_n};
    ready_before <= snd_tready;
  end

  // APB reset timing: apb_pready follows presetn after a fixed two or three edges
  logic [3:0] presetn_history = '0;
  int pready_delay = 0;

  always @(posedge pclk) begin
    if (apb_checking) begin
      if (pready_delay == 0) begin
        if (apb_pready) begin
          if (!presetn_history[1]) fail("apb_pready rose less than two pclk edges after presetn");
          else if (presetn_history[3]) fail("apb_pready rose more than three pclk edges after presetn");
          pready_delay = presetn_history[2] ? 3 : 2;
        end
      end else if (apb_pready != presetn_history[pready_delay - 1]) begin
        fail($sformatf("apb_pready is %b, but presetn was %b %0d pclk edges before", apb_pready, presetn_history[pready_delay - 1], pready_delay));
      end
    end
    presetn_history <= {presetn_history[2:0], presetn};
  end

  // feedthrough check, every cycle
  logic ft_valid_1 = 1'b0;
  logic ft_valid_2 = 1'b0;
  logic [511:0] ft_data_1 = '0;
  logic [511:0] ft_data_2 = '0;
  logic [511:0] ft_shown = '0;
  bit ft_any_shown = 1'b0;
  logic [511:0] ft_lost [$];

  always @(posedge clk) begin
    if (checking) begin
      if (!snd_tready) begin
        if (ft_out_valid) fail("ft_out_valid high while the core is in reset");
      end else if (ft_valid_2) begin
        // owed even when a one-cycle core reset falls between the two cycles
        if (!ft_out_valid) fail("ft_out_valid low two cycles after a beat");
      end else if (!ft_valid_2 && ft_out_valid) begin
        fail("ft_out_valid high without a beat two cycles before");
      end

      // a beat caught by a core reset may be lost, and its data may reach the output register
      if (ft_valid_2 && !ft_out_valid) ft_lost.push_back(ft_data_2);

      if (ft_out_valid) begin
        if (ft_out_data != ft_data_2) fail($sformatf("ft_out_data %h, expected %h", ft_out_data[63:0], ft_data_2[63:0]));
        ft_shown = ft_out_data;
        ft_any_shown = 1'b1;
        ft_lost.delete();
        ft_beats_shown++;
      end else if (ft_any_shown && ft_out_data != ft_shown) begin
        bit was_lost;
        was_lost = 1'b0;
        foreach (ft_lost[i]) if (ft_out_data == ft_lost[i]) was_lost = 1'b1;
        if (!was_lost) fail($sformatf("ft_out_data changed to %h while ft_out_valid is low", ft_out_data[63:0]));
      end
      if (ft_in_valid && snd_tready && !ready_before) first_cycle_ft_beats++;
    end
    ft_valid_1 <= ft_in_valid && snd_tready;
    ft_data_1 <= ft_in_data;
    ft_valid_2 <= ft_valid_1;
    ft_data_2 <= ft_data_1;
  end

  // feedback stream check
  logic fb_valid_before = 1'b0;
  logic fb_ready_before = 1'b0;
  logic fb_core_before = 1'b0;
  logic [64:0] fb_word_before = '0;
  longint word_index = 0;

  always @(posedge clk) begin
    if (checking) begin
      if (!snd_tready && fb_tvalid) fail("fb_tvalid high while the core is in reset");
      if (fb_valid_before && !fb_ready_before && fb_core_before && snd_tready) begin
        if (!fb_tvalid) fail("fb_tvalid fell before its word was taken");
        else if ({fb_tlast, fb_tdata} != fb_word_before) fail($sformatf("feedback word changed from %h to %h before it was taken", fb_word_before, {fb_tlast, fb_tdata}));
      end
      if (fb_tvalid && fb_tready && snd_tready) begin
        if (expected_words.size() == 0) begin
          fail($sformatf("extra feedback word %h, tlast %b", fb_tdata, fb_tlast));
        end else begin
          logic [64:0] want;
          want = expected_words.pop_front();
          if ({fb_tlast, fb_tdata} != want) begin
            fail($sformatf("feedback word %0d is %h tlast %b, expected %h tlast %b", word_index, fb_tdata, fb_tlast, want[63:0], want[64]));
          end
          word_index++;
        end
        words_seen++;
        last_word_cycle = cycle;
      end
    end
    fb_valid_before <= fb_tvalid;
    fb_ready_before <= fb_tready;
    fb_core_before <= snd_tready;
    fb_word_before <= {fb_tlast, fb_tdata};
  end

  // inputs change at falling edges only, because a flop behind a clock gate takes its clock a delta after clk rises
  always @(negedge clk) begin
    case (fb_mode)
      FB_HIGH: fb_tready = 1'b1;
      FB_LOW: fb_tready = 1'b0;
      default: fb_tready = $urandom_range(99) < fb_percent;
    endcase
  end

  // feedthrough source: single beats, bursts and gaps; beats are also offered in reset and its first cycle after
  int ft_run = 0;
  bit ft_run_valid = 1'b0;
  logic ft_ready_before = 1'b0;

  always @(negedge clk) begin
    if (ft_mode == FT_RANDOM) begin
      if (ft_run == 0) begin
        case ($urandom_range(9))
          0, 1, 2: begin ft_run_valid = 1'b1; ft_run = 1; end
          3, 4, 5: begin ft_run_valid = 1'b1; ft_run = $urandom_range(40, 2); end
          default: begin ft_run_valid = 1'b0; ft_run = $urandom_range(12, 1); end
        endcase
      end
      ft_run--;
      ft_in_valid = ft_run_valid || !rst_n || !snd_tready || !ft_ready_before;
      ft_in_data = random_wide();
    end else if (ft_mode == FT_IDLE) begin
      ft_in_valid = 1'b0;
      ft_in_data = random_wide();
    end else if (ft_mode == FT_EVERY) begin
      ft_in_valid = 1'b1;
      ft_in_data = random_wide();
    end
    ft_ready_before = snd_tready;
  end

  // APB master; it drives at falling edges and samples the response late in the access phase, clear of any race with the rising edge
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : $urandom;
    @(negedge pclk);
    apb_penable = 1'b1;
    #(PCLK_PERIOD_NS * 0.3);
    if (!apb_pready) fail($sformatf("apb_pready low in the access phase at address %h", address));
    read_data = apb_prdata;
    error = apb_pslverr;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic error;
    apb_access(1'b1, address, data, unused, error);
    if (error) fail($sformatf("apb_pslverr on a write to %h", address));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_access(1'b0, address, 32'h0, data, error);
    if (error) fail($sformatf("apb_pslverr on a read of %h", address));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) != (value & mask)) fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, data, value, mask));
  endtask

  task automatic expect_status(input logic [31:0] mask, input logic [31:0] value, input string what);
    expect_register(ADDR_STATUS, mask, value, what);
  endtask

  task automatic expect_dropped(input longint count, input string what);
    expect_register(ADDR_DROPPED, 32'hffff_ffff, count > 65535 ? 65535 : 32'(count), what);
  endtask

  // status fields cross to pclk within ten cycles
  task automatic settle();
    repeat (16) @(posedge pclk);
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input real timeout_ns, input string what);
    logic [31:0] data;
    realtime limit;
    limit = $realtime + timeout_ns;
    forever begin
      apb_read(ADDR_STATUS, data);
      if ((data & mask) == value) return;
      if ($realtime > limit) begin
        fail($sformatf("%s: STATUS still %h after %0.0f ns", what, data, timeout_ns));
        return;
      end
    end
  endtask

  task automatic start_sounding(input logic [31:0] map_value);
    apb_write(ADDR_MAP, map_value);
    apb_write(ADDR_CTRL, 32'h1);
  endtask

  task automatic wait_armed(input real timeout_ns, input string what);
    wait_status(ARMED | PENDING, ARMED, timeout_ns, what);
  endtask

  // resets, each applied between clock edges
  task automatic core_reset(input int cycles);
    @(posedge clk);
    #(period_ns * 0.3) rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #(period_ns * 0.3) rst_n = 1'b1;
  endtask

  task automatic wait_core_ready();
    for (int i = 0; i < 20; i++) begin
      if (snd_tready) return;
      @(posedge clk);
    end
    fail("snd_tready did not rise after the core reset");
  endtask

  // ends an APB reset with a MAP access whose access phase waits through the reset
  task automatic apb_reset_then_access(input int cycles, input bit write, input logic [31:0] map_value, output logic [31:0] read_data);
    bit ready;
    @(posedge pclk);
    #(PCLK_PERIOD_NS * 0.27) presetn = 1'b0;
    repeat (cycles) @(posedge pclk);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = ADDR_MAP;
    apb_pwdata = map_value;
    @(negedge pclk);
    apb_penable = 1'b1;
    #(PCLK_PERIOD_NS * 0.1) presetn = 1'b1;
    ready = 1'b0;
    for (int i = 0; i < 6 && !ready; i++) begin
      @(negedge pclk);
      #(PCLK_PERIOD_NS * 0.3);
      ready = apb_pready;
    end
    if (!ready) fail("apb_pready did not rise after the APB reset");
    if (apb_pslverr) fail("apb_pslverr on the first access after the APB reset");
    read_data = apb_prdata;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // an access whose setup phase is the first pclk cycle after presetn rises; the master holds it through the wait states
  task automatic apb_access_after_reset(input int cycles, input real rise_fraction, input bit write,
                                        input logic [11:0] address, input logic [31:0] data,
                                        output logic [31:0] read_data, output logic error, output int waits);
    bit ready;
    @(posedge pclk);
    #(PCLK_PERIOD_NS * 0.27) presetn = 1'b0;
    repeat (cycles) @(posedge pclk);
    #(PCLK_PERIOD_NS * rise_fraction) presetn = 1'b1;
    #(PCLK_PERIOD_NS * 0.05);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : $urandom;
    @(posedge pclk);
    @(negedge pclk);
    apb_penable = 1'b1;
    ready = 1'b0;
    waits = 0;
    forever begin
      #(PCLK_PERIOD_NS * 0.3);
      ready = apb_pready;
      if (ready || waits == 4) break;
      waits++;
      @(negedge pclk);
    end
    if (!ready) fail($sformatf("apb_pready did not rise in the access at %h after the APB reset", address));
    read_data = apb_prdata;
    error = apb_pslverr;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // sounding stream, driven at falling edges, where snd_tready is settled for the cycle
  bit at_negedge = 1'b0;

  always @(posedge clk) at_negedge = 1'b0;

  task automatic to_negedge();
    if (!at_negedge) @(negedge clk);
    at_negedge = 1'b1;
  endtask

  task automatic send_beat(input logic [95:0] data, input logic last, input logic [2:0] user, output bit taken);
    to_negedge();
    snd_tdata = data;
    snd_tlast = last;
    snd_tuser = user;
    snd_tvalid = 1'b1;
    if (ft_mode == FT_FOLLOW) begin
      ft_in_valid = 1'b1;
      ft_in_data = random_wide();
    end
    forever begin
      taken = snd_tready;
      @(negedge clk);
      at_negedge = 1'b1;
      if (taken) return;
      if (stream_stop) begin
        snd_tvalid = 1'b0;
        return;
      end
    end
  endtask

  task automatic idle(input int cycles);
    to_negedge();
    snd_tvalid = 1'b0;
    if (ft_mode == FT_FOLLOW) ft_in_valid = 1'b0;
    repeat (cycles) @(negedge clk);
    at_negedge = 1'b1;
  endtask

  // one symbol of a case; fault_beat is where a fault is put
  task automatic send_symbol(input int case_id, input int symbol, input logic [2:0] user,
                             input fault_t fault = CLEAN, input int fault_beat = 0);
    int last_beat;
    last_beat = (fault == EARLY_LAST || fault == USER_AND_EARLY_LAST) ? fault_beat : BEATS - 1;
    for (int beat = 0; beat <= last_beat; beat++) begin
      logic last;
      logic [2:0] beat_user;
      bit taken;
      last = beat == last_beat;
      beat_user = user;
      if ((fault == MISSING_LAST || fault == USER_AND_MISSING_LAST) && beat == BEATS - 1) last = 1'b0;
      if ((fault == WRONG_USER || fault == USER_AND_EARLY_LAST || fault == USER_AND_MISSING_LAST) && beat == fault_beat) beat_user = user + 3'd3;
      if (stream_stop) begin
        stream_stopped = 1'b1;
        idle(0);
        return;
      end
      send_beat(case_beats[case_id * CASE_BEATS + symbol * BEATS + beat], last, beat_user, taken);
      if (!taken) begin
        stream_stopped = 1'b1;
        idle(0);
        return;
      end
      if (symbol == 0 && beat == 0) sounding_first_cycle = last_beat_cycle;
      if (random_gaps && $urandom_range(9) == 0) idle($urandom_range(3, 1));
    end
    idle(0);
  endtask

  // gap < 0 alternates one and two idle cycles between symbols
  task automatic send_sounding(input int case_id, input int gap = 0);
    for (int symbol = 0; symbol < SYMBOLS; symbol++) begin
      send_symbol(case_id, symbol, 3'(symbol));
      if (stream_stopped) return;
      if (symbol < SYMBOLS - 1) idle(gap >= 0 ? gap : symbol % 2 + 1);
    end
  endtask

  task automatic expect_case(input int case_id);
    for (int i = 0; i < case_word_count[case_id]; i++) expected_words.push_back(case_words[case_id * CASE_WORDS + i][64:0]);
  endtask

  task automatic drop_expected();
    expected_words.delete();
    word_index = 0;
  endtask

  task automatic wait_drained(input longint timeout_cycles, input string what);
    longint limit;
    limit = cycle + timeout_cycles;
    while (expected_words.size() != 0 && cycle < limit) @(posedge clk);
    if (expected_words.size() != 0) fail($sformatf("%s: %0d feedback words missing after %0d cycles", what, expected_words.size(), timeout_cycles));
    repeat (200) @(posedge clk);
  endtask

  task automatic wait_beats(input longint count);
    longint limit;
    limit = cycle + 4 * (count - beats_taken) + 1000;
    while (beats_taken < count && cycle < limit) @(posedge clk);
    if (beats_taken < count) fail($sformatf("only %0d of %0d beats taken", beats_taken, count));
  endtask

  task automatic wait_words(input longint count, input longint timeout_cycles);
    longint limit;
    limit = cycle + timeout_cycles;
    while (words_seen < count && cycle < limit) @(posedge clk);
    if (words_seen < count) fail($sformatf("only %0d of %0d feedback words after %0d cycles", words_seen, count, timeout_cycles));
  endtask

  task automatic load_cases();
    for (int c = 0; c < CASES; c++) begin
      int active;
      for (int i = 0; i < CASE_WORDS; i++) case_words[c * CASE_WORDS + i] = '1;
      for (int i = 0; i < CASE_BEATS; i++) case_beats[c * CASE_BEATS + i] = '1;
      map_line[0] = '1;
      $readmemh({"tests/cases/", case_names[c], ".map.hex"}, map_line);
      case_map[c] = map_line[0];
      active = 0;
      for (int pair = 0; pair < 4; pair++) if (case_map[c][4 * pair + 2 +: 2] inside {2'd1, 2'd2}) active++;
      $readmemh({"tests/cases/", case_names[c], ".beats.hex"}, case_beats, c * CASE_BEATS, c * CASE_BEATS + CASE_BEATS - 1);
      if (active != 0) $readmemh({"tests/cases/", case_names[c], ".words.hex"}, case_words, c * CASE_WORDS, c * CASE_WORDS + 250 * active - 1);
      case_word_count[c] = 0;
      while (case_word_count[c] < CASE_WORDS && case_words[c * CASE_WORDS + case_word_count[c]][67:65] == 3'b000) case_word_count[c]++;
      if (case_word_count[c] != 250 * active) fail($sformatf("case %s has %0d words for %0d active pairs", case_names[c], case_word_count[c], active));
      if (case_beats[c * CASE_BEATS + CASE_BEATS - 1] == '1) fail($sformatf("case %s has fewer than %0d beats", case_names[c], CASE_BEATS));
    end
  endtask

  // both resets from power-up; the APB side leaves reset first
  task automatic power_up(input bit check_reset_values = 1'b0);
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (8) @(posedge clk);
    checking = 1'b1;
    repeat (4) @(posedge pclk);
    apb_checking = 1'b1;
    #(PCLK_PERIOD_NS * 0.27) presetn = 1'b1;
    repeat (4) @(posedge pclk);
    if (check_reset_values) begin
      expect_register(ADDR_CTRL, 32'hffff_ffff, 32'h0, "CTRL reset value");
      expect_register(ADDR_MAP, 32'hffff_ffff, 32'h0, "MAP reset value");
      expect_register(ADDR_DROPPED, 32'hffff_ffff, 32'h0, "DROPPED reset value");
      expect_status(~(CORE_RESET | STORE_FREE), 32'h0, "STATUS with the core in reset");
    end
    @(posedge clk);
    #(period_ns * 0.3) rst_n = 1'b1;
    repeat (3) @(posedge clk);
    wait_core_ready();
    settle();
    expect_status(32'hffff_ffff, IDLE_STATUS | CORE_RESET, "STATUS after power-up");
    apb_write(ADDR_STATUS, CORE_RESET);
    expect_status(32'hffff_ffff, IDLE_STATUS, "STATUS after CORE_RESET is cleared");
  endtask

  // full-rate sounding, ready always high
  task automatic test_workload();
    watchdog_cycles = 60000;
    power_up();
    ft_mode = FT_FOLLOW;
    start_sounding(case_map[WORKLOAD]);
    wait_armed(2000.0, "workload start");
    expect_case(WORKLOAD);
    send_sounding(WORKLOAD);
    wait_drained(45000, "workload");
    $display("FIGURE sounding_cycles %0d", last_word_cycle - sounding_first_cycle);
    settle();
    expect_status(STATUS_ALL, IDLE_STATUS | DONE, "STATUS after the workload");
    expect_dropped(0, "DROPPED after the workload");
    apb_write(ADDR_STATUS, 32'h0);
    expect_status(DONE, DONE, "DONE after a write of 0");
    apb_write(ADDR_STATUS, DONE);
    expect_status(STATUS_ALL, IDLE_STATUS, "STATUS after DONE is cleared");
  endtask

  // each reset alone, in mid-traffic, and the first cycle after it
  task automatic test_resets();
    logic [31:0] data;
    longint base;
    longint first_beats;
    watchdog_cycles = 130000;
    power_up();
    ft_mode = FT_RANDOM;

    // short core reset in symbol 3; the source keeps its beat through the reset
    start_sounding(case_map[WORKLOAD]);
    wait_armed(2000.0, "first start");
    expect_case(WORKLOAD);
    first_beats = first_cycle_beats;
    base = beats_taken;
    fork
      send_sounding(WORKLOAD);
      begin
        wait_beats(base + 3500);
        core_reset(2);
        drop_expected();
      end
    join
    settle();
    if (first_cycle_beats != first_beats + 1) fail("the beat held through the core reset was not taken in its first cycle");
    expect_status(STATUS_ALL, IDLE_STATUS | CORE_RESET, "STATUS after a core reset in ingest");
    expect_dropped(beats_since_reset, "DROPPED after a core reset in ingest");
    apb_write(ADDR_STATUS, CORE_RESET);

    // long core reset in the drain, with the stream stalled in the second report
    start_sounding(case_map[WORKLOAD]);
    wait_armed(2000.0, "second start");
    expect_case(WORKLOAD);
    base = words_seen;
    send_sounding(WORKLOAD);
    wait_words(base + 300, 20000);
    fb_mode = FB_LOW;
    repeat (500) @(posedge clk);
    if (!fb_tvalid) fail("no feedback word waits on the stalled stream");
    first_beats = first_cycle_beats;
    fork
      begin
        core_reset(20);
        drop_expected();
        fb_mode = FB_HIGH;
      end
      begin
        while (snd_tready) @(posedge clk);
        send_symbol(SECOND, 5, 3'd5);
      end
    join
    repeat (500) @(posedge clk);
    settle();
    if (first_cycle_beats != first_beats + 1) fail("the first beat after the core reset was not taken");
    expect_status(STATUS_ALL, IDLE_STATUS | CORE_RESET, "STATUS after a core reset in the drain");
    expect_dropped(1000, "DROPPED after a core reset in the drain");
    apb_write(ADDR_STATUS, CORE_RESET);

    // pulses shorter than a pclk period, each with a start pending behind an armed sounding
    for (int width = 1; width <= 3; width++) begin
      start_sounding(case_map[SECOND]);
      wait_armed(2000.0, "start before a short reset");
      apb_write(ADDR_CTRL, 32'h1);
      expect_status(PENDING | ARMED | STORE_FREE, PENDING | ARMED, "second start behind an armed sounding");
      core_reset(width);
      settle();
      expect_status(STATUS_ALL, IDLE_STATUS | CORE_RESET | WITHDRAWN, $sformatf("STATUS after a %0d-cycle core reset", width));
      apb_write(ADDR_STATUS, CORE_RESET | WITHDRAWN);
      expect_status(STATUS_ALL, IDLE_STATUS, "STATUS after CORE_RESET and WITHDRAWN are cleared");
    end

    // clean sounding with an APB reset in symbol 4; the first access after it is a MAP write
    start_sounding(case_map[SECOND]);
    wait_armed(2000.0, "start after the short resets");
    expect_case(SECOND);
    base = beats_taken;
    fork
      send_sounding(SECOND);
      begin
        wait_beats(base + 4200);
        apb_reset_then_access(3, 1'b1, case_map[MIXED], data);
        expect_register(ADDR_MAP, 32'hffff_ffff, case_map[MIXED], "MAP written in the first cycle after the APB reset");
        expect_register(ADDR_CTRL, 32'hffff_ffff, 32'h0, "CTRL after the APB reset");
        settle();
        expect_status(STATUS_ALL & ~ENGINE_BUSY, CORE_READY | ARMED, "STATUS after the APB reset in a sounding");
      end
    join
    wait_drained(40000, "sounding across the APB reset");
    settle();
    expect_status(STATUS_ALL, IDLE_STATUS | DONE, "STATUS after the sounding across the APB reset");
    apb_write(ADDR_STATUS, DONE);
    test_core_reset_once();
  endtask

  // CORE_RESET once per core reset, cleared just after the reset ends or inside it, with or without a start
  task automatic test_core_reset_once();
    logic [31:0] data;
    int not_shown = 0, set_again = 0, withdrawn = 0, not_armed = 0;
    string not_shown_first, set_again_first, withdrawn_first, not_armed_first;
    for (int trial = 0; trial < 12; trial++) begin
      bit clear_in_reset;
      int start_mode;
      int length;
      int delay;
      string label;
      clear_in_reset = trial % 2 == 1;

      // 0 no start, 1 start then clear, 2 clear then start
      start_mode = (trial / 2) % 3;
      delay = (trial / 3) % 3;

      // a clear inside the reset needs the flag's round trip and the read before it, hence the longer resets
      length = clear_in_reset ? 84 + trial * 8 / 11 : 45 + trial * 7 / 2;
      label = $sformatf("%0d-cycle reset", length);
      if (clear_in_reset) label = {label, ", cleared inside it"};
      else label = {label, ", cleared after it"};
      if (start_mode == 1 && !clear_in_reset) label = {label, ", start before the clear"};
      else if (start_mode != 0) label = {label, ", start after the reset"};

      // cleared twice, so that a flag set again after the last trial cannot carry into this one
      apb_write(ADDR_STATUS, DONE | ERROR | CORE_RESET | WITHDRAWN);
      settle();
      apb_write(ADDR_STATUS, DONE | ERROR | CORE_RESET | WITHDRAWN);
      expect_status(STATUS_ALL & ~ERROR_CODE, IDLE_STATUS, $sformatf("STATUS before a %s", label));

      fork
        core_reset(length);
        begin
          @(negedge rst_n);
          if (clear_in_reset) begin
            repeat (3) @(posedge pclk);
            apb_read(ADDR_STATUS, data);
            if (data & CORE_RESET) apb_write(ADDR_STATUS, CORE_RESET);
            else miss(not_shown, not_shown_first, $sformatf("%s, STATUS %h", label, data));
          end else begin
            // the read samples in the last pclk cycle before rst_n rises
            #(length * period_ns - 17.0);
            apb_read(ADDR_STATUS, data);
            if (!(data & CORE_RESET)) miss(not_shown, not_shown_first, $sformatf("%s, STATUS %h", label, data));
          end
        end
      join
      wait_core_ready();

      // writes within five pclk cycles of snd_tready rising
      if (start_mode == 1) apb_write(ADDR_CTRL, 32'h1);
      else repeat (delay) @(posedge pclk);
      if (!clear_in_reset) apb_write(ADDR_STATUS, CORE_RESET);
      if (start_mode == 2) apb_write(ADDR_CTRL, 32'h1);

      repeat (30) @(posedge pclk);
      apb_read(ADDR_STATUS, data);
      if (data & CORE_RESET) miss(set_again, set_again_first, $sformatf("%s, STATUS %h", label, data));
      if (data & WITHDRAWN) miss(withdrawn, withdrawn_first, $sformatf("%s, STATUS %h", label, data));

      // the start is taken after the reset, then aborted by a one-beat symbol
      if (start_mode != 0) begin
        bit taken;
        realtime limit;
        limit = $realtime + 2000.0;
        while ((data & (ARMED | PENDING)) != ARMED && $realtime < limit) apb_read(ADDR_STATUS, data);
        if ((data & (ARMED | PENDING)) != ARMED) begin
          miss(not_armed, not_armed_first, $sformatf("%s, STATUS %h", label, data));
        end else begin
          send_beat(96'h0, 1'b1, 3'd0, taken);
          idle(0);
        end
      end
      settle();
    end
    report_misses(not_shown, 12, not_shown_first, "CORE_RESET not shown inside the core reset");
    report_misses(set_again, 12, set_again_first, "CORE_RESET set again after it was cleared");
    report_misses(withdrawn, 12, withdrawn_first, "WITHDRAWN set by a start written after the core reset");
    report_misses(not_armed, 8, not_armed_first, "start written after the core reset not armed");
  endtask

  // random feedthrough traffic across core and APB resets
  task automatic test_feedthrough();
    logic [31:0] data;
    longint first_ft;
    longint shown;
    watchdog_cycles = 20000;
    power_up();
    ft_mode = FT_RANDOM;
    first_ft = first_cycle_ft_beats;
    repeat (3000) @(posedge clk);
    core_reset(6);
    repeat (1500) @(posedge clk);
    core_reset(1);
    repeat (1500) @(posedge clk);
    apb_write(ADDR_MAP, 32'h0000_5a3c);

    // the read drives write data through the end of the reset, which MAP must not take
    apb_reset_then_access(3, 1'b0, 32'h0000_c3a5, data);
    if (data != 32'h0) fail($sformatf("MAP reads %h in the first cycle after the APB reset", data));
    expect_register(ADDR_MAP, 32'hffff_ffff, 32'h0, "MAP after the APB reset");
    repeat (500) @(posedge clk);
    core_reset(2);
    repeat (2000) @(posedge clk);
    ft_mode = FT_IDLE;
    repeat (200) @(posedge clk);
    if (first_cycle_ft_beats != first_ft + 3) fail($sformatf("%0d of 3 resets ended with a feedthrough beat", first_cycle_ft_beats - first_ft));
    if (ft_beats_shown < 3000) fail($sformatf("only %0d feedthrough beats shown", ft_beats_shown));

    // a beat in every cycle across one-cycle core resets
    shown = ft_beats_shown;
    ft_mode = FT_EVERY;
    for (int pulse = 0; pulse < 8; pulse++) begin
      repeat (40 + 3 * pulse) @(posedge clk);
      core_reset(1);
    end
    repeat (40) @(posedge clk);
    ft_mode = FT_IDLE;
    repeat (10) @(posedge clk);
    if (ft_beats_shown - shown < 300) fail($sformatf("only %0d feedthrough beats shown across the one-cycle resets", ft_beats_shown - shown));
  endtask

  // random ready, then a stall across two soundings that fills the FIFO
  task automatic test_backpressure();
    longint base;
    watchdog_cycles = 90000;
    power_up();
    ft_mode = FT_RANDOM;
    fb_mode = FB_RANDOM;
    fb_percent = 50;
    start_sounding(case_map[MIXED]);
    wait_armed(2000.0, "first start");
    expect_case(MIXED);
    base = words_seen;
    send_sounding(MIXED);
    wait_words(base + 50, 12000);
    fb_mode = FB_LOW;
    start_sounding(case_map[WORKLOAD]);
    expect_status(PENDING | STORE_FREE, PENDING, "start behind a stalled sounding");
    wait_armed(30000.0, "second start behind a stalled sounding");
    expect_case(WORKLOAD);
    base = words_seen;
    send_sounding(WORKLOAD);

    // 450 words of the first sounding and 574 of the second fill the FIFO after about 18,400 cycles
    repeat (22000) @(posedge clk);
    if (words_seen != base) fail("a word left on the stalled stream");
    if (!fb_tvalid) fail("no feedback word waits on the stalled stream");
    expect_status(ENGINE_BUSY | STORE_FREE, ENGINE_BUSY, "STATUS with the FIFO full");
    fb_mode = FB_RANDOM;
    fb_percent = 70;
    wait_drained(30000, "two soundings after the stall");
    settle();
    expect_status(STATUS_ALL, IDLE_STATUS | DONE, "STATUS after the stall");
  endtask

  // each abort is followed by a clean sounding; codes and drop counts are checked on the way
  task automatic test_malformed();
    longint dropped;
    longint base;
    watchdog_cycles = 140000;
    power_up();
    ft_mode = FT_RANDOM;
    dropped = 0;

    // early TLAST in symbol 2, with a start written while the store fills
    start_sounding(case_map[WORKLOAD]);
    wait_armed(2000.0, "first start");
    base = beats_taken;
    fork
      begin
        send_symbol(WORKLOAD, 0, 3'd0);
        send_symbol(WORKLOAD, 1, 3'd1);
        send_symbol(WORKLOAD, 2, 3'd2, EARLY_LAST, 500);
      end
      begin
        wait_beats(base + 1200);
        apb_write(ADDR_CTRL, 32'h1);
        expect_status(PENDING | ARMED | STORE_FREE, PENDING | ARMED, "start while the store fills");
      end
    join
    dropped += 1;
    wait_armed(2000.0, "pending start after an abort");
    settle();
    expect_status(STATUS_ALL, ARMED | CORE_READY | ERROR | 32'h1000, "STATUS after an early TLAST");
    expect_dropped(dropped, "DROPPED after an early TLAST");
    apb_write(ADDR_STATUS, ERROR);
    expect_status(ERROR | ERROR_CODE, 32'h1000, "ERROR_CODE stays after ERROR is cleared");

    // the next symbol 0 follows the aborting TLAST, with one and two idle cycles between symbols
    expect_case(WORKLOAD);
    send_sounding(WORKLOAD, -1);

    // beat 999 with a wrong index and no TLAST gives the index code
    start_sounding(case_map[MIXED]);
    wait_armed(40000.0, "start behind the clean sounding");
    send_symbol(MIXED, 0, 3'd0, USER_AND_MISSING_LAST, 999);
    send_symbol(MIXED, 1, 3'd1);
    dropped += 1001;
    settle();
    expect_status(ERROR | ERROR_CODE | ARMED, ERROR | 32'h3000, "STATUS after beat 999 with a wrong index and no TLAST");
    expect_dropped(dropped, "DROPPED after beat 999 with a wrong index");
    apb_write(ADDR_STATUS, ERROR);

    // missing TLAST in symbol 1; a dropped symbol brings the stream back in step
    start_sounding(case_map[MIXED]);
    wait_armed(2000.0, "start before a missing TLAST");
    send_symbol(MIXED, 0, 3'd0);
    send_symbol(MIXED, 1, 3'd1, MISSING_LAST);
    send_symbol(MIXED, 2, 3'd2);
    dropped += 1001;
    settle();
    expect_status(ERROR | ERROR_CODE | ARMED, ERROR | 32'h2000, "STATUS after a missing TLAST");
    expect_dropped(dropped, "DROPPED after a missing TLAST");
    apb_write(ADDR_STATUS, ERROR);
    start_sounding(case_map[MIXED]);
    wait_armed(2000.0, "start after a missing TLAST");
    expect_case(MIXED);
    send_sounding(MIXED);

    // wrong index in mid-symbol
    start_sounding(case_map[SECOND]);
    wait_armed(30000.0, "start behind the mixed sounding");
    for (int symbol = 0; symbol < 4; symbol++) send_symbol(SECOND, symbol, 3'(symbol));
    send_symbol(SECOND, 4, 3'd4, WRONG_USER, 600);
    dropped += 400;
    settle();
    expect_status(ERROR | ERROR_CODE | ARMED, ERROR | 32'h3000, "STATUS after a wrong index");
    expect_dropped(dropped, "DROPPED after a wrong index");
    apb_write(ADDR_STATUS, ERROR);

    // wrong index on an early TLAST gives the index code, and the next symbol 0 is taken
    start_sounding(case_map[SECOND]);
    wait_armed(2000.0, "start before a wrong index on an early TLAST");
    send_symbol(SECOND, 0, 3'd0);
    send_symbol(SECOND, 1, 3'd1, USER_AND_EARLY_LAST, 300);
    dropped += 1;
    settle();
    expect_status(ERROR | ERROR_CODE | ARMED, ERROR | 32'h3000, "STATUS after a wrong index on an early TLAST");
    apb_write(ADDR_STATUS, ERROR);
    start_sounding(case_map[SECOND]);
    wait_armed(2000.0, "start after a wrong index on an early TLAST");
    expect_case(SECOND);
    send_sounding(SECOND);
    wait_drained(40000, "clean sounding after the aborts");
    settle();
    expect_status(STATUS_ALL, IDLE_STATUS | DONE | 32'h3000, "STATUS after the malformed run");
    expect_dropped(dropped, "DROPPED after the malformed run");
  endtask

  // first sounding after a core reset, and a start taken in the middle of a dropped symbol 0
  task automatic test_arming();
    longint base;
    watchdog_cycles = 80000;
    power_up();
    ft_mode = FT_RANDOM;

    // the source stops at the reset, as its own ARESETn is the same rst_n
    base = beats_taken;
    fork
      send_symbol(SECOND, 3, 3'd3);
      begin
        wait_beats(base + 500);
        stream_stop = 1'b1;
        core_reset(10);
      end
    join
    stream_stop = 1'b0;
    stream_stopped = 1'b0;
    settle();
    expect_status(STATUS_ALL, IDLE_STATUS | CORE_RESET, "STATUS after a core reset in a dropped symbol");
    expect_dropped(0, "DROPPED after a core reset");
    apb_write(ADDR_STATUS, CORE_RESET);
    start_sounding(case_map[MIXED]);
    wait_armed(2000.0, "start after a core reset");
    expect_case(MIXED);
    send_sounding(MIXED);

    // the start is acknowledged at beat 200 or so of a dropped symbol 0
    wait_status(STORE_FREE, STORE_FREE, 30000.0, "store free after the mixed sounding");
    expect_case(WORKLOAD);
    base = beats_taken;
    fork
      begin
        send_symbol(SECOND, 0, 3'd0);
        send_sounding(WORKLOAD);
      end
      begin
        wait_beats(base + 200);
        start_sounding(case_map[WORKLOAD]);
        wait_armed(2000.0, "start in a dropped symbol 0");
        if (beats_taken >= base + 1000) fail("the start was not acknowledged within the dropped symbol");
      end
    join
    wait_drained(45000, "sounding after a start in mid-symbol");
    settle();
    expect_status(STATUS_ALL, IDLE_STATUS | DONE, "STATUS after the arming run");
    expect_dropped(1000, "DROPPED after the arming run");
  endtask

  // STATUS events that meet a core reset, or each other, on their way to pclk
  task automatic test_crossings();
    logic [31:0] data;
    int misses;
    string first;
    watchdog_cycles = 200000;
    power_up();
    ft_mode = FT_RANDOM;

    // early TLAST on beat 9, then a core reset 1 to 6 cycles later
    misses = 0;
    for (int trial = 0; trial < 12; trial++) begin
      int delay;
      delay = trial % 6 + 1;
      start_sounding(32'h0000_0008);
      wait_armed(2000.0, "start before an abort and a core reset");
      idle((trial * 7) % 10);
      send_symbol(SECOND, 0, 3'd0, EARLY_LAST, 9);
      repeat (delay - 1) @(posedge clk);
      core_reset(30);
      wait_core_ready();
      repeat (30) @(posedge pclk);
      apb_read(ADDR_STATUS, data);
      if ((data & (ERROR | ERROR_CODE)) != (ERROR | 32'h1000)) miss(misses, first, $sformatf("rst_n fell at abort + %0d cycles, STATUS %h", delay, data));
      apb_write(ADDR_STATUS, ERROR | CORE_RESET);
    end
    report_misses(misses, 12, first, "abort lost to a core reset");

    // a sounding with no active pair, then a core reset 8 to 22 cycles after its last beat
    misses = 0;
    for (int delay = 8; delay <= 22; delay++) begin
      start_sounding(32'h0000_0000);
      wait_armed(2000.0, "start with no active pair before a core reset");
      send_sounding(SECOND);
      repeat (delay - 1) @(posedge clk);
      core_reset(30);
      wait_core_ready();
      repeat (30) @(posedge pclk);
      apb_read(ADDR_STATUS, data);
      if ((data & (DONE | ERROR)) != DONE) miss(misses, first, $sformatf("rst_n fell at last beat + %0d cycles, STATUS %h", delay, data));
      apb_write(ADDR_STATUS, DONE | CORE_RESET);
    end
    report_misses(misses, 15, first, "DONE lost to a core reset");

    // two aborts a few cycles apart, the second from the start pending behind the first; each offset moves the stream against pclk
    for (int length = 1; length <= 4; length += 3) begin
      misses = 0;
      for (int offset = 0; offset < 20; offset++) begin
        bit taken;
        start_sounding(32'h0000_0008);
        wait_armed(2000.0, "first of two starts");
        apb_write(ADDR_CTRL, 32'h1);
        expect_status(PENDING | ARMED | STORE_FREE, PENDING | ARMED, "second start behind an armed sounding");
        idle(offset);
        for (int symbol = 0; symbol < 12; symbol++) begin
          for (int beat = 0; beat < length; beat++) send_beat(96'(beat + 1), beat == length - 1, 3'd0, taken);
        end
        idle(0);
        repeat (30) @(posedge pclk);
        apb_read(ADDR_STATUS, data);
        if ((data & (ERROR | ERROR_CODE | PENDING)) != (ERROR | 32'h1000)) miss(misses, first, $sformatf("offset %0d clk cycles, STATUS %h", offset, data));
        if (data & ARMED) begin
          send_beat(96'h0, 1'b1, 3'd0, taken);
          idle(0);
          settle();
        end
        apb_write(ADDR_STATUS, ERROR);
      end
      report_misses(misses, 20, first, $sformatf("ERROR lost to two aborts in %0d-beat symbols", length));
    end
  endtask

  // Nc = 1 and inactive pairs, with random ready
  task automatic test_mixed();
    watchdog_cycles = 50000;
    power_up();
    ft_mode = FT_RANDOM;
    fb_mode = FB_RANDOM;
    fb_percent = 30;
    start_sounding(case_map[MIXED]);
    wait_armed(2000.0, "mixed start");
    expect_case(MIXED);
    send_sounding(MIXED);
    wait_drained(25000, "mixed");
    settle();
    expect_status(STATUS_ALL, IDLE_STATUS | DONE, "STATUS after the mixed case");
    apb_write(ADDR_STATUS, DONE);

    // no active pair: the sounding is taken in and gives no word
    start_sounding(32'h0000_f1c0);
    wait_armed(2000.0, "start with no active pair");
    send_sounding(MIXED);
    repeat (500) @(posedge clk);
    settle();
    expect_status(STATUS_ALL, IDLE_STATUS | DONE, "STATUS after a sounding with no active pair");
  endtask

  // zero and near-zero elements, with random idle cycles between beats
  task automatic test_faded();
    watchdog_cycles = 60000;
    power_up();
    ft_mode = FT_RANDOM;
    fb_mode = FB_RANDOM;
    fb_percent = 60;
    random_gaps = 1'b1;
    start_sounding(case_map[FADED]);
    wait_armed(2000.0, "faded start");
    expect_case(FADED);
    send_sounding(FADED);
    wait_drained(45000, "faded");
    settle();
    expect_status(STATUS_ALL, IDLE_STATUS | DONE, "STATUS after the faded case");
  endtask

  // register map, W1C, and starts that meet a busy store or a MAP write
  task automatic test_apb();
    logic [31:0] data;
    logic error;
    logic [11:0] unmapped [$];
    watchdog_cycles = 100000;
    power_up(1'b1);
    ft_mode = FT_RANDOM;

    // fields and decoding
    apb_write(ADDR_MAP, 32'hffff_ffff);
    expect_register(ADDR_MAP, 32'hffff_ffff, 32'h0000_ffff, "MAP after writing ones");
    apb_write(ADDR_MAP | 12'h2, 32'h1234_a5c3);
    expect_register(ADDR_MAP | 12'h3, 32'hffff_ffff, 32'h0000_a5c3, "MAP with address bits 1:0 set");
    apb_write(ADDR_CTRL, 32'hffff_fffe);
    expect_register(ADDR_CTRL, 32'hffff_ffff, 32'h0, "CTRL after writing ones but START");
    apb_write(ADDR_STATUS, 32'hffff_f0ff);
    apb_write(ADDR_DROPPED, 32'hffff_ffff);
    expect_status(32'hffff_ffff, IDLE_STATUS, "STATUS after writes to read-only fields");
    expect_dropped(0, "DROPPED after a write");

    // abort by a wrong index at the start of symbol 1; ERROR clears, ERROR_CODE stays
    start_sounding(case_map[MIXED]);
    wait_armed(2000.0, "first start");
    expect_status(STATUS_ALL, CORE_READY | ARMED, "STATUS while armed");
    send_symbol(MIXED, 0, 3'd0);
    send_symbol(MIXED, 1, 3'd1, WRONG_USER, 0);
    settle();
    expect_status(STATUS_ALL, IDLE_STATUS | ERROR | 32'h3000, "STATUS after a wrong index");
    expect_dropped(1000, "DROPPED after a wrong index");
    apb_write(ADDR_STATUS, ERROR);
    expect_status(STATUS_ALL, IDLE_STATUS | 32'h3000, "STATUS after ERROR is cleared");

    // every register address with one more address bit set, while DROPPED, MAP and STATUS are not 0
    for (int bit_index = 4; bit_index < 12; bit_index++) begin
      for (int base = 0; base < 16; base += 4) unmapped.push_back(12'(base) | 12'(1 << bit_index));
    end
    foreach (unmapped[i]) begin
      apb_access(1'b0, unmapped[i], 32'h0, data, error);
      if (!error) fail($sformatf("no apb_pslverr on a read of %h", unmapped[i]));
      if (data != 32'h0) fail($sformatf("read of unmapped %h gives %h", unmapped[i], data));
      apb_access(1'b1, unmapped[i], 32'hffff_ffff, data, error);
      if (!error) fail($sformatf("no apb_pslverr on a write to %h", unmapped[i]));
    end
    expect_register(ADDR_CTRL, 32'hffff_ffff, 32'h0, "CTRL after unmapped writes");
    expect_register(ADDR_MAP, 32'hffff_ffff, case_map[MIXED], "MAP after unmapped writes");
    expect_status(32'hffff_ffff, IDLE_STATUS | 32'h3000, "STATUS after unmapped writes");
    expect_dropped(1000, "DROPPED after unmapped writes");

    // sounding with the mixed map, then a start during its drain with the second map
    start_sounding(case_map[MIXED]);
    wait_armed(2000.0, "mixed start");
    expect_case(MIXED);
    send_sounding(MIXED);
    settle();
    expect_status(ARMED | STORE_FREE | ENGINE_BUSY | PENDING, ENGINE_BUSY, "STATUS in the drain");
    start_sounding(case_map[SECOND]);
    expect_status(PENDING | ARMED, PENDING, "start in the drain");
    apb_write(ADDR_CTRL, 32'h1);
    apb_write(ADDR_MAP, case_map[WORKLOAD]);
    expect_register(ADDR_MAP, 32'hffff_ffff, case_map[WORKLOAD], "MAP written while a start is pending");
    expect_register(ADDR_CTRL, 32'hffff_ffff, 32'h1, "CTRL while a start is pending");
    wait_armed(30000.0, "start acknowledged after the drain");
    expect_register(ADDR_CTRL, 32'hffff_ffff, 32'h0, "CTRL after the acknowledge");
    expect_case(SECOND);
    send_sounding(SECOND);
    while (expected_words.size() > case_word_count[SECOND]) @(posedge clk);
    settle();
    expect_status(DONE, DONE, "DONE after the mixed sounding");
    apb_write(ADDR_STATUS, DONE);
    expect_status(DONE, 32'h0, "DONE cleared in the second sounding's drain");
    wait_drained(40000, "second sounding");
    settle();
    expect_status(STATUS_ALL, IDLE_STATUS | DONE | 32'h3000, "STATUS after both soundings");
    expect_dropped(1000, "DROPPED after both soundings");
    test_access_after_apb_reset();
  endtask

  // accesses whose setup phase meets the end of an APB reset: an unmapped read and write, and a STATUS read
  task automatic test_access_after_apb_reset();
    logic [31:0] data;
    logic error;
    int unmapped = 0, status = 0, wait_states = 0;
    string unmapped_first, status_first, wait_first;
    for (int trial = 0; trial < 30; trial++) begin
      int cycles;
      int waits;
      real rise;
      bit write;
      logic [11:0] address;
      string access;
      cycles = 2 + trial % 5;
      rise = (trial / 5) % 2 == 0 ? 0.2 : 0.65;
      write = trial / 10 == 1;
      address = trial / 10 == 2 ? ADDR_STATUS : 12'h7bb;
      if (write) access = $sformatf("write to %h", address);
      else access = $sformatf("read of %h", address);
      apb_access_after_reset(cycles, rise, write, address, 32'hffff_ffff, data, error, waits);
      if (waits < 1 || waits > 2) miss(wait_states, wait_first, $sformatf("%s, %0d wait states after a %0d-cycle APB reset", access, waits, cycles));
      if (address != ADDR_STATUS && (!error || (!write && data != 32'h0)))
        miss(unmapped, unmapped_first, $sformatf("%s after a %0d-cycle APB reset, pslverr %b, prdata %h", access, cycles, error, data));
      if (address == ADDR_STATUS && (error || data != IDLE_STATUS))
        miss(status, status_first, $sformatf("%s after a %0d-cycle APB reset, pslverr %b, prdata %h", access, cycles, error, data));
      repeat (2) @(posedge pclk);
    end
    report_misses(wait_states, 30, wait_first, "first access after an APB reset without one or two wait states");
    report_misses(unmapped, 20, unmapped_first, "unmapped access waiting through an APB reset completed without apb_pslverr, or read not 0");
    report_misses(status, 10, status_first, "STATUS read waiting through an APB reset is wrong");
    expect_register(ADDR_CTRL, 32'hffff_ffff, 32'h0, "CTRL after the APB resets");
    expect_register(ADDR_MAP, 32'hffff_ffff, 32'h0, "MAP after the APB resets");
    expect_status(32'hffff_ffff, IDLE_STATUS, "STATUS after the APB resets");
  endtask

  // DROPPED through its upper bits to saturation, read back while it counts
  task automatic test_dropped();
    int stops [3] = '{17, 50, 66};
    logic [31:0] data;
    logic [31:0] previous;
    bit streaming;
    int symbol;
    watchdog_cycles = 100000;
    power_up();
    ft_mode = FT_RANDOM;
    symbol = 0;
    previous = 0;

    // 17,000, 50,000 and 66,000 beats, none of them in a sounding
    foreach (stops[i]) begin
      streaming = 1'b1;
      fork
        begin
          while (symbol < stops[i]) begin
            send_symbol(SECOND, symbol % SYMBOLS, 3'(symbol % SYMBOLS));
            symbol++;
          end
          streaming = 1'b0;
        end
        while (streaming) begin
          apb_read(ADDR_DROPPED, data);
          if (data < previous) fail($sformatf("DROPPED fell from %0d to %0d while beats were dropped", previous, data));
          if (data > beats_since_reset) fail($sformatf("DROPPED reads %0d after %0d beats", data, beats_since_reset));
          previous = data;
        end
      join
      settle();
      expect_dropped(beats_since_reset, $sformatf("DROPPED after %0d dropped symbols", symbol));
    end
    expect_status(STATUS_ALL, IDLE_STATUS, "STATUS after the dropped symbols");

    core_reset(4);
    wait_core_ready();
    settle();
    expect_dropped(0, "DROPPED after a core reset from saturation");
    expect_status(STATUS_ALL, IDLE_STATUS | CORE_RESET, "STATUS after a core reset from saturation");
    apb_write(ADDR_STATUS, CORE_RESET);
    test_dropped_across_reset();
  endtask

  // core resets in a stream of dropped beats at one a cycle; the count before each reset stays readable through it
  task automatic test_dropped_across_reset();
    logic [31:0] data;
    int early = 0, late = 0, after = 0;
    string early_first, late_first, after_first;
    for (int trial = 0; trial < 9; trial++) begin
      int lead;
      int length;
      int tail;
      longint base;
      lead = 200 + 67 * trial;
      length = 300 + (trial * 29) % 201;
      tail = trial % 3 == 0 ? 0 : trial % 3 == 1 ? 1 : 57;
      base = beats_taken;

      fork
        begin
          bit taken;
          while (!stream_stop) send_beat(96'(beats_taken), beats_taken % BEATS == BEATS - 1, 3'd0, taken);
          idle(0);
        end
        begin
          wait_beats(base + lead);
          fork
            core_reset(length);
            begin
              @(negedge rst_n);
              repeat (10) @(posedge pclk);
              apb_read(ADDR_DROPPED, data);
              if (data != beats_before_reset) miss(early, early_first, $sformatf("%0d beats, DROPPED %0d", beats_before_reset, data));
              repeat (8) @(posedge pclk);
              apb_read(ADDR_DROPPED, data);
              if (data != beats_before_reset) miss(late, late_first, $sformatf("%0d beats, DROPPED %0d", beats_before_reset, data));

              // the source shares rst_n, so it may also stop inside the reset
              if (tail == 0) stream_stop = 1'b1;
            end
          join
          wait_core_ready();
          if (tail != 0) begin
            wait_beats(beats_taken + tail);
            stream_stop = 1'b1;
          end
        end
      join
      stream_stop = 1'b0;
      repeat (10) @(posedge pclk);
      apb_read(ADDR_DROPPED, data);
      if (data != beats_since_reset) miss(after, after_first, $sformatf("%0d beats after a %0d-cycle reset, DROPPED %0d", beats_since_reset, length, data));
    end
    report_misses(early, 9, early_first, "DROPPED ten pclk cycles into a core reset is not the count before it");
    report_misses(late, 9, late_first, "DROPPED late in a core reset is not the count before it");
    report_misses(after, 9, after_first, "DROPPED after a core reset is not the count since it");
    settle();
    expect_status(STATUS_ALL, IDLE_STATUS | CORE_RESET, "STATUS after the resets in dropped beats");
  endtask

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(PCLK_PHASE_NS);
        forever #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
      end
    join_none
    $timeformat(-9, 1, " ns", 0);
    load_cases();
    $display("test %s, clk period %0.3f ns", test_name, period_ns);
    case (test_name)
      "workload": test_workload();
      "resets": test_resets();
      "feedthrough": test_feedthrough();
      "backpressure": test_backpressure();
      "malformed": test_malformed();
      "arming": test_arming();
      "mixed": test_mixed();
      "faded": test_faded();
      "apb": test_apb();
      "dropped": test_dropped();
      "crossings": test_crossings();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    repeat (300) @(posedge clk);
    if (expected_words.size() != 0) fail($sformatf("%0d feedback words never arrived", expected_words.size()));
    finish_bench();
  end

endmodule
