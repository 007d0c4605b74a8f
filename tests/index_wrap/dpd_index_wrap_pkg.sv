// Sample index wrap bench

package dpd_index_wrap_pkg;

  import dpd_ref_pkg::*;
  import dpd_bench_pkg::*;

  class dpd_index_wrap_bench extends dpd_bench;

    // Backdoor to the sample index, served by the testbench top
    logic backdoor_present;
    logic deposit_request;
    logic [31:0] deposit_value;
    int deposit_count;
    int done_pulses;

    function new(virtual dpd_tb_if pins);
      super.new(pins);
      backdoor_present = 1'b0;
      deposit_request = 1'b0;
      deposit_value = '0;
      deposit_count = 0;
      done_pulses = 0;
    endfunction

    virtual task test_other();
      if (test_name == "wrap") test_wrap();
      else super.test_other();
    endtask

    // Set the index that the next valid sample will get, with the input paused
    task deposit_index(input logic [31:0] index);
      if (!backdoor_present) begin
        fail("wrap: no backdoor to the sample index in this testbench");
        return;
      end
      deposit_value = index;
      deposit_request = 1'b1;
      while (deposit_request) core_step();
      model_index = index;
      deposit_count++;
    endtask

    // Send exactly one valid sample
    task send_one();
      valid_percent = 100;
      stream_on = 1'b1;
      core_step();
      stream_on = 1'b0;
    endtask

    task check_done_pulses(input string what);
      if (done_pulses != swaps_landed)
        fail($sformatf("%s: %0d swap-done pulses for %0d swaps landed", what, done_pulses, swaps_landed));
      else
        $display("[wrap] %s: %0d swap-done pulses for %0d swaps landed", what, done_pulses, swaps_landed);
    endtask

    // Start at an index reached after many samples, with no swap pending, and land one swap
    task swap_from(input logic [31:0] start, input logic [31:0] target, input int bank, input int set_number,
                   input string what);
      pause_stream();
      if (swap_live) fail($sformatf("%s: a swap is still pending at the deposit", what));
      deposit_index(start);
      read_expect(ADDR_SAMPLE_INDEX, start, 32'hFFFF_FFFF, {what, ": SAMPLE_INDEX after the deposit"});
      swap_expect(bank, set_number, target, RESULT_ACCEPTED, what);
      stream(70, DATA_REALISTIC);
      gap_around(target, random_range(1, 6));
      wait_index(target + 4);
      wait_swap_done();
      report_swap_edges(what, target);
      pause_stream();
      read_expect(ADDR_SAMPLE_INDEX, model_index, 32'hFFFF_FFFF, {what, ": SAMPLE_INDEX after the swap"});
      check_swap_status(what);
    endtask

    task test_wrap();
      weight_set_t set_a;
      weight_set_t set_b;
      weight_set_t set_c;
      logic [31:0] target;
      int errors_before;

      start_up();
      set_a = random_set(-30, 30, -5000, 5000);
      set_b = random_set(-30, 30, -5000, 5000);
      set_c = random_set(-40, 40, -7000, 7000);
      load_set(set_a, 0, 1);
      load_set(set_b, 1, 2);
      load_set(set_c, 0, 3);
      write_activation(random_activation(200), random_activation(200), 1'b1, "wrap");
      stream(100, DATA_REALISTIC);
      wait_core(random_range(20, 40));

      // Leads across the wrap, with the input paused
      $display("[wrap] leads across the 32-bit wrap");
      errors_before = error_count;
      pause_stream();
      deposit_index(32'hFFFF_FFF8);
      read_expect(ADDR_SAMPLE_INDEX, 32'hFFFF_FFF8, 32'hFFFF_FFFF, "SAMPLE_INDEX after the deposit");
      swap_expect(1, 2, 32'h0000_0007, RESULT_LEAD, "lead 15 across the wrap");
      swap_expect(1, 2, 32'hFFFF_FFF7, RESULT_LEAD, "target one behind");
      swap_expect(1, 2, 32'h7FFF_FFF8, RESULT_LEAD, "lead 2^31 across the wrap");
      swap_expect(1, 2, 32'h0000_0008, RESULT_ACCEPTED, "lead 16 across the wrap");
      stream(100, DATA_REALISTIC);
      wait_index(32'h0000_000C);
      wait_swap_done();
      report_swap_edges("lead 16 across the wrap", 32'h0000_0008);
      pause_stream();
      read_expect(ADDR_SAMPLE_INDEX, model_index, 32'hFFFF_FFFF, "SAMPLE_INDEX after the wrap");

      // Targets next to the wrap and to the carry into the upper half, in traffic with gaps
      $display("[wrap] targets on each side of the wrap and of the carry");
      swap_from(32'hFFFF_FF00, 32'hFFFF_FFFF, 0, 1, "last index before the wrap");
      swap_from(32'hFFFF_FFC0, 32'h0000_0000, 0, 3, "first index after the wrap");
      swap_from(32'h1234_FFC0, 32'h1234_FFFF, 1, 2, "last index before the carry");
      swap_from(32'h1234_FFC0, 32'h1235_0000, 0, 1, "first index after the carry");
      swap_from(32'h7FFF_FFE0, 32'h8000_0000, 0, 3, "index 2^31");
      check_done_pulses("wrap part");
      $display("index_wrap: wrap part %s with %0d errors, %0d deposits", error_count == errors_before ? "passed" : "FAILED",
               error_count - errors_before, deposit_count);

      // Forced state that no input sequence reaches: the index is set back onto the target after the
      // marked sample, while its swap is still pending, and the next sample must not be marked again.
      $display("[wrap] forced part: index set back onto a marked target");
      errors_before = error_count;
      pause_stream();
      deposit_index(32'hFFFF_FFC0);
      target = 32'hFFFF_FFFF;
      swap_expect(1, 2, target, RESULT_ACCEPTED, "forced part");
      stream(100, DATA_REALISTIC);
      wait_index(target - 4);
      stream_on = 1'b0;
      wait_core(3);
      while (model_index != target + 1) send_one();
      deposit_index(target);
      send_one();
      stream(100, DATA_REALISTIC);
      wait_swap_done();
      wait_core(LATENCY + 4);
      check_done_pulses("forced part");
      $display("index_wrap: forced part %s with %0d errors", error_count == errors_before ? "passed" : "FAILED",
               error_count - errors_before);
    endtask

  endclass

endpackage
