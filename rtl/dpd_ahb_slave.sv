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
  logic          ready_out;
  logic          error_out;
  logic          core_reset_sticky;
  logic [31:0]   swap_target;
  logic [31:0]   low_half;
  logic [31:0]   core_read_data;

  logic          phase_select;
  logic          phase_ready;
  logic          phase_active;
  logic          phase_write;
  logic [2:0]    phase_size;
  logic [15:0]   phase_address;
  logic          phase_open;
  logic          phase_core_reset;
  logic          phase_core_in_reset;

  bus_state_t    current_state;
  read_select_t  current_read;
  write_select_t current_write;
  logic          current_ready;
  logic          current_error;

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

  // A STATUS write in its data phase clears the sticky bit at this same edge.
  // Forward the clear, or a swap command right behind that write would be refused.
  assign core_reset_now = core_reset_sticky && !(current_write == WRITE_STATUS && ahb_hwdata[0]);

  // Register the address phase
  // Take every bus input straight into a flip-flop and decode in the first data-phase cycle, which keeps the
  // cycles at the pins. The simulator holds a net fed only by testbench-driven ports at its start-up value, and
  // netlists keep a decode of the raw bus as such nets.
  always_ff @(posedge clk_fab) begin
    phase_select <= ahb_hsel;
    phase_ready <= ahb_hready;
    phase_active <= ahb_htrans[1];
    phase_write <= ahb_hwrite;
    phase_size <= ahb_hsize;
    phase_address <= ahb_haddr;
    phase_open <= current_ready && !reset_control;
    phase_core_reset <= core_reset_now;
    phase_core_in_reset <= core_in_reset_synced;
  end

  // Decode the registered address phase
  assign transfer = phase_select && phase_ready && phase_active && phase_open;
  assign word_access = (phase_size == 3'b010) && (phase_address[1:0] == 2'b00);
  assign register_page = (phase_address[15:6] == 10'd0);
  assign window = (phase_address[15:14] == 2'b01) && (phase_address[13:10] < 4'd10);

  always_comb begin
    access_error = 1'b0;
    core_access = 1'b0;
    local_read = READ_NONE;
    local_write = WRITE_NONE;
    if (!word_access) begin
      access_error = 1'b1;
    end else if (register_page) begin
      case (phase_address[5:2])
        4'h0: begin
          access_error = phase_write;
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
          access_error = phase_write && phase_core_reset;
          core_access = phase_write && !phase_core_reset;
        end
        4'h4, 4'h5: begin
          access_error = phase_write;
          core_access = !phase_write;
        end
        4'h6, 4'h7: begin
          access_error = 1'b1;
        end
        default: begin
          core_access = 1'b1;
        end
      endcase
    end else if (window) begin
      core_access = !phase_write || phase_address[2];
      local_write = WRITE_LOW_HALF;
    end else begin
      access_error = 1'b1;
    end

    // Refuse core accesses while the core is in reset
    if (core_access && phase_core_in_reset) begin
      core_access = 1'b0;
      access_error = 1'b1;
    end

    // Keep one action per transfer
    if (!phase_write || access_error || core_access) begin
      local_write = WRITE_NONE;
    end
    if (phase_write || access_error || core_access) begin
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

  // Apply the decision in the first data-phase cycle
  // After a cycle that could take a transfer the registers hold READY, and the decode supplies the state.
  always_comb begin
    if (phase_open) begin
      current_read = local_read;
      current_write = local_write;
      if (access_error) begin
        current_state = ERROR_FIRST;
        current_ready = 1'b0;
        current_error = 1'b1;
      end else if (core_access) begin
        current_state = CORE_DATA;
        current_ready = 1'b0;
        current_error = 1'b0;
      end else begin
        current_state = READY;
        current_ready = 1'b1;
        current_error = 1'b0;
      end
    end else begin
      current_state = state;
      current_read = read_select;
      current_write = WRITE_NONE;
      current_ready = ready_out;
      current_error = error_out;
    end
  end

  // Run the bus state machine
  always_ff @(posedge clk_fab) begin
    if (reset_control) begin
      state <= READY;
      ready_out <= 1'b1;
      error_out <= 1'b0;
      read_select <= READ_NONE;
      crossing_request <= 1'b0;
    end else begin
      case (current_state)
        READY, ERROR_SECOND: begin
          state <= READY;
          ready_out <= 1'b1;
          error_out <= 1'b0;
          read_select <= READ_NONE;
        end

        ERROR_FIRST: begin
          state <= ERROR_SECOND;
          ready_out <= 1'b1;
          error_out <= 1'b1;
        end

        CORE_DATA, CORE_START: begin
          ready_out <= 1'b0;
          if (core_in_reset_synced) begin
            state <= ERROR_FIRST;
            error_out <= 1'b1;
          end else if (!acknowledge_synced) begin
            state <= CORE_WAIT;
            error_out <= 1'b0;
            crossing_request <= 1'b1;
          end else begin
            state <= CORE_START;
            error_out <= 1'b0;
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
      crossing_address <= phase_address[14:2];
      crossing_write <= phase_write;
    end
  end

  always_ff @(posedge clk_fab) begin
    if (current_state == CORE_DATA) begin
      crossing_data <= {ahb_hwdata, phase_address[14] ? low_half : swap_target};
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
    end else if (current_write == WRITE_STATUS && ahb_hwdata[0]) begin
      core_reset_sticky <= 1'b0;
    end
  end

  always_ff @(posedge clk_fab) begin
    if (fab_reset_copy[1]) begin
      swap_target[15:0] <= '0;
    end else if (current_write == WRITE_TARGET) begin
      swap_target[15:0] <= ahb_hwdata[15:0];
    end
  end

  always_ff @(posedge clk_fab) begin
    if (fab_reset_copy[2]) begin
      swap_target[31:16] <= '0;
    end else if (current_write == WRITE_TARGET) begin
      swap_target[31:16] <= ahb_hwdata[31:16];
    end
  end

  always_ff @(posedge clk_fab) begin
    if (current_write == WRITE_LOW_HALF) begin
      low_half <= ahb_hwdata;
    end
  end

  // Drive the bus outputs
  always_comb begin
    case (current_read)
      READ_INFO: ahb_hrdata = INFO;
      READ_STATUS: ahb_hrdata = {30'd0, core_in_reset_synced, core_reset_sticky};
      READ_TARGET: ahb_hrdata = swap_target;
      READ_CORE: ahb_hrdata = core_read_data;
      default: ahb_hrdata = '0;
    endcase
  end

  assign ahb_hreadyout = current_ready;
  assign ahb_hresp = current_error;

endmodule
