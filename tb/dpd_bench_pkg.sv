// Coromandel-DPD testbench classes

package dpd_bench_pkg;

  import dpd_ref_pkg::*;

  // Wait a number of picoseconds in steps of literal length
  // Every delay in the bench is a literal, because one delay taken from a variable makes the simulator settle
  // a decode of class-driven pins once at time zero and never again.
  task automatic wait_ps(input int ps);
    repeat (ps / 1024) #1.024;
    if (ps[9]) #0.512;
    if (ps[8]) #0.256;
    if (ps[7]) #0.128;
    if (ps[6]) #0.064;
    if (ps[5]) #0.032;
    if (ps[4]) #0.016;
    if (ps[3]) #0.008;
    if (ps[2]) #0.004;
    if (ps[1]) #0.002;
    if (ps[0]) #0.001;
  endtask

  class dpd_bench;

    localparam int ERROR_LIMIT = 25;
    localparam logic [1:0] TRANS_IDLE = 2'b00;
    localparam logic [1:0] TRANS_BUSY = 2'b01;
    localparam logic [1:0] TRANS_NONSEQ = 2'b10;
    localparam logic [1:0] TRANS_SEQ = 2'b11;
    localparam logic [2:0] SIZE_WORD = 3'b010;

    // Sample sources
    localparam int DATA_REALISTIC = 0;
    localparam int DATA_EXTREME = 1;
    localparam int DATA_VECTORS = 2;
    localparam int DATA_RANDOM = 3;

    virtual dpd_tb_if vif;
    string test_name;
    real core_period_ns;
    int core_sample_ps;
    logic verbose;
    int seed;
    int error_count;
    int neurons;

    task fail(input string message);
      error_count++;
      if (error_count <= ERROR_LIMIT) $display("ERROR at %0.3f ns: %s", $realtime, message);
      if (error_count == ERROR_LIMIT) begin
        $display("BENCH FAIL: %0d errors in test %s, stopping", error_count, test_name);
        $finish;
      end
    endtask

    function int random_range(input int low, input int high);
      return low + int'($urandom_range(32'(high - low), 0));
    endfunction

    // Core-side stimulus, driven on the falling edge

    logic stream_on;
    int valid_percent;
    logic valid_spread;
    int valid_credit;
    int data_mode;
    logic blank_level;
    int core_reset_cycles;
    int vector_position;
    int vector_count;
    real tone_phase;
    logic [127:0] vector_samples [8192];
    logic [127:0] vector_sets [96];

    function logic [15:0] extreme_value();
      case ($urandom_range(9, 0))
        0, 1: return 16'h7FFF;
        2, 3: return 16'h8000;
        4: return 16'h8001;
        5: return 16'h7FE0;
        6: return 16'hFFFF;
        7: return 16'h0000;
        8: return 16'h001F;
        default: return 16'($urandom);
      endcase
    endfunction

    task next_sample(output logic [15:0] sample_i, output logic [15:0] sample_q);
      real amplitude;
      case (data_mode)
        DATA_VECTORS: begin
          sample_i = vector_samples[vector_position][127:112];
          sample_q = vector_samples[vector_position][111:96];
          vector_position++;
        end
        DATA_EXTREME: begin
          sample_i = extreme_value();
          sample_q = extreme_value();
        end
        DATA_RANDOM: begin
          sample_i = 16'($urandom);
          sample_q = 16'($urandom);
        end
        default: begin
          // Two tones and some noise, peaks near 75% of full scale
          tone_phase += 0.0613;
          amplitude = 14000.0 + 6000.0 * $sin(tone_phase * 0.013);
          sample_i = 16'(int'(amplitude * $cos(tone_phase) + 4000.0 * $sin(tone_phase * 3.7)) + random_range(-600, 600));
          sample_q = 16'(int'(amplitude * $sin(tone_phase) - 4000.0 * $cos(tone_phase * 3.7)) + random_range(-600, 600));
        end
      endcase
    endtask

    task core_driver();
      logic valid;
      logic [15:0] sample_i;
      logic [15:0] sample_q;
      forever begin
        @(negedge vif.clk_core);
        if (valid_spread) begin
          valid = 1'b0;
          if (stream_on) begin
            valid_credit += valid_percent;
            valid = valid_credit >= 100;
            if (valid) valid_credit -= 100;
          end
        end else begin
          valid = stream_on && (int'($urandom_range(99, 0)) < valid_percent);
        end
        if (data_mode == DATA_VECTORS && vector_position >= vector_count) valid = 1'b0;
        if (valid) begin
          next_sample(sample_i, sample_q);
        end else begin
          sample_i = 16'($urandom);
          sample_q = 16'($urandom);
        end
        vif.cfr_valid = valid;
        vif.cfr_i = sample_i;
        vif.cfr_q = sample_q;
        vif.dac_blank = blank_level;
        if (core_reset_cycles > 0) begin
          vif.rst_core_n = 1'b0;
          core_reset_cycles--;
        end else begin
          vif.rst_core_n = 1'b1;
        end
      end
    endtask

    // Core model and scoreboard

    typedef struct packed {
      logic valid;
      logic [31:0] index;
      logic [15:0] in_i;
      logic [15:0] in_q;
      logic [15:0] out_i;
      logic [15:0] out_q;
    } item_t;

    event core_tick;
    longint core_edge;
    logic model_known;
    logic core_pin_1;
    logic core_pin_2;
    logic blank_port;
    logic blank_before;
    item_t pipe [LATENCY + 1];
    logic [31:0] model_index;
    logic [15:0] prev1_i;
    logic [15:0] prev1_q;
    logic [15:0] prev2_i;
    logic [15:0] prev2_q;
    int core_reset_count;
    longint last_reset_edge;
    longint first_capture_edge;

    // Parameters in force at the input stage
    weight_set_t force_set;
    act_params_t force_act1;
    act_params_t force_act2;
    logic force_loaded;

    // Accepted swap and bank state
    logic swap_live;
    logic swap_marked;
    longint swap_mark_edge;
    logic [31:0] swap_target;
    int swap_record;
    int swap_bank;
    int swap_set_number;
    weight_set_t swap_set;
    act_params_t swap_act1;
    act_params_t swap_act2;
    logic active_valid;
    int active_bank;
    int model_result;
    int swaps_landed;
    int swaps_cancelled;

    // Activation shadow registers as written
    act_params_t shadow_act1;
    act_params_t shadow_act2;

    // Samples T-3 to T+3 of the last four swaps, compared and told apart from the other set
    localparam int RECORDS = 4;
    int record_count;
    logic record_valid [RECORDS];
    logic [31:0] record_target [RECORDS];
    logic [6:0] record_distinct [RECORDS];
    logic [6:0] record_seen [RECORDS];
    weight_set_t record_new_set [RECORDS];
    act_params_t record_new_act1 [RECORDS];
    act_params_t record_new_act2 [RECORDS];
    weight_set_t record_old_set [RECORDS];
    act_params_t record_old_act1 [RECORDS];
    act_params_t record_old_act2 [RECORDS];
    logic record_old_loaded [RECORDS];

    // Expected values launched at the previous edge
    logic expect_known;
    logic expect_dac_valid;
    logic [15:0] expect_dac_i;
    logic [15:0] expect_dac_q;
    logic expect_dac_blanked;
    item_t expect_dac_item;
    logic expect_tap_valid;
    logic [15:0] expect_tap_in_i;
    logic [15:0] expect_tap_in_q;
    logic [15:0] expect_tap_out_i;
    logic [15:0] expect_tap_out_q;

    // Observations
    logic seen_dac_valid;
    logic [15:0] seen_dac_i;
    logic [15:0] seen_dac_q;
    longint compared_samples;
    longint compared_taps;
    int saturation_hits [8];

    // Port history of the blank checks, by clk_core edge
    localparam int HISTORY = 256;
    logic history_blank [HISTORY];
    logic history_dac_valid [HISTORY];
    logic history_dac_zero [HISTORY];
    logic history_tap_valid [HISTORY];
    logic history_tap_zero [HISTORY];

    function int history_slot(input longint edge_number);
      return int'(edge_number % HISTORY);
    endfunction

    function logic [31:0] index_distance(input logic [31:0] target, input logic [31:0] index);
      return target - index;
    endfunction

    task core_scoreboard();
      logic reset_effective;
      item_t item;
      logic [7:0] flags;
      logic [15:0] other_i;
      logic [15:0] other_q;
      logic [7:0] other_flags;
      int offset;
      forever begin

        // Sample 20 ps before the rising edge, because a class process woken at the edge may already see the
        // design's new values
        @(negedge vif.clk_core);
        wait_ps(core_sample_ps);

        core_edge++;
        seen_dac_valid = vif.dac_valid;
        seen_dac_i = vif.dac_i;
        seen_dac_q = vif.dac_q;
        history_dac_valid[history_slot(core_edge - 1)] = vif.dac_valid;
        history_dac_zero[history_slot(core_edge - 1)] = {vif.dac_i, vif.dac_q} == '0;
        if (core_edge >= 2) begin
          history_tap_valid[history_slot(core_edge - 2)] = vif.tap_valid;
          history_tap_zero[history_slot(core_edge - 2)] = {vif.tap_out_i, vif.tap_out_q} == '0;
        end

        // Compare what the design launched at the previous edge
        if (expect_known) begin
          if ({vif.dac_valid, vif.dac_i, vif.dac_q} !== {expect_dac_valid, expect_dac_i, expect_dac_q}) begin
            fail($sformatf("dac at edge %0d: valid %b I %0d Q %0d, expected valid %b I %0d Q %0d (index %0d, blank %b)",
                           core_edge - 1, vif.dac_valid, $signed(vif.dac_i), $signed(vif.dac_q), expect_dac_valid,
                           $signed(expect_dac_i), $signed(expect_dac_q), expect_dac_item.index, expect_dac_blanked));
          end
          if ({vif.tap_valid, vif.tap_in_i, vif.tap_in_q, vif.tap_out_i, vif.tap_out_q} !==
              {expect_tap_valid, expect_tap_in_i, expect_tap_in_q, expect_tap_out_i, expect_tap_out_q}) begin
            fail($sformatf("tap at edge %0d: valid %b in %0d %0d out %0d %0d, expected valid %b in %0d %0d out %0d %0d",
                           core_edge - 1, vif.tap_valid, $signed(vif.tap_in_i), $signed(vif.tap_in_q), $signed(vif.tap_out_i),
                           $signed(vif.tap_out_q), expect_tap_valid, $signed(expect_tap_in_i), $signed(expect_tap_in_q),
                           $signed(expect_tap_out_i), $signed(expect_tap_out_q)));
          end
          if (expect_dac_valid) compared_samples++;
          if (expect_tap_valid) compared_taps++;
          if (expect_dac_item.valid) begin
            for (int r = 0; r < RECORDS; r++)
              if (record_offset(r, expect_dac_item.index, offset)) record_seen[r][offset] = 1'b1;
          end
        end

        // Reset reaches the pipeline through a port register and one replica
        reset_effective = !core_pin_2;
        core_pin_2 = core_pin_1;
        core_pin_1 = vif.rst_core_n;
        if (!vif.rst_core_n) core_reset_pin_edge = core_edge;

        if (reset_effective) begin
          if (last_reset_edge != core_edge - 1) core_reset_count++;
          model_known = 1'b1;
          last_reset_edge = core_edge;
          for (int j = 0; j <= LATENCY; j++) pipe[j] = '0;
          model_index = '0;
          {prev1_i, prev1_q, prev2_i, prev2_q} = '0;
          force_loaded = 1'b0;
          if (swap_live) swaps_cancelled++;
          swap_live = 1'b0;
          swap_marked = 1'b0;
          active_valid = 1'b0;
          active_bank = 0;
          model_result = RESULT_ACCEPTED;
          shadow_act1 = ACT_IDENTITY;
          shadow_act2 = ACT_IDENTITY;
          first_capture_edge = -1;
          for (int r = 0; r < RECORDS; r++) record_valid[r] = 1'b0;
          expect_known = 1'b1;
          {expect_dac_valid, expect_dac_i, expect_dac_q, expect_dac_blanked} = '0;
          expect_dac_item = '0;
          {expect_tap_valid, expect_tap_in_i, expect_tap_in_q, expect_tap_out_i, expect_tap_out_q} = '0;
        end else if (model_known) begin
          // Capture
          item = '0;
          if (vif.cfr_valid) begin
            if (swap_live && !swap_marked && model_index == swap_target) begin
              record_old_set[swap_record] = force_set;
              record_old_act1[swap_record] = force_act1;
              record_old_act2[swap_record] = force_act2;
              record_old_loaded[swap_record] = force_loaded;
              force_set = swap_set;
              force_act1 = swap_act1;
              force_act2 = swap_act2;
              force_loaded = 1'b1;
              swap_marked = 1'b1;
              swap_mark_edge = core_edge;
            end
            if (first_capture_edge < 0) first_capture_edge = core_edge;
            reference_sample(force_set, force_act1, force_act2, neurons, force_loaded, vif.cfr_i, vif.cfr_q, prev1_i, prev1_q,
                             prev2_i, prev2_q, item.out_i, item.out_q, flags);
            for (int b = 0; b < 8; b++) if (flags[b]) saturation_hits[b]++;

            // Record whether the neighbouring set would give another output
            for (int r = 0; r < RECORDS; r++) begin
              if (record_offset(r, model_index, offset)) begin
                if (offset < 3) begin
                  reference_sample(record_new_set[r], record_new_act1[r], record_new_act2[r], neurons, 1'b1, vif.cfr_i,
                                   vif.cfr_q, prev1_i, prev1_q, prev2_i, prev2_q, other_i, other_q, other_flags);
                end else begin
                  reference_sample(record_old_set[r], record_old_act1[r], record_old_act2[r], neurons,
                                   record_old_loaded[r], vif.cfr_i, vif.cfr_q, prev1_i, prev1_q, prev2_i, prev2_q, other_i,
                                   other_q, other_flags);
                end
                if ({other_i, other_q} != {item.out_i, item.out_q}) record_distinct[r][offset] = 1'b1;
              end
            end

            item.valid = 1'b1;
            item.index = model_index;
            item.in_i = vif.cfr_i;
            item.in_q = vif.cfr_q;
            {prev2_i, prev2_q} = {prev1_i, prev1_q};
            {prev1_i, prev1_q} = {vif.cfr_i, vif.cfr_q};
            model_index++;
          end
          for (int j = LATENCY; j > 0; j--) pipe[j] = pipe[j-1];
          pipe[0] = item;

          // Tap shows the pair launched at the previous edge
          expect_tap_valid = expect_dac_valid && !expect_dac_blanked;
          expect_tap_in_i = expect_dac_item.valid ? expect_dac_item.in_i : 16'd0;
          expect_tap_in_q = expect_dac_item.valid ? expect_dac_item.in_q : 16'd0;
          expect_tap_out_i = expect_dac_i;
          expect_tap_out_q = expect_dac_q;

          // Output port, masked by the blank sampled at either of the two previous edges
          expect_dac_item = pipe[LATENCY];
          expect_dac_blanked = blank_port | blank_before;
          expect_dac_valid = expect_dac_item.valid;
          expect_dac_i = (expect_dac_item.valid && !expect_dac_blanked) ? expect_dac_item.out_i : 16'd0;
          expect_dac_q = (expect_dac_item.valid && !expect_dac_blanked) ? expect_dac_item.out_q : 16'd0;

          // A swap is certainly complete once its marked sample has left the output layer
          if (swap_live && swap_marked && core_edge >= swap_mark_edge + LATENCY + 1) begin
            swap_live = 1'b0;
            active_valid = 1'b1;
            active_bank = swap_bank;
            swaps_landed++;
          end
        end
        blank_before = blank_port;
        blank_port = vif.dac_blank;
        history_blank[history_slot(core_edge)] = vif.dac_blank;
        -> core_tick;
      end
    endtask

    function logic record_offset(input int r, input logic [31:0] index, output int offset);
      logic [31:0] relative;
      relative = index - record_target[r] + 32'd3;
      offset = int'(relative[2:0]);
      return record_valid[r] && relative < 7;
    endfunction

    // Fabric side: reset driver, interconnect and AHB-Lite monitor

    localparam int PHASE_NONE = 0;
    localparam int PHASE_READ = 1;
    localparam int PHASE_WRITE = 2;

    event fab_tick;
    longint fab_edge;
    int fab_reset_cycles;
    logic fab_pin_1;
    logic fab_pin_2;
    logic fab_effective_before;
    logic monitor_known;
    int monitor_phase;
    logic monitor_error_first;
    logic seen_hready;
    logic seen_hreadyout;
    logic seen_hresp;
    logic [31:0] seen_hrdata;
    logic bus_garbage;
    logic bus_idle_request;

    function logic bus_hready();
      return vif.other_phase ? vif.other_ready : vif.ahb_hreadyout;
    endfunction

    task fab_driver();
      forever begin
        @(negedge vif.clk_fab);
        if (fab_reset_cycles > 0) begin
          vif.rst_fab_n = 1'b0;
          fab_reset_cycles--;
        end else begin
          vif.rst_fab_n = 1'b1;
        end
        if (bus_garbage) begin
          vif.ahb_hsel = 1'($urandom);
          vif.ahb_htrans = 2'($urandom);
          vif.ahb_hwrite = 1'($urandom);
          vif.ahb_hsize = $urandom_range(1, 0) ? SIZE_WORD : 3'($urandom);
          vif.ahb_haddr = 16'($urandom) & 16'h7FFC;
          vif.ahb_hwdata = $urandom;
        end else if (bus_idle_request) begin
          vif.ahb_hsel = 1'b0;
          vif.ahb_htrans = TRANS_IDLE;
          bus_idle_request = 1'b0;
        end
      end
    endtask

    // Read the time in ps through a realtime variable, because Verilator gives $realtime in whole ns when it is
    // cast to an integer directly
    function longint time_ps();
      realtime now;
      now = $realtime;
      return longint'(now * 1000.0);
    endfunction

    // Record the time of each clk_fab rising edge under the count of the monitor's tick 20 ps before it
    task record_fab_rises();
      longint now_ps;
      longint last_ps;
      longint tick_ps;
      int slot;
      last_ps = -1;
      forever begin
        @(posedge vif.clk_fab);
        now_ps = time_ps();
        if (now_ps != last_ps) begin
          slot = int'(fab_edge % EDGE_HISTORY);
          fab_rise_ps[slot] = now_ps;
          fab_rise_number[slot] = fab_edge;
          tick_ps = longint'(fab_tick_time * 1000.0);
          if (fab_edge > 0 && now_ps - tick_ps != 20)
            fail($sformatf("bench: clk_fab rose %0d ps after tick %0d of the monitor, not 20 ps", now_ps - tick_ps,
                           fab_edge));
          last_ps = now_ps;
        end
      end
    endtask

    // Record the time of each clk_core rising edge
    task record_core_rises();
      longint now_ps;
      longint last_ps;
      last_ps = -1;
      forever begin
        @(posedge vif.clk_core);
        now_ps = time_ps();
        if (now_ps != last_ps) begin
          if (last_ps >= 0 && now_ps - last_ps != core_period_ps)
            fail($sformatf("bench: clk_core rose %0d ps after its previous edge, the run's period is %0d ps",
                           now_ps - last_ps, core_period_ps));
          core_rise_ps[int'(core_rise_count % EDGE_HISTORY)] = now_ps;
          core_rise_count++;
          last_ps = now_ps;
        end
      end
    endtask

    task fab_monitor();
      logic fab_effective;
      fork
        record_fab_rises();
        record_core_rises();
      join_none
      forever begin
        @(negedge vif.clk_fab);
        #(1.23);
        fab_edge++;
        if (fab_edge > 1) fab_period_ps = int'(($realtime - fab_tick_time) * 1000.0);
        fab_tick_time = $realtime;
        seen_hready = bus_hready();
        seen_hreadyout = vif.ahb_hreadyout;
        seen_hresp = vif.ahb_hresp;
        seen_hrdata = vif.ahb_hrdata;
        if (verbose)
          $display("    %0.3f ns fab: hsel %b htrans %b haddr %h hwrite %b hwdata %h | hready %b hreadyout %b hresp %b hrdata %h",
                   $realtime, vif.ahb_hsel, vif.ahb_htrans, vif.ahb_haddr, vif.ahb_hwrite, vif.ahb_hwdata, seen_hready,
                   seen_hreadyout, seen_hresp, seen_hrdata);
        fab_effective = !fab_pin_2;
        fab_pin_2 = fab_pin_1;
        fab_pin_1 = vif.rst_fab_n;

        if (fab_effective_before) begin
          monitor_known = 1'b1;
          if (!vif.ahb_hreadyout || vif.ahb_hresp || vif.ahb_hrdata != 32'd0)
            fail($sformatf("AHB outputs in clk_fab reset: hreadyout %b hresp %b hrdata %h", vif.ahb_hreadyout, vif.ahb_hresp,
                           vif.ahb_hrdata));
        end else if (monitor_known) begin
          if (monitor_phase == PHASE_NONE && (!vif.ahb_hreadyout || vif.ahb_hresp))
            fail($sformatf("AHB slave not idle outside its data phase: hreadyout %b hresp %b", vif.ahb_hreadyout, vif.ahb_hresp));
          if (vif.ahb_hrdata != 32'd0 && (monitor_phase != PHASE_READ || vif.ahb_hresp))
            fail($sformatf("hrdata %h outside the data phase of a read that completes with OKAY", vif.ahb_hrdata));
          if (monitor_error_first && !(vif.ahb_hresp && vif.ahb_hreadyout))
            fail("ERROR response without its second cycle");
          if (monitor_phase != PHASE_NONE && vif.ahb_hresp && vif.ahb_hreadyout && !monitor_error_first)
            fail("ERROR response without its first cycle");
          monitor_error_first = monitor_phase != PHASE_NONE && vif.ahb_hresp && !vif.ahb_hreadyout;
        end

        // Phase of the next cycle. A clk_fab reset drops the request, and the core's acknowledge has fallen before
        // the first transfer after a reset of the minimum length.
        if (fab_effective) begin
          request_fall_edge = -100;
          monitor_phase = PHASE_NONE;
          monitor_error_first = 1'b0;
        end else if (bus_hready()) begin
          if (vif.ahb_hsel && vif.ahb_htrans[1]) monitor_phase = vif.ahb_hwrite ? PHASE_WRITE : PHASE_READ;
          else monitor_phase = PHASE_NONE;
          monitor_error_first = 1'b0;
        end
        fab_effective_before = fab_effective;
        -> fab_tick;
      end
    endtask

    // AHB-Lite master

    typedef struct packed {
      logic write;
      logic [15:0] address;
      logic [31:0] data;
      logic [2:0] size;
      logic [1:0] trans;
      logic other;
      logic [7:0] other_waits;
      logic error;
      logic aborted;
      logic at_reset;
      longint issue_edge;
      longint done_edge;
      longint issue_fab_edge;
      longint done_fab_edge;
    } transfer_t;

    transfer_t bus [$];
    longint transfers_done;
    logic master_data_clears;

    // Wait-state kinds, each seen alone and right behind another core access
    localparam int WAIT_KINDS = 9;
    localparam int WAIT_LOCAL = 0;
    localparam int WAIT_REFUSED = 1;
    localparam int WAIT_ACTIVATION_WRITE = 2;
    localparam int WAIT_CORE_READ = 3;
    localparam int WAIT_SWAP = 4;
    localparam int WAIT_WINDOW_WRITE = 5;
    localparam int WAIT_WINDOW_READ = 6;
    localparam int WAIT_CORE_ERROR = 7;
    localparam int WAIT_CORE_RESET = 8;
    int core_period_ps;
    int fab_period_ps;
    realtime fab_tick_time;
    longint core_reset_pin_edge;
    longint request_fall_edge;
    int wait_count [2][WAIT_KINDS];
    int wait_fewest [2][WAIT_KINDS];
    int wait_most [2][WAIT_KINDS];
    int bound_low [2][WAIT_KINDS];
    int bound_high [2][WAIT_KINDS];

    // Rising-edge times of both clocks in ps, clk_fab edges by the monitor's count
    localparam int EDGE_HISTORY = 128;
    longint fab_rise_ps [EDGE_HISTORY];
    longint fab_rise_number [EDGE_HISTORY];
    longint core_rise_ps [EDGE_HISTORY];
    longint core_rise_count = 0;
    int exact_count = 0;
    int exact_ties = 0;

    task bus_add(input logic write, input logic [15:0] address, input logic [31:0] data,
                           input logic [2:0] size = SIZE_WORD, input logic [1:0] trans = TRANS_NONSEQ);
      transfer_t transfer;
      transfer = '0;
      transfer.write = write;
      transfer.address = address;
      transfer.data = data;
      transfer.size = size;
      transfer.trans = trans;
      bus.push_back(transfer);
    endtask

    task bus_add_other(input int waits);
      transfer_t transfer;
      transfer = '0;
      transfer.other = 1'b1;
      transfer.other_waits = 8'(waits);
      transfer.trans = TRANS_NONSEQ;
      transfer.address = 16'($urandom);
      transfer.write = 1'($urandom);
      transfer.size = SIZE_WORD;
      bus.push_back(transfer);
    endtask

    function string transfer_kind(input transfer_t transfer);
      if (transfer.write) return "write";
      return "read";
    endfunction

    // Transfers that the slave passes to the core
    function logic needs_core(input transfer_t transfer);
      logic [15:0] address;
      address = transfer.address;
      if (transfer.other || !transfer.trans[1] || transfer.size != SIZE_WORD || address[1:0] != 2'b00) return 1'b0;
      if (address[15:6] == 10'd0) begin
        case (address[5:2])
          4'h3: return transfer.write;
          4'h4, 4'h5: return !transfer.write;
          4'h8, 4'h9, 4'hA, 4'hB, 4'hC, 4'hD, 4'hE, 4'hF: return 1'b1;
          default: return 1'b0;
        endcase
      end
      if (address[15:14] == 2'b01 && address[13:10] < 4'd10) return !transfer.write || address[2];
      return 1'b0;
    endfunction

    function string wait_kind_name(input int kind, input int behind);
      string place;
      place = "";
      if (behind) place = " behind a core access";
      case (kind)
        WAIT_LOCAL: return {"clk_fab register", place};
        WAIT_REFUSED: return {"ERROR before the core", place};
        WAIT_ACTIVATION_WRITE: return {"activation write", place};
        WAIT_CORE_READ: return {"core register read", place};
        WAIT_SWAP: return {"swap command", place};
        WAIT_WINDOW_WRITE: return {"window high-half write", place};
        WAIT_WINDOW_READ: return {"window read", place};
        WAIT_CORE_ERROR: return {"ERROR from the core", place};
        default: return {"ERROR by a core reset", place};
      endcase
    endfunction

    // Kind of a core access that completes OKAY, and the clk_core edge after its request that acknowledges it
    function int core_kind(input transfer_t transfer, output int edges);
      if (transfer.address[15:14] == 2'b01) begin
        edges = transfer.write ? 6 : 7;
        return transfer.write ? WAIT_WINDOW_WRITE : WAIT_WINDOW_READ;
      end
      edges = 6;
      if (transfer.address[5:2] == 4'h3) return WAIT_SWAP;
      if (!transfer.write) return WAIT_CORE_READ;
      edges = 5;
      return WAIT_ACTIVATION_WRITE;
    endfunction

    // Whole clk_fab periods in a number of clk_core periods
    function int fab_periods_in(input int core_periods);
      return core_periods * core_period_ps / fab_period_ps;
    endfunction

    // Time p from a clk_fab rising edge to the first clk_core rising edge after it, or 0 where the histories no
    // longer reach back to that edge
    function int request_phase(input longint fab_number);
      longint start_ps;
      longint first_ps;
      longint oldest;
      int slot;
      slot = int'(fab_number % EDGE_HISTORY);
      if (fab_rise_number[slot] != fab_number) return 0;
      start_ps = fab_rise_ps[slot];
      first_ps = -1;
      oldest = core_rise_count > EDGE_HISTORY ? core_rise_count - EDGE_HISTORY : 0;
      for (longint c = core_rise_count - 1; c >= oldest; c--) begin
        if (core_rise_ps[int'(c % EDGE_HISTORY)] <= start_ps) return first_ps < 0 ? 0 : int'(first_ps - start_ps);
        first_ps = core_rise_ps[int'(c % EDGE_HISTORY)];
      end
      return 0;
    endfunction

    // Phase taken back into (0, Tc]
    function int wrap_phase(input int phase);
      if (phase <= 0) return phase + core_period_ps;
      if (phase > core_period_ps) return phase - core_period_ps;
      return phase;
    endfunction

    // Wait states at phase p of an access that waits for no earlier acknowledge (interface document, Wait states)
    function int phase_waits(input int kind, input int edges, input int phase);
      if (kind == WAIT_CORE_ERROR) return 5 + (4 * core_period_ps + phase) / fab_period_ps;
      return 4 + ((edges - 1) * core_period_ps + phase) / fab_period_ps;
    endfunction

    // Hold every transfer to the wait states of its kind at the periods of this run (interface document, Wait
    // states). A request that rises g clk_fab edges after the previous one fell waits for that acknowledge to fall
    // first, which adds up to 2 - g + floor(3 Tc / Tf) edges.
    task check_wait_states(input int t);
      transfer_t transfer;
      int waits;
      int kind;
      int edges;
      int gap;
      int low;
      int high;
      int later_low;
      int later_high;
      int behind;
      int phase;
      int exact;
      int early;
      int late;
      transfer = bus[t];
      if (transfer.other) return;
      waits = int'(transfer.done_fab_edge - transfer.issue_fab_edge) - 1;
      behind = 0;
      if (!needs_core(transfer) || (transfer.error && waits == 1)) begin
        kind = transfer.error ? WAIT_REFUSED : WAIT_LOCAL;
        low = int'(transfer.error);
        high = low;
      end else begin
        kind = core_kind(transfer, edges);
        gap = int'(transfer.issue_fab_edge - request_fall_edge);
        later_low = 2 - gap + fab_periods_in(2);
        later_high = 2 - gap + fab_periods_in(3);
        if (later_low < 0) later_low = 0;
        if (later_high < 0) later_high = 0;
        behind = int'(later_high > 0);
        low = 4 + fab_periods_in(edges - 1) + later_low;
        high = 4 + fab_periods_in(edges) + later_high;

        // A core reset can end the transfer from the cycle after its address phase until its acknowledge would
        // have been seen. Without one only a write is refused, and the core answers it on its fifth edge.
        if (transfer.error && core_reset_pin_edge >= transfer.issue_edge - 2) begin
          kind = WAIT_CORE_RESET;
          low = 2;
          high++;
        end else if (transfer.error) begin
          kind = WAIT_CORE_ERROR;
          low = 5 + fab_periods_in(4) + later_low;
          high = 5 + fab_periods_in(5) + later_high;
        end
        request_fall_edge = transfer.done_fab_edge - (transfer.error ? 2 : 1);
      end

      if (wait_count[behind][kind] == 0 || waits < wait_fewest[behind][kind]) wait_fewest[behind][kind] = waits;
      if (wait_count[behind][kind] == 0 || waits > wait_most[behind][kind]) wait_most[behind][kind] = waits;
      if (wait_count[behind][kind] == 0 || low < bound_low[behind][kind]) bound_low[behind][kind] = low;
      if (wait_count[behind][kind] == 0 || high > bound_high[behind][kind]) bound_high[behind][kind] = high;
      wait_count[behind][kind]++;
      if (waits < low || waits > high)
        fail($sformatf("%s %h (%s) completed after %0d wait states, the bound is %0d..%0d", transfer_kind(transfer),
                       transfer.address, wait_kind_name(kind, behind), waits, low, high));

      // Hold a core access that waits for no earlier acknowledge to the count at the phase of its request, raised
      // at edge A + 1. Where a synchronizer samples within 2 ps of its input changing, event order decides, so the
      // counts at 2 ps either side are taken too.
      if (behind == 0 && kind != WAIT_LOCAL && kind != WAIT_REFUSED && kind != WAIT_CORE_RESET) begin
        phase = request_phase(transfer.issue_fab_edge + 1);
        if (phase <= 0) begin
          fail($sformatf("bench: no clk_core edge recorded after clk_fab edge %0d for %s %h",
                         transfer.issue_fab_edge + 1, transfer_kind(transfer), transfer.address));
        end else begin
          exact = phase_waits(kind, edges, phase);
          early = phase_waits(kind, edges, wrap_phase(phase - 2));
          late = phase_waits(kind, edges, wrap_phase(phase + 2));
          exact_count++;
          if (early != exact || late != exact) exact_ties++;
          if (waits != exact && waits != early && waits != late)
            fail($sformatf("%s %h (%s) completed after %0d wait states, at phase p = %0d ps the interface document gives %0d",
                           transfer_kind(transfer), transfer.address, wait_kind_name(kind, behind), waits, phase, exact));
        end
      end
    endtask

    // Run every queued transfer, pipelined, until a clk_fab reset aborts the rest
    task bus_run();
      int count;
      int next;
      int active;
      int waits_left;
      int stalled;
      count = bus.size();
      next = 0;
      active = -1;
      waits_left = 0;
      stalled = 0;
      while (next < count || active >= 0) begin
        @(negedge vif.clk_fab);
        if (next < count) begin
          vif.ahb_hsel = !bus[next].other;
          vif.ahb_htrans = bus[next].trans;
          vif.ahb_haddr = bus[next].address;
          vif.ahb_hwrite = bus[next].write;
          vif.ahb_hsize = bus[next].size;
        end else begin
          vif.ahb_hsel = 1'b0;
          vif.ahb_htrans = TRANS_IDLE;
        end
        if (active >= 0 && bus[active].write) vif.ahb_hwdata = bus[active].data;
        vif.other_phase = active >= 0 && bus[active].other;
        vif.other_ready = waits_left == 0;
        fab_step();
        if (!vif.rst_fab_n) begin
          for (int t = (active >= 0 ? active : next); t < count; t++) bus[t].aborted = 1'b1;
          if (seen_hready && next < count) begin
            bus[next].at_reset = 1'b1;
            bus[next].issue_edge = core_edge;
            bus[next].issue_fab_edge = fab_edge;
          end
          if (seen_hready) active = next < count ? next : -1;
          break;
        end

        // A slave that never answers would otherwise hold the bench until the watchdog
        stalled = (active >= 0 && !bus[active].other && !seen_hready) ? stalled + 1 : 0;
        if (stalled == 64) begin
          fail($sformatf("%s %h has had no response for 64 clk_fab cycles", transfer_kind(bus[active]),
                         bus[active].address));
          $display("BENCH FAIL: AHB slave stalled in test %s", test_name);
          $finish;
        end

        if (seen_hready) begin
          if (active >= 0) begin
            bus[active].error = bus[active].other ? 1'b0 : seen_hresp;
            if (!bus[active].write) bus[active].data = bus[active].other ? 32'd0 : seen_hrdata;
            bus[active].done_edge = core_edge;
            bus[active].done_fab_edge = fab_edge;
            transfers_done++;
            check_wait_states(active);
            if (verbose)
              $display("  %0.3f ns: %s %h %h %s", $realtime, bus[active].write ? "write" : "read ", bus[active].address,
                       bus[active].data, bus[active].error ? "ERROR" : "OKAY");
          end
          if (next < count) begin
            active = next;
            bus[next].issue_edge = core_edge;
            bus[next].issue_fab_edge = fab_edge;
            waits_left = bus[next].other_waits;
            next++;
          end else begin
            active = -1;
          end
        end else if (active >= 0 && bus[active].other && waits_left > 0) begin
          waits_left--;
        end
      end
      // Drive the data phase of a transfer that the slave took at the first edge of the reset. One master keeps
      // its write data, and another clears them in its reset.
      if (!vif.rst_fab_n) begin
        @(negedge vif.clk_fab);
        vif.ahb_hsel = 1'b0;
        vif.ahb_htrans = TRANS_IDLE;
        vif.other_phase = 1'b0;
        if (active >= 0 && bus[active].write) vif.ahb_hwdata = master_data_clears ? 32'd0 : bus[active].data;
      end
    endtask

    task ahb_access(input logic write, input logic [15:0] address, inout logic [31:0] data,
                              output logic error, input logic [2:0] size = SIZE_WORD);
      bus.delete();
      bus_add(write, address, data, size);
      bus_run();
      data = bus[0].data;
      error = bus[0].error;
    endtask

    task write_ok(input logic [15:0] address, input logic [31:0] data, input string what);
      logic error;
      logic [31:0] value;
      value = data;
      ahb_access(1'b1, address, value, error);
      if (error) fail($sformatf("%s: write %h to %h got ERROR", what, data, address));
    endtask

    task write_error(input logic [15:0] address, input logic [31:0] data, input string what,
                               input logic [2:0] size = SIZE_WORD);
      logic error;
      logic [31:0] value;
      value = data;
      ahb_access(1'b1, address, value, error, size);
      if (!error) fail($sformatf("%s: write %h to %h got OKAY, expected ERROR", what, data, address));
    endtask

    task read_ok(input logic [15:0] address, output logic [31:0] data, input string what);
      logic error;
      data = '0;
      ahb_access(1'b0, address, data, error);
      if (error) fail($sformatf("%s: read of %h got ERROR", what, address));
    endtask

    task read_expect(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask,
                               input string what);
      logic [31:0] data;
      read_ok(address, data, what);
      if ((data & mask) != (expected & mask))
        fail($sformatf("%s: read %h from %h, expected %h (mask %h)", what, data, address, expected, mask));
    endtask

    task read_error(input logic [15:0] address, input string what, input logic [2:0] size = SIZE_WORD);
      logic error;
      logic [31:0] data;
      data = '0;
      ahb_access(1'b0, address, data, error, size);
      if (!error) fail($sformatf("%s: read of %h got OKAY, expected ERROR", what, address));
    endtask

    // Software-side model: SRAM contents, low-half register and CORE_RESET

    logic [63:0] sram_mirror [10][128];
    logic sram_known [10][128];
    logic core_reset_flag;

    function logic bank_writable(input int bank);
      if (active_valid && active_bank == bank) return 1'b0;
      if (swap_live && swap_bank == bank) return 1'b0;
      return 1'b1;
    endfunction

    // Wait for the next sample point. The simulator can wake an event waiter again without a new trigger, so the
    // edge count decides.
    task core_step();
      longint edge_before;
      edge_before = core_edge;
      do @(core_tick); while (core_edge == edge_before);
    endtask

    task fab_step();
      longint edge_before;
      edge_before = fab_edge;
      do @(fab_tick); while (fab_edge == edge_before);
    endtask

    task wait_core(input int cycles);
      repeat (cycles) core_step();
    endtask

    task wait_fab(input int cycles);
      repeat (cycles) fab_step();
    endtask

    task wait_index(input logic [31:0] index);
      while (index_distance(index, model_index) != 0 && index_distance(index, model_index) < 32'h8000_0000)
        core_step();
    endtask

    task wait_swap_done();
      while (swap_live) core_step();
      wait_core(2);
    endtask

    task wait_drain();
      logic on;
      on = stream_on;
      stream_on = 1'b0;
      wait_core(LATENCY + 4);
      stream_on = on;
    endtask

    // Hold the core reset for a number of sampled edges and return in time to drive edge R + 2
    task reset_core(input int cycles);
      core_step();
      core_reset_cycles = cycles;
      wait_core(cycles + 2);
      core_reset_flag = 1'b1;
    endtask

    // Hold the clk_fab reset for a number of sampled edges and return in time for an address phase at F + 2
    task reset_fab(input int cycles);
      fab_step();
      fab_reset_cycles = cycles;
      wait_fab(cycles + 2);
      core_reset_flag = 1'b1;
    endtask

    // Poll STATUS until the slave sees the core out of reset
    task wait_core_visible(input string what);
      logic [31:0] status;
      for (int poll = 0; poll < 12; poll++) begin
        read_ok(ADDR_STATUS, status, what);
        if (!status[1]) return;
      end
      fail($sformatf("%s: STATUS.CORE_IN_RESET still set 12 reads after the core reset ended", what));
    endtask

    task clear_core_reset(input string what);
      wait_core_visible(what);
      write_ok(ADDR_STATUS, 32'h1, what);
      core_reset_flag = 1'b0;
      read_expect(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, {what, ": STATUS after W1C"});
    endtask

    task check_status(input string what);
      read_expect(ADDR_STATUS, {31'd0, core_reset_flag}, 32'hFFFF_FFFF, what);
    endtask

    function logic [31:0] expected_swap_status();
      return {14'd0, 2'(model_result), 2'd0, 6'(swap_live ? swap_set_number : 0), 4'd0,
              swap_live ? 1'(swap_bank) : 1'b0, active_valid ? 1'(active_bank) : 1'b0, active_valid, swap_live};
    endfunction

    function logic [31:0] swap_status_mask();
      logic [31:0] mask;
      mask = 32'hFFFF_FFFF;
      if (!swap_live) mask &= ~32'h0000_3F08;
      if (!active_valid) mask &= ~32'h0000_0004;
      return mask;
    endfunction

    task check_swap_status(input string what);
      read_expect(ADDR_SWAP_STATUS, expected_swap_status(), swap_status_mask(), {what, ": SWAP_STATUS"});
    endtask

    // Write one 64-bit word as low then high half
    task sram_write(input int sram, input int bank, input int set_number, input logic [63:0] word,
                              input logic expect_okay, input string what);
      int address;
      address = bank * 64 + set_number;
      bus.delete();
      bus_add(1'b1, sram_address(sram, bank, set_number, 0), word[31:0]);
      bus_add(1'b1, sram_address(sram, bank, set_number, 1), word[63:32]);
      bus_run();
      if (bus[0].error) fail($sformatf("%s: low-half write to SRAM %0d got ERROR", what, sram));
      if (bus[1].error == expect_okay)
        fail($sformatf("%s: high-half write to SRAM %0d bank %0d set %0d got %s", what, sram, bank, set_number,
                       bus[1].error ? "ERROR" : "OKAY"));
      if (!bus[1].error) begin
        sram_mirror[sram][address] = word;
        sram_known[sram][address] = 1'b1;
      end
    endtask

    task sram_check(input int sram, input int bank, input int set_number, input string what);
      logic [31:0] low;
      logic [31:0] high;
      int address;
      address = bank * 64 + set_number;
      read_ok(sram_address(sram, bank, set_number, 0), low, what);
      read_ok(sram_address(sram, bank, set_number, 1), high, what);
      if (sram_known[sram][address] && {high, low} != sram_mirror[sram][address])
        fail($sformatf("%s: SRAM %0d bank %0d set %0d holds %h, expected %h", what, sram, bank, set_number,
                       {high, low}, sram_mirror[sram][address]));
    endtask

    // Load a whole set, pipelined, into an inactive bank
    task load_set(input weight_set_t set, input int bank, input int set_number);
      int address;
      address = bank * 64 + set_number;
      if (!bank_writable(bank)) fail($sformatf("bench: load into bank %0d, which is locked", bank));
      bus.delete();
      for (int sram = 0; sram < 10; sram++) begin
        bus_add(1'b1, sram_address(sram, bank, set_number, 0), set[64 * sram +: 32]);
        bus_add(1'b1, sram_address(sram, bank, set_number, 1), set[64 * sram + 32 +: 32]);
      end
      bus_run();
      for (int sram = 0; sram < 10; sram++) begin
        if (bus[2 * sram].error || bus[2 * sram + 1].error)
          fail($sformatf("load of bank %0d set %0d: SRAM %0d write got ERROR", bank, set_number, sram));
        sram_mirror[sram][address] = set[64 * sram +: 64];
        sram_known[sram][address] = 1'b1;
      end
    endtask

    task write_activation(input act_params_t act1, input act_params_t act2, input logic expect_okay,
                                    input string what);
      bus.delete();
      for (int r = 0; r < 4; r++) bus_add(1'b1, ADDR_ACT1 + 16'(4 * r), act_register(act1, r));
      for (int r = 0; r < 4; r++) bus_add(1'b1, ADDR_ACT2 + 16'(4 * r), act_register(act2, r));
      bus_run();
      for (int r = 0; r < 8; r++) begin
        if (bus[r].error == expect_okay)
          fail($sformatf("%s: activation register %h got %s", what, bus[r].address, bus[r].error ? "ERROR" : "OKAY"));
      end
      if (expect_okay && !bus[0].error) begin
        shadow_act1 = act1;
        shadow_act2 = act2;
      end
    endtask

    task check_activation(input string what);
      for (int r = 0; r < 4; r++) begin
        read_expect(ADDR_ACT1 + 16'(4 * r), act_register(shadow_act1, r), 32'hFFFF_FFFF, {what, ": ACT1"});
        read_expect(ADDR_ACT2 + 16'(4 * r), act_register(shadow_act2, r), 32'hFFFF_FFFF, {what, ": ACT2"});
      end
    endtask

    // Record an accepted swap whose target still lies ahead
    task install_swap(input int bank, input int set_number, input logic [31:0] target);
      weight_set_t staged;
      int address;
      address = bank * 64 + set_number;
      for (int sram = 0; sram < 10; sram++) begin
        if (!sram_known[sram][address])
          fail($sformatf("bench: swap to bank %0d set %0d, SRAM %0d word never written", bank, set_number, sram));
        staged[64 * sram +: 64] = sram_mirror[sram][address];
      end
      if (index_distance(target, model_index) >= 32'h8000_0000)
        fail($sformatf("bench: swap target %0d already passed (index %0d) when OKAY arrived", target, model_index));
      swap_live = 1'b1;
      swap_marked = 1'b0;
      swap_target = target;
      swap_bank = bank;
      swap_set_number = set_number;
      swap_set = staged;
      swap_act1 = shadow_act1;
      swap_act2 = shadow_act2;
      swap_record = record_count % RECORDS;
      record_count++;
      record_valid[swap_record] = 1'b1;
      record_target[swap_record] = target;
      record_distinct[swap_record] = '0;
      record_seen[swap_record] = '0;
      record_new_set[swap_record] = staged;
      record_new_act1[swap_record] = shadow_act1;
      record_new_act2[swap_record] = shadow_act2;
    endtask

    // Issue SWAP_TARGET and SWAP_CMD back to back
    task swap_command(input int bank, input int set_number, input logic [31:0] target, output logic error,
                                output longint issue_edge, output longint done_edge);
      bus.delete();
      bus_add(1'b1, ADDR_SWAP_TARGET, target);
      bus_add(1'b1, ADDR_SWAP_CMD, {23'd0, 1'(bank), 2'd0, 6'(set_number)});
      bus_run();
      if (bus[0].error) fail("SWAP_TARGET write got ERROR");
      error = bus[1].error;
      issue_edge = bus[1].issue_edge;
      done_edge = bus[1].done_edge;
      if (!error) install_swap(bank, set_number, target);
    endtask

    // Issue a swap whose outcome is certain, and check the response and SWAP_STATUS
    task swap_expect(input int bank, input int set_number, input logic [31:0] target, input int result,
                               input string what);
      logic error;
      longint issue_edge;
      longint done_edge;
      swap_command(bank, set_number, target, error, issue_edge, done_edge);
      if (error != (result != RESULT_ACCEPTED))
        fail($sformatf("%s: swap to bank %0d set %0d at %0d (index %0d) got %s", what, bank, set_number, target,
                       model_index, error ? "ERROR" : "OKAY"));
      if (!core_reset_flag) model_result = result;
      check_swap_status(what);
    endtask

    task report_swap_edges(input string what, input logic [31:0] target);
      int r;
      r = -1;
      for (int k = 0; k < RECORDS; k++) if (record_valid[k] && record_target[k] == target) r = k;
      if (r < 0) begin
        fail($sformatf("%s: no record of a swap at %0d", what, target));
        return;
      end
      for (int wait_cycles = 0; wait_cycles < 400 && record_seen[r] != 7'h7F; wait_cycles++) core_step();
      if (record_seen[r] != 7'h7F)
        $display("  %s: only samples %b around the target were compared", what, record_seen[r]);
      if (!record_distinct[r][2] && !record_distinct[r][3])
        fail($sformatf("%s: samples T-1 and T give the same output with either set, so the swap edge is unchecked",
                       what));
      $display("  %s: target %0d landed, neighbours told apart %b", what, target, record_distinct[r]);
    endtask

    // Weight sets

    function weight_set_t random_set(input int weight_low, input int weight_high, input int bias_low,
                                               input int bias_high);
      weight_set_t set;
      set = '0;
      for (int n = 0; n < 4; n++) begin
        for (int k = 0; k < 8; k++) set[8 * (8 * n + k) +: 8] = 8'(random_range(weight_low, weight_high));
        set[256 + 16 * n +: 16] = 16'(random_range(bias_low, bias_high));
        for (int k = 0; k < 4; k++) set[320 + 8 * (4 * n + k) +: 8] = 8'(random_range(weight_low, weight_high));
        set[320 + 128 + 16 * n +: 16] = 16'(random_range(bias_low, bias_high));
      end
      for (int m = 0; m < 2; m++) begin
        for (int k = 0; k < 4; k++) set[512 + 8 * (4 * m + k) +: 8] = 8'(random_range(weight_low, weight_high));
        set[512 + 64 + 16 * m +: 16] = 16'(random_range(bias_low, bias_high));
      end
      // Unused bits of SRAM 9 carry noise that must be ignored
      set[639:608] = $urandom;
      return set;
    endfunction

    function act_params_t random_activation(input int spread, input int lowest_slope = 0);
      act_params_t params;
      for (int b = 0; b < 3; b++) params[10 * b +: 10] = 10'(random_range(-spread, spread));
      for (int s = 0; s < 4; s++) params[30 + 3 * s +: 3] = 3'($urandom_range(7, lowest_slope));
      for (int s = 0; s < 4; s++) params[42 + 10 * s +: 10] = 10'(random_range(-spread / 2, spread / 2));
      return params;
    endfunction

    // Same set with other biases in every layer
    function weight_set_t rebias(input weight_set_t set);
      for (int n = 0; n < 4; n++) begin
        set[256 + 16 * n +: 16] = 16'(signed_field(set[256 + 16 * n +: 16], 16) + random_range(-3000, 3000));
        set[448 + 16 * n +: 16] = 16'(signed_field(set[448 + 16 * n +: 16], 16) + random_range(-1500, 1500));
      end

      // Move the two output biases by about 39 LSB in opposite directions. The hidden-layer bias changes can
      // cancel a small shift of one output at the samples around the target, but hardly both of these at once.
      set[576 +: 16] = 16'(signed_field(set[576 +: 16], 16) + 5000);
      set[592 +: 16] = 16'(signed_field(set[592 +: 16], 16) - 5000);
      return set;
    endfunction

    // Common start-up: both resets at their minimum length, then identify the design

    task start_up();
      logic [31:0] info;
      wait_core(24);
      wait_fab(4);
      read_ok(ADDR_INFO, info, "INFO");
      neurons = int'(info[11:8]);
      if (info != {8'd0, 8'(MIN_LEAD), 4'd0, 4'(neurons), 8'(LATENCY)} || (neurons != 3 && neurons != 4)) begin
        fail($sformatf("INFO reads %h, expected latency %0d, H 3 or 4, lead %0d", info, LATENCY, MIN_LEAD));
        neurons = 4;
      end
      wait_core_visible("start-up");
      check_status("STATUS after power-up");
      clear_core_reset("start-up");
    endtask

    task stream(input int percent, input int mode);
      valid_percent = percent;
      valid_spread = 1'b0;
      data_mode = mode;
      stream_on = 1'b1;
    endtask

    // Send samples evenly spread at a rate, so that no n cycles in a row hold more than ceil(n * percent / 100)
    task stream_spread(input int percent, input int mode);
      valid_credit = random_range(0, 99);
      valid_percent = percent;
      valid_spread = 1'b1;
      data_mode = mode;
      stream_on = 1'b1;
    endtask

    task pause_stream();
      stream_on = 1'b0;
      wait_core(2);
    endtask

    // Model vectors

    function weight_set_t vector_set(input int set_number);
      weight_set_t set;
      for (int sram = 0; sram < 10; sram++) set[64 * sram +: 64] = vector_sets[12 * set_number + sram][63:0];
      return set;
    endfunction

    function act_params_t vector_activation(input int set_number, input int layer);
      return vector_sets[12 * set_number + 9 + layer][81:0];
    endfunction

    task load_vectors(output logic ok);
      int file;
      ok = 1'b0;
      foreach (vector_sets[n]) vector_sets[n] = '1;
      foreach (vector_samples[n]) vector_samples[n] = '1;
      file = $fopen("tests/cases/sets.mem", "r");
      if (file == 0) begin
        fail("cannot open tests/cases/sets.mem");
        return;
      end
      $fclose(file);
      file = $fopen("tests/cases/samples.mem", "r");
      if (file == 0) begin
        fail("cannot open tests/cases/samples.mem");
        return;
      end
      $fclose(file);
      $readmemh("tests/cases/sets.mem", vector_sets);
      $readmemh("tests/cases/samples.mem", vector_samples);

      // An all-ones line cannot occur in either file, so it marks the end
      foreach (vector_sets[n]) begin
        if (vector_sets[n] == '1) begin
          fail($sformatf("tests/cases/sets.mem has only %0d of 96 lines", n));
          return;
        end
      end
      vector_count = 0;
      while (vector_count < 8192 && vector_samples[vector_count] != '1) vector_count++;
      if (vector_count < 1000) begin
        fail($sformatf("tests/cases/samples.mem has only %0d samples", vector_count));
        return;
      end
      ok = 1'b1;
    endtask

    // Recompute every vector with the bench's own reference
    task cross_check_vectors();
      logic [15:0] history [4];
      logic [15:0] out_i;
      logic [15:0] out_q;
      logic [7:0] flags;
      logic [7:0] set_number;
      int mismatches;
      mismatches = 0;
      foreach (history[h]) history[h] = '0;
      for (int n = 0; n < vector_count; n++) begin
        set_number = vector_samples[n][95:88];
        if (set_number != 8'hFF && set_number >= 8) begin
          fail($sformatf("samples.mem line %0d names set %0d", n, set_number));
          return;
        end
        reference_sample(set_number == 8'hFF ? '0 : vector_set(int'(set_number)),
                         set_number == 8'hFF ? ACT_IDENTITY : vector_activation(int'(set_number), 1),
                         set_number == 8'hFF ? ACT_IDENTITY : vector_activation(int'(set_number), 2), 4,
                         set_number != 8'hFF, vector_samples[n][127:112], vector_samples[n][111:96], history[0],
                         history[1], history[2], history[3], out_i, out_q, flags);
        if ({out_i, out_q} != vector_samples[n][63:32]) begin
          mismatches++;
          if (mismatches <= 5)
            fail($sformatf("vector %0d (set %0d): reference gives %0d %0d, model gives %0d %0d", n, set_number,
                           $signed(out_i), $signed(out_q), $signed(vector_samples[n][63:48]),
                           $signed(vector_samples[n][47:32])));
        end
        history[2] = history[0];
        history[3] = history[1];
        history[0] = vector_samples[n][127:112];
        history[1] = vector_samples[n][111:96];
      end
      if (mismatches > 0) fail($sformatf("reference and model differ on %0d of %0d vectors", mismatches, vector_count));
      else $display("[workload] reference agrees with all %0d model vectors", vector_count);
    endtask

    // Sustained traffic at one sample per cycle through the model's set schedule

    longint window_valid;
    longint measured_latency;
    logic measuring;

    task measure_workload();
      longint launch_edge;

      // Latency of the first sample after reset
      while (!seen_dac_valid) core_step();
      launch_edge = core_edge - 1;
      measured_latency = launch_edge - first_capture_edge;

      // Throughput over a window well inside the stream
      wait_index(32'd1000);
      repeat (2048) begin
        core_step();
        if (seen_dac_valid) window_valid++;
      end
      measuring = 1'b0;
    endtask

    task test_workload();
      logic ok;
      int change_index [16];
      int change_set [16];
      int changes;
      logic [7:0] previous;
      logic loaded [2][8];
      int bank;

      load_vectors(ok);
      if (!ok) return;
      cross_check_vectors();
      start_up();
      if (neurons != 4) fail($sformatf("the model vectors assume H = 4, the design reports %0d", neurons));

      // Set schedule of the vectors
      changes = 0;
      previous = 8'hFF;
      for (int n = 0; n < vector_count; n++) begin
        if (vector_samples[n][95:88] != previous) begin
          previous = vector_samples[n][95:88];
          if (previous == 8'hFF || changes == 16) begin
            fail($sformatf("samples.mem: set schedule at %0d cannot be reproduced", n));
            return;
          end
          change_index[changes] = n;
          change_set[changes] = int'(previous);
          changes++;
        end
      end
      if (changes == 0 || change_index[0] < 2 * MIN_LEAD) begin
        fail("samples.mem: first set change missing or too early");
        return;
      end

      // Load every set of the schedule while no bank is active; banks alternate
      foreach (loaded[b, s]) loaded[b][s] = 1'b0;
      for (int c = 0; c < changes; c++) begin
        bank = c % 2;
        if (!loaded[bank][change_set[c]]) begin
          load_set(vector_set(change_set[c]), bank, change_set[c]);
          loaded[bank][change_set[c]] = 1'b1;
        end
      end
      $display("[workload] %0d set changes, sets loaded over AHB", changes);

      write_activation(vector_activation(change_set[0], 1), vector_activation(change_set[0], 2), 1'b1, "workload");
      swap_expect(0, change_set[0], 32'(change_index[0]), RESULT_ACCEPTED, "workload swap 0");

      vector_position = 0;
      stream(100, DATA_VECTORS);
      measured_latency = -1;
      window_valid = 0;
      measuring = 1'b1;
      fork
        measure_workload();
      join_none

      for (int c = 1; c < changes; c++) begin
        wait_swap_done();
        write_activation(vector_activation(change_set[c], 1), vector_activation(change_set[c], 2), 1'b1, "workload");
        if (index_distance(32'(change_index[c]), model_index) < 100 ||
            index_distance(32'(change_index[c]), model_index) >= 32'h8000_0000) begin
          fail($sformatf("workload: no time left to swap in set %0d at %0d", change_set[c], change_index[c]));
          return;
        end
        swap_expect(c % 2, change_set[c], 32'(change_index[c]), RESULT_ACCEPTED, "workload swap");
        $display("[workload] set %0d swapped in for sample %0d", change_set[c], change_index[c]);
      end

      while (vector_position < vector_count) core_step();
      wait_drain();
      while (measuring) core_step();
      if (swaps_landed != changes) fail($sformatf("workload: %0d of %0d swaps landed", swaps_landed, changes));
      $display("FIGURE samples_per_cycle %0.3f", real'(window_valid) / 2048.0);
      $display("FIGURE latency_cycles %0d", measured_latency);
      if (window_valid != 2048) fail($sformatf("workload: %0d valid outputs in 2048 cycles", window_valid));
      if (measured_latency != LATENCY) fail($sformatf("workload: latency %0d, specified %0d", measured_latency, LATENCY));
    endtask

    // Swaps at exact targets, with gaps, back to back and bias only

    // Longest time in clk_fab cycles from one SWAP_CMD address phase of swap_retry to the next (interface
    // document, Swap spacing). The loop's ERROR, SWAP_STATUS read, SWAP_TARGET write and SWAP_CMD follow each
    // other with one idle cycle after each core access, which puts every core access three edges after the
    // request of the one before fell.
    function int retry_period_fab();
      int behind;
      behind = 2 - 3 + fab_periods_in(3);
      if (behind < 0) behind = 0;
      return 5 + (5 + fab_periods_in(5) + behind) + (4 + fab_periods_in(6) + behind);
    endfunction

    // Smallest spacing of two swap targets that swap_retry reaches at a rate of percent, with at most
    // ceil(n * percent / 100) samples in any n cycles (interface document, Swap spacing)
    function int swap_spacing(input int percent);
      int cycles;
      cycles = 13 + (retry_period_fab() * fab_period_ps + core_period_ps - 1) / core_period_ps;
      return MIN_LEAD + 1 + (cycles * percent + 99) / 100;
    endfunction

    // Send the command until it is accepted; every refusal must fall while the last swap is pending
    task swap_retry(input int bank, input int set_number, input logic [31:0] target, input string what);
      logic error;
      logic was_pending;
      logic [31:0] status;
      longint issue_edge;
      longint done_edge;
      longint command_fab_edge;
      longint last_command_fab_edge;
      int refusals;
      refusals = 0;
      forever begin
        swap_command(bank, set_number, target, error, issue_edge, done_edge);
        command_fab_edge = bus[1].issue_fab_edge;
        if (refusals > 0 && command_fab_edge - last_command_fab_edge > retry_period_fab())
          fail($sformatf("%s: retry %0d came %0d clk_fab cycles after the last, the spacing allows %0d", what,
                         refusals, command_fab_edge - last_command_fab_edge, retry_period_fab()));
        last_command_fab_edge = command_fab_edge;
        if (!error) break;
        refusals++;

        // The refusal is right only if the last swap could still be pending when the core judged the command
        was_pending = swap_live || (swap_marked && issue_edge <= swap_mark_edge + LATENCY + 1);
        read_ok(ADDR_SWAP_STATUS, status, what);
        if (status[17:16] != 2'(RESULT_PENDING) || !was_pending) begin
          fail($sformatf("%s: refusal %0d at index %0d has SWAP_STATUS %h; the previous swap (target %0d) %s", what,
                         refusals, model_index, status, swap_target,
                         swap_marked ? $sformatf("was marked %0d cycles before the command", issue_edge - swap_mark_edge)
                                     : "was not yet marked"));
          return;
        end
        if (refusals == 50) begin
          fail($sformatf("%s: still refused after 50 attempts", what));
          return;
        end
      end
      if (refusals == 0) fail($sformatf("%s: accepted while the previous swap was pending", what));
      model_result = RESULT_ACCEPTED;
      $display("[swaps] %s accepted after %0d refusals", what, refusals);
    endtask

    task gap_around(input logic [31:0] index, input int cycles);
      wait_index(index);
      stream_on = 1'b0;
      wait_core(cycles);
      stream_on = 1'b1;
    endtask

    task test_swaps();
      weight_set_t set_a;
      weight_set_t set_b;
      weight_set_t set_c;
      weight_set_t set_e;
      act_params_t act_a1;
      act_params_t act_a2;
      act_params_t act_c1;
      act_params_t act_c2;
      logic [31:0] target;
      int spacing;

      start_up();
      set_a = random_set(-24, 24, -4000, 4000);
      set_e = rebias(set_a);
      set_b = random_set(-48, 48, -9000, 9000);
      set_c = random_set(-16, 16, -2500, 2500);
      // Swap A follows the pass-through state after reset. A flat segment (slope code 0) in either layer can
      // hold the correction at zero around the target, which leaves the swap edge unchecked.
      act_a1 = random_activation(200, 1);
      act_a2 = random_activation(200, 1);
      act_c1 = random_activation(120);
      act_c2 = random_activation(300);
      $display("[swaps] loading four sets");
      load_set(set_a, 0, 1);
      load_set(set_e, 0, 2);
      load_set(set_b, 1, 5);
      load_set(set_c, 1, 7);
      stream_spread(70, DATA_REALISTIC);

      // First set at 70% input
      write_activation(act_a1, act_a2, 1'b1, "swap A");
      target = model_index + 150;
      swap_expect(0, 1, target, RESULT_ACCEPTED, "swap A");

      // Bias-only partner in the same bank, back to back at the smallest spacing
      spacing = swap_spacing(70);
      $display("[swaps] retry period at most %0d clk_fab cycles, spacing %0d samples at 70%% input",
               retry_period_fab(), spacing);
      swap_retry(0, 2, target + spacing, "bias-only swap");
      report_swap_edges("swap A", target);
      wait_index(target + spacing + 4);
      wait_swap_done();
      report_swap_edges("bias-only swap", target + spacing);
      check_swap_status("after bias-only swap");

      // Set C with long gaps just before and after its target
      write_activation(act_c1, act_c2, 1'b1, "swap C");
      target = model_index + 120;
      swap_expect(1, 7, target, RESULT_ACCEPTED, "swap C");
      gap_around(target, random_range(5, 30));
      gap_around(target + 1, random_range(1, 4));
      gap_around(target + 3, 1);
      wait_index(target + 4);
      wait_swap_done();
      report_swap_edges("swap C", target);

      // Set B, then set A right behind it at full rate with C's activation
      stream(100, DATA_REALISTIC);
      target = model_index + 100;
      swap_expect(1, 5, target, RESULT_ACCEPTED, "swap B");
      spacing = swap_spacing(100);
      $display("[swaps] spacing %0d samples at full rate", spacing);
      swap_retry(0, 1, target + spacing, "swap A behind B");
      report_swap_edges("swap B", target);
      wait_index(target + spacing + 4);
      wait_swap_done();
      report_swap_edges("swap A behind B", target + spacing);

      // Set E again with its own activation, then sparse traffic
      write_activation(act_a1, act_a2, 1'b1, "swap E again");
      target = model_index + 110;
      swap_expect(0, 2, target, RESULT_ACCEPTED, "swap E again");
      wait_index(target + 4);
      wait_swap_done();
      report_swap_edges("swap E again", target);
      stream(25, DATA_REALISTIC);
      target = model_index + 40;
      swap_expect(1, 5, target, RESULT_ACCEPTED, "sparse swap B");
      wait_index(target + 4);
      wait_swap_done();
      report_swap_edges("sparse swap B", target);
      check_swap_status("end of swaps");
    endtask

    // Rejected swap commands

    task test_rejects();
      weight_set_t set_a;
      weight_set_t set_b;
      logic [31:0] index;
      logic [31:0] target;

      start_up();
      set_a = random_set(-30, 30, -5000, 5000);
      set_b = random_set(-30, 30, -5000, 5000);
      load_set(set_a, 0, 1);
      load_set(set_b, 1, 2);
      write_activation(random_activation(200), random_activation(200), 1'b1, "rejects");

      // Exact leads with the input paused
      stream(100, DATA_REALISTIC);
      wait_core(random_range(20, 60));
      pause_stream();
      index = model_index;
      read_expect(ADDR_SAMPLE_INDEX, index, 32'hFFFF_FFFF, "SAMPLE_INDEX with the input paused");
      $display("[rejects] index %0d, leads checked with the input paused", index);
      swap_expect(0, 1, index + 15, RESULT_LEAD, "lead 15");
      swap_expect(0, 1, index, RESULT_LEAD, "target is the current index");
      swap_expect(0, 1, index - 1, RESULT_LEAD, "target one behind");
      swap_expect(0, 1, index - 100, RESULT_LEAD, "passed target");
      swap_expect(0, 1, index + 32'h8000_0000, RESULT_LEAD, "lead 2^31");
      swap_expect(0, 1, index + 32'hFFFF_FFFF, RESULT_LEAD, "lead 2^32 - 1");
      swap_expect(0, 1, index + 16, RESULT_ACCEPTED, "lead 16");

      // Second commands while that swap is pending
      swap_expect(1, 2, index + 300, RESULT_PENDING, "second swap, good lead");
      swap_expect(1, 2, index + 3, RESULT_PENDING, "second swap, short lead");
      swap_expect(1, 2, index - 1, RESULT_PENDING, "second swap, passed target");
      stream(60, DATA_REALISTIC);
      wait_index(index + 20);
      wait_swap_done();
      report_swap_edges("swap at lead 16", index + 16);
      check_swap_status("after the lead-16 swap");

      // Short and passed targets while samples arrive
      $display("[rejects] leads checked with the input running");
      swap_expect(1, 2, model_index + 5, RESULT_LEAD, "lead 5 in traffic");
      swap_expect(1, 2, model_index - 1, RESULT_LEAD, "passed target in traffic");
      target = model_index + 250;
      swap_expect(1, 2, target, RESULT_ACCEPTED, "swap B in traffic");
      swap_expect(0, 1, target + 100, RESULT_PENDING, "second swap in traffic");
      swap_expect(0, 1, model_index + 2, RESULT_PENDING, "second swap in traffic, short lead");
      write_activation(random_activation(100), random_activation(100), 1'b0, "activation while pending");
      wait_index(target + 4);
      wait_swap_done();
      report_swap_edges("swap B in traffic", target);
      check_swap_status("after swap B");

      // With CORE_RESET set the command never reaches the core
      $display("[rejects] commands while CORE_RESET is set");
      swap_expect(0, 1, model_index + 5, RESULT_LEAD, "short lead before the fabric reset");
      reset_fab(4);
      swap_expect(0, 1, model_index + 400, RESULT_LEAD, "swap with CORE_RESET set");
      clear_core_reset("rejects");
      check_swap_status("after clearing CORE_RESET");

      // The largest lead is accepted and a core reset cancels it
      pause_stream();
      index = model_index;
      swap_expect(0, 1, index + 32'h7FFF_FFFF, RESULT_ACCEPTED, "lead 2^31 - 1");
      stream(100, DATA_REALISTIC);
      wait_core(40);
      reset_core(16);
      wait_core_visible("after cancelling reset");
      check_swap_status("after the core reset cancelled the swap");
      if (swaps_cancelled != 1) fail("rejects: the pending swap was not cancelled by the core reset");
      swap_expect(0, 1, model_index + 200, RESULT_LEAD, "swap before clearing CORE_RESET");
      clear_core_reset("rejects");
      write_activation(random_activation(200), random_activation(200), 1'b1, "after reset");
      target = model_index + 150;
      swap_expect(0, 1, target, RESULT_ACCEPTED, "swap after the reset");
      wait_index(target + 4);
      wait_swap_done();
      report_swap_edges("swap after the reset", target);
    endtask

    // Blank

    // Edges from the one that samples blank to the launch of the first output that follows it
    longint blank_edge;

    task measure_blank(input logic level, output int edges);
      core_step();
      blank_level = level;
      blank_edge = core_edge + 1;
      edges = -1;
      for (int wait_edges = 0; wait_edges < 8 && edges < 0; wait_edges++) begin
        core_step();
        if (core_edge - 1 >= blank_edge && seen_dac_valid && ((seen_dac_i == 0 && seen_dac_q == 0) == level))
          edges = int'(core_edge - 1 - blank_edge) + 1;
      end
    endtask

    task random_blank(input int cycles, input int percent);
      repeat (cycles) begin
        core_step();
        if (int'($urandom_range(99, 0)) < percent) blank_level = !blank_level;
      end
      blank_level = 1'b0;
    endtask

    // Check every launch from first to last against the blank rule: a valid sample is zero on dac_* and
    // tap_out_*, with tap_valid low, exactly when blank was sampled high at one of the two edges before it
    task check_blank_launches(input string what, input longint first, input longint last, output int zeroed,
                              output int guarded);
      logic by_blank;
      logic by_guard;
      int slot;
      zeroed = 0;
      guarded = 0;
      while (core_edge < last + 2) core_step();
      for (longint launch = first; launch <= last; launch++) begin
        slot = history_slot(launch);
        by_blank = history_blank[history_slot(launch - 1)];
        by_guard = history_blank[history_slot(launch - 2)] && !by_blank;
        if (!history_dac_valid[slot]) continue;
        if (by_blank || by_guard) begin
          if (history_dac_zero[slot] && !history_tap_valid[slot] && history_tap_zero[slot]) begin
            zeroed++;
            if (by_guard) guarded++;
          end else begin
            fail($sformatf("%s: launch at edge %0d is zeroed by %s, but dac zero %b, tap_valid %b, tap_out zero %b",
                           what, launch, by_blank ? "blank" : "the guard", history_dac_zero[slot],
                           history_tap_valid[slot], history_tap_zero[slot]));
          end
        end else if (!history_tap_valid[slot]) begin
          fail($sformatf("%s: sample launched at edge %0d has tap_valid low without blank at edge %0d or %0d", what,
                         launch, launch - 1, launch - 2));
        end
      end
    endtask

    // Zero samples after the one that the last blanked edge zeroes, counted on dac_* and the tap
    task measure_guard(input longint last_blank, output int samples);
      int slot;
      while (core_edge < last_blank + 8) core_step();
      samples = 0;
      for (longint launch = last_blank + 2; launch < last_blank + 6; launch++) begin
        slot = history_slot(launch);
        if (!history_dac_valid[slot] || !history_dac_zero[slot] || history_tap_valid[slot]) break;
        samples++;
      end
    endtask

    // Drive blank from a pattern, bit k at the k-th sampling edge from the next one, and check every launch
    // that it reaches
    task blank_run(input string what, input logic [31:0] pattern, input int length, input int expected);
      longint first;
      longint last_blank;
      int zeroed;
      int guarded;
      int after;
      core_step();
      first = core_edge + 1;
      last_blank = first;
      for (int k = 0; k < length; k++) begin
        blank_level = pattern[k];
        if (pattern[k]) last_blank = first + k;
        core_step();
      end
      blank_level = 1'b0;
      check_blank_launches(what, first, first + length + 3, zeroed, guarded);
      measure_guard(last_blank, after);
      $display("[blank] %s: %0d samples zeroed, %0d of them by the guard, %0d zero after the last blanked one",
               what, zeroed, guarded, after);
      if (zeroed != expected) fail($sformatf("blank: %s zeroed %0d samples, expected %0d", what, zeroed, expected));
      if (after != 1) fail($sformatf("blank: %s left %0d zero samples after the last blanked one, specified 1", what,
                                     after));
      wait_core(4);
    endtask

    // Wait until the swap's target sample is captured, then blank the edge that puts the guard on it
    task guard_on_target(input logic [31:0] target);
      int zeroed;
      int guarded;
      while (!swap_marked) core_step();
      wait_core(int'(swap_mark_edge + 12 - core_edge));
      blank_level = 1'b1;
      core_step();
      blank_level = 1'b0;
      check_blank_launches("guard on the target", swap_mark_edge + LATENCY - 2, swap_mark_edge + LATENCY + 2, zeroed,
                           guarded);
      if (zeroed != 2 || guarded != 1)
        fail($sformatf("blank: %0d samples zeroed around target %0d, %0d by the guard, expected 2 and 1", zeroed,
                       target, guarded));
      $display("[blank] sample %0d zeroed by blank and target %0d by the guard", target - 1, target);
    endtask

    // Check the launches from the first edge that samples a core reset high, R, to R + 22, where the first
    // sample after the reset, captured at R + 2, leaves at R + 17
    task check_after_reset(input string what, input int expected, input int expected_guarded);
      longint reset_edge;
      int zeroed;
      int guarded;
      reset_edge = last_reset_edge - 1;
      check_blank_launches(what, reset_edge, reset_edge + 22, zeroed, guarded);
      $display("[blank] %s: %0d samples zeroed after the reset, %0d of them by the guard", what, zeroed, guarded);
      if (zeroed != expected || guarded != expected_guarded)
        fail($sformatf("blank: %s zeroed %0d samples, %0d by the guard, expected %0d and %0d", what, zeroed, guarded,
                       expected, expected_guarded));
    endtask

    task test_blank();
      int assert_edges;
      int release_edges;
      int guard_cycles;
      logic [31:0] target;

      start_up();
      load_set(random_set(-20, 20, -3000, 3000), 0, 3);
      load_set(random_set(-20, 20, -3000, 3000), 1, 4);
      write_activation(random_activation(150), random_activation(150), 1'b1, "blank");
      swap_expect(0, 3, model_index + 30, RESULT_ACCEPTED, "blank set");
      stream(100, DATA_REALISTIC);
      wait_swap_done();

      // Assertion and release at full rate
      wait_core(20);
      measure_blank(1'b1, assert_edges);
      wait_core(12);
      measure_blank(1'b0, release_edges);
      measure_guard(blank_edge - 1, guard_cycles);
      $display("FIGURE blank_cycles %0d", assert_edges);
      $display("FIGURE guard_cycles %0d", guard_cycles);
      $display("[blank] output zero %0d edges after blank is sampled, back %0d edges after release, %0d guard samples",
               assert_edges, release_edges, guard_cycles);
      if (assert_edges != 2) fail($sformatf("blank: output zero after %0d edges, specified 2 (limit 3)", assert_edges));
      if (release_edges != 3) fail($sformatf("blank: output back after %0d edges, specified 3", release_edges));
      if (guard_cycles != 1) fail($sformatf("blank: %0d guard samples, specified 1", guard_cycles));

      // Pulses, toggling and gaps at full rate
      blank_run("one-cycle pulse", 32'b1, 1, 2);
      blank_run("two-cycle pulse", 32'b11, 2, 3);
      blank_run("nine-cycle pulse", 32'h1FF, 9, 10);
      blank_run("blank toggling every cycle", 32'b1_0101_0101_0101, 13, 14);
      blank_run("one-cycle gap", 32'b111_0111, 7, 8);
      blank_run("two-cycle gap", 32'b11_0011, 6, 6);

      // Single-cycle pulses, toggling and long blanks, with gaps
      $display("[blank] random blank patterns");
      random_blank(300, 50);
      stream(60, DATA_REALISTIC);
      random_blank(300, 15);
      stream(100, DATA_REALISTIC);
      random_blank(200, 90);

      // Blank over a swap target, which must still land
      $display("[blank] swap under blank");
      write_activation(random_activation(150), random_activation(150), 1'b1, "blank swap");
      target = model_index + 120;
      swap_expect(1, 4, target, RESULT_ACCEPTED, "swap under blank");
      wait_index(target - 6);
      blank_level = 1'b1;
      wait_index(target + 6);
      wait_core(3);
      blank_level = 1'b0;
      wait_swap_done();
      wait_core(30);

      // Guard on a swap's target sample, so that sample T + 1 is the first output of the new set
      $display("[blank] guard on a swap's target sample");
      write_activation(random_activation(150), random_activation(150), 1'b1, "guard swap");
      target = model_index + 100;
      swap_expect(0, 3, target, RESULT_ACCEPTED, "swap with the guard on its target");
      guard_on_target(target);
      wait_swap_done();
      report_swap_edges("swap with the guard on its target", target);
      wait_core(10);

      // Blank through a core reset and its release
      blank_level = 1'b1;
      reset_core(16);
      wait_core(5);
      blank_level = 1'b0;
      wait_core(40);

      // Blank across a core reset alone, released at R + 16 so that the guard zeroes the first sample after it
      $display("[blank] blank across a core reset alone");
      blank_level = 1'b1;
      reset_core(16);
      wait_core(14);
      blank_level = 1'b0;
      check_after_reset("blank across a core reset", 1, 1);

      // Blank across both resets, released at R + 17 so that blank zeroes the first sample and the guard the second
      $display("[blank] blank across both resets");
      wait_core(10);
      blank_level = 1'b1;
      fab_step();
      fab_reset_cycles = 4;
      reset_core(16);
      wait_core(15);
      blank_level = 1'b0;
      check_after_reset("blank across both resets", 2, 1);

      // Blank in the first cycle after a core reset, sampled at R, which reaches no valid sample and must not linger
      $display("[blank] blank in the first cycle after a core reset");
      wait_core(10);
      core_step();
      core_reset_cycles = 16;
      wait_core(16);
      blank_level = 1'b1;
      core_step();
      blank_level = 1'b0;
      core_step();
      core_reset_flag = 1'b1;
      check_after_reset("blank in the first cycle after a core reset", 0, 0);

      // Blank right after a clk_fab reset alone, in traffic
      $display("[blank] blank right after a clk_fab reset");
      wait_core(10);
      reset_fab(4);
      blank_run("one-cycle pulse after a clk_fab reset", 32'b1, 1, 2);
      wait_core(20);
    endtask

    // Saturation at full scale

    task test_saturation();
      weight_set_t big_positive;
      weight_set_t big_negative;
      weight_set_t big_mixed;
      act_params_t steep;
      logic [31:0] target;

      start_up();

      // Pass-through of extreme inputs before any set
      stream(100, DATA_EXTREME);
      wait_core(80);
      pause_stream();

      big_positive = random_set(90, 127, 16000, 32767);
      big_negative = random_set(-128, -90, -32768, -16000);
      big_mixed = random_set(-128, 127, -32768, 32767);
      steep = {10'd511, 10'(-512), 10'd300, 10'(-300), 3'd7, 3'd6, 3'd5, 3'd7, 10'd200, 10'(-200), 10'd0};
      load_set(big_positive, 0, 10);
      load_set(big_negative, 1, 11);
      load_set(big_mixed, 0, 12);
      load_set(random_set(-128, 127, -32768, 32767), 1, 13);

      $display("[saturation] large positive set");
      write_activation(steep, ACT_IDENTITY, 1'b1, "saturation");
      target = model_index + 20;
      swap_expect(0, 10, target, RESULT_ACCEPTED, "large positive set");
      stream(100, DATA_EXTREME);
      wait_index(target + 200);
      wait_swap_done();

      $display("[saturation] large negative set");
      write_activation(ACT_IDENTITY, steep, 1'b1, "saturation");
      target = model_index + 100;
      swap_expect(1, 11, target, RESULT_ACCEPTED, "large negative set");
      wait_index(target + 200);
      wait_swap_done();

      $display("[saturation] large mixed sets");
      write_activation(random_activation(511), random_activation(511), 1'b1, "saturation");
      target = model_index + 100;
      swap_expect(0, 12, target, RESULT_ACCEPTED, "large mixed set");
      stream(100, DATA_RANDOM);
      wait_index(target + 200);
      wait_swap_done();
      write_activation(random_activation(511), steep, 1'b1, "saturation");
      target = model_index + 100;
      swap_expect(1, 13, target, RESULT_ACCEPTED, "second mixed set");
      stream(100, DATA_EXTREME);
      wait_index(target + 300);

      $display("[saturation] hits: tap %0d, power %0d, layer 1 %0d/%0d, layer 2 %0d/%0d, output layer %0d, output %0d",
               saturation_hits[FLAG_TAP], saturation_hits[FLAG_POWER], saturation_hits[FLAG_LAYER1],
               saturation_hits[FLAG_ACT1], saturation_hits[FLAG_LAYER2], saturation_hits[FLAG_ACT2],
               saturation_hits[FLAG_OUTPUT_LAYER], saturation_hits[FLAG_OUTPUT]);
      for (int b = 0; b < 8; b++)
        if (saturation_hits[b] == 0) fail($sformatf("saturation: stage %0d never saturated", b));

      booth_digits_case();
    endtask

    // Booth digits at full scale

    // Weights W_i with (w3 w2 w1) = i, (w5 w4) = i mod 4, (w7 w6) = (i0, i2) and w0 = i1, so that together they
    // give every radix-4 digit code in every digit position (digit 0 has only its four even codes). They are kept
    // in an order whose windows of two and four weights sum to at most 38 and 76 in magnitude, because two
    // windows set a layer-1 neuron's power terms and four set a layer-2 or output neuron's sum.
    localparam logic [7:0] BOOTH_WEIGHTS [8] = '{8'h00, 8'hDA, 8'h48, 8'h92, 8'h6D, 8'hB7, 8'h25, 8'hFF};
    localparam int BOOTH_SETS = 8;
    localparam int BOOTH_SET_NUMBER = 20;
    localparam int BOOTH_LEAD = MIN_LEAD + 4;
    localparam int BOOTH_SAMPLES = 12;
    localparam logic [15:0] BOOTH_SMALL = 16'd200;

    logic booth_watch;
    int booth_samples [1:3][4][8][8][2];
    logic [15:0] booth_history [4];

    // Set s of the case for one layer. That layer takes the weights in a Latin-square order, so that over the
    // eight sets every weight slot holds every W_i. Ahead of layers 2 and 3, layer 1 and the sign activations
    // turn the sign of the I tap into full-scale hidden outputs. Behind layers 1 and 2, weights of 64 and
    // activations of slope 2 or 1 carry a change of one neuron's result to a correction that moves by at least
    // one LSB, with no accumulator saturated.
    function weight_set_t booth_set(input int layer, input int s);
      weight_set_t set;
      set = '0;
      for (int n = 0; n < 4; n++) begin
        for (int k = 0; k < 8; k++)
          set[8 * (8 * n + k) +: 8] = layer == 1 ? BOOTH_WEIGHTS[(s + k + 2 * n) % 8] : (k == 0 ? 8'd127 : 8'd0);
        for (int k = 0; k < 4; k++) begin
          if (layer == 2) set[320 + 8 * (4 * n + k) +: 8] = BOOTH_WEIGHTS[(s + 4 * (n % 2) + 2 * (n / 2) + k) % 8];
          else if (layer == 1) set[320 + 8 * (4 * n + k) +: 8] = k == n ? 8'd64 : 8'd0;
          else set[320 + 8 * (4 * n + k) +: 8] = k == 0 ? 8'd64 : 8'd0;
        end
      end
      for (int m = 0; m < 2; m++) begin
        for (int k = 0; k < 4; k++)
          set[512 + 8 * (4 * m + k) +: 8] = layer == 3 ? BOOTH_WEIGHTS[(s + 4 * m + k) % 8] : 8'd64;
        // Keep the layer-1 case's corrections of about 24 LSB against the sign of the full-scale input, so that the
        // output stays off the rails
        set[576 + 16 * m +: 16] = layer == 1 ? 16'd1024 : 16'd0;
      end
      return set;
    endfunction

    function string booth_layer_name(input int layer);
      return layer == 3 ? "the output layer" : $sformatf("layer %0d", layer);
    endfunction

    // Activation of one slope code in every segment, no offset
    function act_params_t booth_slope(input int code);
      return {40'd0, 3'(code), 3'(code), 3'(code), 3'(code), 30'd0};
    endfunction

    // Full scale with the sign of y: -512 below zero, 511 from zero up
    function act_params_t booth_sign();
      return {10'd511, 10'd511, 10'd511, 10'(-512), 12'd0, 10'd511, 10'd511, 10'd0};
    endfunction

    // Write the words of a set that its address does not hold yet
    task booth_load(input weight_set_t set, input int bank, input int set_number);
      int address;
      int words [$];
      address = bank * 64 + set_number;
      if (!bank_writable(bank)) fail($sformatf("bench: load into bank %0d, which is locked", bank));
      bus.delete();
      for (int sram = 0; sram < 10; sram++) begin
        if (!sram_known[sram][address] || sram_mirror[sram][address] != set[64 * sram +: 64]) begin
          words.push_back(sram);
          bus_add(1'b1, sram_address(sram, bank, set_number, 0), set[64 * sram +: 32]);
          bus_add(1'b1, sram_address(sram, bank, set_number, 1), set[64 * sram + 32 +: 32]);
        end
      end
      if (words.size() == 0) return;
      bus_run();
      foreach (words[w]) begin
        if (bus[2 * w].error || bus[2 * w + 1].error)
          fail($sformatf("load of bank %0d set %0d: SRAM %0d write got ERROR", bank, set_number, words[w]));
        sram_mirror[words[w]][address] = set[64 * words[w] +: 64];
        sram_known[words[w]][address] = 1'b1;
      end
    endtask

    // Queue the samples of one set. The layer-1 case sends I and Q at full scale in runs of three of one sign, so
    // that every third sample has all six taps at full scale of one sign and both powers at full scale. The other
    // cases alternate small I and Q of both signs, which set the sign of every hidden output.
    task booth_stimulus(input int layer, input int count);
      logic negative;
      for (int t = 0; t < count; t++) begin
        if (layer == 1) begin
          negative = (vector_count / 3) % 2;
          vector_samples[vector_count] = '0;
          vector_samples[vector_count][127:96] = negative ? {16'h8000, 16'h8000} : {16'h7FFF, 16'h7FFF};
        end else begin
          negative = vector_count % 2;
          vector_samples[vector_count] = '0;
          vector_samples[vector_count][127:96] = negative ? {-BOOTH_SMALL, BOOTH_SMALL} : {BOOTH_SMALL, -BOOTH_SMALL};
        end
        vector_count++;
      end
    endtask

    // Count, for each sample under a set of the case, the weight slots of the layer under test whose input is at
    // full scale while no layer and no output saturates, by the weight held and the sign of the input
    task booth_monitor();
      logic [31:0] last_index;
      logic [15:0] out_i;
      logic [15:0] out_q;
      logic [7:0] flags;
      logic [7:0] hidden_flags;
      int u[8];
      int hidden1[4];
      int hidden2[4];
      int layer;
      int x;
      int weight_index;
      logic [7:0] weight;

      last_index = model_index;
      while (booth_watch) begin
        core_step();
        if (model_index == last_index) continue;
        last_index = model_index;

        // Find the case's set in force
        layer = 0;
        for (int l = 1; l <= 3; l++)
          for (int s = 0; s < BOOTH_SETS; s++)
            if (force_loaded && force_set == booth_set(l, s)) layer = l;
        if (layer != 0) begin
          reference_sample(force_set, force_act1, force_act2, neurons, 1'b1, vif.cfr_i, vif.cfr_q, booth_history[0],
                           booth_history[1], booth_history[2], booth_history[3], out_i, out_q, flags);
          hidden_flags = '0;
          network_inputs(vif.cfr_i, vif.cfr_q, booth_history[0], booth_history[1], booth_history[2], booth_history[3],
                         u, hidden_flags);
          hidden_layers(force_set, force_act1, force_act2, neurons, u, hidden1, hidden2, hidden_flags);
          if (flags[7:2] == '0 && out_i != 16'h7FFF && out_i != 16'h8000 && out_q != 16'h7FFF &&
              out_q != 16'h8000) begin
            for (int n = 0; n < (layer == 3 ? 2 : 4); n++) begin
              for (int k = 0; k < (layer == 1 ? 8 : 4); k++) begin
                case (layer)
                  1: begin weight = force_set[8 * (8 * n + k) +: 8]; x = u[k]; end
                  2: begin weight = force_set[320 + 8 * (4 * n + k) +: 8]; x = hidden1[k]; end
                  default: begin weight = force_set[512 + 8 * (4 * n + k) +: 8]; x = hidden2[k]; end
                endcase
                weight_index = -1;
                for (int i = 0; i < 8; i++) if (BOOTH_WEIGHTS[i] == weight) weight_index = i;
                if (weight_index >= 0 && (x == 511 || x == -512)) booth_samples[layer][n][k][weight_index][x < 0]++;
              end
            end
          end
        end
        booth_history[2] = booth_history[0];
        booth_history[3] = booth_history[1];
        booth_history[0] = vif.cfr_i;
        booth_history[1] = vif.cfr_q;
      end
    endtask

    // Drive every Booth digit code of every weight of each layer with full-scale inputs of both signs (of the
    // positive sign alone for the power terms), with no accumulator saturated, so that a wrong digit shows in a
    // sample. Each layer gets eight sets at one bank address each, rewritten in turn.
    task booth_digits_case();
      int bank;
      int fewest;
      int missing;
      int wanted;
      logic [31:0] target;
      longint compared_before;
      logic [31:0] index_before;
      act_params_t act1;
      act_params_t act2;

      if (neurons != 4) begin
        fail($sformatf("Booth digit case: written for H = 4, the design reports %0d", neurons));
        return;
      end
      pause_stream();
      wait_swap_done();
      wait_drain();
      compared_before = compared_samples;
      index_before = model_index;
      bank = active_valid ? 1 - active_bank : 0;
      foreach (booth_samples[l, n, k, i, s]) booth_samples[l][n][k][i][s] = 0;
      booth_history = '{prev1_i, prev1_q, prev2_i, prev2_q};
      vector_position = 0;
      vector_count = 0;
      booth_watch = 1'b1;
      fork
        booth_monitor();
      join_none

      for (int layer = 1; layer <= 3; layer++) begin
        $display("[saturation] Booth digits of %s", booth_layer_name(layer));
        act1 = layer == 1 ? booth_slope(5) : booth_sign();
        act2 = layer == 1 ? booth_slope(5) : layer == 2 ? booth_slope(4) : booth_sign();
        write_activation(act1, act2, 1'b1, "Booth digit case");
        for (int s = 0; s < BOOTH_SETS; s++) begin
          booth_load(booth_set(layer, s), bank, BOOTH_SET_NUMBER);
          target = model_index + BOOTH_LEAD;
          swap_expect(bank, BOOTH_SET_NUMBER, target, RESULT_ACCEPTED,
                      $sformatf("Booth digit set %0d of %s", s, booth_layer_name(layer)));
          booth_stimulus(layer, BOOTH_LEAD + BOOTH_SAMPLES);
          stream(100, DATA_VECTORS);
          wait_index(target + BOOTH_SAMPLES);
          pause_stream();
          wait_swap_done();
          bank = 1 - bank;
        end
      end
      wait_drain();
      booth_watch = 1'b0;
      core_step();

      // Every sample of the case reached the scoreboard
      if (compared_samples - compared_before != longint'(model_index - index_before))
        fail($sformatf("Booth digit case: %0d samples sent, %0d compared", model_index - index_before,
                       compared_samples - compared_before));

      // Every weight in every slot with both signs, the power terms with the positive sign
      for (int layer = 1; layer <= 3; layer++) begin
        fewest = -1;
        missing = 0;
        wanted = 0;
        for (int n = 0; n < (layer == 3 ? 2 : 4); n++) begin
          for (int k = 0; k < (layer == 1 ? 8 : 4); k++) begin
            for (int i = 0; i < 8; i++) begin
              for (int sign = 0; sign < 2; sign++) begin
                if (layer == 1 && k >= 6 && sign == 1) continue;
                wanted++;
                if (booth_samples[layer][n][k][i][sign] == 0) begin
                  missing++;
                  if (missing <= 5)
                    fail($sformatf("Booth digit case: %s neuron %0d input %0d never took weight %h at %s full scale",
                                   booth_layer_name(layer), n, k, BOOTH_WEIGHTS[i], sign ? "negative" : "positive"));
                end
                if (fewest < 0 || booth_samples[layer][n][k][i][sign] < fewest)
                  fewest = booth_samples[layer][n][k][i][sign];
              end
            end
          end
        end
        $display("[saturation] Booth digits of %s: %0d of %0d weight, slot and sign combinations, fewest %0d samples",
                 booth_layer_name(layer), wanted - missing, wanted, fewest);
      end
    endtask

    // Resets alone, together, in traffic, at their minimum length

    task test_resets();
      logic [31:0] status;
      logic [31:0] target;
      weight_set_t set_a;
      weight_set_t set_b;

      // First cycle after the power-up fabric reset: F + 2
      bus.delete();
      bus_add(1'b0, ADDR_STATUS, 32'd0);
      bus_add(1'b0, ADDR_INFO, 32'd0);
      bus_run();
      if (bus[0].error || !bus[0].data[0]) fail($sformatf("STATUS at F + 2 after power-up: %h", bus[0].data));
      if (bus[1].error || bus[1].data[7:0] != 8'(LATENCY)) fail($sformatf("INFO after power-up: %h", bus[1].data));
      start_up();
      set_a = random_set(-30, 30, -5000, 5000);
      set_b = random_set(-30, 30, -5000, 5000);
      load_set(set_a, 0, 6);
      load_set(set_b, 1, 6);
      write_activation(random_activation(200), random_activation(200), 1'b1, "resets");
      swap_expect(0, 6, model_index + 40, RESULT_ACCEPTED, "resets set A");
      stream(100, DATA_REALISTIC);
      wait_swap_done();

      // Core reset alone in traffic
      $display("[resets] core reset alone, 16 cycles, in traffic");
      wait_core(random_range(0, 40));
      reset_core(16);
      wait_core(30);
      wait_core_visible("core reset alone");
      check_status("CORE_RESET after a core reset");
      check_swap_status("after a core reset");
      check_activation("activation after a core reset");
      for (int sram = 0; sram < 10; sram += 3) sram_check(sram, 0, 6, "SRAM after a core reset");
      swap_expect(0, 6, model_index + 300, RESULT_LEAD, "swap before CORE_RESET is cleared");
      clear_core_reset("core reset alone");
      write_activation(random_activation(200), random_activation(200), 1'b1, "after core reset");
      target = model_index + 150;
      swap_expect(1, 6, target, RESULT_ACCEPTED, "swap after a core reset");
      wait_index(target + 4);
      wait_swap_done();
      report_swap_edges("swap after a core reset", target);

      // Fabric reset alone in traffic, with a swap pending
      $display("[resets] clk_fab reset alone, 4 cycles, swap pending");
      target = model_index + 400;
      swap_expect(0, 6, target, RESULT_ACCEPTED, "swap across a clk_fab reset");
      write_ok(ADDR_SWAP_TARGET, 32'h1234_5678, "SWAP_TARGET before the clk_fab reset");
      reset_fab(4);
      check_swap_status("first access after the clk_fab reset");
      read_expect(ADDR_SWAP_TARGET, 32'h0, 32'hFFFF_FFFF, "SWAP_TARGET after the clk_fab reset");
      check_status("CORE_RESET after a clk_fab reset");
      if (swap_marked) fail("bench: the target passed before the clk_fab reset checks ended");
      wait_index(target + 4);
      wait_swap_done();
      report_swap_edges("swap across a clk_fab reset", target);
      clear_core_reset("clk_fab reset alone");

      // Both together, in traffic and with random gaps
      $display("[resets] both resets together");
      stream(80, DATA_RANDOM);
      fab_step();
      fab_reset_cycles = 4;
      core_reset_cycles = 16;
      wait_fab(6);
      bus.delete();
      bus_add(1'b0, ADDR_STATUS, 32'd0);
      bus_add(1'b1, ADDR_SWAP_TARGET, 32'h0000_0BAD);
      bus_add(1'b0, ADDR_SWAP_TARGET, 32'd0);
      bus_run();
      if (bus[0].error || !bus[0].data[0]) fail($sformatf("STATUS at F + 2 after both resets: %h", bus[0].data));
      if (bus[1].error || bus[2].error || bus[2].data != 32'h0000_0BAD) fail("SWAP_TARGET access after both resets");
      core_reset_flag = 1'b1;
      wait_core(30);
      wait_core_visible("both resets");
      check_swap_status("after both resets");
      check_activation("activation after both resets");
      clear_core_reset("both resets");

      // Core reset with a swap pending cancels it, even where the new count passes the old target
      $display("[resets] core reset with a swap pending");
      pause_stream();
      write_activation(random_activation(200), random_activation(200), 1'b1, "pending before reset");
      target = model_index + 60;
      swap_expect(0, 6, target, RESULT_ACCEPTED, "swap cancelled by a core reset");
      stream(100, DATA_REALISTIC);
      wait_core(20);
      reset_core(16);
      if (swaps_cancelled != 1) fail("resets: the core reset did not find the swap pending");
      wait_index(target + 40);
      wait_core_visible("cancelled swap");
      check_swap_status("after the cancelled swap");

      // Longer resets from whatever state traffic left
      $display("[resets] longer resets at random points");
      for (int round = 0; round < 3; round++) begin
        stream(random_range(30, 100), DATA_RANDOM);
        wait_core(random_range(5, 60));
        if (round != 1) reset_core(random_range(16, 40));
        if (round != 0) reset_fab(random_range(4, 9));
        wait_core(30);
      end
      wait_core_visible("longer resets");
      check_status("after the longer resets");
      clear_core_reset("longer resets");
      write_activation(random_activation(200), random_activation(200), 1'b1, "final swap");
      target = model_index + 120;
      swap_expect(1, 6, target, RESULT_ACCEPTED, "swap after all resets");
      wait_index(target + 4);
      wait_swap_done();
      report_swap_edges("swap after all resets", target);
    endtask

    // Resets in every cycle of an SRAM write crossing

    logic background_busy;

    // Run the queued transfers in a thread of their own
    task background_run();
      background_busy = 1'b1;
      fork
        begin
          bus_run();
          background_busy = 1'b0;
        end
      join_none
    endtask

    task background_wait();
      while (background_busy) fab_step();
    endtask

    task crossing_write(input int sram, input int bank, input int set_number, input logic [63:0] word);
      bus.delete();
      bus_add(1'b1, sram_address(sram, bank, set_number, 0), word[31:0]);
      bus_add(1'b1, sram_address(sram, bank, set_number, 1), word[63:32]);
      background_run();
    endtask

    // Read a word back and accept only the old or the new value, whole
    task crossing_outcome(input int sram, input int bank, input int set_number, input logic [63:0] old_word,
                                    input logic [63:0] new_word, input logic must_be_new, output logic written,
                                    input string what);
      logic [31:0] low;
      logic [31:0] high;
      read_ok(sram_address(sram, bank, set_number, 0), low, what);
      read_ok(sram_address(sram, bank, set_number, 1), high, what);
      written = {high, low} == new_word;
      if ({high, low} != old_word && {high, low} != new_word)
        fail($sformatf("%s: word holds %h, neither old %h nor new %h", what, {high, low}, old_word, new_word));
      if (must_be_new && !written) fail($sformatf("%s: write answered OKAY but the word holds %h", what, {high, low}));
      sram_mirror[sram][bank * 64 + set_number] = {high, low};
      sram_known[sram][bank * 64 + set_number] = 1'b1;
    endtask

    function logic has_pair(input string outcomes, input string pair);
      for (int i = 0; i + 1 < outcomes.len(); i += 3)
        if (outcomes.substr(i, i + 1) == pair) return 1'b1;
      return 1'b0;
    endfunction

    // Take one transfer at F0, the first edge of a clk_fab reset of the minimum length, from a master whose write
    // data clear in its reset. Then read SAMPLE_INDEX at F + 2, the first access after the reset, which waits for
    // no acknowledge of an earlier request (interface document, Resets and Wait states).
    task transfer_at_reset(input logic write, input logic [15:0] address, input logic [31:0] data, input string what);
      logic [31:0] index;
      longint release_tick;
      int waits;
      fab_step();
      fab_reset_cycles = 4;
      master_data_clears = 1'b1;
      bus.delete();
      bus_add(write, address, data);
      bus_run();
      master_data_clears = 1'b0;
      if (!bus[0].at_reset) fail($sformatf("bench: %s %h was not taken at F0", what, address));
      while (!vif.rst_fab_n) fab_step();
      release_tick = fab_edge;
      wait_fab(1);
      core_reset_flag = 1'b1;
      read_ok(ADDR_SAMPLE_INDEX, index, {what, " at F0, then SAMPLE_INDEX at F + 2"});
      if (bus[0].issue_fab_edge != release_tick + 2) fail($sformatf("bench: SAMPLE_INDEX after %s was not at F + 2", what));
      waits = int'(bus[0].done_fab_edge - bus[0].issue_fab_edge) - 1;
      $display("  %s at F0, then SAMPLE_INDEX at F + 2 with %0d wait states (longest count %0d)", what, waits,
               4 + fab_periods_in(6));
    endtask

    task test_crossing();
      logic [63:0] old_word;
      logic [63:0] new_word;
      logic written;
      logic refused;
      logic answered;
      logic taken_at_reset;
      int baseline;
      int written_count;
      int okay_count;
      int pair_cycles;
      int sram;
      string outcomes;

      start_up();
      stream(70, DATA_REALISTIC);

      // Length of an undisturbed crossing
      old_word = {$urandom, $urandom};
      sram_write(4, 1, 33, old_word, 1'b1, "baseline");
      baseline = int'(bus[1].done_edge - bus[1].issue_edge);
      $display("[crossing] a high-half write takes %0d clk_core cycles", baseline);

      // clk_fab reset, first sampled at each clk_fab edge from the low half's address phase to past the response
      written_count = 0;
      outcomes = "";
      for (int offset = 0; offset <= baseline / 2 + 5; offset++) begin
        sram = offset % 10;
        old_word = {$urandom, $urandom};
        sram_write(sram, 1, 20 + offset, old_word, 1'b1, "crossing setup");
        new_word = {$urandom, $urandom};
        crossing_write(sram, 1, 20 + offset, new_word);
        wait_fab(offset);
        fab_reset_cycles = 4;
        background_wait();
        answered = !bus[1].aborted && !bus[1].error;
        taken_at_reset = bus[1].at_reset;
        wait_fab(6);
        crossing_outcome(sram, 1, 20 + offset, old_word, new_word, answered, written,
                         $sformatf("clk_fab reset %0d edges after the low half", offset));
        if (taken_at_reset && written)
          fail($sformatf("clk_fab reset %0d edges after the low half: the high half taken at F0 was written", offset));
        written_count += int'(written);
        outcomes = {outcomes, written ? "N" : (taken_at_reset ? "f" : "o")};
      end
      $display("[crossing] clk_fab reset sweep, o old and N new by cycle, f old with the high half taken at F0: %s",
               outcomes);
      if (written_count == 0)
        fail("crossing: no write survived a clk_fab reset, even one sampled after the OKAY");
      clear_core_reset("clk_fab sweep");

      // Core reset, first sampled in each clk_core cycle from the high-half address phase to past the response
      written_count = 0;
      okay_count = 0;
      outcomes = "";
      for (int offset = 0; offset <= baseline + 4; offset++) begin
        sram = (offset + 3) % 10;
        old_word = {$urandom, $urandom};
        sram_write(sram, 0, 40 + offset, old_word, 1'b1, "crossing setup");
        new_word = {$urandom, $urandom};
        crossing_write(sram, 0, 40 + offset, new_word);
        while (bus[1].issue_edge == 0) core_step();
        wait_core(offset);
        core_reset_cycles = 16;
        background_wait();
        refused = bus[1].error;
        wait_core(20);
        wait_core_visible("core sweep");
        crossing_outcome(sram, 0, 40 + offset, old_word, new_word, !refused, written,
                         $sformatf("core reset %0d cycles after the high half", offset));
        written_count += int'(written);
        okay_count += int'(!refused);
        outcomes = {outcomes, refused ? (written ? "E" : "e") : "K"};
      end
      core_reset_flag = 1'b1;
      $display("[crossing] core reset sweep, K okay, E error but written, e error not written: %s", outcomes);
      if (okay_count == 0 || okay_count == outcomes.len())
        fail("crossing: the core reset sweep did not span the write");
      clear_core_reset("core sweep");

      // Core reset, first sampled in each clk_core cycle of two SRAM reads back to back. The second read waits
      // for the first one's acknowledge to fall, and a reset seen there must still leave the request low.
      bus.delete();
      bus_add(1'b0, sram_address(0, 1, 20, 0), 32'd0);
      bus_add(1'b0, sram_address(0, 1, 20, 1), 32'd0);
      bus_run();
      pair_cycles = int'(bus[1].done_edge - bus[0].issue_edge);
      $display("[crossing] two SRAM reads back to back take %0d clk_core cycles", pair_cycles);
      outcomes = "";
      for (int offset = 0; offset <= pair_cycles + 4; offset++) begin
        int word;
        word = offset % (baseline / 2 + 4);
        sram = word % 10;
        bus.delete();
        bus_add(1'b0, sram_address(sram, 1, 20 + word, 0), 32'd0);
        bus_add(1'b0, sram_address(sram, 1, 20 + word, 1), 32'd0);
        background_run();
        while (bus[0].issue_edge == 0) core_step();
        wait_core(offset);
        core_reset_cycles = 16;
        background_wait();
        for (int half = 0; half < 2; half++) begin
          if (!bus[half].error && bus[half].data != sram_mirror[sram][64 + 20 + word][32 * half +: 32])
            fail($sformatf("core reset %0d cycles into two reads: half %0d of SRAM %0d set %0d reads %h", offset, half,
                           sram, 20 + word, bus[half].data));
        end
        outcomes = {outcomes, bus[0].error ? "E" : "K", bus[1].error ? "E" : "K", " "};
        wait_core(20);
        wait_core_visible("pair sweep");
        sram_check(sram, 1, 20 + word, "first read after the pair sweep reset");
      end
      core_reset_flag = 1'b1;
      $display("[crossing] core reset sweep over two reads, K okay and E error: %s", outcomes);
      if (!has_pair(outcomes, "KE"))
        fail("crossing: no core reset of the pair sweep was seen while the second read waited");
      clear_core_reset("pair sweep");

      // A swap command under a clk_fab reset first sampled at each edge from the SWAP_TARGET write on is done
      // entirely or not at all
      load_set(random_set(-30, 30, -5000, 5000), 1, 50);
      outcomes = "";
      for (int offset = 0; offset <= baseline / 2 + 5; offset++) begin
        logic [31:0] status;
        logic [31:0] target;
        pause_stream();
        fab_step();
        target = model_index + 40;
        bus.delete();
        bus_add(1'b1, ADDR_SWAP_TARGET, target);
        bus_add(1'b1, ADDR_SWAP_CMD, {23'd0, 1'b1, 2'd0, 6'd50});
        background_run();
        wait_fab(offset);
        fab_reset_cycles = 4;
        background_wait();
        answered = !bus[1].aborted && !bus[1].error;
        taken_at_reset = bus[1].at_reset;
        wait_fab(6);
        read_ok(ADDR_SWAP_STATUS, status, "SWAP_STATUS after an interrupted command");
        if (status[0]) begin
          if (status[13:8] != 6'd50 || !status[3]) fail($sformatf("interrupted swap: SWAP_STATUS %h", status));
          install_swap(1, 50, target);
          model_result = RESULT_ACCEPTED;
          outcomes = {outcomes, "A"};
        end else begin
          outcomes = {outcomes, taken_at_reset ? "f" : "-"};
        end
        if (answered && !status[0]) fail("interrupted swap answered OKAY but is not pending");
        if (taken_at_reset && status[0]) fail("swap command taken at F0 of a clk_fab reset is pending");
        check_swap_status("interrupted swap");
        clear_core_reset("interrupted swap");
        stream(100, DATA_REALISTIC);
        wait_index(target + 4);
        wait_swap_done();
      end
      $display("[crossing] swap command under a clk_fab reset, A accepted, f not accepted and taken at F0: %s",
               outcomes);

      // Transfers taken at F0 from a master whose write data clear in its reset have no effect. The reads come
      // at several phases of the two clocks, since only some leave a request behind that the first access after
      // the reset would wait for.
      $display("[crossing] transfers taken at F0 of a clk_fab reset, with the write data cleared in the reset");
      wait_swap_done();
      sram = 3;
      old_word = {$urandom, $urandom};
      sram_write(sram, 0, 20, old_word, 1'b1, "F0 transfers");
      write_ok(sram_address(sram, 0, 20, 0), 32'h1122_3344, "F0 transfers, low half");
      transfer_at_reset(1'b1, sram_address(sram, 0, 20, 1), 32'hAABB_CCDD, "window high half");
      sram_check(sram, 0, 20, "window high half taken at F0");

      write_activation(random_activation(200), random_activation(200), 1'b1, "F0 transfers");
      transfer_at_reset(1'b1, ADDR_ACT1 + 16'h8, ~act_register(shadow_act1, 2), "ACT1_OFFSET_LO write");
      check_activation("activation register write taken at F0");

      for (int phase_step = 0; phase_step < 8; phase_step++) begin
        transfer_at_reset(1'b0, sram_address(sram, 0, 20, 1), 32'd0, "window read");
        transfer_at_reset(1'b0, ADDR_SWAP_STATUS, 32'd0, "SWAP_STATUS read");
        wait_core(random_range(0, 3));
      end

      clear_core_reset("F0 transfers");
      write_ok(ADDR_SWAP_TARGET, model_index + 640, "F0 transfers");
      transfer_at_reset(1'b1, ADDR_SWAP_CMD, {23'd0, 1'b1, 2'd0, 6'd12}, "SWAP_CMD");
      check_swap_status("SWAP_CMD taken at F0");
      clear_core_reset("F0 transfers");
    endtask

    // Directed reset cases

    task test_directed();
      logic [31:0] target;
      logic [31:0] status;
      logic [15:0] first_i;
      logic [15:0] first_q;
      longint release_edge;
      weight_set_t set_x;
      weight_set_t set_y;

      start_up();
      set_x = random_set(-30, 30, -5000, 5000);
      set_y = random_set(-30, 30, -5000, 5000);
      load_set(set_x, 1, 4);
      load_set(random_set(-30, 30, -5000, 5000), 1, 9);
      load_set(set_y, 0, 3);

      // (a) clk_fab reset alone with a swap pending keeps it
      $display("[directed] (a) clk_fab reset with bank 0 set 3 pending");
      write_activation(random_activation(200), random_activation(200), 1'b1, "case a");
      swap_expect(1, 4, model_index + 40, RESULT_ACCEPTED, "case a, bank 1");
      stream(80, DATA_REALISTIC);
      wait_swap_done();
      write_activation(random_activation(200), random_activation(200), 1'b1, "case a");
      target = model_index + 600;
      swap_expect(0, 3, target, RESULT_ACCEPTED, "case a, bank 0 set 3");
      reset_fab(4);
      check_swap_status("case a after the clk_fab reset");
      swap_expect(1, 9, target + 1000, RESULT_LEAD, "case a, second swap with CORE_RESET set");
      clear_core_reset("case a");
      swap_expect(1, 9, target + 1000, RESULT_PENDING, "case a, second swap");
      sram_write(0, 0, 3, {$urandom, $urandom}, 1'b0, "case a, pending bank 0");
      sram_write(9, 1, 4, {$urandom, $urandom}, 1'b0, "case a, active bank 1");
      sram_check(0, 0, 3, "case a, pending bank 0");
      sram_check(9, 1, 4, "case a, active bank 1");
      if (swap_marked) fail("bench: case a target passed before its checks ended");
      wait_index(target + 4);
      wait_swap_done();
      report_swap_edges("case a", target);
      check_swap_status("case a after the swap");

      // (b) core reset inside a clk_fab reset
      $display("[directed] (b) core reset inside a clk_fab reset");
      fab_step();
      fab_reset_cycles = 14;
      wait_fab(2);
      reset_core(16);
      while (!vif.rst_fab_n) fab_step();
      wait_fab(1);
      read_ok(ADDR_STATUS, status, "case b STATUS at F + 2");
      if (!status[0]) fail($sformatf("case b: STATUS %h at F + 2, CORE_RESET clear", status));
      core_reset_flag = 1'b1;
      wait_core_visible("case b");
      swap_expect(1, 9, model_index + 200, RESULT_LEAD, "case b, first command");
      swap_expect(1, 9, model_index + 200, RESULT_LEAD, "case b, second command");
      check_swap_status("case b");
      clear_core_reset("case b");
      target = model_index + 200;
      swap_expect(1, 9, target, RESULT_ACCEPTED, "case b after clearing");
      wait_index(target + 4);
      wait_swap_done();
      report_swap_edges("case b", target);

      // (c) first sample after a core reset is the one at R + 2, with index 0
      $display("[directed] (c) first sample after a core reset");
      stream(100, DATA_REALISTIC);
      reset_core(16);
      release_edge = core_edge + 1;
      core_step();
      first_i = vif.cfr_i;
      first_q = vif.cfr_q;
      if (!vif.cfr_valid || core_edge != release_edge) fail("bench: case c did not drive a sample at R + 2");
      if (model_index != 1) fail($sformatf("case c: the sample at R + 2 got index %0d in the model", model_index - 1));
      wait_core(LATENCY);
      if (seen_dac_valid) fail("case c: output valid before the sample at R + 2 left");
      core_step();
      if (!seen_dac_valid || seen_dac_i != first_i || seen_dac_q != first_q)
        fail($sformatf("case c: output at R + 17 is %b %h %h, expected the sample at R + 2 (%h %h) unchanged",
                       seen_dac_valid, seen_dac_i, seen_dac_q, first_i, first_q));

      // Swap at a small index, counted from the port
      stream_on = 1'b0;
      reset_core(16);
      stream(100, DATA_REALISTIC);
      wait_core(4);
      stream_on = 1'b0;
      wait_core(2);
      wait_core_visible("case c");
      read_expect(ADDR_SAMPLE_INDEX, 32'd4, 32'hFFFF_FFFF, "case c, four samples after the reset");
      clear_core_reset("case c");
      swap_expect(0, 3, 32'd20, RESULT_ACCEPTED, "case c, target 20");
      stream(100, DATA_REALISTIC);
      wait_index(32'd24);
      wait_swap_done();
      report_swap_edges("case c", 32'd20);

      // Core reset with the marked sample at each stage, then a clean swap
      $display("[directed] core reset at each stage of the marked sample");
      for (int stage = 0; stage <= LATENCY + 2; stage++) begin
        pause_stream();
        clear_core_reset("mark sweep");
        target = model_index + 24;
        swap_expect(stage % 2, stage % 2 ? 9 : 3, target, RESULT_ACCEPTED, "mark sweep");
        stream(100, DATA_REALISTIC);
        wait_index(target - 3);
        wait_core(stage + 1);
        core_reset_cycles = 16;
        wait_core(18);
        pause_stream();
        clear_core_reset("mark sweep");
        target = model_index + 20;
        swap_expect(1 - stage % 2, stage % 2 ? 3 : 9, target, RESULT_ACCEPTED, "swap after the mark sweep reset");
        stream(100, DATA_REALISTIC);
        wait_index(target + 4);
        wait_swap_done();
        report_swap_edges($sformatf("mark sweep stage %0d", stage), target);
      end
      $display("[directed] %0d swaps cancelled in the sweep", swaps_cancelled);
    endtask

    // AHB-Lite register map, errors and bank rules

    task test_ahb();
      logic [31:0] value;
      logic [31:0] target;
      logic [63:0] word;
      logic [31:0] held_low;
      weight_set_t pending_set;
      logic [15:0] unmapped [10];
      logic [2:0] bad_sizes [7];
      act_params_t act1;
      act_params_t act2;

      start_up();

      // Reset values
      $display("[ahb] reset values");
      read_expect(ADDR_SWAP_TARGET, 32'h0, 32'hFFFF_FFFF, "SWAP_TARGET reset value");
      read_expect(ADDR_SWAP_CMD, 32'h0, 32'hFFFF_FFFF, "SWAP_CMD reads 0");
      read_expect(ADDR_SWAP_STATUS, 32'h0, 32'hFFFF_FFFF, "SWAP_STATUS reset value");
      read_expect(ADDR_SAMPLE_INDEX, model_index, 32'hFFFF_FFFF, "SAMPLE_INDEX reset value");
      check_activation("activation reset values");

      // Writable fields
      $display("[ahb] fields");
      write_ok(ADDR_SWAP_TARGET, 32'hFFFF_FFFF, "SWAP_TARGET");
      read_expect(ADDR_SWAP_TARGET, 32'hFFFF_FFFF, 32'hFFFF_FFFF, "SWAP_TARGET all ones");
      value = $urandom;
      write_ok(ADDR_SWAP_TARGET, value, "SWAP_TARGET");
      read_expect(ADDR_SWAP_TARGET, value, 32'hFFFF_FFFF, "SWAP_TARGET random");
      for (int r = 0; r < 4; r++) begin
        write_ok(ADDR_ACT1 + 16'(4 * r), 32'hFFFF_FFFF, "ACT1 all ones");
        read_expect(ADDR_ACT1 + 16'(4 * r), act_register_mask(r), 32'hFFFF_FFFF, "ACT1 all ones");
        write_ok(ADDR_ACT2 + 16'(4 * r), 32'hFFFF_FFFF, "ACT2 all ones");
        read_expect(ADDR_ACT2 + 16'(4 * r), act_register_mask(r), 32'hFFFF_FFFF, "ACT2 all ones");
      end
      act1 = random_activation(511);
      act2 = random_activation(511);
      write_activation(act1, act2, 1'b1, "random activation");
      check_activation("random activation");
      write_ok(ADDR_STATUS, 32'hFFFF_FFFE, "STATUS reserved bits");
      check_status("STATUS after writing reserved bits");
      write_ok(ADDR_STATUS, 32'h0, "STATUS zero");
      check_status("STATUS after writing 0");

      // Read-only registers
      write_error(ADDR_INFO, 32'hFFFF_FFFF, "INFO is read-only");
      read_expect(ADDR_INFO, {8'd0, 8'(MIN_LEAD), 4'd0, 4'(neurons), 8'(LATENCY)}, 32'hFFFF_FFFF, "INFO unchanged");
      write_error(ADDR_SWAP_STATUS, 32'hFFFF_FFFF, "SWAP_STATUS is read-only");
      write_error(ADDR_SAMPLE_INDEX, 32'hFFFF_FFFF, "SAMPLE_INDEX is read-only");
      read_expect(ADDR_SWAP_STATUS, 32'h0, 32'hFFFF_FFFF, "SWAP_STATUS unchanged");

      // Sizes, alignment and unmapped addresses
      $display("[ahb] error responses");
      bad_sizes = '{3'b000, 3'b001, 3'b011, 3'b100, 3'b101, 3'b110, 3'b111};
      value = $urandom;
      write_ok(ADDR_SWAP_TARGET, value, "SWAP_TARGET");
      foreach (bad_sizes[s]) begin
        write_error(ADDR_SWAP_TARGET, ~value, "bad size write", bad_sizes[s]);
        read_error(ADDR_INFO, "bad size read", bad_sizes[s]);
        read_error(sram_address(s, 0, s, 1), "bad size SRAM read", bad_sizes[s]);
      end
      for (int offset = 1; offset < 4; offset++) begin
        write_error(ADDR_SWAP_TARGET + 16'(offset), ~value, "misaligned write");
        read_error(ADDR_STATUS + 16'(offset), "misaligned read");
        read_error(sram_address(2, 1, 3, 0) + 16'(offset), "misaligned SRAM read");
      end
      read_expect(ADDR_SWAP_TARGET, value, 32'hFFFF_FFFF, "SWAP_TARGET after refused writes");
      unmapped = '{16'h0018, 16'h001C, 16'h0040, 16'h0100, 16'h1000, 16'h3FFC, 16'h8000, 16'hC000, 16'hFFFC,
                   16'h2000};
      foreach (unmapped[a]) begin
        read_error(unmapped[a], "unmapped read");
        write_error(unmapped[a], 32'hFFFF_FFFF, "unmapped write");
      end
      for (int sram = 10; sram < 16; sram++) begin
        read_error(sram_address(sram, sram % 2, sram, 0), "SRAM 10 to 15 read");
        write_error(sram_address(sram, sram % 2, sram, 0), 32'hFFFF_FFFF, "SRAM 10 to 15 low half");
        write_error(sram_address(sram, sram % 2, sram, 1), 32'hFFFF_FFFF, "SRAM 10 to 15 high half");
      end

      // SRAM words and the low-half register
      $display("[ahb] SRAM window");
      for (int n = 0; n < 12; n++) begin
        word = {$urandom, $urandom};
        sram_write(n % 10, n % 2, n * 5, word, 1'b1, "SRAM word");
      end
      for (int n = 0; n < 12; n++) sram_check(n % 10, n % 2, n * 5, "SRAM word read back");
      held_low = $urandom;
      write_ok(sram_address(2, 0, 5, 0), held_low, "low half held");
      write_error(sram_address(12, 0, 5, 0), ~held_low, "low half to SRAM 12");
      write_error(sram_address(3, 0, 5, 0), ~held_low, "low half with bad size", 3'b001);
      write_error(sram_address(3, 0, 5, 1) + 16'd2, ~held_low, "misaligned high half");
      value = $urandom;
      write_ok(sram_address(7, 1, 9, 1), value, "high half of another word");
      sram_mirror[7][64 + 9] = {value, held_low};
      sram_known[7][64 + 9] = 1'b1;
      sram_check(7, 1, 9, "word committed with the held low half");

      // Bank rules
      $display("[ahb] bank rules");
      load_set(random_set(-20, 20, -3000, 3000), 0, 1);

      // Give the pending set large output-layer weights and identity activations, so that a small change of any
      // hidden weight or bias reaches the output
      pending_set = random_set(-20, 20, -3000, 3000);
      for (int k = 0; k < 8; k++)
        pending_set[512 + 8 * k +: 8] = 8'(random_range(64, 127) * ($urandom_range(1, 0) ? 1 : -1));
      load_set(pending_set, 1, 2);
      load_set(~pending_set, 0, 3);
      target = model_index + 30;
      swap_expect(0, 1, target, RESULT_ACCEPTED, "bank 0 active");
      stream(100, DATA_REALISTIC);
      wait_swap_done();
      pause_stream();
      sram_write(5, 0, 33, {$urandom, $urandom}, 1'b0, "write to the active bank");
      sram_write(5, 0, 1, {$urandom, $urandom}, 1'b0, "write to the active set");
      sram_check(5, 0, 1, "active bank unchanged");
      sram_write(5, 1, 33, {$urandom, $urandom}, 1'b1, "write to the inactive bank");
      write_activation(ACT_IDENTITY, ACT_IDENTITY, 1'b1, "activation before the pending swap");
      target = model_index + 200;
      swap_expect(1, 2, target, RESULT_ACCEPTED, "bank 1 pending");
      sram_write(6, 1, 2, {$urandom, $urandom}, 1'b0, "write to the pending bank");
      sram_write(6, 1, 40, {$urandom, $urandom}, 1'b0, "write to another set of the pending bank");
      sram_write(6, 0, 40, {$urandom, $urandom}, 1'b0, "write to the active bank while pending");
      write_activation(random_activation(200), random_activation(200), 1'b0, "activation while pending");
      check_activation("activation unchanged while pending");
      sram_check(6, 1, 2, "pending set unchanged");
      sram_check(5, 1, 33, "read while pending");

      // Leave the complement of the staged word on every SRAM's read data until the swap lands
      $display("[ahb] complement of the pending set read from every SRAM while pending");
      for (int sram = 0; sram < 10; sram++) sram_check(sram, 0, 3, "complement read while pending");
      stream(100, DATA_REALISTIC);
      wait_index(target + 4);
      wait_swap_done();
      wait_core(200);
      pause_stream();
      report_swap_edges("bank 1 swap", target);
      check_swap_status("bank 1 active");
      sram_write(6, 0, 40, {$urandom, $urandom}, 1'b1, "write to bank 0 after the swap");
      sram_write(6, 1, 40, {$urandom, $urandom}, 1'b0, "write to bank 1 after the swap");

      // Back-to-back transfers of every kind
      $display("[ahb] back-to-back transfers");
      value = $urandom;
      word = {$urandom, $urandom};
      bus.delete();
      bus_add(1'b1, ADDR_SWAP_TARGET, value);
      bus_add(1'b0, ADDR_SWAP_TARGET, 32'd0);
      bus_add(1'b0, ADDR_INFO, 32'd0);
      bus_add(1'b1, sram_address(8, 0, 17, 0), word[31:0]);
      bus_add(1'b1, sram_address(8, 0, 17, 1), word[63:32]);
      bus_add(1'b0, sram_address(8, 0, 17, 1), 32'd0);
      bus_add(1'b0, ADDR_INFO, 32'd0, 3'b001);
      bus_add(1'b0, sram_address(8, 0, 17, 0), 32'd0);
      bus_add(1'b1, ADDR_ACT2, 32'h0001_2345);
      bus_add(1'b0, ADDR_ACT2, 32'd0);
      bus_add(1'b0, 16'h0018, 32'd0);
      bus_add(1'b1, ADDR_SWAP_TARGET, ~value);
      bus_add(1'b0, ADDR_SWAP_TARGET, 32'd0, 3'b010, TRANS_SEQ);
      bus_add(1'b0, ADDR_STATUS, 32'd0);
      bus_run();
      if (bus[0].error || bus[1].error || bus[1].data != value) fail("back-to-back SWAP_TARGET write then read");
      if (bus[2].error || bus[2].data[7:0] != 8'(LATENCY)) fail("back-to-back INFO read");
      if (bus[3].error || bus[4].error) fail("back-to-back SRAM write refused");
      if (bus[5].error || bus[5].data != word[63:32]) fail($sformatf("back-to-back SRAM high read %h", bus[5].data));
      if (!bus[6].error) fail("back-to-back bad size read answered OKAY");
      if (bus[7].error || bus[7].data != word[31:0]) fail($sformatf("back-to-back SRAM low read %h", bus[7].data));
      if (bus[8].error || bus[9].error || bus[9].data != 32'h0001_2345) fail("back-to-back ACT2_BREAK");
      if (!bus[10].error) fail("back-to-back unmapped read answered OKAY");
      if (bus[11].error || bus[12].error || bus[12].data != ~value) fail("back-to-back SEQ read of SWAP_TARGET");
      if (bus[13].error || bus[13].data != 32'h0) fail("back-to-back STATUS");
      sram_mirror[8][17] = word;
      sram_known[8][17] = 1'b1;
      shadow_act2[29:0] = 30'h0001_2345;

      // Another slave holds HREADY low, and IDLE and BUSY are not transfers
      $display("[ahb] HREADY from another slave, IDLE and BUSY");
      value = $urandom;
      bus.delete();
      bus_add_other(3);
      bus_add(1'b1, ADDR_SWAP_TARGET, value);
      bus_add_other(5);
      bus_add(1'b0, ADDR_SWAP_TARGET, 32'd0);
      bus_add(1'b0, sram_address(8, 0, 17, 1), 32'd0);
      bus_add_other(2);
      bus_add(1'b1, ADDR_SWAP_TARGET, 32'hFFFF_0000, SIZE_WORD, TRANS_IDLE);
      bus_add(1'b1, ADDR_SWAP_TARGET, 32'hFFFF_0001, SIZE_WORD, TRANS_BUSY);
      bus_add_other(0);
      bus_add(1'b0, ADDR_SWAP_TARGET, 32'd0);
      bus_add_other(4);
      bus_run();
      if (bus[1].error || bus[3].error || bus[3].data != value) fail("SWAP_TARGET around another slave's wait states");
      if (bus[4].error || bus[4].data != word[63:32]) fail("SRAM read after another slave's wait states");
      if (bus[9].error || bus[9].data != value) fail("IDLE or BUSY transfer changed SWAP_TARGET");

      // Accesses while the core is in reset
      $display("[ahb] accesses while the core is in reset");
      core_step();
      core_reset_cycles = 250;
      wait_core(30);
      read_expect(ADDR_STATUS, 32'h3, 32'hFFFF_FFFF, "STATUS with the core in reset");
      read_error(ADDR_SWAP_STATUS, "SWAP_STATUS with the core in reset");
      read_error(ADDR_SAMPLE_INDEX, "SAMPLE_INDEX with the core in reset");
      read_error(sram_address(8, 0, 17, 0), "SRAM read with the core in reset");
      write_error(ADDR_ACT1, 32'h1, "activation write with the core in reset");
      write_ok(sram_address(8, 0, 17, 0), 32'h5555_AAAA, "low half with the core in reset");
      write_error(sram_address(8, 0, 17, 1), 32'hAAAA_5555, "high half with the core in reset");
      write_error(ADDR_SWAP_CMD, 32'h0000_0101, "swap command with the core in reset");
      read_expect(ADDR_INFO, {8'd0, 8'(MIN_LEAD), 4'd0, 4'(neurons), 8'(LATENCY)}, 32'hFFFF_FFFF,
                  "INFO with the core in reset");
      write_ok(ADDR_SWAP_TARGET, 32'h0000_0077, "SWAP_TARGET with the core in reset");
      read_expect(ADDR_SWAP_TARGET, 32'h0000_0077, 32'hFFFF_FFFF, "SWAP_TARGET with the core in reset");
      if (core_reset_cycles == 0) fail("bench: the core reset ended before its checks");
      while (core_reset_cycles > 0) core_step();
      wait_core(4);
      core_reset_flag = 1'b1;
      wait_core_visible("after the long core reset");
      sram_check(8, 0, 17, "SRAM word after refused write");
      check_swap_status("after the long core reset");
      clear_core_reset("ahb");
    endtask

    function new(virtual dpd_tb_if pins);
      vif = pins;
      error_count = 0;
      core_edge = 0;
      fab_edge = 0;
      model_known = 1'b0;
      expect_known = 1'b0;
      core_pin_1 = 1'b1;
      core_pin_2 = 1'b1;
      fab_pin_1 = 1'b1;
      fab_pin_2 = 1'b1;
      fab_effective_before = 1'b0;
      monitor_known = 1'b0;
      monitor_phase = PHASE_NONE;
      monitor_error_first = 1'b0;
      blank_port = 1'b0;
      blank_before = 1'b0;
      for (int slot = 0; slot < HISTORY; slot++) begin
        history_blank[slot] = 1'b0;
        history_dac_valid[slot] = 1'b0;
        history_dac_zero[slot] = 1'b0;
        history_tap_valid[slot] = 1'b0;
        history_tap_zero[slot] = 1'b0;
      end
      model_index = '0;
      swap_live = 1'b0;
      swap_marked = 1'b0;
      swap_target = '0;
      active_valid = 1'b0;
      active_bank = 0;
      model_result = 0;
      force_loaded = 1'b0;
      force_set = '0;
      force_act1 = ACT_IDENTITY;
      force_act2 = ACT_IDENTITY;
      record_count = 0;
      swap_record = 0;
      for (int r = 0; r < RECORDS; r++) record_valid[r] = 1'b0;
      shadow_act1 = ACT_IDENTITY;
      shadow_act2 = ACT_IDENTITY;
      compared_samples = 0;
      compared_taps = 0;
      swaps_landed = 0;
      swaps_cancelled = 0;
      core_reset_count = 0;
      last_reset_edge = -10;
      transfers_done = 0;
      fab_period_ps = 0;
      fab_tick_time = 0.0;
      core_reset_pin_edge = -100;
      request_fall_edge = -100;
      foreach (wait_count[behind, kind]) wait_count[behind][kind] = 0;
      first_capture_edge = -1;
      background_busy = 1'b0;
      measuring = 1'b0;
      tone_phase = 0.0;
      vector_position = 0;
      vector_count = 0;
      neurons = 4;
      core_reset_flag = 1'b1;
      for (int b = 0; b < 8; b++) saturation_hits[b] = 0;
      for (int sram = 0; sram < 10; sram++) for (int a = 0; a < 128; a++) sram_known[sram][a] = 1'b0;
    endfunction

    // Tests of benches that extend this class
    virtual task test_other();
      fail($sformatf("unknown test %s", test_name));
    endtask

    task run();
      if (!$value$plusargs("clk_core_ns=%f", core_period_ns))
        if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 0.889;
      core_period_ps = int'(core_period_ns * 1000.0);
      core_sample_ps = core_period_ps - int'(core_period_ns * 500.0) - 20;
      if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
      if (!$value$plusargs("seed=%d", seed)) seed = 1;
      verbose = $test$plusargs("verbose");
      void'($urandom(seed));

      // Power-up: both resets at their minimum length, stimulus random
      stream_on = 1'b1;
      valid_percent = 50;
      valid_spread = 1'b0;
      valid_credit = 0;
      data_mode = DATA_RANDOM;
      blank_level = 1'($urandom);
      vif.rst_core_n = 1'b0;
      vif.rst_fab_n = 1'b0;
      core_reset_cycles = 15;
      fab_reset_cycles = 3;
      bus_garbage = 1'b1;
      bus_idle_request = 1'b0;
      master_data_clears = 1'b0;
      vif.other_phase = 1'b0;
      vif.other_ready = 1'b1;
      vif.scan_en = 1'b0;
      vif.scan_in = '0;
      vif.ahb_hsel = 1'b0;
      vif.ahb_htrans = TRANS_IDLE;
      vif.ahb_haddr = '0;
      vif.ahb_hwrite = 1'b0;
      vif.ahb_hsize = SIZE_WORD;
      vif.ahb_hwdata = '0;
      vif.cfr_valid = 1'b0;
      vif.cfr_i = '0;
      vif.cfr_q = '0;
      vif.dac_blank = 1'b0;
      fork
        core_driver();
        core_scoreboard();
        fab_driver();
        fab_monitor();
      join_none
      $display("dpd_tb: test %s, seed %0d, clk_core %0.3f ns, clk_fab 2.5 ns at +%0.3f ns", test_name, seed,
               core_period_ns, 0.317 + 0.0371 * (seed % 23));

      // Stop the noise at edge F + 1 so that the reset run can put its first address phase at F + 2
      while (!vif.rst_fab_n) fab_step();
      fab_step();
      bus_garbage = 1'b0;
      bus_idle_request = test_name != "resets";
      stream_on = 1'b0;
      blank_level = 1'b0;

      // Check the clocks against the wait-state bounds, which need 8 Tc < 5 Tf for a clk_fab reset to clear the
      // handshake before the first transfer after it
      if (8 * core_period_ps >= 5 * fab_period_ps)
        fail($sformatf("the wait-state bounds do not hold at clk_core %0d ps and clk_fab %0d ps", core_period_ps,
                       fab_period_ps));

      case (test_name)
        "workload": test_workload();
        "swaps": test_swaps();
        "rejects": test_rejects();
        "blank": test_blank();
        "resets": test_resets();
        "crossing": test_crossing();
        "directed": test_directed();
        "ahb": test_ahb();
        "saturation": test_saturation();
        default: test_other();
      endcase

      pause_stream();
      wait_drain();
      $display("dpd_tb: %0d output samples and %0d tap samples compared, %0d swaps landed, %0d transfers, %0d core resets",
               compared_samples, compared_taps, swaps_landed, transfers_done, core_reset_count);
      for (int behind = 0; behind < 2; behind++) begin
        for (int kind = 0; kind < WAIT_KINDS; kind++) begin
          if (wait_count[behind][kind] > 0)
            $display("wait states: %s %0d..%0d (bound %0d..%0d), %0d transfers", wait_kind_name(kind, behind),
                     wait_fewest[behind][kind], wait_most[behind][kind], bound_low[behind][kind],
                     bound_high[behind][kind], wait_count[behind][kind]);
        end
      end
      $display("wait states: %0d core accesses held to the exact count at their phase, %0d of them within 2 ps of a change",
               exact_count, exact_ties);
      if (compared_samples == 0) fail("no output sample was compared");
      if (error_count == 0) $display("BENCH PASS");
      else $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
      $finish;
    endtask

  endclass

endpackage
