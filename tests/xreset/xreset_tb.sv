`timescale 1ns/1ps

module xreset_tb;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic [95:0]  snd_tdata = '0;
  logic         snd_tvalid = 1'b0;
  logic         snd_tlast = 1'b0;
  logic [2:0]   snd_tuser = '0;
  logic         snd_tready;
  logic [511:0] ft_in_data = '0;
  logic         ft_in_valid = 1'b0;
  logic [511:0] ft_out_data;
  logic         ft_out_valid;
  logic [63:0]  fb_tdata;
  logic         fb_tvalid;
  logic         fb_tlast;
  logic         fb_tready = 1'b1;
  logic [11:0]  apb_paddr = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  tomball_snd dut (.*);

  always #0.5 clk = ~clk;
  always #5.3 pclk = ~pclk;

  int unknown_cycles = 0;
  int checked_cycles = 0;
  bit checking = 1'b0;

  // $isunknown of a concatenation returns 1 in Icarus 13 even for known bits, so the checks reduce with XOR
  always @(posedge clk) begin
    if (checking) begin
      checked_cycles++;
      if ((^{snd_tready, ft_out_valid, fb_tvalid, fb_tlast, scan_out}) === 1'bx) begin
        unknown_cycles++;
        if (unknown_cycles <= 5)
          $display("unknown core output at %0t: snd_tready=%b ft_out_valid=%b fb_tvalid=%b fb_tlast=%b scan_out=%b",
                   $time, snd_tready, ft_out_valid, fb_tvalid, fb_tlast, scan_out);
      end
    end
  end

  always @(posedge pclk) begin
    if (checking) begin
      if ((^{apb_pready, apb_pslverr, apb_prdata}) === 1'bx) begin
        unknown_cycles++;
        if (unknown_cycles <= 5)
          $display("unknown apb output at %0t: apb_pready=%b apb_pslverr=%b apb_prdata=%h",
                   $time, apb_pready, apb_pslverr, apb_prdata);
      end
    end
  end

  initial begin
    // both resets held over several pclk periods, released apart
    repeat (8) @(posedge pclk);
    checking = 1'b1;
    repeat (4) @(posedge pclk);
    rst_n = 1'b1;
    repeat (3) @(posedge pclk);
    presetn = 1'b1;
    repeat (200) @(posedge pclk);
    if (checked_cycles == 0 || unknown_cycles != 0) begin
      $display("XRESET FAIL: %0d unknown samples over %0d core cycles", unknown_cycles, checked_cycles);
      $finish;
    end
    $display("XRESET PASS: %0d core cycles checked, no control output unknown", checked_cycles);
    $finish;
  end

endmodule
