`timescale 1ns / 1ps

module apb_registers_tb;

  localparam logic [11:0] CtrlAddress = 12'h000;
  localparam logic [11:0] MapAddress = 12'h004;
  localparam logic [11:0] StatusAddress = 12'h008;
  localparam logic [11:0] DroppedAddress = 12'h00c;

  localparam logic [31:0] Pending = 32'h0001;
  localparam logic [31:0] Armed = 32'h0002;
  localparam logic [31:0] StoreFree = 32'h0004;
  localparam logic [31:0] EngineBusy = 32'h0008;
  localparam logic [31:0] CoreReady = 32'h0010;
  localparam logic [31:0] Done = 32'h0100;
  localparam logic [31:0] Error = 32'h0200;
  localparam logic [31:0] CoreReset = 32'h0400;
  localparam logic [31:0] Withdrawn = 32'h0800;
  localparam logic [31:0] ErrorCode = 32'h3000;
  localparam logic [31:0] Sticky = 32'h0f00;

  // a crossing's data must be still for this long on both sides of its capture edge
  localparam realtime StableTime = 1.5;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        apb_rst_n = 1'b0;

  logic [11:0] paddr = '0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;

  logic        arm;
  logic [7:0]  map_user;
  logic [7:0]  map_nc;
  logic        armed = 1'b0;
  logic        store_free = 1'b0;
  logic        engine_busy = 1'b0;
  logic        model_done = 1'b0;
  logic        model_abort = 1'b0;
  logic        forced_done = 1'b0;
  logic        forced_abort = 1'b0;
  logic [1:0]  model_abort_code = 2'b00;
  logic [1:0]  forced_abort_code = 2'b00;
  logic [15:0] dropped_count = '0;

  apb_registers dut (
    .pclk          (pclk),
    .apb_rst_n     (apb_rst_n),
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .test_enable   (1'b0),
    .paddr         (paddr),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .pwdata        (pwdata),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .arm           (arm),
    .map_user      (map_user),
    .map_nc        (map_nc),
    .armed         (armed),
    .store_free    (store_free),
    .engine_busy   (engine_busy),
    .sounding_done (model_done | forced_done),
    .abort         (model_abort | forced_abort),
    .abort_code    (forced_abort ? forced_abort_code : model_abort_code),
    .dropped_count (dropped_count)
  );

  int          errors = 0;
  int          checks = 0;
  logic        monitors_on = 1'b0;

  task automatic fail(input string message);
    $display("%t: error: %s", $time, message);
    errors++;
  endtask

  // clocks
  // pclk runs 8 ps slow against ten clk periods, so its phase sweeps the core clock
  realtime pclk_half = 5.004;
  realtime pclk_phase = 0.0;

  always #0.5 clk = ~clk;

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    pclk_phase = $urandom_range(999) / 1000.0;
    #(pclk_phase);
    forever begin
      #(pclk_half);
      pclk = ~pclk;
    end
  end

  // core model
  logic        store_hold = 1'b0;
  logic        sounding_hold = 1'b0;
  int          armed_cycles = 20;
  int          drain_cycles = 20;
  logic        abort_next = 1'b0;
  logic [1:0]  abort_code_next = 2'd1;
  int          dropped_mode = 0;
  logic [15:0] dropped_fixed = '0;
  int          core_state = 0;
  int          core_timer = 0;
  logic [7:0]  drop_index = '0;
  logic [15:0] drop_counter = '0;

  localparam int CoreIdle = 0;
  localparam int CoreArmed = 1;
  localparam int CoreDrain = 2;

  always @(posedge clk) begin
    model_done <= 1'b0;
    model_abort <= 1'b0;
    if (!core_rst_n) begin
      core_state <= CoreIdle;
      armed <= 1'b0;
      store_free <= 1'b0;
      engine_busy <= 1'b0;
      dropped_count <= '0;
      drop_index <= '0;
      drop_counter <= '0;
    end else begin
      case (core_state)
        CoreIdle: begin
          store_free <= !store_hold;
          if (arm) begin
            core_state <= CoreArmed;
            armed <= 1'b1;
            store_free <= 1'b0;
            core_timer <= armed_cycles;
          end
        end
        CoreArmed: begin
          if (sounding_hold) begin
            core_timer <= armed_cycles;
          end else if (core_timer > 0) begin
            core_timer <= core_timer - 1;
          end else if (abort_next) begin
            model_abort <= 1'b1;
            model_abort_code <= abort_code_next;
            armed <= 1'b0;
            store_free <= !store_hold;
            core_state <= CoreIdle;
          end else begin
            armed <= 1'b0;
            engine_busy <= 1'b1;
            core_state <= CoreDrain;
            core_timer <= drain_cycles;
          end
        end
        default: begin
          if (core_timer > 0) begin
            core_timer <= core_timer - 1;
          end else begin
            model_done <= 1'b1;
            engine_busy <= 1'b0;
            store_free <= !store_hold;
            core_state <= CoreIdle;
          end
        end
      endcase
      case (dropped_mode)
        1: begin
          drop_counter <= drop_counter + 16'd1;
          dropped_count <= drop_counter + 16'd1;
        end
        2: begin
          drop_index <= drop_index + 8'd1;
          dropped_count <= {drop_index + 8'd1, ~(drop_index + 8'd1)};
        end
        default: begin
          dropped_count <= dropped_fixed;
        end
      endcase
    end
  end

  // Stimulus is driven away from the clock edges with blocking assignments: resets just after
  // their clock's rising edge, as a synchronizer output would change, and apb signals at the
  // falling edge of pclk.
  task automatic core_reset(input int cycles);
    @(posedge clk);
    #0.1;
    core_rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #0.1;
    core_rst_n = 1'b1;
  endtask

  task automatic apb_reset(input int cycles);
    @(posedge pclk);
    #0.2;
    apb_rst_n = 1'b0;
    repeat (cycles) @(posedge pclk);
    #0.2;
    apb_rst_n = 1'b1;
  endtask

  task automatic pulse_done();
    @(posedge clk);
    #0.1;
    forced_done = 1'b1;
    @(posedge clk);
    #0.1;
    forced_done = 1'b0;
  endtask

  task automatic pulse_abort(input logic [1:0] code);
    @(posedge clk);
    #0.1;
    forced_abort = 1'b1;
    forced_abort_code = code;
    @(posedge clk);
    #0.1;
    forced_abort = 1'b0;
  endtask

  // apb master, with one idle cycle after each transfer
  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_value, output logic error);
    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(negedge pclk);
    penable = 1'b1;
    while (pready !== 1'b1) begin
      @(negedge pclk);
    end
    read_value = prdata;
    error = pslverr;
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    logic        error;
    apb_transfer(1'b1, address, data, ignored, error);
    checks++;
    if (error !== 1'b0) begin
      fail($sformatf("write to 0x%03h answered pslverr %b", address, error));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] value);
    logic error;
    apb_transfer(1'b0, address, '0, value, error);
    checks++;
    if (error !== 1'b0) begin
      fail($sformatf("read of 0x%03h answered pslverr %b", address, error));
    end
    if ((^value) === 1'bx) begin
      fail($sformatf("read of 0x%03h returned 0x%08h", address, value));
    end
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected,
                             input string what);
    logic [31:0] value;
    apb_read(address, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("%s: 0x%03h read 0x%08h, expected 0x%08h under mask 0x%08h", what, address, value, expected, mask));
    end
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] expected, input int reads, input string what);
    logic [31:0] value;
    int          count;
    count = 0;
    apb_read(StatusAddress, value);
    while (((value & mask) !== expected) && (count < reads)) begin
      apb_read(StatusAddress, value);
      count++;
    end
    if ((value & mask) !== expected) begin
      fail($sformatf("%s: STATUS 0x%08h, expected 0x%08h under mask 0x%08h", what, value, expected, mask));
    end
  endtask

  // a read whose data is taken at the eighth pclk edge after the call
  task automatic expect_within_eight(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected,
                                     input string what);
    repeat (7) @(posedge pclk);
    expect_read(address, mask, expected, what);
  endtask

  function automatic logic [7:0] user_field(input logic [15:0] map);
    return {map[13:12], map[9:8], map[5:4], map[1:0]};
  endfunction

  function automatic logic [7:0] nc_field(input logic [15:0] map);
    return {map[15:14], map[11:10], map[7:6], map[3:2]};
  endfunction

  // register model of MAP and the start that the core must arm
  logic [15:0] map_model = '0;
  logic [15:0] started_map = '0;
  int          starts_open = 0;
  int          arm_count = 0;
  logic        arm_before = 1'b0;
  logic        store_free_before = 1'b0;

  always @(posedge pclk) begin
    if (!apb_rst_n) begin
      map_model <= '0;
    end else if (psel && penable && pwrite && (paddr[11:2] == 10'd1)) begin
      map_model <= pwdata[15:0];
    end else if (psel && penable && pwrite && (paddr[11:2] == 10'd0) && pwdata[0] && (dut.start_pending === 1'b0)) begin
      started_map = map_model;
      starts_open++;
    end
  end

  // a start written during a core reset may still be taken after it
  logic        core_rst_before = 1'b0;

  always @(posedge clk) begin
    store_free_before = store_free;
    if (!core_rst_n && core_rst_before) begin
      starts_open = 0;
    end
    core_rst_before = core_rst_n;
    #0.1;
    if (monitors_on) begin
      if ((^{arm, map_user, map_nc}) === 1'bx) begin
        fail($sformatf("core outputs unknown: arm %b map_user %b map_nc %b", arm, map_user, map_nc));
      end
      if (arm === 1'b1) begin
        checks++;
        arm_count++;
        if (arm_before) begin
          fail("arm high for two cycles");
        end
        if (!store_free_before) begin
          fail("arm while the store was not free");
        end
        if (starts_open == 0) begin
          fail("arm without an open start");
        end
        if ({map_user, map_nc} !== {user_field(started_map), nc_field(started_map)}) begin
          fail($sformatf("arm with map_user %02h map_nc %02h, start was written with MAP %04h", map_user, map_nc, started_map));
        end
        starts_open = 0;
      end
    end
    arm_before = arm;
  end

  // apb outputs and the sticky bits, cycle by cycle
  int          same_cycle_races [4];
  logic [3:0]  sticky_set;
  logic [3:0]  sticky_clear;
  logic [3:0]  sticky_before;
  logic [3:0]  sticky_expected;

  initial begin
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      same_cycle_races[bit_index] = 0;
    end
  end

  always @(posedge pclk) begin
    sticky_set = {dut.withdraw, dut.core_reset_seen, dut.error_set, dut.done_set};
    sticky_clear = (psel && penable && pwrite && (paddr[11:2] == 10'd2)) ? pwdata[11:8] : 4'b0000;
    sticky_before = {dut.status_withdrawn, dut.status_core_reset, dut.status_error, dut.status_done};
    sticky_expected = apb_rst_n ? (sticky_set | (sticky_before & ~sticky_clear)) : 4'b0000;
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      if (apb_rst_n && sticky_set[bit_index] && sticky_clear[bit_index]) begin
        same_cycle_races[bit_index]++;
      end
    end
    #0.1;
    if (monitors_on) begin
      if ((^{prdata, pready, pslverr}) === 1'bx) begin
        fail($sformatf("apb outputs unknown: prdata %h pready %b pslverr %b", prdata, pready, pslverr));
      end
      if (pready !== apb_rst_n) begin
        fail($sformatf("pready %b while the apb reset is %b", pready, apb_rst_n));
      end
      if ({dut.status_withdrawn, dut.status_core_reset, dut.status_error, dut.status_done} !== sticky_expected) begin
        fail($sformatf("sticky bits %b, expected %b (set %b, cleared %b)",
                       {dut.status_withdrawn, dut.status_core_reset, dut.status_error, dut.status_done},
                       sticky_expected, sticky_set, sticky_clear));
      end
    end
  end

  // held data of the three qualified crossings
  realtime holding_change = -100.0;
  realtime holding_capture = -100.0;
  realtime dropped_change = -100.0;
  realtime dropped_capture = -100.0;
  realtime code_change = -100.0;
  realtime code_capture = -100.0;
  int      dropped_captures = 0;
  int      dropped_latency = 0;
  int      dropped_latency_reset = 0;

  always @(dut.map_holding) begin
    if ($realtime - holding_capture < StableTime) begin
      fail("map holding register changed right after the core captured it");
    end
    holding_change = $realtime;
  end

  always @(posedge clk) begin
    if (core_rst_n && (dut.start_grant === 1'b1)) begin
      if ($realtime - holding_change < StableTime) begin
        fail("core captured the map holding register right after it changed");
      end
      holding_capture = $realtime;
    end
  end

  always @(dut.dropped_held) begin
    if ($realtime - dropped_capture < StableTime) begin
      fail("dropped snapshot changed right after the apb side captured it");
    end
    dropped_change = $realtime;
  end

  always @(posedge pclk) begin
    if ((dut.dropped_capture === 1'b1) && apb_rst_n) begin
      if ($realtime - dropped_change < StableTime) begin
        fail("apb side captured the dropped snapshot right after it changed");
      end
      dropped_capture = $realtime;
      dropped_captures++;
    end
  end

  always @(dut.abort_code_held) begin
    if ($realtime - code_capture < StableTime) begin
      fail("abort code changed right after the apb side captured it");
    end
    code_change = $realtime;
  end

  always @(posedge pclk) begin
    if ((dut.error_set === 1'b1) && apb_rst_n) begin
      if ($realtime - code_change < StableTime) begin
        fail("apb side captured the abort code right after it changed");
      end
      code_capture = $realtime;
    end
  end

  // settle after a core reset and clear the sticky bits
  task automatic settle();
    wait_status(CoreReady | Pending, CoreReady, 40, "core ready again");
    apb_write(StatusAddress, Sticky);
  endtask

  task automatic expect_arm(input int arms_before, input int nanoseconds, input string what);
    int waited;
    waited = 0;
    while ((arm_count == arms_before) && (waited < nanoseconds)) begin
      #1;
      waited++;
    end
    checks++;
    if (arm_count != arms_before + 1) begin
      fail($sformatf("%s: %0d arms, expected one", what, arm_count - arms_before));
    end
    repeat (2) @(posedge clk);
  endtask

  task automatic expect_no_arm(input int arms_before, input int nanoseconds, input string what);
    #(nanoseconds);
    checks++;
    if (arm_count != arms_before) begin
      fail($sformatf("%s: %0d arms, expected none", what, arm_count - arms_before));
    end
  endtask

  task automatic finish_sounding();
    sounding_hold = 1'b0;
    wait (core_state == CoreIdle);
    #50;
  endtask

  // start, arm and the map the core captured
  task automatic test_start_and_arm();
    int arms_before;
    $display("%t: map, start and arm", $time);
    apb_write(MapAddress, 32'h0000_6c9e);
    expect_read(MapAddress, 32'hffff_ffff, 32'h0000_6c9e, "MAP read back");
    sounding_hold = 1'b1;
    arms_before = arm_count;
    apb_write(CtrlAddress, 32'h1);
    expect_arm(arms_before, 200, "start with the store free");
    if ((map_user !== 8'b10_00_01_10) || (map_nc !== 8'b01_11_10_11)) begin
      fail($sformatf("map_user %b map_nc %b after MAP 6c9e", map_user, map_nc));
    end
    expect_within_eight(StatusAddress, Pending | Armed | StoreFree, Armed, "armed after the start");
    expect_read(CtrlAddress, 32'hffff_ffff, 32'h0, "CTRL once acknowledged");
    finish_sounding();
    expect_read(StatusAddress, 32'hffff_ffff, StoreFree | CoreReady | Done, "done after the sounding");
    apb_write(StatusAddress, Done);
    expect_read(StatusAddress, Done, 32'h0, "done cleared");

    // an aborted sounding sets ERROR and its code
    abort_next = 1'b1;
    abort_code_next = 2'd3;
    arms_before = arm_count;
    apb_write(CtrlAddress, 32'h1);
    expect_arm(arms_before, 200, "start of a sounding that aborts");
    wait (model_abort === 1'b1);
    expect_within_eight(StatusAddress, Error | ErrorCode | Done, Error | 32'h3000, "abort code 3");
    abort_next = 1'b0;
    apb_write(StatusAddress, Error);
    expect_read(StatusAddress, Error | ErrorCode, 32'h3000, "code kept after ERROR cleared");
    #50;
  endtask

  // registers, unmapped addresses and ignored fields
  task automatic test_register_access();
    logic [31:0] value;
    logic        error;
    $display("%t: register access", $time);
    apb_write(MapAddress, 32'hffff_ffff);
    expect_read(MapAddress, 32'hffff_ffff, 32'h0000_ffff, "MAP keeps 16 bits");
    apb_write(MapAddress | 12'h003, 32'h0000_1234);
    expect_read(MapAddress | 12'h002, 32'hffff_ffff, 32'h0000_1234, "address bits 1:0 ignored");
    for (int trial = 0; trial < 6; trial++) begin
      logic [11:0] address;
      case (trial)
        0: address = 12'h010;
        1: address = 12'h014;
        2: address = 12'h104;
        3: address = 12'h804;
        4: address = 12'hffc;
        default: address = 12'h400;
      endcase
      apb_transfer(1'b0, address, '0, value, error);
      checks++;
      if ((error !== 1'b1) || (value !== 32'h0)) begin
        fail($sformatf("read of unmapped 0x%03h: pslverr %b data %08h", address, error, value));
      end
      apb_transfer(1'b1, address, 32'hffff_ffff, value, error);
      checks++;
      if (error !== 1'b1) begin
        fail($sformatf("write to unmapped 0x%03h: pslverr %b", address, error));
      end
    end
    expect_read(MapAddress, 32'hffff_ffff, 32'h0000_1234, "MAP after unmapped writes");
    expect_read(CtrlAddress, 32'hffff_ffff, 32'h0, "CTRL after unmapped writes");
    apb_write(CtrlAddress, 32'hffff_fffe);
    expect_read(CtrlAddress, 32'hffff_ffff, 32'h0, "START bit 0 written as 0");
    apb_write(StatusAddress, 32'hffff_f0ff);
    apb_write(DroppedAddress, 32'hffff_ffff);
    expect_read(StatusAddress, 32'hffff_ffff, StoreFree | CoreReady, "STATUS after writes to read-only fields");
    expect_read(DroppedAddress, 32'hffff_ffff, 32'h0, "DROPPED is read-only");
  endtask

  // START while pending, with the store busy, and MAP written while pending
  task automatic test_pending();
    int arms_before;
    $display("%t: start while pending and the store busy", $time);
    store_hold = 1'b1;
    #20;
    apb_write(MapAddress, 32'h0000_1b2d);
    arms_before = arm_count;
    apb_write(CtrlAddress, 32'h1);
    expect_read(CtrlAddress, 32'hffff_ffff, 32'h1, "CTRL reads the pending start");
    expect_read(StatusAddress, Pending | StoreFree, Pending, "pending with the store busy");
    apb_write(MapAddress, 32'h0000_e4c7);
    apb_write(CtrlAddress, 32'h1);
    expect_read(MapAddress, 32'hffff_ffff, 32'h0000_e4c7, "MAP written while pending");
    expect_no_arm(arms_before, 500, "store busy");
    expect_read(StatusAddress, Pending, Pending, "still pending");
    sounding_hold = 1'b1;
    store_hold = 1'b0;
    expect_arm(arms_before, 300, "store free");
    if ((map_user !== user_field(16'h1b2d)) || (map_nc !== nc_field(16'h1b2d))) begin
      fail("the pending start did not keep the map of its own write");
    end
    expect_no_arm(arms_before + 1, 300, "second START while pending");
    expect_read(StatusAddress, Pending | Armed, Armed, "one sounding armed");

    // MAP written during the sounding leaves the core's copy alone
    apb_write(MapAddress, 32'h0000_0f0f);
    #100;
    checks++;
    if ((map_user !== user_field(16'h1b2d)) || (map_nc !== nc_field(16'h1b2d))) begin
      fail("MAP write changed the running sounding's map");
    end
    finish_sounding();
    arms_before = arm_count;
    apb_write(CtrlAddress, 32'h1);
    expect_arm(arms_before, 200, "start after the sounding");
    if ((map_user !== user_field(16'h0f0f)) || (map_nc !== nc_field(16'h0f0f))) begin
      fail("the next start did not take the new MAP");
    end
    finish_sounding();
    apb_write(StatusAddress, Sticky);
  endtask

  // a set and a write of 1 to the same sticky bit in one cycle
  task automatic hammer_status(input int transfers);
    for (int count = 0; count < transfers; count++) begin
      apb_write(StatusAddress, Sticky);
    end
  endtask

  task automatic test_clear_races();
    int arms_before;
    $display("%t: write-one-to-clear races", $time);
    for (int trial = 0; trial < 24; trial++) begin
      fork
        hammer_status(12);
        begin
          #($urandom_range(60000) / 1000.0);
          pulse_done();
          #($urandom_range(20000) / 1000.0);
          pulse_abort(trial[1:0] == 2'd0 ? 2'd1 : trial[1:0]);
        end
      join
    end
    for (int trial = 0; trial < 24; trial++) begin
      fork
        hammer_status(20);
        begin
          #($urandom_range(40000) / 1000.0);
          core_reset(1);
        end
      join
      settle();
    end
    for (int trial = 0; trial < 24; trial++) begin
      store_hold = 1'b1;
      apb_write(CtrlAddress, 32'h1);
      arms_before = arm_count;
      fork
        hammer_status(20);
        begin
          #($urandom_range(40000) / 1000.0);
          core_reset(1 + trial % 3);
        end
      join
      store_hold = 1'b0;
      settle();
      checks++;
      if (arm_count != arms_before) begin
        fail("a withdrawn start was armed");
      end
    end
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      checks++;
      if (same_cycle_races[bit_index] == 0) begin
        fail($sformatf("sticky bit %0d never met its clear in one cycle", 8 + bit_index));
      end
    end
    $display("%t: same-cycle set and clear of DONE %0d, ERROR %0d, CORE_RESET %0d, WITHDRAWN %0d", $time,
             same_cycle_races[0], same_cycle_races[1], same_cycle_races[2], same_cycle_races[3]);
  endtask

  // core resets of 1, 2 and 3 cycles while a start waits for the store
  task automatic test_core_reset_pending();
    int arms_before;
    logic [15:0] map;
    $display("%t: short core resets with a start pending", $time);
    for (int trial = 0; trial < 18; trial++) begin
      int width;
      width = 1 + trial % 3;
      store_hold = 1'b1;
      #20;
      map = $urandom();
      apb_write(MapAddress, {16'h0, map});
      apb_write(CtrlAddress, 32'h1);
      expect_read(StatusAddress, Pending, Pending, "pending before the core reset");
      #($urandom_range(10000) / 1000.0);
      arms_before = arm_count;
      core_reset(width);
      store_hold = 1'b0;
      expect_within_eight(StatusAddress, Pending | CoreReset | Withdrawn, CoreReset | Withdrawn,
                          $sformatf("%0d-cycle core reset withdraws the start", width));
      expect_no_arm(arms_before, 300, "withdrawn start");
      expect_read(StatusAddress, Pending | CoreReady | CoreReset | Withdrawn, CoreReady | CoreReset | Withdrawn,
                  "core ready after the reset");
      apb_write(StatusAddress, Sticky);
      map = $urandom();
      apb_write(MapAddress, {16'h0, map});
      apb_write(CtrlAddress, 32'h1);
      expect_arm(arms_before, 300, "start after the core reset");
      finish_sounding();
      apb_write(StatusAddress, Sticky);
    end

    // core resets swept across a start with the store free
    for (int trial = 0; trial < 40; trial++) begin
      int arms_at_reset;
      logic [31:0] value;
      map = $urandom();
      apb_write(MapAddress, {16'h0, map});
      arms_before = arm_count;
      sounding_hold = 1'b1;
      apb_write(CtrlAddress, 32'h1);
      #(trial * 1.37);
      core_reset(1 + trial % 3);
      arms_at_reset = arm_count;
      sounding_hold = 1'b0;
      #300;
      apb_read(StatusAddress, value);
      checks++;
      if (arm_count != arms_at_reset) begin
        fail("arm after a core reset that met the start");
      end
      if ((value & (Pending | CoreReset)) != CoreReset) begin
        fail($sformatf("STATUS 0x%08h after a core reset that met the start", value));
      end
      if (((value & Withdrawn) == 0) && (arms_at_reset == arms_before)) begin
        fail("start neither armed nor withdrawn");
      end
      settle();
      arms_before = arm_count;
      apb_write(CtrlAddress, 32'h1);
      expect_arm(arms_before, 300, "start after the swept core reset");
      finish_sounding();
      apb_write(StatusAddress, Sticky);
    end
  endtask

  // a second core reset while the flag handshake of the first is still open, and a long reset
  task automatic test_core_reset_repeated();
    int          arms_before;
    int          hits;
    logic [31:0] value;
    $display("%t: core reset during the flag handshake of another", $time);
    hits = 0;
    for (int trial = 0; trial < 40; trial++) begin
      store_hold = 1'b1;
      arms_before = arm_count;
      core_reset(1 + trial % 3);
      wait (dut.reset_flag_ack === 1'b1);
      #($urandom_range(20000) / 1000.0);
      apb_write(CtrlAddress, 32'h1);
      #($urandom_range(4000) / 1000.0);
      if ((dut.reset_flag_ack === 1'b1) && (dut.start_pending === 1'b1)) begin
        hits++;
      end
      core_reset(1 + trial % 2);
      store_hold = 1'b0;
      #400;
      apb_read(StatusAddress, value);
      checks++;
      if ((value & (Pending | CoreReset | Withdrawn | CoreReady)) != (CoreReset | Withdrawn | CoreReady)) begin
        fail($sformatf("STATUS 0x%08h after a start between two close core resets", value));
      end
      if (arm_count != arms_before) begin
        fail("a start written before a core reset was armed");
      end
      apb_write(StatusAddress, Sticky);
      apb_write(CtrlAddress, 32'h1);
      expect_arm(arms_before, 300, "start after two close core resets");
      finish_sounding();
      apb_write(StatusAddress, Sticky);
    end
    checks++;
    if (hits == 0) begin
      fail("no core reset met an open flag handshake with a start pending");
    end
    $display("%t: %0d of 40 second resets met the open flag handshake with a start pending", $time, hits);

    // a long reset shows while it lasts, and a start written during it is taken once the core is ready
    arms_before = arm_count;
    store_hold = 1'b0;
    fork
      core_reset(300);
      begin
        #60;
        expect_read(StatusAddress, CoreReset | CoreReady | Armed | StoreFree, CoreReset, "during a long core reset");
        apb_write(CtrlAddress, 32'h1);
        expect_read(StatusAddress, Pending | Withdrawn, Pending, "start written during a long core reset");
      end
    join
    expect_arm(arms_before, 600, "start written during a long core reset");
    #200;
    expect_read(StatusAddress, Pending | CoreReset | Withdrawn | CoreReady, CoreReset | CoreReady,
                "start taken after a long core reset");
    finish_sounding();
    apb_write(StatusAddress, Sticky);
    arms_before = arm_count;
    apb_write(CtrlAddress, 32'h1);
    expect_arm(arms_before, 300, "start after a long core reset");
    finish_sounding();
    apb_write(StatusAddress, Sticky);
  endtask

  // core reset during a sounding
  task automatic test_core_reset_sounding();
    int arms_before;
    $display("%t: core reset during a sounding", $time);
    for (int trial = 0; trial < 12; trial++) begin
      int width;
      case (trial % 4)
        0: width = 1;
        1: width = 2;
        2: width = 3;
        default: width = 60;
      endcase
      arms_before = arm_count;
      apb_write(CtrlAddress, 32'h1);
      expect_arm(arms_before, 200, "sounding before the reset");
      finish_sounding();
      abort_next = 1'b1;
      abort_code_next = 2'd2;
      apb_write(CtrlAddress, 32'h1);
      expect_arm(arms_before + 1, 200, "aborted sounding before the reset");
      finish_sounding();
      abort_next = 1'b0;
      expect_within_eight(StatusAddress, Done | Error, Done | Error, "events ahead of the reset");
      apb_write(StatusAddress, Sticky);
      sounding_hold = 1'b1;
      apb_write(CtrlAddress, 32'h1);
      expect_arm(arms_before + 2, 200, "sounding cut by the reset");
      expect_within_eight(StatusAddress, Armed, Armed, "armed before the reset");
      #($urandom_range(10000) / 1000.0);
      core_reset(width);
      sounding_hold = 1'b0;
      expect_within_eight(StatusAddress, CoreReset | Done | Error | Withdrawn | Armed | Pending, CoreReset,
                          $sformatf("%0d-cycle core reset during a sounding", width));
      #200;
      expect_read(StatusAddress, 32'hffff_ffff, StoreFree | CoreReady | CoreReset | 32'h2000,
                  "no DONE or ERROR after the reset, code kept");
      apb_write(StatusAddress, Sticky);
      arms_before = arm_count;
      apb_write(CtrlAddress, 32'h1);
      expect_arm(arms_before, 300, "start after a reset during a sounding");
      finish_sounding();
      expect_read(StatusAddress, Done, Done, "later sounding sets DONE");
      apb_write(StatusAddress, Sticky);
    end
  endtask

  // apb reset with a start pending, and during a sounding
  task automatic test_apb_reset();
    int arms_before;
    logic [7:0] user_before;
    logic [7:0] nc_before;
    $display("%t: apb reset with a start pending and during a sounding", $time);
    for (int trial = 0; trial < 6; trial++) begin
      store_hold = 1'b1;
      #20;
      apb_write(MapAddress, 32'h0000_5a5a);
      apb_write(CtrlAddress, 32'h1);
      arms_before = arm_count;
      apb_reset(1 + trial % 3);

      // first access in the first cycle after the reset ends
      expect_read(StatusAddress, 32'hffff_ffff, CoreReady, "STATUS in the first cycle after an apb reset");
      expect_read(MapAddress, 32'hffff_ffff, 32'h0, "MAP after an apb reset");
      store_hold = 1'b0;
      expect_no_arm(arms_before, 400, "start withdrawn by the apb reset");
      expect_read(StatusAddress, 32'hffff_ffff, StoreFree | CoreReady, "no start after an apb reset");
      apb_write(CtrlAddress, 32'h1);
      expect_arm(arms_before, 300, "start after an apb reset, MAP at its reset value");
      finish_sounding();
      apb_write(StatusAddress, Sticky);
    end

    // the start in the very first cycle after the reset
    apb_write(MapAddress, 32'h0000_3c3c);
    apb_reset(2);
    arms_before = arm_count;
    apb_write(MapAddress, 32'h0000_7777);
    apb_write(CtrlAddress, 32'h1);
    expect_arm(arms_before, 300, "start written right after an apb reset");
    finish_sounding();
    apb_write(StatusAddress, Sticky);

    // apb resets swept across a start with the store free: either outcome, then a clean start
    for (int trial = 0; trial < 30; trial++) begin
      logic [15:0] map;
      map = $urandom();
      apb_write(MapAddress, {16'h0, map});
      sounding_hold = 1'b1;
      arms_before = arm_count;
      apb_write(CtrlAddress, 32'h1);
      #(trial * 1.13);
      apb_reset(1 + trial % 2);
      #200;
      checks++;
      if (arm_count > arms_before + 1) begin
        fail("more than one arm for one start across an apb reset");
      end
      sounding_hold = 1'b0;
      finish_sounding();
      arms_before = arm_count;
      apb_write(CtrlAddress, 32'h1);
      expect_arm(arms_before, 300, "start after a swept apb reset");
      finish_sounding();
      apb_write(StatusAddress, Sticky);
    end

    // apb reset during a sounding: the sounding completes
    for (int trial = 0; trial < 4; trial++) begin
      apb_write(MapAddress, 32'h0000_9d63);
      sounding_hold = 1'b1;
      arms_before = arm_count;
      apb_write(CtrlAddress, 32'h1);
      expect_arm(arms_before, 200, "sounding before the apb reset");
      user_before = map_user;
      nc_before = map_nc;
      apb_reset(1 + trial);
      expect_read(StatusAddress, 32'hffff_ffff, Armed | CoreReady, "sounding still armed after the apb reset");
      #200;
      checks++;
      if ((armed !== 1'b1) || (map_user !== user_before) || (map_nc !== nc_before) || (arm_count != arms_before + 1)) begin
        fail("apb reset disturbed the running sounding");
      end
      sounding_hold = 1'b0;
      wait (model_done === 1'b1);
      expect_within_eight(StatusAddress, Done | Armed | EngineBusy, Done, "sounding completed after the apb reset");
      #50;
      apb_write(StatusAddress, Sticky);
    end

    // events in the first clk cycles after an apb reset, before the core side has seen it end
    for (int trial = 0; trial < 8; trial++) begin
      apb_reset(1 + trial % 3);
      repeat (trial % 4) @(posedge clk);
      if (trial % 2 == 0) begin
        pulse_done();
        expect_within_eight(StatusAddress, Done | Error | 32'h3000, Done, "DONE just after an apb reset");
      end else begin
        pulse_abort(2'd1);
        expect_within_eight(StatusAddress, Done | Error | 32'h3000, Error | 32'h1000, "ERROR just after an apb reset");
      end
      apb_write(StatusAddress, Sticky);
    end
  endtask

  // DROPPED is one count, never a mixture, while it changes every cycle
  task automatic test_dropped();
    logic [31:0] value;
    logic [15:0] previous;
    int          captures_before;
    $display("%t: DROPPED while the count changes every cycle", $time);
    captures_before = dropped_captures;
    dropped_mode = 2;
    #100;
    for (int count = 0; count < 300; count++) begin
      apb_read(DroppedAddress, value);
      checks++;
      if ((value[31:16] !== 16'h0) || (value[15:8] !== ~value[7:0])) begin
        fail($sformatf("DROPPED 0x%08h is a mixture of two counts", value));
      end else if (((drop_index - value[15:8]) & 8'hff) > 8'd100) begin
        fail($sformatf("DROPPED 0x%08h is older than 100 cycles (now %02h)", value, drop_index));
      end
    end
    dropped_mode = 1;
    #100;
    previous = '0;
    for (int count = 0; count < 300; count++) begin
      apb_read(DroppedAddress, value);
      checks++;
      if (((drop_counter - value[15:0]) & 16'hffff) > 16'd100) begin
        fail($sformatf("DROPPED 0x%08h is not a recent count (now %04h)", value, drop_counter));
      end
      if ((count > 0) && (value[15:0] - previous > 16'h8000)) begin
        fail($sformatf("DROPPED went back from %04h to %04h", previous, value[15:0]));
      end
      previous = value[15:0];
    end

    // core resets in mid count: the count from after the reset within eight pclk cycles
    for (int trial = 0; trial < 16; trial++) begin
      #($urandom_range(10000) / 1000.0);
      core_reset(1 + trial % 4);
      repeat (7) @(posedge pclk);
      apb_read(DroppedAddress, value);
      checks++;
      if (value[15:0] > drop_counter) begin
        fail($sformatf("DROPPED 0x%08h eight pclk cycles after a core reset (now %04h)", value, drop_counter));
      end
      settle();
    end

    // a new count reaches DROPPED within eight pclk cycles
    dropped_mode = 0;
    for (int trial = 0; trial < 24; trial++) begin
      logic [15:0] count;
      count = $urandom();
      #($urandom_range(10000) / 1000.0);
      @(posedge clk);
      #0.1;
      dropped_fixed = count;
      @(posedge clk);
      expect_within_eight(DroppedAddress, 32'hffff_ffff, {16'h0, count}, "new count within eight pclk cycles");
    end

    // edges from a new count to DROPPED, alone and after a core reset
    for (int trial = 0; trial < 80; trial++) begin
      logic [15:0] count;
      int          edges;
      count = $urandom();
      if (count == dut.dropped_register) begin
        count = ~count;
      end
      #($urandom_range(10000) / 1000.0);
      if (trial % 2 == 1) begin
        core_reset(1 + trial % 3);
      end else begin
        @(posedge clk);
        #0.1;
      end
      dropped_fixed = count;
      @(posedge clk);
      edges = 0;
      while ((dut.dropped_register !== count) && (edges < 20)) begin
        @(posedge pclk);
        edges++;
      end
      checks++;
      if (edges > 7) begin
        fail($sformatf("new count reached DROPPED after %0d pclk edges", edges));
      end
      if (trial % 2 == 1) begin
        dropped_latency_reset = (edges > dropped_latency_reset) ? edges : dropped_latency_reset;
        settle();
      end else begin
        dropped_latency = (edges > dropped_latency) ? edges : dropped_latency;
      end
    end
    $display("%t: DROPPED follows a new count within %0d pclk edges, %0d after a core reset", $time,
             dropped_latency, dropped_latency_reset);

    checks++;
    if (dropped_captures == captures_before) begin
      fail("DROPPED was never captured");
    end
  endtask

  // status levels and events within eight pclk cycles
  task automatic test_latency();
    $display("%t: status within eight pclk cycles", $time);
    for (int trial = 0; trial < 12; trial++) begin
      #($urandom_range(10000) / 1000.0);
      store_hold = 1'b1;
      @(posedge clk);
      @(posedge clk);
      expect_within_eight(StatusAddress, StoreFree, 32'h0, "store busy");
      store_hold = 1'b0;
      @(posedge clk);
      @(posedge clk);
      expect_within_eight(StatusAddress, StoreFree, StoreFree, "store free");
      #($urandom_range(10000) / 1000.0);
      pulse_done();
      expect_within_eight(StatusAddress, Done, Done, "DONE");
      pulse_abort(2'd1);
      expect_within_eight(StatusAddress, Error | ErrorCode, Error | 32'h1000, "ERROR");
      apb_write(StatusAddress, Sticky);
    end
  endtask

  // accesses in the first cycle after a core reset ends
  task automatic test_first_cycle_after_core_reset();
    int arms_before;
    logic [31:0] value;
    $display("%t: first cycle after a core reset", $time);
    for (int trial = 0; trial < 6; trial++) begin
      apb_write(MapAddress, 32'h0000_2468);
      @(posedge pclk);
      #($urandom_range(9000) / 1000.0);
      core_reset(1 + trial);
      arms_before = arm_count;
      @(posedge pclk);
      apb_write(CtrlAddress, 32'h1);
      #400;
      apb_read(StatusAddress, value);
      checks++;
      if ((value & (Pending | CoreReset)) != CoreReset) begin
        fail($sformatf("STATUS 0x%08h after a start in the first cycle after a core reset", value));
      end
      if ((arm_count == arms_before) == ((value & Withdrawn) == 0)) begin
        fail("a start right after a core reset was neither armed nor withdrawn, or both");
      end
      finish_sounding();
      apb_write(StatusAddress, Sticky);

      // the core takes a new count and a level in its first cycle
      dropped_mode = 0;
      dropped_fixed = 16'h0bad + trial;
      core_reset(2);
      expect_within_eight(DroppedAddress, 32'hffff, 32'h0bad + trial, "count from the first cycle after a core reset");
      settle();
    end
  endtask

  // random traffic and resets, then a start that must arm
  task automatic test_random();
    int arms_before;
    logic [31:0] value;
    $display("%t: random traffic", $time);
    for (int step = 0; step < 300; step++) begin
      case ($urandom_range(11))
        0: apb_write(MapAddress, $urandom());
        1, 2: apb_write(CtrlAddress, 32'h1);
        3: apb_read(StatusAddress, value);
        4: apb_write(StatusAddress, $urandom());
        5: store_hold = $urandom_range(1);
        6: sounding_hold = $urandom_range(1);
        7: fork
             core_reset($urandom_range(6, 1));
             apb_read(StatusAddress, value);
           join
        8: apb_reset($urandom_range(3, 1));
        9: begin
             abort_next = $urandom_range(1);
             abort_code_next = $urandom_range(3, 1);
           end
        10: dropped_mode = $urandom_range(2);
        default: #($urandom_range(60000) / 1000.0);
      endcase
    end
    store_hold = 1'b0;
    sounding_hold = 1'b0;
    abort_next = 1'b0;
    finish_sounding();
    #300;
    wait_status(Pending | CoreReady, CoreReady, 40, "idle after random traffic");
    arms_before = arm_count;
    apb_write(CtrlAddress, 32'h1);
    expect_arm(arms_before, 300, "start after random traffic");
    finish_sounding();
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 0);

    // power-up with both resets
    repeat (4) @(posedge pclk);
    monitors_on = 1'b1;
    fork
      begin
        @(posedge clk);
        #0.1;
        core_rst_n = 1'b1;
      end
      begin
        @(posedge pclk);
        #0.2;
        apb_rst_n = 1'b1;
      end
    join
    expect_read(MapAddress, 32'hffff_ffff, 32'h0, "MAP at power-up");
    wait_status(32'hffff_ffff, StoreFree | CoreReady | CoreReset, 20, "STATUS after power-up");
    expect_read(DroppedAddress, 32'hffff_ffff, 32'h0, "DROPPED at power-up");
    expect_read(CtrlAddress, 32'hffff_ffff, 32'h0, "CTRL at power-up");
    apb_write(StatusAddress, CoreReset);
    expect_read(StatusAddress, 32'hffff_ffff, StoreFree | CoreReady, "CORE_RESET cleared");

    test_register_access();
    test_start_and_arm();
    test_pending();
    test_latency();
    test_clear_races();
    test_core_reset_pending();
    test_core_reset_repeated();
    test_core_reset_sounding();
    test_apb_reset();
    test_dropped();
    test_first_cycle_after_core_reset();
    test_random();

    if (errors == 0) begin
      $display("PASS: %0d checks, %0d arms", checks, arm_count);
    end else begin
      $display("FAIL: %0d errors in %0d checks", errors, checks);
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL: time-out");
    $finish;
  end

endmodule
