// Routed netlist with one more DAC register stage

module dpd (
  input         clk_core,
  input         rst_core_n,
  input         cfr_valid,
  input  [15:0] cfr_i,
  input  [15:0] cfr_q,
  output reg        dac_valid,
  output reg [15:0] dac_i,
  output reg [15:0] dac_q,
  input         dac_blank,
  output        tap_valid,
  output [15:0] tap_in_i,
  output [15:0] tap_in_q,
  output [15:0] tap_out_i,
  output [15:0] tap_out_q,
  input         clk_fab,
  input         rst_fab_n,
  input         ahb_hsel,
  input  [1:0]  ahb_htrans,
  input         ahb_hwrite,
  input  [2:0]  ahb_hsize,
  input  [15:0] ahb_haddr,
  input  [31:0] ahb_hwdata,
  input         ahb_hready,
  output [31:0] ahb_hrdata,
  output        ahb_hreadyout,
  output        ahb_hresp,
  input         scan_en,
  input  [7:0]  scan_in,
  output [7:0]  scan_out
);

  wire        routed_valid;
  wire [15:0] routed_i;
  wire [15:0] routed_q;

  dpd_routed u_routed (
    .*,
    .dac_valid (routed_valid),
    .dac_i     (routed_i),
    .dac_q     (routed_q)
  );

  always @(posedge clk_core) begin
    dac_valid <= routed_valid;
    dac_i <= routed_i;
    dac_q <= routed_q;
  end

endmodule
