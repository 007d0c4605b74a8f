// Four-state reset testbench

`timescale 1ns/1ps

module dpd_xprop_tb;

  localparam int CORE_RESET_CYCLES = 16;
  localparam int FAB_RESET_CYCLES = 4;
  localparam int PULSES = 16;

  logic        clk_core = 1'b0;
  logic        rst_core_n = 1'b0;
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
  logic        rst_fab_n = 1'b0;
  logic        ahb_hsel = 1'b0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'b010;
  logic [15:0] ahb_haddr = '0;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  assign ahb_hready = ahb_hreadyout;

  dpd dut (.*);

  // Clocks at 889 ps and 2.5 ns
  always begin
    #0.444 clk_core = 1'b1;
    #0.445 clk_core = 1'b0;
  end

  always #1.25 clk_fab = ~clk_fab;

  int core_edges = 0;
  int fab_edges = 0;
  int core_errors = 0;
  int fab_errors = 0;
  int core_checks = 0;
  int fab_checks = 0;
  bit fab_read_data = 1'b0;

  always @(posedge clk_core) core_edges <= core_edges + 1;
  always @(posedge clk_fab) fab_edges <= fab_edges + 1;

  // Report the first few unknown outputs of each domain
  task automatic report(inout int errors, input string domain, input int edge_number, input string what);
    if (errors < 10) $display("xprop: %s edge %0d, %s", domain, edge_number, what);
    errors++;
  endtask

  // Check the core outputs from the second edge after the one that first samples the reset
  always @(negedge clk_core) begin
    if (core_edges >= 3) begin
      core_checks++;
      if ($isunknown(dac_valid)) report(core_errors, "clk_core", core_edges, "dac_valid unknown");
      if ($isunknown(tap_valid)) report(core_errors, "clk_core", core_edges, "tap_valid unknown");
      if ($isunknown({dac_i, dac_q})) report(core_errors, "clk_core", core_edges, "dac_i or dac_q unknown");
      if ($isunknown({tap_in_i, tap_in_q, tap_out_i, tap_out_q})) report(core_errors, "clk_core", core_edges, "tap data unknown");
      if (dac_valid === 1'b0 && {dac_i, dac_q} !== '0) report(core_errors, "clk_core", core_edges, "dac data not zero while not valid");
      // A blanked sample keeps its input on the tap, but blank stays low in this run
      if (tap_valid === 1'b0 && {tap_in_i, tap_in_q, tap_out_i, tap_out_q} !== '0) report(core_errors, "clk_core", core_edges, "tap data not zero while not valid");
    end
  end

  // Check the AHB outputs in the same way
  always @(negedge clk_fab) begin
    if (fab_edges >= 3) begin
      fab_checks++;
      if ($isunknown(ahb_hreadyout)) report(fab_errors, "clk_fab", fab_edges, "ahb_hreadyout unknown");
      if ($isunknown(ahb_hresp)) report(fab_errors, "clk_fab", fab_edges, "ahb_hresp unknown");
      if ($isunknown(ahb_hrdata)) report(fab_errors, "clk_fab", fab_edges, "ahb_hrdata unknown");
      if (!fab_read_data && ahb_hrdata !== '0) report(fab_errors, "clk_fab", fab_edges, "ahb_hrdata not zero outside a read");
    end
  end

  // Read one register over AHB-Lite
  task automatic ahb_read(input logic [15:0] address, output logic [31:0] data, output logic error);
    @(negedge clk_fab);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    @(posedge clk_fab);
    while (ahb_hready !== 1'b1) @(posedge clk_fab);
    @(negedge clk_fab);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    fab_read_data = 1'b1;
    @(posedge clk_fab);
    while (ahb_hreadyout !== 1'b1) @(posedge clk_fab);
    data = ahb_hrdata;
    error = ahb_hresp;
    @(negedge clk_fab);
    fab_read_data = 1'b0;
  endtask

  logic [31:0] info;
  logic [31:0] status;
  logic [31:0] index;
  logic        error;

  initial begin
    $display("xprop: power-up with every register unknown");
    $display("xprop: rst_core_n low for %0d clk_core cycles, rst_fab_n for %0d clk_fab cycles",
             CORE_RESET_CYCLES, FAB_RESET_CYCLES);
    fork
      begin
        // Release the core reset so that edge 17 is the first to sample it high
        repeat (CORE_RESET_CYCLES) @(negedge clk_core);
        rst_core_n = 1'b1;
      end
      begin
        repeat (FAB_RESET_CYCLES) @(negedge clk_fab);
        rst_fab_n = 1'b1;
      end
    join

    // Send samples through the pipeline
    repeat (4) @(negedge clk_core);
    $display("xprop: resets released, sending %0d pulses", PULSES);
    for (int pulse = 0; pulse < PULSES; pulse++) begin
      repeat (pulse % 3 + 1) begin
        cfr_valid = 1'b1;
        cfr_i = 16'(pulse * 1543 - 700);
        cfr_q = 16'(pulse * 811 + 90);
        @(negedge clk_core);
      end
      cfr_valid = 1'b0;
      cfr_i = '0;
      cfr_q = '0;
      @(negedge clk_core);
    end

    // Read a local register and two that cross to the core
    $display("xprop: reading INFO, STATUS and SAMPLE_INDEX");
    ahb_read(16'h0000, info, error);
    if ($isunknown(info) || error !== 1'b0) report(fab_errors, "clk_fab", fab_edges, "INFO read unknown or ERROR");
    ahb_read(16'h0004, status, error);
    if ($isunknown(status) || error !== 1'b0) report(fab_errors, "clk_fab", fab_edges, "STATUS read unknown or ERROR");
    ahb_read(16'h0014, index, error);
    if ($isunknown(index) || error !== 1'b0) report(fab_errors, "clk_fab", fab_edges, "SAMPLE_INDEX read unknown or ERROR");
    $display("xprop: INFO %h, STATUS %h, SAMPLE_INDEX %0d", info, status, index);
    repeat (24) @(negedge clk_core);

    $display("xprop: clk_core %0d checks, %0d unknown; clk_fab %0d checks, %0d unknown",
             core_checks, core_errors, fab_checks, fab_errors);
    if (core_errors == 0 && fab_errors == 0) begin
      $display("XPROP PASS");
    end else begin
      $error("XPROP FAIL");
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #2000;
    $error("XPROP FAIL, watchdog");
    $finish;
  end

endmodule
