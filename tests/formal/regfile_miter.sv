module regfile_miter (
  input logic             clk,
  input logic [3:0][5:0]  read_addr_next,
  input logic [1:0]       write_enable_next,
  input logic [1:0][5:0]  write_addr_next,
  input logic [1:0][35:0] write_data_next
);

  localparam int ENTRIES = 48;
  localparam int MUTATED = 42;

  logic first;

  formal_clock u_clock (
    .clk   (clk),
    .first (first)
  );

  // every driver of the register file is a rising-edge flop
  logic [5:0]  read_addr [4];
  logic        write_enable [2];
  logic [5:0]  write_addr [2];
  logic [35:0] write_data [2];

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      read_addr[p] <= read_addr_next[p];
    end
    for (int p = 0; p < 2; p++) begin
      write_enable[p] <= write_enable_next[p];
      write_addr[p] <= write_addr_next[p];
      write_data[p] <= write_data_next[p];
    end
  end

  // functional mode
  logic test_enable;

  assign test_enable = 1'b0;

  // original and mutant
  logic [35:0] gold_data [4];
  logic [35:0] gate_data [4];

  givens_regfile #(
    .ENTRIES (ENTRIES)
  ) gold (
    .clk          (clk),
    .test_enable  (test_enable),
    .read_addr    (read_addr),
    .read_data    (gold_data),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_data   (write_data)
  );

  givens_regfile_mutant #(
    .ENTRIES (ENTRIES)
  ) gate (
    .clk          (clk),
    .test_enable  (test_enable),
    .read_addr    (read_addr),
    .read_data    (gate_data),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_data   (write_data)
  );

  // read data as the rising edge samples it
  always_comb begin
    if (!clk) begin
      for (int p = 0; p < 4; p++) begin
        assert (gold_data[p] == gate_data[p]);
      end
    end
  end

  // entries, from one power-up state
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic same;

    assign same = gold.g_entry[e].g_used.stored == gate.g_entry[e].g_used.stored;

    // the mutated entry runs half a cycle ahead in the low phase
    always_comb begin
      if (first) begin
        assume (same);
      end else if (e != MUTATED || clk) begin
        assert (same);
      end
    end
  end

endmodule
