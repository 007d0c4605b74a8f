// Scan capture testbench

`timescale 1ns/1ps

module dpd_capture_tb;

  import dpd_capture_setup::*;

  // Clocks of the routed netlist, and of the reference, which is clocked once a pattern
  logic        clk_core = 1'b0;
  logic        clk_fab = 1'b0;
  logic        reference_clk_core = 1'b0;
  logic        reference_clk_fab = 1'b0;

  // Inputs shared by both netlists
  logic        rst_core_n = 1'b1;
  logic        rst_fab_n = 1'b1;
  logic        cfr_valid = 1'b0;
  logic [15:0] cfr_i = '0;
  logic [15:0] cfr_q = '0;
  logic        dac_blank = 1'b0;
  logic        ahb_hsel = 1'b0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'b010;
  logic [15:0] ahb_haddr = '0;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready = 1'b1;
  logic        scan_en = 1'b1;
  logic [7:0]  scan_in = '0;

  wire         dac_valid;
  wire  [15:0] dac_i;
  wire  [15:0] dac_q;
  wire         tap_valid;
  wire  [15:0] tap_in_i;
  wire  [15:0] tap_in_q;
  wire  [15:0] tap_out_i;
  wire  [15:0] tap_out_q;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire  [7:0]  scan_out;

  dpd dut (.*);

  dpd_reference reference (
    .clk_core(reference_clk_core), .rst_core_n, .cfr_valid, .cfr_i, .cfr_q, .dac_valid(), .dac_i(), .dac_q(),
    .dac_blank, .tap_valid(), .tap_in_i(), .tap_in_q(), .tap_out_i(), .tap_out_q(), .clk_fab(reference_clk_fab),
    .rst_fab_n, .ahb_hsel, .ahb_htrans, .ahb_hwrite, .ahb_hsize, .ahb_haddr, .ahb_hwdata, .ahb_hready,
    .ahb_hrdata(), .ahb_hreadyout(), .ahb_hresp(), .scan_en(1'b0), .scan_in(8'h00), .scan_out()
  );

  logic [CHAINS-1:0] scan_stream [(PATTERNS + 1) * SHIFTS];
  bit   [FLOPS-1:0]  state [PATTERNS];
  logic [INPUT_BITS-1:0] input_words [PATTERNS];
  logic [SHIFTS-1:0] unloaded [CHAINS];
  logic [FLOPS-1:0]  loaded;
  logic [FLOPS-1:0]  next_state;
  logic [GATES-1:0]  routed_gates;
  logic [GATES-1:0]  reference_gates;
  logic [63:0]       sram_words [SRAMS];

  `include "dpd_capture_access.svh"

  // One edge on both clocks of the routed netlist at the 10 ns shift period
  task automatic clock_edge();
    #5;
    clk_core = 1'b1;
    clk_fab = 1'b1;
    #5;
    clk_core = 1'b0;
    clk_fab = 1'b0;
  endtask

  // Draw the read word of every SRAM
  task automatic draw_srams();
    for (int sram = 0; sram < SRAMS; sram++) sram_words[sram] = {$urandom(), $urandom()};
  endtask

  initial begin
    $readmemb(SCAN_IN_FILE, scan_stream);
    $readmemb(STATE_FILE, state);
    $readmemb(INPUT_FILE, input_words);
    void'($urandom(SEED));
    $display("capture: %0d patterns, %0d shifts each at 10 ns, %0d flops", PATTERNS, SHIFTS, FLOPS);

    for (int pattern = 0; pattern <= PATTERNS; pattern++) begin
      // Shift the pattern in and the last capture out, reading scan_out before each edge
      scan_en = 1'b1;
      for (int shift = 0; shift < SHIFTS; shift++) begin
        scan_in = scan_stream[pattern * SHIFTS + shift];
        for (int chain = 0; chain < CHAINS; chain++) unloaded[chain][shift] = scan_out[chain];
        clock_edge();
      end
      if (pattern > 0) begin
        for (int chain = 0; chain < CHAINS; chain++) $display("unload %0d %0d %b", pattern - 1, chain, unloaded[chain]);
      end
      if (pattern == PATTERNS) break;

      // Leave shift with the clocks low, set the pattern's inputs and the SRAM words of both netlists
      scan_en = 1'b0;
      set_inputs(input_words[pattern]);
      draw_srams();
      set_srams();
      read_loaded(loaded);
      $display("loaded %0d %b", pattern, loaded);

      // Load the same state into the reference and clock it once
      load_reference(state[pattern]);
      #1;
      read_gates(routed_gates, reference_gates);
      $display("gates %0d %b %b", pattern, routed_gates, reference_gates);
      reference_clk_core = 1'b1;
      reference_clk_fab = 1'b1;
      #1;
      read_reference(next_state);
      $display("reference %0d %b", pattern, next_state);
      reference_clk_core = 1'b0;
      reference_clk_fab = 1'b0;

      // Capture edge on both clocks of the routed netlist, with scan_en low
      #3;
      clk_core = 1'b1;
      clk_fab = 1'b1;
      #5;
      clk_core = 1'b0;
      clk_fab = 1'b0;
      if (pattern % 16 == 15) $display("capture: %0d patterns captured", pattern + 1);
    end
    $display("capture: done");
    $finish;
  end

endmodule
