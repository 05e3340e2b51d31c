module givens_regfile #(
  parameter int ENTRIES = 48
) (
  input  logic        clk,
  input  logic        test_enable,
  input  logic [5:0]  read_addr [4],
  output logic [35:0] read_data [4],
  input  logic        write_enable [2],
  input  logic [5:0]  write_addr [2],
  input  logic [35:0] write_data [2]
);

  localparam int SLOT_ENTRIES = 8;
  localparam int SLOTS = (ENTRIES + SLOT_ENTRIES - 1) / SLOT_ENTRIES;

  // entries, each behind its own clock gate
  logic [35:0] entry_data [SLOTS*SLOT_ENTRIES];

  for (genvar e = 0; e < SLOTS * SLOT_ENTRIES; e++) begin : g_entry
    if (e < ENTRIES) begin : g_used
      logic        hit_0;
      logic        hit_1;
      logic        entry_clk;
      logic [35:0] stored;

      assign hit_0 = write_enable[0] && write_addr[0] == 6'(e);
      assign hit_1 = write_enable[1] && write_addr[1] == 6'(e);

      clock_gate u_gate (
        .clk         (clk),
        .enable      (hit_0 | hit_1),
        .test_enable (test_enable),
        .gated_clk   (entry_clk)
      );

      // port 1 wins when both ports write the entry
      always_ff @(posedge entry_clk) begin
        stored <= hit_1 ? write_data[1] : write_data[0];
      end

      assign entry_data[e] = stored;
    end else begin : g_unused
      assign entry_data[e] = '0;
    end
  end

  // read ports
  for (genvar p = 0; p < 4; p++) begin : g_read
    logic [SLOT_ENTRIES-1:0] offset_select;
    logic [SLOTS-1:0]        slot_select;
    logic [35:0]             slot_data [SLOTS];
    logic [35:0]             stored_data;
    logic                    bypass_0;
    logic                    bypass_1;

    // decoded address, one-hot within a slot and across slots
    for (genvar k = 0; k < SLOT_ENTRIES; k++) begin : g_offset
      assign offset_select[k] = read_addr[p][2:0] == 3'(k);
    end

    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
      assign slot_select[s] = read_addr[p][5:3] == 3'(s);
    end

    // first level, one entry of each slot
    for (genvar s = 0; s < SLOTS; s++) begin : g_slot_data
      always_comb begin
        slot_data[s] = '0;
        for (int k = 0; k < SLOT_ENTRIES; k++) begin
          slot_data[s] = slot_data[s] | ({36{offset_select[k]}} & entry_data[SLOT_ENTRIES*s+k]);
        end
      end
    end

    // second level, one slot
    always_comb begin
      stored_data = '0;
      for (int s = 0; s < SLOTS; s++) begin
        stored_data = stored_data | ({36{slot_select[s]}} & slot_data[s]);
      end
    end

    // bypass compare runs beside the entry select
    assign bypass_0 = write_enable[0] && read_addr[p] == write_addr[0];
    assign bypass_1 = write_enable[1] && read_addr[p] == write_addr[1];

    always_comb begin
      if (bypass_1) begin
        read_data[p] = write_data[1];
      end else if (bypass_0) begin
        read_data[p] = write_data[0];
      end else begin
        read_data[p] = stored_data;
      end
    end
  end

endmodule
