// Core side of the register crossing

module dpd_core_access #(
  parameter int SWAP_LEAD = 16
) (
  input  logic             clk_core,
  input  logic             reset_control,
  input  logic             reset_swap,
  input  logic             reset_memory,
  input  logic [9:0]       reset_shadow,

  input  logic             crossing_request,
  input  logic [12:0]      crossing_address,
  input  logic             crossing_write,
  input  logic [63:0]      crossing_data,
  output logic             crossing_acknowledge,
  output logic             crossing_error,
  output logic [31:0]      crossing_read_data,
  output logic             core_in_reset,

  output logic [9:0]       sram_enable,
  output logic             sram_write,
  output logic [6:0]       sram_address,
  output logic [63:0]      sram_write_data,
  input  logic [9:0][63:0] sram_read_data,

  output logic             load_request,
  output logic [31:0]      load_target,
  output logic [81:0]      activation1,
  output logic [81:0]      activation2,

  input  logic [31:0]      sample_index,
  input  logic             swap_done
);

  typedef enum logic [2:0] {
    IDLE,
    CHECK,
    DECODE,
    MEMORY,
    READOUT,
    RESPOND
  } access_state_t;

  // Read sources: status, sample index, eight activation registers, then twenty SRAM halves
  localparam int SOURCE_STATUS = 0;
  localparam int SOURCE_INDEX = 1;
  localparam int SOURCE_ACTIVATION = 2;
  localparam int SOURCE_SRAM = 10;
  localparam int SOURCES = 30;

  // Response slices of at most 11 bits, so that each select copy stays well under 24 loads
  localparam int SLICES = 3;
  localparam int SLICE_WIDTH = 11;

  logic                      request_synced;
  logic                      request_released;
  access_state_t             state;

  logic [12:0]               request_address;
  logic [4:0]                read_address_copy;
  logic                      request_write;
  logic [63:0]               request_data;

  logic                      pending;
  logic                      active_valid;
  logic                      active_bank;
  logic                      pending_bank;
  logic [5:0]                pending_set;
  logic [1:0]                swap_result;

  logic                      start;
  logic                      decoding;
  logic                      window_access;
  logic                      activation_access;
  logic [3:0]                sram_number;
  logic                      request_bank;
  logic [5:0]                request_set;
  logic                      command_bank;
  logic [5:0]                command_set;
  logic [31:0]               swap_lead;
  logic                      lead_in_range;
  logic                      lead_ok;
  logic                      bank_locked;
  logic                      sram_go;
  logic                      swap_decode;
  logic                      swap_accept;
  logic                      shadow_write;
  logic                      decode_error;
  logic                      register_read;
  logic                      sram_read;

  logic [SOURCES-1:0]        source_select;
  logic [SLICES-1:0][SOURCES-1:0] select_copy;
  logic [SLICES-1:0]         hold_copy;
  logic [SOURCES-1:0][31:0]  source_data;
  logic [31:0]               response_next;

  // Synchronize the request
  // The chain has no reset, so it shows the true request level on the first edge after a core reset.
  dpd_sync u_request_sync (
    .clk      (clk_core),
    .reset    (1'b0),
    .async_in (crossing_request),
    .sync_out (request_synced)
  );

  // Report the reset state to the fabric side
  always_ff @(posedge clk_core) begin
    core_in_reset <= reset_control;
  end

  // Decode the captured request
  assign start = (state == IDLE) && request_synced && request_released;
  assign decoding = (state == DECODE);
  assign window_access = request_address[12];
  assign activation_access = !window_access && request_address[3];
  assign sram_number = request_address[11:8];
  assign request_bank = request_address[7];
  assign request_set = request_address[6:1];
  assign command_set = request_data[37:32];
  assign command_bank = request_data[40];

  // Check the swap lead against the next sample index
  // The result is registered in the CHECK cycle to keep the 32-bit subtraction off the decision path.
  assign swap_lead = request_data[31:0] - sample_index;
  assign lead_in_range = !swap_lead[31] && (swap_lead[30:0] >= 31'(SWAP_LEAD));

  always_ff @(posedge clk_core) begin
    lead_ok <= lead_in_range;
  end

  assign bank_locked = (active_valid && request_bank == active_bank) || (pending && request_bank == pending_bank);
  assign sram_go = decoding && window_access && !(request_write && bank_locked);
  assign swap_decode = decoding && !window_access && !activation_access && request_write;
  assign swap_accept = swap_decode && !pending && lead_ok;
  assign shadow_write = decoding && activation_access && request_write && !pending;
  assign register_read = decoding && !window_access && !request_write;
  assign sram_read = (state == MEMORY) && !sram_write && !load_request;

  always_comb begin
    if (window_access) begin
      decode_error = request_write && bank_locked;
    end else if (activation_access) begin
      decode_error = request_write && pending;
    end else begin
      decode_error = request_write && (pending || !lead_ok);
    end
  end

  // Take a request that rose after the core last saw it low
  always_ff @(posedge clk_core) begin
    if (reset_control) begin
      request_released <= 1'b0;
    end else if (start) begin
      request_released <= 1'b0;
    end else if (!request_synced) begin
      request_released <= 1'b1;
    end
  end

  // Capture the request
  // The read select decodes the SRAM number and half into twenty sources. It takes them from a
  // separate copy, because together with the SRAM enable decode they would exceed the fanout limit.
  always_ff @(posedge clk_core) begin
    if (start) begin
      request_address <= crossing_address;
      read_address_copy <= {crossing_address[11:8], crossing_address[0]};
      request_write <= crossing_write;
      request_data <= crossing_data;
    end
  end

  // Sequence the access
  // A swap holds the sequencer through its SRAM read, so an AHB access always waits while the loader reads.
  always_ff @(posedge clk_core) begin
    if (reset_control) begin
      state <= IDLE;
      crossing_acknowledge <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= CHECK;
          end
        end

        CHECK: begin
          state <= DECODE;
        end

        DECODE: begin
          if (sram_go || swap_accept) begin
            state <= MEMORY;
          end else if (register_read) begin
            state <= READOUT;
          end else begin
            state <= RESPOND;
            crossing_acknowledge <= 1'b1;
          end
        end

        MEMORY: begin
          if (sram_read) begin
            state <= READOUT;
          end else begin
            state <= RESPOND;
            crossing_acknowledge <= 1'b1;
          end
        end

        READOUT: begin
          state <= RESPOND;
          crossing_acknowledge <= 1'b1;
        end

        // Hold the response until the request falls
        default: begin
          if (!request_synced) begin
            state <= IDLE;
            crossing_acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // Pick the read source one cycle ahead of the readout
  always_comb begin
    source_select = '0;
    if (register_read && activation_access) begin
      source_select[SOURCE_ACTIVATION + int'(request_address[2:0])] = 1'b1;
    end else if (register_read && request_address[0]) begin
      source_select[SOURCE_INDEX] = 1'b1;
    end else if (register_read) begin
      source_select[SOURCE_STATUS] = 1'b1;
    end else if (sram_read) begin
      source_select[SOURCE_SRAM + int'(read_address_copy)] = 1'b1;
    end
  end

  // Copy the selects once for each response slice
  always_ff @(posedge clk_core) begin
    select_copy <= {SLICES{source_select}};
    hold_copy <= {SLICES{!(register_read || sram_read)}};
  end

  // Gather the read sources
  assign source_data[SOURCE_STATUS] = {14'd0, swap_result, 2'd0, pending_set, 4'd0, pending_bank, active_bank, active_valid, pending};
  assign source_data[SOURCE_INDEX] = sample_index;

  for (genvar layer = 0; layer < 2; layer++) begin : g_activation_source
    logic [81:0] parameters;

    assign parameters = (layer == 0) ? activation1 : activation2;
    assign source_data[SOURCE_ACTIVATION + 4 * layer + 0] = {2'd0, parameters[29:0]};
    assign source_data[SOURCE_ACTIVATION + 4 * layer + 1] = {17'd0, parameters[41:39], 1'b0, parameters[38:36], 1'b0, parameters[35:33], 1'b0, parameters[32:30]};
    assign source_data[SOURCE_ACTIVATION + 4 * layer + 2] = {6'd0, parameters[61:52], 6'd0, parameters[51:42]};
    assign source_data[SOURCE_ACTIVATION + 4 * layer + 3] = {6'd0, parameters[81:72], 6'd0, parameters[71:62]};
  end

  for (genvar sram = 0; sram < 10; sram++) begin : g_sram_source
    assign source_data[SOURCE_SRAM + 2 * sram + 0] = sram_read_data[sram][31:0];
    assign source_data[SOURCE_SRAM + 2 * sram + 1] = sram_read_data[sram][63:32];
  end

  // Select the response with an AND-OR of the copied selects
  // The hold term keeps the response stable from the readout until the next request.
  always_comb begin
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      response_next[bit_index] = hold_copy[bit_index / SLICE_WIDTH] && crossing_read_data[bit_index];
      for (int source = 0; source < SOURCES; source++) begin
        response_next[bit_index] = response_next[bit_index] || (select_copy[bit_index / SLICE_WIDTH][source] && source_data[source][bit_index]);
      end
    end
  end

  always_ff @(posedge clk_core) begin
    crossing_read_data <= response_next;
  end

  always_ff @(posedge clk_core) begin
    if (decoding) begin
      crossing_error <= decode_error;
    end
  end

  // Drive the SRAM inputs
  always_ff @(posedge clk_core) begin
    if (reset_memory) begin
      sram_enable <= '0;
      load_request <= 1'b0;
    end else begin
      load_request <= swap_accept;
      if (swap_accept) begin
        sram_enable <= '1;
      end else if (sram_go) begin
        sram_enable <= 10'(1) << sram_number;
      end else begin
        sram_enable <= '0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (swap_accept) begin
      sram_write <= 1'b0;
      sram_address <= {command_bank, command_set};
    end else if (sram_go) begin
      sram_write <= request_write;
      sram_address <= {request_bank, request_set};
    end
  end

  assign sram_write_data = request_data;
  assign load_target = request_data[31:0];

  // Track the pending and active banks
  always_ff @(posedge clk_core) begin
    if (reset_swap) begin
      pending <= 1'b0;
      active_valid <= 1'b0;
      active_bank <= 1'b0;
      pending_bank <= 1'b0;
      pending_set <= '0;
      swap_result <= 2'd0;
    end else begin
      if (swap_decode) begin
        swap_result <= pending ? 2'd2 : (lead_ok ? 2'd0 : 2'd1);
      end
      if (swap_accept) begin
        pending <= 1'b1;
        pending_bank <= command_bank;
        pending_set <= command_set;
      end else if (swap_done) begin
        pending <= 1'b0;
        active_valid <= 1'b1;
        active_bank <= pending_bank;
      end
    end
  end

  // Keep the activation shadow registers
  dpd_activation_shadow u_activation1_shadow (
    .clk        (clk_core),
    .reset      (reset_shadow[4:0]),
    .write      (shadow_write && !request_address[2]),
    .select     (request_address[1:0]),
    .write_data (request_data[61:32]),
    .parameters (activation1)
  );

  dpd_activation_shadow u_activation2_shadow (
    .clk        (clk_core),
    .reset      (reset_shadow[9:5]),
    .write      (shadow_write && request_address[2]),
    .select     (request_address[1:0]),
    .write_data (request_data[61:32]),
    .parameters (activation2)
  );

endmodule
