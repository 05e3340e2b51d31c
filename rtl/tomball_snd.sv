module tomball_snd #(
  parameter int USER_TONES = 6
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [95:0]  snd_tdata,
  input  logic         snd_tvalid,
  input  logic         snd_tlast,
  input  logic [2:0]   snd_tuser,
  output logic         snd_tready,

  input  logic [511:0] ft_in_data,
  input  logic         ft_in_valid,
  output logic [511:0] ft_out_data,
  output logic         ft_out_valid,

  output logic [63:0]  fb_tdata,
  output logic         fb_tvalid,
  output logic         fb_tlast,
  input  logic         fb_tready,

  input  logic         pclk,
  input  logic         presetn,
  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic core_reset_early_n;
  logic core_rst_n;
  logic apb_rst_n;
  logic core_ready;

  // resets
  reset_sync u_core_reset_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .reset_out_n (core_reset_early_n)
  );

  reset_sync u_apb_reset_sync (
    .clk         (pclk),
    .reset_in_n  (presetn),
    .reset_out_n (apb_rst_n)
  );

  // The units take the core reset one register after the synchronizer, so that the output
  // valids can see it a cycle ahead and are low in its first cycle. snd_tready has a register
  // of its own that equals the units' reset, to keep the port off the reset tree.
  always_ff @(posedge clk) begin
    core_rst_n <= core_reset_early_n;
  end

  // one register gives snd_tready and the accept window of every core port
  always_ff @(posedge clk) begin
    core_ready <= core_reset_early_n;
  end

  assign snd_tready = core_ready;

  // scan chains are stitched after placement
  assign scan_out = '0;

  // feedthrough
  feedthrough_pipe u_feedthrough (
    .clk         (clk),
    .rst_next_n  (core_reset_early_n),
    .test_enable (scan_en),
    .accept      (core_ready),
    .in_data     (ft_in_data),
    .in_valid    (ft_in_valid),
    .out_data    (ft_out_data),
    .out_valid   (ft_out_valid)
  );

  // ingest and store
  logic         arm;
  logic         armed;
  logic         store_full;
  logic         store_free;
  logic         store_released;
  logic         accumulate_idle;
  logic         kept_valid;
  logic [7:0]   kept_tone;
  logic [2:0]   kept_symbol;
  logic [95:0]  kept_data;
  logic         abort;
  logic [1:0]   abort_code;
  logic [15:0]  dropped_count;

  sounding_ingest u_ingest (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .tdata           (snd_tdata),
    .tvalid          (snd_tvalid),
    .tlast           (snd_tlast),
    .tuser           (snd_tuser),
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

  logic         load_read;
  logic [1:0]   load_pair;
  logic [7:0]   load_tone;
  logic [255:0] load_data;

  channel_store u_store (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_enable     (scan_en),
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

  // engine
  logic [7:0]  map_user;
  logic [7:0]  map_nc;
  logic        credit_available;
  logic        credit_take;
  logic        word_valid;
  logic [63:0] word_data;
  logic        word_last;
  logic        sounding_done;
  logic        engine_busy;

  givens_engine #(
    .USER_TONES (USER_TONES)
  ) u_engine (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_enable      (scan_en),
    .store_full       (store_full),
    .pair_user        (map_user),
    .pair_nc          (map_nc),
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

  // feedback
  feedback_buffer u_feedback (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .rst_next_n       (core_reset_early_n),
    .test_enable      (scan_en),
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

  // registers and crossings
  apb_registers u_registers (
    .pclk          (pclk),
    .apb_rst_n     (apb_rst_n),
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .test_enable   (scan_en),
    .paddr         (apb_paddr),
    .psel          (apb_psel),
    .penable       (apb_penable),
    .pwrite        (apb_pwrite),
    .pwdata        (apb_pwdata),
    .prdata        (apb_prdata),
    .pready        (apb_pready),
    .pslverr       (apb_pslverr),
    .arm           (arm),
    .map_user      (map_user),
    .map_nc        (map_nc),
    .armed         (armed),
    .store_free    (store_free),
    .engine_busy   (engine_busy),
    .sounding_done (sounding_done),
    .abort         (abort),
    .abort_code    (abort_code),
    .dropped_count (dropped_count)
  );

endmodule
