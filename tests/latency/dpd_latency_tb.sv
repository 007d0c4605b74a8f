// Latency testbench

`timescale 1ns/1ps

module dpd_latency_tb;

  localparam int PULSES = 24;
  localparam int DRAIN_CYCLES = 40;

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

  // The block is the only slave, so HREADY returns its own HREADYOUT
  assign ahb_hready = ahb_hreadyout;

  dpd dut (.*);

  // Clocks at 889 ps and 2.5 ns
  always begin
    #0.444 clk_core = 1'b1;
    #0.445 clk_core = 1'b0;
  end

  always #1.25 clk_fab = ~clk_fab;

  // Count clk_core edges
  int edge_count = 0;
  always @(posedge clk_core) edge_count <= edge_count + 1;

  typedef struct {
    int          captured;
    logic [15:0] i;
    logic [15:0] q;
  } sample_t;

  sample_t sent [$];
  int      latency = -1;
  int      received = 0;
  int      errors = 0;
  bit      watching = 1'b0;

  // Compare every valid output with the oldest sample sent
  always @(negedge clk_core) begin
    if (watching) begin
      if ($isunknown(dac_valid)) begin
        $display("latency: dac_valid unknown after edge %0d", edge_count);
        errors++;
      end else if (dac_valid) begin
        if (sent.size() == 0) begin
          $display("latency: dac_valid high after edge %0d with no sample sent", edge_count);
          errors++;
        end else begin
          automatic sample_t expected = sent.pop_front();
          automatic int measured = edge_count - expected.captured;
          if (latency < 0) begin
            latency = measured;
            $display("latency: first sample out after %0d cycles", measured);
          end else if (measured != latency) begin
            $display("latency: sample %0d took %0d cycles, the first took %0d", received, measured, latency);
            errors++;
          end
          if (dac_i !== expected.i || dac_q !== expected.q) begin
            $display("latency: sample %0d out as %h %h, sent as %h %h", received, dac_i, dac_q, expected.i, expected.q);
            errors++;
          end
          received++;
        end
      end
    end
  end

  // Read one register over AHB-Lite
  task automatic ahb_read(input logic [15:0] address, output logic [31:0] data, output logic error);
    @(negedge clk_fab);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = 1'b0;
    @(posedge clk_fab);
    while (!ahb_hready) @(posedge clk_fab);
    @(negedge clk_fab);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    @(posedge clk_fab);
    while (!ahb_hreadyout) @(posedge clk_fab);
    data = ahb_hrdata;
    error = ahb_hresp;
  endtask

  logic [31:0] info;
  logic        info_error;
  int          sample_number = 0;

  initial begin
    // Hold both resets past their minimum lengths
    $display("latency: reset");
    repeat (8) @(negedge clk_fab);
    rst_fab_n = 1'b1;
    repeat (24) @(negedge clk_core);
    rst_core_n = 1'b1;
    repeat (4) @(negedge clk_core);
    watching = 1'b1;

    // Send a pulse train with gaps of one to three cycles
    $display("latency: sending %0d pulses", PULSES);
    for (int pulse = 0; pulse < PULSES; pulse++) begin
      for (int cycle = 0; cycle < pulse % 4 + 1; cycle++) begin
        cfr_valid = 1'b1;
        cfr_i = 16'(sample_number * 4567 + 311);
        cfr_q = 16'(-sample_number * 2999 - 45);
        sent.push_back('{edge_count + 1, cfr_i, cfr_q});
        sample_number++;
        @(negedge clk_core);
      end
      cfr_valid = 1'b0;
      cfr_i = '0;
      cfr_q = '0;
      repeat (pulse % 3 + 1) @(negedge clk_core);
    end

    // Drain the pipeline and read the latency field of INFO
    repeat (DRAIN_CYCLES) @(negedge clk_core);
    ahb_read(16'h0000, info, info_error);
    if (info_error) begin
      $display("latency: INFO read got ERROR");
      errors++;
    end
    $display("info_latency %0d", info[7:0]);

    if (sent.size() != 0) begin
      $display("latency: %0d of %0d samples never left", sent.size(), sample_number);
      errors++;
    end
    $display("samples %0d", received);
    $display("latency_cycles %0d", latency);
    if (errors == 0 && received == sample_number) begin
      $display("LATENCY PASS");
    end else begin
      $error("LATENCY FAIL, %0d errors", errors);
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #5000;
    $error("LATENCY FAIL, watchdog");
    $finish;
  end

endmodule
