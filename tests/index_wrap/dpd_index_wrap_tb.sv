// Sample index wrap testbench

`timescale 1ns/1ps

module dpd_index_wrap_tb;

  import dpd_index_wrap_pkg::*;

  dpd_tb_if pins ();

  logic ahb_hready;
  assign ahb_hready = pins.other_phase ? pins.other_ready : pins.ahb_hreadyout;

  dpd dut (
    .clk_core(pins.clk_core),
    .rst_core_n(pins.rst_core_n),
    .cfr_valid(pins.cfr_valid),
    .cfr_i(pins.cfr_i),
    .cfr_q(pins.cfr_q),
    .dac_valid(pins.dac_valid),
    .dac_i(pins.dac_i),
    .dac_q(pins.dac_q),
    .dac_blank(pins.dac_blank),
    .tap_valid(pins.tap_valid),
    .tap_in_i(pins.tap_in_i),
    .tap_in_q(pins.tap_in_q),
    .tap_out_i(pins.tap_out_i),
    .tap_out_q(pins.tap_out_q),
    .clk_fab(pins.clk_fab),
    .rst_fab_n(pins.rst_fab_n),
    .ahb_hsel(pins.ahb_hsel),
    .ahb_haddr(pins.ahb_haddr),
    .ahb_htrans(pins.ahb_htrans),
    .ahb_hwrite(pins.ahb_hwrite),
    .ahb_hsize(pins.ahb_hsize),
    .ahb_hwdata(pins.ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(pins.ahb_hrdata),
    .ahb_hreadyout(pins.ahb_hreadyout),
    .ahb_hresp(pins.ahb_hresp),
    .scan_en(pins.scan_en),
    .scan_in(pins.scan_in),
    .scan_out(pins.scan_out)
  );

  // Clocks at 889 ps and 2.5 ns, clk_fab at an offset that the seed sets
  int seed;

  initial begin
    pins.clk_core = 1'b0;
    forever begin
      #0.444;
      pins.clk_core = 1'b1;
      #0.445;
      pins.clk_core = 1'b0;
    end
  end

  initial begin
    pins.clk_fab = 1'b0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    #(0.317 + 0.0371 * (seed % 23));
    forever begin
      pins.clk_fab = 1'b1;
      #1.25;
      pins.clk_fab = 1'b0;
      #1.25;
    end
  end

  // Watchdog
  initial begin
    #60000;
    $display("BENCH FAIL: watchdog expired after 60000 ns in test wrap");
    $finish;
  end

  dpd_index_wrap_bench bench;

  // Deposit the sample index: hold both counter halves for one cycle, then release them, so that the
  // counter goes on from the new value.
  logic [31:0] deposit_value;

  always @(negedge pins.clk_core) begin
    if (bench != null && bench.deposit_request) begin
      deposit_value = bench.deposit_value;
      force dut.u_input_stage.index_low = deposit_value[15:0];
      force dut.u_input_stage.index_high = deposit_value[31:16];
      @(negedge pins.clk_core);
      release dut.u_input_stage.index_low;
      release dut.u_input_stage.index_high;
      #0.01;
      if (dut.sample_index !== deposit_value)
        bench.fail($sformatf("wrap: the index reads %h after the deposit of %h", dut.sample_index, deposit_value));
      else
        $display("[wrap] sample index set to %h", deposit_value);
      bench.deposit_request = 1'b0;
    end
  end

  // Count the swap-done pulses of the pipeline
  always @(posedge pins.clk_core) begin
    if (bench != null && dut.swap_done === 1'b1) bench.done_pulses++;
  end

  initial begin
    bench = new(pins);
    bench.backdoor_present = 1'b1;
    bench.run();
  end

endmodule
