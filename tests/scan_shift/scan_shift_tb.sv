`timescale 1ns/1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam int CHAINS = 16;
  localparam int EXTRA = 200;
  localparam int CYCLES = LONGEST + EXTRA;

  function automatic int length(int chain);
    return LENGTHS[chain * 32 +: 32];
  endfunction

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  // shift mode: both clocks at 10 ns, resets inactive, functional inputs low
  always #5 begin
    clk = ~clk;
    pclk = ~pclk;
  end

  tomball_snd dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .pclk         (pclk),
    .presetn      (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .snd_tdata    ('0),
    .snd_tuser    ('0),
    .snd_tvalid   (1'b0),
    .snd_tlast    (1'b0),
    .snd_tready   (),
    .ft_in_data   ('0),
    .ft_in_valid  (1'b0),
    .ft_out_data  (),
    .ft_out_valid (),
    .fb_tdata     (),
    .fb_tvalid    (),
    .fb_tlast     (),
    .fb_tready    (1'b0),
    .apb_paddr    ('0),
    .apb_psel     (1'b0),
    .apb_penable  (1'b0),
    .apb_pwrite   (1'b0),
    .apb_pwdata   ('0),
    .apb_prdata   (),
    .apb_pready   (),
    .apb_pslverr  ()
  );

  // one PRBS15 for every chain, each starting 2000 steps after the one before, so that no
  // chain's input is a short shift of another's
  logic [14:0] prbs [CHAINS];
  logic [14:0] start = 15'h1;
  logic sent [CHAINS][CYCLES];
  logic seen [CHAINS][CYCLES];

  function automatic logic [14:0] step(logic [14:0] state);
    return {state[13:0], state[14] ^ state[13]};
  endfunction

  function automatic logic expected(int chain, int edges);
    return sent[chain][edges - length(chain)] ^ length(chain) % 2;
  endfunction

  // the delay after which a chain's output follows its input instead, or 0 for none
  function automatic int delay(int chain, bit inverted);
    int edges;
    for (int shift = 1; shift < CYCLES - EXTRA / 2; shift++) begin
      for (edges = CYCLES - EXTRA / 2; edges < CYCLES; edges++)
        if (seen[chain][edges] !== (sent[chain][edges - shift] ^ inverted)) break;
      if (edges == CYCLES) return shift;
    end
    return 0;
  endfunction

  int failed_chains = 0;
  int flops = 0;
  int misses;
  int first;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      prbs[chain] = start;
      repeat (2000) start = step(start);
      sent[chain][0] = prbs[chain][14];
      scan_in[chain] = sent[chain][0];
    end

    // inputs change at the falling edge, away from every flop's clock
    for (int edges = 1; edges < CYCLES; edges++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][edges] = scan_out[chain];
        prbs[chain] = step(prbs[chain]);
        sent[chain][edges] = prbs[chain][14];
        scan_in[chain] = sent[chain][edges];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      misses = 0;
      first = 0;
      flops += length(chain);
      for (int edges = length(chain); edges < CYCLES; edges++) begin
        if (seen[chain][edges] !== expected(chain, edges)) begin
          if (misses == 0) first = edges;
          misses++;
        end
      end
      if (misses > 0) begin
        failed_chains++;
        $display("chain %0d (%0d flops): %0d of %0d bits wrong from cycle %0d (scan_out %b, expected %b)",
                 chain, length(chain), misses, CYCLES - length(chain), first, seen[chain][first],
                 expected(chain, first));
        if (delay(chain, 1'b0) > 0)
          $display("chain %0d shifts out after %0d cycles, not inverted", chain, delay(chain, 1'b0));
        else if (delay(chain, 1'b1) > 0)
          $display("chain %0d shifts out after %0d cycles, inverted", chain, delay(chain, 1'b1));
        else
          $display("chain %0d follows no delay of its input", chain);
      end else begin
        $display("chain %0d: %0d flops, %0d bits out after %0d cycles, %0s", chain, length(chain),
                 CYCLES - length(chain), length(chain), length(chain) % 2 ? "inverted" : "not inverted");
      end
    end

    if (failed_chains == 0)
      $display("SCAN PASS: %0d chains, %0d flops", CHAINS, flops);
    else
      $display("SCAN FAIL: %0d of %0d chains wrong", failed_chains, CHAINS);
    $finish;
  end

endmodule
