// Control unit

module dpd_control #(
  parameter int H = 4,
  parameter int CORE_RESET_COPIES = 13
) (
  input  logic                         clk_core,
  input  logic                         clk_fab,
  input  logic                         rst_fab_n,
  input  logic [CORE_RESET_COPIES-1:0] core_reset,
  input  logic                         scan_en,

  input  logic                         ahb_hsel,
  input  logic [1:0]                   ahb_htrans,
  input  logic                         ahb_hwrite,
  input  logic [2:0]                   ahb_hsize,
  input  logic [15:0]                  ahb_haddr,
  input  logic [31:0]                  ahb_hwdata,
  input  logic                         ahb_hready,
  output logic [31:0]                  ahb_hrdata,
  output logic                         ahb_hreadyout,
  output logic                         ahb_hresp,

  output logic                         swap_armed,
  output logic [31:0]                  swap_target,
  output logic [319:0]                 stage_l1,
  output logic [191:0]                 stage_l2,
  output logic [95:0]                  stage_l3,
  output logic [81:0]                  stage_act1,
  output logic [81:0]                  stage_act2,

  input  logic [31:0]                  sample_index,
  input  logic                         swap_done
);

  localparam int LATENCY = 15;
  localparam int SWAP_LEAD = 16;

  // Core reset copies, each kept under 24 loads
  localparam int RESET_CONTROL = 0;
  localparam int RESET_SWAP = 1;
  localparam int RESET_MEMORY = 2;
  localparam int RESET_SHADOW = 3;

  logic             crossing_request;
  logic [12:0]      crossing_address;
  logic             crossing_write;
  logic [63:0]      crossing_data;
  logic             crossing_acknowledge;
  logic             crossing_error;
  logic [31:0]      crossing_read_data;
  logic             core_in_reset;

  logic [9:0]       sram_enable;
  logic             sram_write;
  logic [6:0]       sram_address;
  logic [63:0]      sram_write_data;
  logic [9:0][63:0] sram_read_data;

  logic             load_request;
  logic [31:0]      load_target;
  logic [81:0]      activation1;
  logic [81:0]      activation2;

  dpd_ahb_slave #(
    .H         (H),
    .LATENCY   (LATENCY),
    .SWAP_LEAD (SWAP_LEAD)
  ) u_ahb_slave (
    .clk_fab              (clk_fab),
    .rst_fab_n            (rst_fab_n),
    .ahb_hsel             (ahb_hsel),
    .ahb_htrans           (ahb_htrans),
    .ahb_hwrite           (ahb_hwrite),
    .ahb_hsize            (ahb_hsize),
    .ahb_haddr            (ahb_haddr),
    .ahb_hwdata           (ahb_hwdata),
    .ahb_hready           (ahb_hready),
    .ahb_hrdata           (ahb_hrdata),
    .ahb_hreadyout        (ahb_hreadyout),
    .ahb_hresp            (ahb_hresp),
    .crossing_request     (crossing_request),
    .crossing_address     (crossing_address),
    .crossing_write       (crossing_write),
    .crossing_data        (crossing_data),
    .crossing_acknowledge (crossing_acknowledge),
    .crossing_error       (crossing_error),
    .crossing_read_data   (crossing_read_data),
    .core_in_reset        (core_in_reset)
  );

  dpd_core_access #(
    .SWAP_LEAD (SWAP_LEAD)
  ) u_core_access (
    .clk_core             (clk_core),
    .reset_control        (core_reset[RESET_CONTROL]),
    .reset_swap           (core_reset[RESET_SWAP]),
    .reset_memory         (core_reset[RESET_MEMORY]),
    .reset_shadow         (core_reset[RESET_SHADOW +: 10]),
    .crossing_request     (crossing_request),
    .crossing_address     (crossing_address),
    .crossing_write       (crossing_write),
    .crossing_data        (crossing_data),
    .crossing_acknowledge (crossing_acknowledge),
    .crossing_error       (crossing_error),
    .crossing_read_data   (crossing_read_data),
    .core_in_reset        (core_in_reset),
    .sram_enable          (sram_enable),
    .sram_write           (sram_write),
    .sram_address         (sram_address),
    .sram_write_data      (sram_write_data),
    .sram_read_data       (sram_read_data),
    .load_request         (load_request),
    .load_target          (load_target),
    .activation1          (activation1),
    .activation2          (activation2),
    .sample_index         (sample_index),
    .swap_done            (swap_done)
  );

  // Weight SRAMs, word {bank, set}
  for (genvar sram = 0; sram < 10; sram++) begin : g_sram
    dpd_weight_ram u_weight_ram (
      .clk         (clk_core),
      .test_enable (scan_en),
      .enable      (sram_enable[sram]),
      .write       (sram_write),
      .address     (sram_address),
      .write_data  (sram_write_data),
      .read_data   (sram_read_data[sram])
    );
  end

  dpd_weight_loader u_weight_loader (
    .clk_core       (clk_core),
    .reset          (core_reset[RESET_MEMORY]),
    .scan_en        (scan_en),
    .load_request   (load_request),
    .load_target    (load_target),
    .activation1    (activation1),
    .activation2    (activation2),
    .sram_read_data (sram_read_data),
    .swap_done      (swap_done),
    .swap_armed     (swap_armed),
    .swap_target    (swap_target),
    .stage_l1       (stage_l1),
    .stage_l2       (stage_l2),
    .stage_l3       (stage_l3),
    .stage_act1     (stage_act1),
    .stage_act2     (stage_act2)
  );

endmodule
