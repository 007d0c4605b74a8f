// Coromandel-DPD testbench pins

interface dpd_tb_if;

  // Design ports
  logic clk_core;
  logic rst_core_n;
  logic cfr_valid;
  logic [15:0] cfr_i;
  logic [15:0] cfr_q;
  logic dac_valid;
  logic [15:0] dac_i;
  logic [15:0] dac_q;
  logic dac_blank;
  logic tap_valid;
  logic [15:0] tap_in_i;
  logic [15:0] tap_in_q;
  logic [15:0] tap_out_i;
  logic [15:0] tap_out_q;
  logic clk_fab;
  logic rst_fab_n;
  logic ahb_hsel;
  logic [15:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  // Another slave's data phase, which drives HREADY instead
  logic other_phase;
  logic other_ready;

endinterface
