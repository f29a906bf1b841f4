// Register port on reg_clk and the status registers it reaches in the core domain.
module wou_regs (
  input  logic            reg_clk,
  input  logic            reg_reset_early,
  input  logic            reg_reset,
  input  logic            reg_req,
  input  logic            reg_we,
  input  logic [5:0]      reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]     reg_wdata,            // only [9:0] is ever stored
  /* verilator lint_on UNUSEDSIGNAL */
  output logic            reg_ack,
  output logic [31:0]     reg_rdata,

  input  logic            clk,
  input  logic            core_reset_early,
  input  logic            core_reset,
  output logic            ctrl_ingress_enable,

  input  logic            init_done,
  input  logic            idle,
  input  logic [3:0]      event_unexpected_b,
  input  logic [3:0]      event_fabric_error,
  input  logic [3:0][6:0] event_b_id,
  input  logic            event_flag_reject,
  input  logic            event_host_reject,
  input  logic [7:0]      event_host_id,
  input  logic            event_beat_in,
  input  logic [3:0]      event_beat_out,
  input  logic [3:0]      event_flag_released,
  input  logic [5:0]      slots_used,
  input  logic [6:0]      flags_used,
  input  logic [3:0][7:0] tags_outstanding
);

  // ID: name, base revision (raised with every change of the base layers)
  // and the metal revision, which comes from tie cells in the layout
  localparam logic [23:0] ID_NAME = 24'h574F55;
  localparam logic [3:0] BASE_REVISION = 4'h2;
  localparam logic [3:0] METAL_REVISION = 4'h0;

  localparam logic [5:0] ADDR_ID = 6'h00;
  localparam logic [5:0] ADDR_CTRL = 6'h01;
  localparam logic [5:0] ADDR_STATUS = 6'h02;
  localparam logic [5:0] ADDR_ERROR = 6'h03;
  localparam logic [5:0] ADDR_LAST_ERROR = 6'h04;
  localparam logic [5:0] ADDR_BEATS_IN = 6'h05;
  localparam logic [5:0] ADDR_BEATS_OUT = 6'h06;
  localparam logic [5:0] ADDR_FLAGS_RELEASED = 6'h07;
  localparam logic [5:0] ADDR_ERROR_COUNTS = 6'h08;
  localparam logic [5:0] ADDR_OCCUPANCY = 6'h09;
  localparam logic [5:0] ADDR_OUTSTANDING = 6'h0A;

  // REGISTER SIDE

  logic        request;
  logic        ack_synced;
  logic        new_request;
  logic        ack_rise;
  logic        hold_we;
  logic [5:0]  hold_addr;
  logic [9:0]  hold_wdata;
  logic        core_ack;
  logic [31:0] read_hold;

  wou_sync #(.WIDTH(1)) u_ack_sync (
    .clk (reg_clk),
    .d   (core_ack),
    .q   (ack_synced)
  );

  // A request is taken only with the previous acknowledge gone on both
  // sides, and never while reg_reset_early is high, to avoid starting a
  // core access that the port cannot answer.
  assign new_request = reg_req & ~request & ~ack_synced & ~reg_ack & ~reg_reset_early;

  // Request holding registers
  always_ff @(posedge reg_clk) begin
    if (new_request) begin
      hold_we <= reg_we;
      hold_addr <= reg_addr;
      hold_wdata <= reg_wdata[9:0];
    end
  end

  always_ff @(posedge reg_clk) begin
    if (reg_reset)
      request <= 1'b0;
    else if (new_request)
      request <= 1'b1;
    else if (~reg_req)
      request <= 1'b0;
  end

  always_ff @(posedge reg_clk) begin
    if (reg_reset_early)
      reg_ack <= 1'b0;
    else
      reg_ack <= ack_synced & (reg_ack | request);
  end

  // Read data, loaded as reg_ack rises for a read
  assign ack_rise = ack_synced & request & ~reg_ack & ~reg_reset_early;

  always_ff @(posedge reg_clk) begin
    if (ack_rise & ~hold_we)
      reg_rdata <= read_hold;
  end

  // CORE SIDE HANDSHAKE

  logic        request_synced;
  logic        access_start;
  logic        access;
  logic        core_we;
  logic [5:0]  core_addr;
  logic [9:0]  core_wdata;
  logic [31:0] read_value;

  wou_sync #(.WIDTH(1)) u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_synced)
  );

  assign access_start = request_synced & ~access & ~core_ack;

  // Request sampling, qualified by the synchronized request
  always_ff @(posedge clk) begin
    if (access_start) begin
      core_we <= hold_we;
      core_addr <= hold_addr;
      core_wdata <= hold_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset)
      access <= 1'b0;
    else
      access <= access_start;
  end

  always_ff @(posedge clk) begin
    if (core_reset_early)
      core_ack <= 1'b0;
    else
      core_ack <= access | (core_ack & request_synced);
  end

  always_ff @(posedge clk) begin
    if (access & ~core_we)
      read_hold <= read_value;
  end

  // EVENT INPUT STAGE

  logic [3:0]      unexpected_b_q;
  logic [3:0]      fabric_error_q;
  logic [3:0][6:0] b_id_q;
  logic            flag_reject_q;
  logic            host_reject_q;
  logic [7:0]      host_id_q;
  logic            beat_in_q;
  logic [3:0]      beat_out_q;
  logic [3:0]      flag_released_q;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      unexpected_b_q <= '0;
      fabric_error_q <= '0;
      flag_reject_q <= 1'b0;
      host_reject_q <= 1'b0;
      beat_in_q <= 1'b0;
      beat_out_q <= '0;
      flag_released_q <= '0;
    end else begin
      unexpected_b_q <= event_unexpected_b;
      fabric_error_q <= event_fabric_error;
      flag_reject_q <= event_flag_reject;
      host_reject_q <= event_host_reject;
      beat_in_q <= event_beat_in;
      beat_out_q <= event_beat_out;
      flag_released_q <= event_flag_released;
    end
  end

  always_ff @(posedge clk) begin
    b_id_q <= event_b_id;
    host_id_q <= event_host_id;
  end

  // CONTROL AND ERROR REGISTERS

  logic       write_ctrl;
  logic       write_error;
  logic [9:0] error_events;
  logic [9:0] error;
  logic [3:0] last_error_bit;
  logic [7:0] last_error_id;
  logic [3:0] event_bit;
  logic [7:0] event_id;

  assign write_ctrl = access & core_we & (core_addr == ADDR_CTRL);
  assign write_error = access & core_we & (core_addr == ADDR_ERROR);

  assign error_events = {host_reject_q, flag_reject_q, fabric_error_q, unexpected_b_q};

  always_ff @(posedge clk) begin
    if (core_reset)
      ctrl_ingress_enable <= 1'b1;
    else if (write_ctrl)
      ctrl_ingress_enable <= core_wdata[0];
  end

  // Write one to clear; an event in the clearing cycle is kept
  always_ff @(posedge clk) begin
    if (core_reset)
      error <= '0;
    else if (write_error)
      error <= (error & ~core_wdata) | error_events;
    else
      error <= error | error_events;
  end

  // Lowest event bit of the cycle and its ID
  always_comb begin
    event_bit = 4'd0;
    event_id = 8'd0;
    for (int bit_index = 9; bit_index >= 0; bit_index--) begin
      if (error_events[bit_index]) begin
        event_bit = 4'(bit_index);
        if (bit_index >= 8)
          event_id = host_id_q;
        else
          event_id = {1'b0, b_id_q[bit_index % 4]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      last_error_bit <= '0;
      last_error_id <= '0;
    end else if (|error_events) begin
      last_error_bit <= event_bit;
      last_error_id <= event_id;
    end
  end

  // COUNTERS

  logic [31:0] beats_in;
  logic [31:0] beats_out;
  logic [31:0] flags_released;
  logic [15:0] fabric_error_count;
  logic [15:0] unexpected_b_count;
  logic [2:0]  beat_out_sum;
  logic [2:0]  flag_released_sum;
  logic [2:0]  fabric_error_sum;
  logic [2:0]  unexpected_b_sum;
  logic [16:0] fabric_error_next;
  logic [16:0] unexpected_b_next;

  assign beat_out_sum = 3'(beat_out_q[0]) + 3'(beat_out_q[1]) + 3'(beat_out_q[2]) + 3'(beat_out_q[3]);
  assign flag_released_sum = 3'(flag_released_q[0]) + 3'(flag_released_q[1]) + 3'(flag_released_q[2]) + 3'(flag_released_q[3]);
  assign fabric_error_sum = 3'(fabric_error_q[0]) + 3'(fabric_error_q[1]) + 3'(fabric_error_q[2]) + 3'(fabric_error_q[3]);
  assign unexpected_b_sum = 3'(unexpected_b_q[0]) + 3'(unexpected_b_q[1]) + 3'(unexpected_b_q[2]) + 3'(unexpected_b_q[3]);

  assign fabric_error_next = {1'b0, fabric_error_count} + 17'(fabric_error_sum);
  assign unexpected_b_next = {1'b0, unexpected_b_count} + 17'(unexpected_b_sum);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      beats_in <= '0;
      beats_out <= '0;
      flags_released <= '0;
    end else begin
      beats_in <= beats_in + 32'(beat_in_q);
      beats_out <= beats_out + 32'(beat_out_sum);
      flags_released <= flags_released + 32'(flag_released_sum);
    end
  end

  // Saturating error counts
  always_ff @(posedge clk) begin
    if (core_reset) begin
      fabric_error_count <= '0;
      unexpected_b_count <= '0;
    end else begin
      fabric_error_count <= fabric_error_next[16] ? 16'hFFFF : fabric_error_next[15:0];
      unexpected_b_count <= unexpected_b_next[16] ? 16'hFFFF : unexpected_b_next[15:0];
    end
  end

  // METAL REVISION

  logic [3:0] metal_revision;

  wou_revision_bit #(.VALUE(METAL_REVISION[0])) u_revision_0 (
    .value (metal_revision[0])
  );

  wou_revision_bit #(.VALUE(METAL_REVISION[1])) u_revision_1 (
    .value (metal_revision[1])
  );

  wou_revision_bit #(.VALUE(METAL_REVISION[2])) u_revision_2 (
    .value (metal_revision[2])
  );

  wou_revision_bit #(.VALUE(METAL_REVISION[3])) u_revision_3 (
    .value (metal_revision[3])
  );

  // READ MUX

  always_comb begin
    case (core_addr)
      ADDR_ID: read_value = {ID_NAME, BASE_REVISION, metal_revision};
      ADDR_CTRL: read_value = {31'd0, ctrl_ingress_enable};
      ADDR_STATUS: read_value = {30'd0, idle, init_done};
      ADDR_ERROR: read_value = {22'd0, error};
      ADDR_LAST_ERROR: read_value = {20'd0, last_error_id, last_error_bit};
      ADDR_BEATS_IN: read_value = beats_in;
      ADDR_BEATS_OUT: read_value = beats_out;
      ADDR_FLAGS_RELEASED: read_value = flags_released;
      ADDR_ERROR_COUNTS: read_value = {unexpected_b_count, fabric_error_count};
      ADDR_OCCUPANCY: read_value = {17'd0, flags_used, 2'd0, slots_used};
      ADDR_OUTSTANDING: read_value = tags_outstanding;
      default: read_value = 32'd0;
    endcase
  end

endmodule
