// Tag entries, outstanding bits and B input of one fabric port.
module wou_tag_table (
  input  logic       clk,
  input  logic       reset,

  output logic       free_valid,
  output logic [6:0] free_tag,          // held until taken
  output logic       next_valid,
  output logic [6:0] next_tag,          // offered after free_tag, held until then
  input  logic       take,
  input  logic [8:0] take_stream,
  input  logic [7:0] take_epoch,
  input  logic       take_flag,

  input  logic       b_valid,
  output logic       b_ready,
  input  logic [6:0] b_id,
  input  logic [1:0] b_resp,

  output logic       entry_valid,       // macro read data, one cycle after the B input register
  input  logic       entry_ready,
  output logic [8:0] entry_stream,
  output logic [7:0] entry_epoch,
  output logic       entry_flag,

  output logic       event_unexpected_b,
  output logic       event_fabric_error,
  output logic [6:0] event_b_id,
  output logic [7:0] outstanding_count,
  output logic       busy
);

  // OUTSTANDING TAGS
  logic [127:0] outstanding;
  logic [127:0] take_mask;
  logic [127:0] clear_mask;

  logic         skid_valid;
  logic [6:0]   skid_id;
  logic [1:0]   skid_resp;
  logic         input_valid;
  logic [6:0]   input_id;
  logic [1:0]   input_resp;
  logic         read_valid;
  logic         read_half;

  logic         accept;
  logic         input_known;
  logic         input_drop;
  logic         read_fire;
  logic         input_load;

  // The take comes from the port's awready, so the outstanding bits and
  // their count follow the registered copy of it (write_pending and
  // write_tag, below) one cycle later. The free-tag search excludes that
  // tag in the meantime. A B may follow the AW handshake one cycle later
  // at the earliest, and reaches the input register with the new bit.
  logic         write_pending;
  logic [6:0]   write_tag;

  assign take_mask = write_pending ? (128'd1 << write_tag) : 128'd0;
  assign clear_mask = read_fire ? (128'd1 << input_id) : 128'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      outstanding <= '0;
      outstanding_count <= 8'd0;
    end else begin
      outstanding <= (outstanding & ~clear_mask) | take_mask;
      outstanding_count <= outstanding_count + 8'(write_pending) - 8'(read_fire);
    end
  end

  // FREE TAG OFFER
  // Two tags are on offer so that a port can load its next AW at the
  // handshake that takes free_tag. A find-first over the free bits, excluding
  // both offered tags, refills the pair one tag a cycle, and an offered tag
  // never changes until it is taken.
  logic [127:0]   free_mask;
  logic [15:0]    group_free;
  logic [15:0][2:0] group_first;
  logic [3:0]     first_group;
  logic [6:0]     candidate;
  logic           candidate_valid;

  assign free_mask = ~outstanding & ~take_mask & ~(free_valid ? (128'd1 << free_tag) : 128'd0)
                     & ~(next_valid ? (128'd1 << next_tag) : 128'd0);

  always_comb begin
    for (int group = 0; group < 16; group++) begin
      group_free[group] = |free_mask[8 * group +: 8];
      group_first[group] = 3'd0;
      for (int bit_index = 7; bit_index >= 0; bit_index--) begin
        if (free_mask[8 * group + bit_index]) begin
          group_first[group] = 3'(bit_index);
        end
      end
    end
    first_group = 4'd0;
    for (int group = 15; group >= 0; group--) begin
      if (group_free[group]) begin
        first_group = 4'(group);
      end
    end
  end

  assign candidate = {first_group, group_first[first_group]};
  assign candidate_valid = |group_free;

  // The take selects between holding, shifting next_tag forward and loading
  // the candidate, so awready passes one multiplexer to these flops.
  always_ff @(posedge clk) begin
    if (reset) begin
      free_valid <= 1'b0;
      next_valid <= 1'b0;
    end else if (take) begin
      free_valid <= next_valid | candidate_valid;
      next_valid <= next_valid & candidate_valid;
    end else if (~free_valid) begin
      free_valid <= candidate_valid;
    end else if (~next_valid) begin
      next_valid <= candidate_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      free_tag <= next_valid ? next_tag : candidate;
      next_tag <= candidate;
    end else if (~free_valid) begin
      free_tag <= candidate;
    end else if (~next_valid) begin
      next_tag <= candidate;
    end
  end

  // ENTRY WRITE
  // The take comes from the port's AW handshake late in the cycle, so the
  // entry is written one cycle later. The first B of that tag reads it no
  // earlier than the cycle after that.
  logic [31:0] write_entry;
  logic [63:0] write_mask;
  logic [63:0] read_row;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      write_tag <= free_tag;
      write_entry <= {13'd0, 1'b1, take_flag, take_epoch, take_stream};
    end
  end

  assign write_mask = write_tag[0] ? {32'hffff_ffff, 32'd0} : {32'd0, 32'hffff_ffff};

  // B INPUT AND SKID
  // b_ready is a flop, so a B taken while the input register is stuck
  // lands in the skid register and b_ready falls one cycle later.
  logic ready_flop;

  assign b_ready = ready_flop;
  assign accept = b_valid & b_ready;
  assign input_known = outstanding[input_id];
  assign input_drop = input_valid & ~input_known;
  assign read_fire = input_valid & input_known & (~read_valid | entry_ready);
  assign input_load = ~input_valid | input_drop | read_fire;

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_flop <= 1'b0;
      skid_valid <= 1'b0;
      input_valid <= 1'b0;
    end else if (input_load) begin
      ready_flop <= 1'b1;
      skid_valid <= 1'b0;
      input_valid <= skid_valid | accept;
    end else begin
      ready_flop <= ~(skid_valid | accept);
      skid_valid <= skid_valid | accept;
    end
  end

  always_ff @(posedge clk) begin
    if (b_ready) begin
      skid_id <= b_id;
      skid_resp <= b_resp;
    end
    if (input_load) begin
      input_id <= skid_valid ? skid_id : b_id;
      input_resp <= skid_valid ? skid_resp : b_resp;
    end
  end

  // ENTRY READ
  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else if (read_fire) begin
      read_valid <= 1'b1;
    end else if (entry_ready) begin
      read_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_fire) begin
      read_half <= input_id[0];
    end
  end

  wou_sram_64x64 u_sram (
    .clk           (clk),
    .read_enable   (read_fire),
    .read_address  (input_id[6:1]),
    .read_data     (read_row),
    .write_enable  (write_pending),
    .write_address (write_tag[6:1]),
    .write_data    ({write_entry, write_entry}),
    .write_mask    (write_mask)
  );

  logic [31:0] read_entry;

  assign read_entry = read_half ? read_row[63:32] : read_row[31:0];
  assign entry_valid = read_valid;
  assign entry_stream = read_entry[8:0];
  assign entry_epoch = read_entry[16:9];
  assign entry_flag = read_entry[17];
  assign busy = read_valid | write_pending;

  // EVENTS
  always_ff @(posedge clk) begin
    if (reset) begin
      event_unexpected_b <= 1'b0;
      event_fabric_error <= 1'b0;
    end else begin
      event_unexpected_b <= input_drop;
      event_fabric_error <= read_fire & (input_resp != 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    event_b_id <= input_id;
  end

  // CHECKS
  logic [12:0] unused_spare;

  assign unused_spare = read_entry[31:19];

  take_needs_offer : assert property (@(posedge clk) disable iff (reset !== 1'b0) !(take) || (free_valid));
  next_behind_free : assert property (@(posedge clk) disable iff (reset !== 1'b0) !(next_valid) || (free_valid && next_tag != free_tag));
  entry_written : assert property (@(posedge clk) disable iff (reset !== 1'b0) !(entry_valid) || (read_entry[18]));

endmodule
