// Scan shift testbench

`timescale 1ns/1ps

module dpd_scan_tb;

  import dpd_scan_chains::*;

  localparam int EXTRA_SHIFTS = 128;

  logic        clk_core = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        cfr_valid = 1'b0;
  logic [15:0] cfr_i = '0;
  logic [15:0] cfr_q = '0;
  logic        dac_valid;
  logic [15:0] dac_i;
  logic [15:0] dac_q;
  logic        dac_blank = 1'b0;
  logic        tap_valid;
  logic [15:0] tap_in_i;
  logic [15:0] tap_in_q;
  logic [15:0] tap_out_i;
  logic [15:0] tap_out_q;
  logic        clk_fab = 1'b0;
  logic        rst_fab_n = 1'b1;
  logic        ahb_hsel = 1'b0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'b010;
  logic [15:0] ahb_haddr = '0;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready = 1'b1;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        scan_en = 1'b1;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  dpd dut (.*);

  // Both clocks at the 10 ns shift period, in phase
  always begin
    #5 clk_core = 1'b1;
    clk_fab = 1'b1;
    #5 clk_core = 1'b0;
    clk_fab = 1'b0;
  end

  function automatic int longest();
    int length = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_LENGTH[chain] > length) length = CHAIN_LENGTH[chain];
    end
    return length;
  endfunction

  localparam int SHIFTS = longest() + EXTRA_SHIFTS;

  bit          pattern [CHAINS][SHIFTS + 1];
  logic [15:0] lfsr [CHAINS];
  int          first_known [CHAINS];
  int          mismatches [CHAINS];
  int          compared [CHAINS];
  int          errors = 0;

  initial begin
    // Draw a pseudo-random pattern for each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 16'hACE1 ^ 16'(chain * 16'h1357);
      first_known[chain] = -1;
      mismatches[chain] = 0;
      compared[chain] = 0;
      for (int shift = 1; shift <= SHIFTS; shift++) begin
        lfsr[chain] = {lfsr[chain][14:0], lfsr[chain][15] ^ lfsr[chain][13] ^ lfsr[chain][12] ^ lfsr[chain][10]};
        pattern[chain][shift] = lfsr[chain][0];
      end
    end

    // Shift, with the bit for edge n applied before it and the output read after it
    $display("scan: %0d chains, %0d shifts at 10 ns", CHAINS, SHIFTS);
    for (int shift = 1; shift <= SHIFTS; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern[chain][shift];
      @(posedge clk_core);
      @(negedge clk_core);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (!$isunknown(scan_out[chain]) && first_known[chain] < 0) first_known[chain] = shift;
        if (shift >= CHAIN_LENGTH[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== (pattern[chain][shift - CHAIN_LENGTH[chain] + 1] ^ CHAIN_INVERT[chain])) begin
            mismatches[chain]++;
          end
        end
      end
      if (shift % 256 == 0) $display("scan: %0d shifts", shift);
    end

    // Judge each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %0d, length %0d, output known from shift %0d, %0d of %0d bits wrong",
               chain, CHAIN_LENGTH[chain], first_known[chain], mismatches[chain], compared[chain]);
      if (first_known[chain] != CHAIN_LENGTH[chain] || mismatches[chain] != 0) errors++;
    end
    if (errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $error("SCAN FAIL, %0d chains wrong", errors);
    end
    $finish;
  end

endmodule
