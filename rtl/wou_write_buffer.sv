// Write buffer of 32 slots of four beats, with the read arbiter for the four ports.
module wou_write_buffer (
  input  logic            clk,
  input  logic            reset,
  input  logic            test_enable,

  input  logic            write_enable,
  input  logic [6:0]      write_row,      // slot and beat index
  input  logic [511:0]    write_data,
  input  logic [63:0]     write_strobe,

  input  logic            slot_write,     // header of the slot pushed
  input  logic [4:0]      slot_write_slot,
  input  logic [8:0]      slot_write_stream,
  input  logic [7:0]      slot_write_epoch,
  input  logic [4:0]      lookup_slot,
  output logic [8:0]      lookup_stream,
  output logic [7:0]      lookup_epoch,

  input  logic [3:0]      read_request,
  input  logic [3:0][6:0] read_row,
  input  logic [3:0]      read_last,      // last beat of its slot
  output logic [3:0]      read_grant,
  output logic [511:0]    read_data,      // cycle after the grant
  output logic [63:0]     read_strobe,

  output logic            slot_free_valid,
  output logic [4:0]      slot_free
);

  // SLOT STREAM AND EPOCH
  // Stored inverted, since every slot loads them from one bus, behind a
  // clock gate per slot
  logic [31:0][8:0] slot_stream_n;
  logic [31:0][7:0] slot_epoch_n;
  logic [31:0]      slot_clock;

  for (genvar slot = 0; slot < 32; slot++) begin : g_slot
    wou_clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_write && slot_write_slot == 5'(slot)),
      .test_enable (test_enable),
      .gated_clk   (slot_clock[slot])
    );

    always_ff @(posedge slot_clock[slot]) begin
      slot_stream_n[slot] <= ~slot_write_stream;
      slot_epoch_n[slot] <= ~slot_write_epoch;
    end
  end

  assign lookup_stream = ~slot_stream_n[lookup_slot];
  assign lookup_epoch = ~slot_epoch_n[lookup_slot];

  // READ ARBITER
  logic [1:0] last_port;
  logic [1:0] grant_port;
  logic       grant_any;
  logic [1:0] candidate;

  always_comb begin
    read_grant = 4'b0000;
    grant_port = last_port;
    candidate = last_port;
    for (int offset = 1; offset <= 4; offset++) begin
      candidate = last_port + offset[1:0];
      if (read_request[candidate] && read_grant == 4'b0000) begin
        read_grant[candidate] = 1'b1;
        grant_port = candidate;
      end
    end
  end

  assign grant_any = |read_request;

  always_ff @(posedge clk) begin
    if (reset) begin
      last_port <= 2'd0;
      slot_free_valid <= 1'b0;
    end else begin
      if (grant_any)
        last_port <= grant_port;
      slot_free_valid <= grant_any & read_last[grant_port];
    end
  end

  always_ff @(posedge clk) begin
    slot_free <= read_row[grant_port][6:2];
  end

  // MACROS
  logic [6:0] read_address;

  assign read_address = read_row[grant_port];

  wou_sram_128x64 u_data_bank [7:0] (
    .clk           (clk),
    .read_enable   (grant_any),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (write_row),
    .write_data    (write_data),
    .write_mask    ({8{64'hFFFF_FFFF_FFFF_FFFF}})
  );

  wou_sram_128x64 u_strobe_bank (
    .clk           (clk),
    .read_enable   (grant_any),
    .read_address  (read_address),
    .read_data     (read_strobe),
    .write_enable  (write_enable),
    .write_address (write_row),
    .write_data    (write_strobe),
    .write_mask    (64'hFFFF_FFFF_FFFF_FFFF)
  );

endmodule
