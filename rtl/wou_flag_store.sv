// Flag store of 64 parked flag-class writes with its free list.
module wou_flag_store (
  input  logic            clk,
  input  logic            reset,
  input  logic            enable,              // count tables cleared

  output logic            park_ready,
  output logic [5:0]      park_entry,          // entry the next park takes
  input  logic            park_valid,
  input  logic [47:4]     park_address,
  input  logic [127:0]    park_data,
  input  logic [15:0]     park_strobe,

  input  logic            read_enable,
  input  logic [5:0]      read_entry,
  output logic [47:4]     flag_address,        // one cycle after read_enable
  output logic [127:0]    flag_data,
  output logic [15:0]     flag_strobe,

  input  logic [3:0]      flag_left,
  input  logic [3:0][5:0] flag_left_entry,
  input  logic [63:0]     hold,
  output logic [63:0]     live,                // allocated, AW not yet handshaken
  output logic [63:0]     stored,              // allocated, data written
  output logic [6:0]      used_count,
  output logic            empty
);

  // ENTRY STATE
  // The W beat comes with the park and is written at the same edge as the
  // allocation, so the allocated bit is also the data valid bit.
  logic [63:0] used;
  logic [63:0] leaving;
  logic [63:0] alloc_mask;
  logic [63:0] live_next;
  logic        park_fire;

  assign park_fire = park_valid & park_ready;
  assign alloc_mask = park_fire ? (64'd1 << park_entry) : 64'd0;

  always_comb begin
    leaving = 64'd0;
    for (int port = 0; port < 4; port++) begin
      leaving = leaving | (flag_left[port] ? (64'd1 << flag_left_entry[port]) : 64'd0);
    end
  end

  assign live_next = (live & ~leaving) | alloc_mask;

  // An entry whose AW has left stays allocated while it is the predecessor
  // of a flag not yet dispatched, so that flag's after entry never names a
  // reused entry.
  always_ff @(posedge clk) begin
    if (reset) begin
      live <= 64'd0;
      used <= 64'd0;
    end else begin
      live <= live_next;
      used <= alloc_mask | (used & (live_next | hold));
    end
  end

  assign stored = used;

  // FREE ENTRY OFFER
  logic [63:0]     free_mask;
  logic [7:0]      group_free;
  logic [7:0][2:0] group_first;
  logic [2:0]      first_group;
  logic [5:0]      candidate;

  assign free_mask = ~used & ~(park_ready ? (64'd1 << park_entry) : 64'd0);

  always_comb begin
    for (int group = 0; group < 8; group++) begin
      group_free[group] = |free_mask[8 * group +: 8];
      group_first[group] = 3'd0;
      for (int bit_index = 7; bit_index >= 0; bit_index--) begin
        if (free_mask[8 * group + bit_index]) begin
          group_first[group] = 3'(bit_index);
        end
      end
    end
    first_group = 3'd0;
    for (int group = 7; group >= 0; group--) begin
      if (group_free[group]) begin
        first_group = 3'(group);
      end
    end
  end

  assign candidate = {first_group, group_first[first_group]};

  always_ff @(posedge clk) begin
    if (reset) begin
      park_ready <= 1'b0;
    end else if (~park_ready | park_fire) begin
      park_ready <= enable & (group_free != 8'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (~park_ready | park_fire) begin
      park_entry <= candidate;
    end
  end

  // MACROS
  logic [3:0][63:0] write_data;
  logic [3:0][63:0] write_mask;
  logic [3:0][63:0] read_data;

  assign write_data[0] = park_data[63:0];
  assign write_data[1] = park_data[127:64];
  assign write_data[2] = {20'd0, park_address};
  assign write_data[3] = {48'd0, park_strobe};
  assign write_mask[0] = {64{1'b1}};
  assign write_mask[1] = {64{1'b1}};
  assign write_mask[2] = {20'd0, {44{1'b1}}};
  assign write_mask[3] = {48'd0, {16{1'b1}}};

  // The strobes are kept in bank 3 rather than beside the address, so that
  // every bank has a used read and none is removed by synthesis.
  wou_sram_64x64 u_bank [3:0] (
    .clk           (clk),
    .read_enable   ({4{read_enable}}),
    .read_address  ({4{read_entry}}),
    .read_data     (read_data),
    .write_enable  ({4{park_fire}}),
    .write_address ({4{park_entry}}),
    .write_data    (write_data),
    .write_mask    (write_mask)
  );

  assign flag_data = {read_data[1], read_data[0]};
  assign flag_address = read_data[2][43:0];
  assign flag_strobe = read_data[3][15:0];

  // OCCUPANCY
  // Counted in two registered steps, since it is status only.
  logic [7:0][3:0] group_used;
  logic [7:0][3:0] group_count;

  always_comb begin
    for (int group = 0; group < 8; group++) begin
      group_count[group] = 4'd0;
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        group_count[group] = group_count[group] + 4'(used[8 * group + bit_index]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      group_used <= '0;
      used_count <= 7'd0;
    end else begin
      group_used <= group_count;
      used_count <= 7'(group_used[0]) + 7'(group_used[1]) + 7'(group_used[2]) + 7'(group_used[3]) + 7'(group_used[4]) + 7'(group_used[5]) + 7'(group_used[6]) + 7'(group_used[7]);
    end
  end

  assign empty = used == 64'd0;

  // CHECKS
  logic [67:0] unused_read;

  assign unused_read = {read_data[3][63:16], read_data[2][63:44]};

  left_is_live : assert property (@(posedge clk) disable iff (reset !== 1'b0) (leaving & ~live) == 64'd0);
  park_needs_entry : assert property (@(posedge clk) disable iff (reset !== 1'b0) !(park_valid) || (park_ready));

endmodule
