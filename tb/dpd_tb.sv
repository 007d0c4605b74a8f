// Coromandel-DPD top-level testbench

module dpd_tb;

  import dpd_bench_pkg::*;

  dpd_tb_if pins ();

  // Interconnect: HREADY comes from whichever slave owns the data phase. The multiplexer stays out of the
  // interface because the simulator fails to settle a continuous assignment inside it.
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

  // Clocks and watchdog

  real core_period_ns;
  int core_high_ps;
  int core_low_ps;
  real fab_phase_ns;
  int seed;
  string test_name;

  initial begin
    pins.clk_core = 1'b0;
    // A run's own clk_core period comes ahead of the configured one
    if (!$value$plusargs("clk_core_ns=%f", core_period_ns))
      if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 0.889;
    core_high_ps = int'(core_period_ns * 500.0);
    core_low_ps = int'(core_period_ns * 1000.0) - core_high_ps;
    forever begin
      wait_ps(core_low_ps);
      pins.clk_core = 1'b1;
      wait_ps(core_high_ps);
      pins.clk_core = 1'b0;
    end
  end

  // Start clk_fab at an odd offset so that the two clocks walk through every phase
  initial begin
    pins.clk_fab = 1'b0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    fab_phase_ns = 0.317 + 0.0371 * (seed % 23);
    wait_ps(int'(fab_phase_ns * 1000.0));
    forever begin
      pins.clk_fab = 1'b1;
      #1.25;
      pins.clk_fab = 1'b0;
      #1.25;
    end
  end

  // Watchdog
  initial begin
    longint limit_ns;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("timeout_ns=%d", limit_ns)) limit_ns = 30000;
    repeat (limit_ns) #1;
    $display("BENCH FAIL: watchdog expired after %0d ns in test %s", limit_ns, test_name);
    $finish;
  end

  dpd_bench bench;

  initial begin
    bench = new(pins);
    bench.run();
  end

endmodule
