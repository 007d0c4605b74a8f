// Event file testbench

`timescale 1ns/1ps

module dpd_events_tb;

  localparam int DRAIN = 16;
  localparam int STATUS_POLLS = 20;
  localparam logic [15:0] ADDR_STATUS = 16'h0004;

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

  // Clocks at 889 ps and 2.5 ns, clk_fab started at a phase that +fab_phase_ps sets
  int fab_phase_ps;

  always begin
    #0.444 clk_core = 1'b1;
    #0.445 clk_core = 1'b0;
  end

  initial begin
    if (!$value$plusargs("fab_phase_ps=%d", fab_phase_ps)) fab_phase_ps = 317;
    #(real'(fab_phase_ps) / 1000.0);
    forever #1.25 clk_fab = ~clk_fab;
  end

  // Events of the file
  logic        cycle_valid [$];
  logic [15:0] cycle_i [$];
  logic [15:0] cycle_q [$];
  logic        cycle_blank [$];
  int          write_line [$];
  int          write_cycle [$];
  logic [15:0] write_address [$];
  logic [31:0] write_data [$];

  int    out_file;
  int    cycle = -1;
  int    writes_done = 0;
  bit    started = 1'b0;

  function automatic bit hex_value(input string text, input int bits, output logic [31:0] value);
    byte digit;
    value = '0;
    if (text.len() < 3 || text.len() > 2 + bits / 4 || text.substr(0, 1) != "0x") return 1'b0;
    for (int n = 2; n < text.len(); n++) begin
      digit = text[n];
      if (digit >= "0" && digit <= "9") value = {value[27:0], 4'(digit - "0")};
      else if (digit >= "a" && digit <= "f") value = {value[27:0], 4'(digit - "a" + 10)};
      else if (digit >= "A" && digit <= "F") value = {value[27:0], 4'(digit - "A" + 10)};
      else return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic read_events(input string path);
    int file;
    int line_number;
    int count;
    int first;
    int second;
    string line;
    string keyword;
    string word1;
    string word2;
    string extra;
    logic blank;
    logic [31:0] address;
    logic [31:0] data;
    file = $fopen(path, "r");
    if (file == 0) begin
      $error("events: cannot open %s", path);
      $finish;
    end
    line_number = 0;
    blank = 1'b0;
    while ($fgets(line, file) != 0) begin
      line_number++;
      for (int n = 0; n < line.len(); n++) begin
        if (line[n] == "#") begin
          line = line.substr(0, n - 1);
          break;
        end
      end
      keyword = "";
      count = $sscanf(line, "%s %s %s %s", keyword, word1, word2, extra);
      if (count <= 0 || keyword == "") continue;
      if (keyword == "sample" && count == 3 && $sscanf(line, "%s %d %d", keyword, first, second) == 3 &&
          first >= -32768 && first <= 32767 && second >= -32768 && second <= 32767) begin
        cycle_valid.push_back(1'b1);
        cycle_i.push_back(16'(first));
        cycle_q.push_back(16'(second));
        cycle_blank.push_back(blank);
      end else if (keyword == "gap" && count <= 2) begin
        first = 1;
        if (count == 2 && ($sscanf(line, "%s %d", keyword, first) != 2 || first < 1)) begin
          $error("events: line %0d: bad gap '%s'", line_number, line);
          $finish;
        end
        repeat (first) begin
          cycle_valid.push_back(1'b0);
          cycle_i.push_back('0);
          cycle_q.push_back('0);
          cycle_blank.push_back(blank);
        end
      end else if (keyword == "blank" && count == 2 && (word1 == "0" || word1 == "1")) begin
        blank = word1 == "1";
      end else if (keyword == "write" && count == 3 && hex_value(word1, 16, address) && hex_value(word2, 32, data)) begin
        write_line.push_back(line_number);
        write_cycle.push_back(cycle_valid.size());
        write_address.push_back(address[15:0]);
        write_data.push_back(data);
      end else begin
        $error("events: line %0d: cannot read '%s'", line_number, line);
        $finish;
      end
    end
    $fclose(file);
  endtask

  // One AHB-Lite transfer with an idle cycle after it
  task automatic ahb_transfer(input logic write, input logic [15:0] address, inout logic [31:0] data,
                              output logic error, output int issue, output int complete);
    @(negedge clk_fab);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = 3'b010;
    @(posedge clk_fab);
    issue = cycle;
    @(negedge clk_fab);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    if (write) ahb_hwdata = data;
    @(posedge clk_fab);
    while (!ahb_hreadyout) @(posedge clk_fab);
    complete = cycle;
    error = ahb_hresp;
    if (!write) data = ahb_hrdata;
  endtask

  // Issue every write at its cycle or later, one at a time
  initial begin
    logic error;
    logic [31:0] data;
    int issue;
    int complete;
    wait (started);
    foreach (write_line[n]) begin
      while (cycle < write_cycle[n]) @(negedge clk_fab);
      data = write_data[n];
      ahb_transfer(1'b1, write_address[n], data, error, issue, complete);
      $fdisplay(out_file, "write %0d 0x%04h 0x%08h %s %0d %0d", write_line[n], write_address[n], write_data[n],
                error ? "ERROR" : "OKAY", issue, complete);
      writes_done++;
    end
  end

  initial begin
    string events_path;
    string out_path;
    logic error;
    logic [31:0] status;
    int issue;
    int complete;
    int total;

    if (!$value$plusargs("events=%s", events_path) || !$value$plusargs("out=%s", out_path)) begin
      $error("events: give +events=FILE and +out=FILE");
      $finish;
    end
    read_events(events_path);
    total = cycle_valid.size() + DRAIN;
    $display("events: %0d cycles and %0d writes from %s", cycle_valid.size(), write_line.size(), events_path);
    out_file = $fopen(out_path, "w");
    if (out_file == 0) begin
      $error("events: cannot write %s", out_path);
      $finish;
    end

    // Hold both resets past their minimum lengths, then wait until the slave sees the core out of reset
    repeat (8) @(negedge clk_fab);
    rst_fab_n = 1'b1;
    repeat (24) @(negedge clk_core);
    rst_core_n = 1'b1;
    status = 32'h2;
    for (int poll = 0; poll < STATUS_POLLS && status[1]; poll++) begin
      ahb_transfer(1'b0, ADDR_STATUS, status, error, issue, complete);
      if (error) status = 32'h2;
    end
    if (status[1]) begin
      $error("events: STATUS.CORE_IN_RESET still set after %0d reads", STATUS_POLLS);
      $finish;
    end
    $display("events: both resets done, STATUS %h", status);

    // Drive cycle n before edge n, and record the ports after it
    @(negedge clk_core);
    started = 1'b1;
    for (cycle = 0; cycle < total; cycle++) begin
      if (cycle < cycle_valid.size()) begin
        cfr_valid = cycle_valid[cycle];
        cfr_i = cycle_valid[cycle] ? cycle_i[cycle] : 16'(cycle * 40503);
        cfr_q = cycle_valid[cycle] ? cycle_q[cycle] : ~16'(cycle * 40503);
        dac_blank = cycle_blank[cycle];
      end else begin
        cfr_valid = 1'b0;
        cfr_i = '0;
        cfr_q = '0;
      end
      @(negedge clk_core);
      $fdisplay(out_file, "%0d %0d %0d %0d %0d %0d %0d %0d %0d", cycle, dac_valid, $signed(dac_i), $signed(dac_q),
                tap_valid, $signed(tap_in_i), $signed(tap_in_q), $signed(tap_out_i), $signed(tap_out_q));
      if (cycle % 1000 == 999) $display("events: cycle %0d, %0d writes done", cycle + 1, writes_done);
    end

    // A write still on the bus has no record, which the comparison reports
    if (writes_done != write_line.size()) begin
      $error("events: %0d of %0d writes done when the run ended", writes_done, write_line.size());
    end
    $fclose(out_file);
    $display("events: %0d cycles written to %s", total, out_path);
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #100000;
    $error("events: watchdog");
    $finish;
  end

endmodule
