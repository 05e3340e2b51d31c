`timescale 1ns / 1ps

module givens_regfile_tb #(
  parameter int ENTRIES = 48
);

  localparam int CYCLES = 50000;

  logic        clk = 1'b0;
  logic [5:0]  read_addr [4];
  logic [35:0] read_data [4];
  logic        write_enable [2];
  logic [5:0]  write_addr [2];
  logic [35:0] write_data [2];

  always #0.5 clk = ~clk;

  givens_regfile #(
    .ENTRIES (ENTRIES)
  ) dut (
    .clk          (clk),
    .test_enable  (1'b0),
    .read_addr    (read_addr),
    .read_data    (read_data),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_data   (write_data)
  );

  // reference, over the whole address space
  logic [35:0] model_data [64];
  logic        model_written [64];

  int errors = 0;
  int reads_checked = 0;
  int bypass_0_count = 0;
  int bypass_1_count = 0;
  int both_count = 0;

  function automatic logic [35:0] random_data();
    return {4'($urandom), $urandom};
  endfunction

  task automatic check_read(input int cycle, input int port);
    logic [35:0] expected;
    logic        known;

    known = 1'b1;
    if (write_enable[1] && write_addr[1] == read_addr[port]) begin
      expected = write_data[1];
      bypass_1_count++;
      if (write_enable[0] && write_addr[0] == read_addr[port]) begin
        both_count++;
      end
    end else if (write_enable[0] && write_addr[0] == read_addr[port]) begin
      expected = write_data[0];
      bypass_0_count++;
    end else begin
      expected = model_data[read_addr[port]];
      known = model_written[read_addr[port]];
    end

    if (known) begin
      reads_checked++;
      if (read_data[port] !== expected) begin
        errors++;
        if (errors <= 10) begin
          $display("cycle %0d port %0d addr %0d: read %h, expected %h", cycle, port, read_addr[port], read_data[port], expected);
        end
      end
    end
  endtask

  initial begin
    int seed;

    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    for (int e = 0; e < 64; e++) begin
      model_written[e] = 1'b0;
    end
    for (int w = 0; w < 2; w++) begin
      write_enable[w] = 1'b0;
      write_addr[w] = '0;
      write_data[w] = '0;
    end
    for (int p = 0; p < 4; p++) begin
      read_addr[p] = '0;
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);

      // writes, often both ports on one entry
      for (int w = 0; w < 2; w++) begin
        write_enable[w] = $urandom_range(99) < 60;
        write_addr[w] = 6'($urandom_range(ENTRIES - 1));
        write_data[w] = random_data();
      end
      if ($urandom_range(99) < 15) begin
        write_addr[1] = write_addr[0];
      end

      // reads, often on a written entry
      for (int p = 0; p < 4; p++) begin
        case ($urandom_range(3))
          0: read_addr[p] = write_addr[0];
          1: read_addr[p] = write_addr[1];
          default: read_addr[p] = 6'($urandom_range(ENTRIES - 1));
        endcase
      end

      #0.2;
      for (int p = 0; p < 4; p++) begin
        check_read(cycle, p);
      end

      // the next rising edge writes, port 1 last
      for (int w = 0; w < 2; w++) begin
        if (write_enable[w]) begin
          model_data[write_addr[w]] = write_data[w];
          model_written[write_addr[w]] = 1'b1;
        end
      end
    end

    if (errors == 0 && bypass_0_count > 1000 && bypass_1_count > 1000 && both_count > 100) begin
      $display("PASS givens_regfile, %0d entries: %0d reads, %0d through port 0 bypass, %0d through port 1 bypass, %0d with both", ENTRIES, reads_checked, bypass_0_count, bypass_1_count, both_count);
    end else begin
      $fatal(1, "FAIL givens_regfile: %0d errors in %0d reads, bypass counts %0d %0d %0d", errors, reads_checked, bypass_0_count, bypass_1_count, both_count);
    end
    $finish;
  end

endmodule
