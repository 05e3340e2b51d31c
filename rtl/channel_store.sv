module channel_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         kept_valid,
  input  logic [7:0]   kept_tone,
  input  logic [2:0]   kept_symbol,
  input  logic [95:0]  kept_data,
  output logic         accumulate_idle,
  input  logic         load_read,
  input  logic [1:0]   load_pair,
  input  logic [7:0]   load_tone,
  output logic [255:0] load_data
);

  // negative entries of P4, bit 4 * row + column
  localparam logic [15:0] P4_NEGATIVE = 16'b0001_1000_0100_0010;

  logic         fetch_valid;
  logic [7:0]   fetch_tone;
  logic [2:0]   fetch_symbol;
  logic [95:0]  fetch_sample;
  logic         update_valid;
  logic [7:0]   update_tone;
  logic [7:0]   update_negative;
  logic [95:0]  update_sample;
  logic [255:0] stored_word [4];
  logic [255:0] sum_word [4];
  logic         write_valid;
  logic [7:0]   write_tone;
  logic [255:0] write_word [4];
  logic [255:0] read_word [4];
  logic         load_pending;
  logic [1:0]   load_pair_held;

  logic fetch_clk;
  logic update_clk;
  logic write_clk;
  logic load_clk;

  logic       read_accumulate;
  logic       write_accumulate;
  logic [7:0] fetch_negative;

  // a kept beat reads in its own cycle and writes three cycles later; the write waits for any read
  // in the same cycle
  assign read_accumulate = kept_valid & (kept_symbol != 3'd0);
  assign write_accumulate = write_valid & !kept_valid;
  assign accumulate_idle = !(kept_valid | fetch_valid | update_valid | write_valid);

  // valids
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      update_valid <= 1'b0;
      write_valid <= 1'b0;
      load_pending <= 1'b0;
    end else begin
      fetch_valid <= kept_valid;
      update_valid <= fetch_valid;
      write_valid <= update_valid | (write_valid & kept_valid);
      load_pending <= load_read;
    end
  end

  // fetch stage, the cycle in which the macros return the old sums
  clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (kept_valid),
    .test_enable (test_enable),
    .gated_clk   (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    fetch_tone <= kept_tone;
    fetch_symbol <= kept_symbol;
    fetch_sample <= kept_data;
  end

  // signs of P8 for the eight streams, registered to keep the symbol's fanout off the write path
  for (genvar stream = 0; stream < 8; stream++) begin : g_sign
    assign fetch_negative[stream] = P4_NEGATIVE[4 * (stream % 4) + int'(fetch_symbol[1:0])] ^ ((stream >= 4) & fetch_symbol[2]);
  end

  // update stage, the cycle of the add
  clock_gate u_update_gate (
    .clk         (clk),
    .enable      (fetch_valid),
    .test_enable (test_enable),
    .gated_clk   (update_clk)
  );

  always_ff @(posedge update_clk) begin
    update_tone <= fetch_tone;
    update_negative <= fetch_negative;
    update_sample <= fetch_sample;
  end

  // old sums, zero for symbol 0, which reads nothing
  always_ff @(posedge update_clk) begin
    for (int pair = 0; pair < 4; pair++) begin
      stored_word[pair] <= (fetch_symbol == 3'd0) ? '0 : read_word[pair];
    end
  end

  // new sums; the subtraction adds the inverted sample with a carry-in through bit 0 of a 17-bit add
  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    for (genvar column = 0; column < 2; column++) begin : g_column
      logic negative;

      assign negative = update_negative[2 * pair + column];

      for (genvar row = 0; row < 4; row++) begin : g_row
        for (genvar quadrature = 0; quadrature < 2; quadrature++) begin : g_part
          localparam int FIELD = 32 * (4 * column + row) + 16 * quadrature;
          localparam int SAMPLE = 24 * row + 12 * quadrature;

          logic [15:0] term;
          logic [16:0] sum;

          assign term = {{4{update_sample[SAMPLE + 11]}}, update_sample[SAMPLE +: 12]} ^ {16{negative}};
          assign sum = {stored_word[pair][FIELD +: 16], 1'b1} + {term, negative};
          assign sum_word[pair][FIELD +: 16] = sum[16:1];
        end
      end
    end
  end

  // write stage, held for one cycle while a read takes the macros. A held write never meets a new
  // sum, because the kept beat after two kept beats two idle cycles apart is at least four cycles later.
  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (update_valid),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_tone <= update_tone;
    for (int pair = 0; pair < 4; pair++) begin
      write_word[pair] <= sum_word[pair];
    end
  end

  // macros
  for (genvar pair = 0; pair < 4; pair++) begin : g_macro
    logic       read_load;
    logic       enable;
    logic [7:0] address;

    assign read_load = load_read & (load_pair == 2'(pair));
    assign enable = read_accumulate | write_accumulate | read_load;
    assign address = write_accumulate ? write_tone : (kept_valid ? kept_tone : load_tone);

    sram_256x256 u_sram (
      .clk   (clk),
      .ce    (enable),
      .we    (write_accumulate),
      .addr  (address),
      .wdata (write_word[pair]),
      .rdata (read_word[pair])
    );
  end

  // engine loads
  always_ff @(posedge clk) begin
    if (load_read) begin
      load_pair_held <= load_pair;
    end
  end

  clock_gate u_load_gate (
    .clk         (clk),
    .enable      (load_pending),
    .test_enable (test_enable),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk) begin
    load_data <= read_word[load_pair_held];
  end

endmodule
