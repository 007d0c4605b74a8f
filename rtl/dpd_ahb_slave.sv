// AHB-Lite register slave

module dpd_ahb_slave #(
  parameter int H = 4,
  parameter int LATENCY = 15,
  parameter int SWAP_LEAD = 16
) (
  input  logic        clk_fab,
  input  logic        rst_fab_n,

  input  logic        ahb_hsel,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [15:0] ahb_haddr,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  output logic        crossing_request,
  output logic [12:0] crossing_address,
  output logic        crossing_write,
  output logic [63:0] crossing_data,
  input  logic        crossing_acknowledge,
  input  logic        crossing_error,
  input  logic [31:0] crossing_read_data,
  input  logic        core_in_reset
);

  typedef enum logic [2:0] {
    READY,
    ERROR_FIRST,
    ERROR_SECOND,
    CORE_DATA,
    CORE_START,
    CORE_WAIT
  } bus_state_t;

  typedef enum logic [2:0] {
    READ_NONE,
    READ_INFO,
    READ_STATUS,
    READ_TARGET,
    READ_CORE
  } read_select_t;

  typedef enum logic [1:0] {
    WRITE_NONE,
    WRITE_STATUS,
    WRITE_TARGET,
    WRITE_LOW_HALF
  } write_select_t;

  localparam logic [31:0] INFO = {8'd0, 8'(SWAP_LEAD), 4'd0, 4'(H), 8'(LATENCY)};

  logic          fab_reset_port;
  logic [2:0]    fab_reset_copy;
  logic          reset_control;

  logic          acknowledge_synced;
  logic          core_in_reset_synced;

  bus_state_t    state;
  read_select_t  read_select;
  write_select_t write_select;
  logic          ready_out;
  logic          error_out;
  logic          core_reset_sticky;
  logic [31:0]   swap_target;
  logic [31:0]   low_half;
  logic [31:0]   core_read_data;

  logic          transfer;
  logic          word_access;
  logic          register_page;
  logic          window;
  logic          core_reset_now;
  logic          access_error;
  logic          core_access;
  read_select_t  local_read;
  write_select_t local_write;

  // Capture the reset pin and copy it
  always_ff @(posedge clk_fab) begin
    fab_reset_port <= !rst_fab_n;
    fab_reset_copy <= {3{fab_reset_port}};
  end

  assign reset_control = fab_reset_copy[0];

  // Synchronize the core handshake and reset state
  // Neither chain is reset, so both still show the core's state on the first edge after a fabric reset.
  dpd_sync u_acknowledge_sync (
    .clk      (clk_fab),
    .reset    (1'b0),
    .async_in (crossing_acknowledge),
    .sync_out (acknowledge_synced)
  );

  dpd_sync u_core_in_reset_sync (
    .clk      (clk_fab),
    .reset    (1'b0),
    .async_in (core_in_reset),
    .sync_out (core_in_reset_synced)
  );

  // Decode the address phase
  assign transfer = ahb_hsel && ahb_hready && (ahb_htrans == 2'b10 || ahb_htrans == 2'b11) && ready_out && !reset_control;
  assign word_access = (ahb_hsize == 3'b010) && (ahb_haddr[1:0] == 2'b00);
  assign register_page = (ahb_haddr[15:6] == 10'd0);
  assign window = (ahb_haddr[15:14] == 2'b01) && (ahb_haddr[13:10] < 4'd10);

  // A STATUS write in its data phase clears the sticky bit at this same edge.
  // Forward the clear, or a swap command right behind that write would be refused.
  assign core_reset_now = core_reset_sticky && !(write_select == WRITE_STATUS && ahb_hwdata[0]);

  always_comb begin
    access_error = 1'b0;
    core_access = 1'b0;
    local_read = READ_NONE;
    local_write = WRITE_NONE;
    if (!word_access) begin
      access_error = 1'b1;
    end else if (register_page) begin
      case (ahb_haddr[5:2])
        4'h0: begin
          access_error = ahb_hwrite;
          local_read = READ_INFO;
        end
        4'h1: begin
          local_read = READ_STATUS;
          local_write = WRITE_STATUS;
        end
        4'h2: begin
          local_read = READ_TARGET;
          local_write = WRITE_TARGET;
        end
        4'h3: begin
          access_error = ahb_hwrite && core_reset_now;
          core_access = ahb_hwrite && !core_reset_now;
        end
        4'h4, 4'h5: begin
          access_error = ahb_hwrite;
          core_access = !ahb_hwrite;
        end
        4'h6, 4'h7: begin
          access_error = 1'b1;
        end
        default: begin
          core_access = 1'b1;
        end
      endcase
    end else if (window) begin
      core_access = !ahb_hwrite || ahb_haddr[2];
      local_write = WRITE_LOW_HALF;
    end else begin
      access_error = 1'b1;
    end

    // Refuse core accesses while the core is in reset
    if (core_access && core_in_reset_synced) begin
      core_access = 1'b0;
      access_error = 1'b1;
    end

    // Keep one action per transfer
    if (!ahb_hwrite || access_error || core_access) begin
      local_write = WRITE_NONE;
    end
    if (ahb_hwrite || access_error || core_access) begin
      local_read = READ_NONE;
    end

    // Ignore the bus outside a transfer
    if (!transfer) begin
      access_error = 1'b0;
      core_access = 1'b0;
      local_read = READ_NONE;
      local_write = WRITE_NONE;
    end
  end

  // Run the bus state machine
  always_ff @(posedge clk_fab) begin
    if (reset_control) begin
      state <= READY;
      ready_out <= 1'b1;
      error_out <= 1'b0;
      read_select <= READ_NONE;
      write_select <= WRITE_NONE;
      crossing_request <= 1'b0;
    end else begin
      case (state)
        READY, ERROR_SECOND: begin
          read_select <= local_read;
          write_select <= local_write;
          if (access_error) begin
            state <= ERROR_FIRST;
            ready_out <= 1'b0;
            error_out <= 1'b1;
          end else if (core_access) begin
            state <= CORE_DATA;
            ready_out <= 1'b0;
            error_out <= 1'b0;
          end else begin
            state <= READY;
            ready_out <= 1'b1;
            error_out <= 1'b0;
          end
        end

        ERROR_FIRST: begin
          state <= ERROR_SECOND;
          ready_out <= 1'b1;
        end

        // Raise no request once the reset pin has been sampled low. The data phase of a transfer taken at that
        // edge lies inside the reset, where the master drives no defined write data.
        CORE_DATA, CORE_START: begin
          if (core_in_reset_synced) begin
            state <= ERROR_FIRST;
            error_out <= 1'b1;
          end else if (!acknowledge_synced && !fab_reset_port) begin
            state <= CORE_WAIT;
            crossing_request <= 1'b1;
          end else begin
            state <= CORE_START;
          end
        end

        CORE_WAIT: begin
          if (core_in_reset_synced) begin
            state <= ERROR_FIRST;
            error_out <= 1'b1;
            crossing_request <= 1'b0;
          end else if (acknowledge_synced && crossing_error) begin
            state <= ERROR_FIRST;
            error_out <= 1'b1;
            crossing_request <= 1'b0;
          end else if (acknowledge_synced) begin
            state <= READY;
            ready_out <= 1'b1;
            read_select <= crossing_write ? READ_NONE : READ_CORE;
            crossing_request <= 1'b0;
          end
        end

        default: begin
          state <= READY;
          ready_out <= 1'b1;
          error_out <= 1'b0;
        end
      endcase
    end
  end

  // Hold the crossing address and data without reset
  // A fabric reset must not change them under a request that the core may already have taken.
  always_ff @(posedge clk_fab) begin
    if (core_access) begin
      crossing_address <= ahb_haddr[14:2];
      crossing_write <= ahb_hwrite;
    end
  end

  always_ff @(posedge clk_fab) begin
    if (state == CORE_DATA) begin
      crossing_data <= {ahb_hwdata, crossing_address[12] ? low_half : swap_target};
    end
  end

  // Take the core response
  always_ff @(posedge clk_fab) begin
    if (state == CORE_WAIT && acknowledge_synced) begin
      core_read_data <= crossing_read_data;
    end
  end

  // Update the local registers
  always_ff @(posedge clk_fab) begin
    if (reset_control) begin
      core_reset_sticky <= 1'b1;
    end else if (core_in_reset_synced) begin
      core_reset_sticky <= 1'b1;
    end else if (write_select == WRITE_STATUS && ahb_hwdata[0]) begin
      core_reset_sticky <= 1'b0;
    end
  end

  always_ff @(posedge clk_fab) begin
    if (fab_reset_copy[1]) begin
      swap_target[15:0] <= '0;
    end else if (write_select == WRITE_TARGET) begin
      swap_target[15:0] <= ahb_hwdata[15:0];
    end
  end

  always_ff @(posedge clk_fab) begin
    if (fab_reset_copy[2]) begin
      swap_target[31:16] <= '0;
    end else if (write_select == WRITE_TARGET) begin
      swap_target[31:16] <= ahb_hwdata[31:16];
    end
  end

  always_ff @(posedge clk_fab) begin
    if (write_select == WRITE_LOW_HALF) begin
      low_half <= ahb_hwdata;
    end
  end

  // Drive the bus outputs
  always_comb begin
    case (read_select)
      READ_INFO: ahb_hrdata = INFO;
      READ_STATUS: ahb_hrdata = {30'd0, core_in_reset_synced, core_reset_sticky};
      READ_TARGET: ahb_hrdata = swap_target;
      READ_CORE: ahb_hrdata = core_read_data;
      default: ahb_hrdata = '0;
    endcase
  end

  assign ahb_hreadyout = ready_out;
  assign ahb_hresp = error_out;

endmodule
