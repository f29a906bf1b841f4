// Flag counters, per-stream order and round-robin release of parked flags.
module wou_release (
  input  logic            clk,
  input  logic            reset,
  input  logic            test_enable,

  input  logic            alloc_valid,         // park handshake
  input  logic [5:0]      alloc_entry,
  input  logic [1:0]      alloc_port,
  input  logic [63:0]     stored,              // entry allocated and its data written

  input  logic            match_update,
  input  logic            match_close,
  input  logic [8:0]      match_stream,
  input  logic [7:0]      match_epoch,
  input  logic [5:0]      match_entry,
  input  logic [3:0]      pair_valid,
  input  logic [3:0][7:0] pair_epoch,
  input  logic [3:0][4:0] pair_count,
  output logic [3:0]      pair_found,

  input  logic            load_valid,
  input  logic [5:0]      load_entry,
  input  logic [9:0]      load_count,
  input  logic            load_zero,

  input  logic [3:0]      flag_room,           // a flag sent now finds a slot at the port
  input  logic [3:0]      flag_room_behind,    // the same behind the flag sent last cycle
  input  logic [63:0]     live,
  output logic            read_enable,         // flag store read of the selected entry
  output logic [5:0]      read_entry,
  output logic [3:0]      flag_valid,          // flag store data is on the outputs
  output logic [5:0]      flag_entry,
  output logic            flag_after_valid,
  output logic [5:0]      flag_after_entry,
  output logic [63:0]     hold                 // keep the entry, it is the predecessor of an undispatched flag
);

  localparam int ENTRIES = 64;

  // ENTRY STATE
  // Stream and predecessor are stored inverted. Every entry loads them from
  // one bus, so an inverter per bus bit replaces one per register bit behind
  // the flip-flops' inverted outputs.
  logic [ENTRIES-1:0][8:0] stream_n;
  logic [ENTRIES-1:0][5:0] pred_n;
  logic [ENTRIES-1:0][8:0] stream;
  logic [ENTRIES-1:0][7:0] epoch;
  logic [ENTRIES-1:0][5:0] pred;
  logic [ENTRIES-1:0][1:0] port;
  logic [ENTRIES-1:0][9:0] counter;
  logic [ENTRIES-1:0][4:0] decrement;
  logic [ENTRIES-1:0][4:0] stage_decrement;

  logic [ENTRIES-1:0] keyed;                   // close has entered the key
  logic [ENTRIES-1:0] zero;
  logic [ENTRIES-1:0] dispatched;
  logic [ENTRIES-1:0] tail;                    // last flag of its stream
  logic [ENTRIES-1:0] has_pred;
  logic [ENTRIES-1:0] waiting;                 // predecessor not yet dispatched
  logic [ENTRIES-1:0] linked;                  // successor not yet dispatched

  logic [ENTRIES-1:0] alloc_mask;
  logic [ENTRIES-1:0] close_mask;
  logic [ENTRIES-1:0] load_mask;
  logic [ENTRIES-1:0] key_live;
  logic [ENTRIES-1:0] stream_hit;
  logic [3:0][ENTRIES-1:0] pair_hit;
  logic [ENTRIES-1:0] tail_hit;
  logic [ENTRIES-1:0] select_mask;
  logic [ENTRIES-1:0] pred_release;
  logic [ENTRIES-1:0] pred_dispatched;         // predecessor dispatched last cycle

  assign alloc_mask = alloc_valid ? (64'd1 << alloc_entry) : 64'd0;
  assign close_mask = match_close ? (64'd1 << match_entry) : 64'd0;
  assign load_mask = load_valid ? (64'd1 << load_entry) : 64'd0;
  assign key_live = keyed & live;

  // MATCH ARRAY
  // The close keys its entry at the end of the match stage, so a B update
  // one cycle behind the close hits the new counter and not the open count.
  // Its decrement lands after the counter has been loaded.
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      stream_hit[entry] = stream[entry] == match_stream;
    end
    for (int pair = 0; pair < 4; pair++) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        pair_hit[pair][entry] = match_update & pair_valid[pair] & key_live[entry] & stream_hit[entry] & (epoch[entry] == pair_epoch[pair]);
      end
      pair_found[pair] = pair_hit[pair] != 64'd0;
    end
    for (int entry = 0; entry < ENTRIES; entry++) begin
      decrement[entry] = 5'd0;
      for (int pair = 0; pair < 4; pair++) begin
        decrement[entry] = decrement[entry] | (pair_hit[pair][entry] ? pair_count[pair] : 5'd0);
      end
    end
  end

  // STREAM LINK
  assign hold = linked | tail_hit;

  logic       link_found;
  logic [5:0] link_entry;
  logic       link_dispatched;

  // A predecessor whose AW handshake is in this cycle is still linked, and
  // hold keeps its entry from being freed at this edge. Looking at the
  // handshake here would put the port's awready on a long path.
  assign tail_hit = match_close ? (key_live & tail & stream_hit) : 64'd0;
  assign link_found = tail_hit != 64'd0;
  assign link_dispatched = (tail_hit & dispatched) != 64'd0;

  always_comb begin
    link_entry = 6'd0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      link_entry = link_entry | (tail_hit[entry] ? 6'(entry) : 6'd0);
    end
  end

  // KEYS
  // A clock gate per entry, opened by the close that keys the entry
  logic [ENTRIES-1:0] close_clock;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_key
    wou_clock_gate u_gate (
      .clk         (clk),
      .enable      (close_mask[entry]),
      .test_enable (test_enable),
      .gated_clk   (close_clock[entry])
    );

    always_ff @(posedge close_clock[entry]) begin
      stream_n[entry] <= ~match_stream;
      epoch[entry] <= match_epoch;
      pred_n[entry] <= ~link_entry;
      has_pred[entry] <= link_found;
    end
  end

  assign stream = ~stream_n;
  assign pred = ~pred_n;

  // COUNTERS
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      stage_decrement[entry] <= decrement[entry];
      if (alloc_mask[entry]) begin
        port[entry] <= alloc_port;
      end
      if (load_mask[entry]) begin
        counter[entry] <= load_count;
      end else if (stage_decrement[entry] != 5'd0) begin
        counter[entry] <= counter[entry] - 10'(stage_decrement[entry]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      keyed <= '0;
      zero <= '0;
      dispatched <= '0;
      tail <= '0;
      waiting <= '0;
      linked <= '0;
    end else begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (alloc_mask[entry]) begin
          keyed[entry] <= 1'b0;
        end else if (close_mask[entry]) begin
          keyed[entry] <= 1'b1;
        end

        if (alloc_mask[entry]) begin
          dispatched[entry] <= 1'b0;
        end else if (select_mask[entry]) begin
          dispatched[entry] <= 1'b1;
        end

        if (close_mask[entry]) begin
          zero[entry] <= 1'b0;
        end else if (load_mask[entry]) begin
          zero[entry] <= load_zero;
        end else if (stage_decrement[entry] != 5'd0) begin
          zero[entry] <= counter[entry] == 10'(stage_decrement[entry]);
        end

        if (close_mask[entry]) begin
          tail[entry] <= 1'b1;
        end else if (tail_hit[entry]) begin
          tail[entry] <= 1'b0;
        end

        if (close_mask[entry]) begin
          waiting[entry] <= link_found & ~link_dispatched;
        end else if (pred_dispatched[entry]) begin
          waiting[entry] <= 1'b0;
        end

        if (tail_hit[entry]) begin
          linked[entry] <= 1'b1;
        end else if (pred_release[entry]) begin
          linked[entry] <= 1'b0;
        end
      end
    end
  end

  // SELECTION
  // The successor of the flag dispatched last cycle is ready at once, so a
  // chain of one stream is selected one flag per cycle.
  logic [ENTRIES-1:0]       ready;
  logic [3:0]               port_open;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      pred_dispatched[entry] = (flag_valid != 4'd0) & (pred[entry] == flag_entry);
    end
  end

  assign ready = key_live & stored & zero & ~dispatched & (~waiting | pred_dispatched);

  // Each port has its own round-robin pointer over the entries and the
  // ports take turns, so a ready flag waits only behind the ready flags of
  // its own port and at most three turns of the others.
  logic [3:0][ENTRIES-1:0]    after_last;      // entries above the last one dispatched to the port
  logic [3:0][ENTRIES-1:0]    port_candidate;
  logic [3:0][2*ENTRIES-1:0]  port_search;
  logic [3:0][15:0]           group_any;
  logic [3:0][15:0][2:0]      group_first;
  logic [3:0][3:0]            first_group;
  logic [3:0]                 port_found;
  logic [3:0][5:0]            port_entry;

  always_comb begin
    for (int port_index = 0; port_index < 4; port_index++) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        port_candidate[port_index][entry] = ready[entry] & (port[entry] == 2'(port_index));
      end
      port_search[port_index] = {port_candidate[port_index], port_candidate[port_index] & after_last[port_index]};

      for (int group = 0; group < 16; group++) begin
        group_any[port_index][group] = |port_search[port_index][8 * group +: 8];
        group_first[port_index][group] = 3'd0;
        for (int bit_index = 7; bit_index >= 0; bit_index--) begin
          if (port_search[port_index][8 * group + bit_index]) begin
            group_first[port_index][group] = 3'(bit_index);
          end
        end
      end
      first_group[port_index] = 4'd0;
      for (int group = 15; group >= 0; group--) begin
        if (group_any[port_index][group]) begin
          first_group[port_index] = 4'(group);
        end
      end

      port_found[port_index] = port_candidate[port_index] != 64'd0;
      port_entry[port_index] = {first_group[port_index][2:0], group_first[port_index][first_group[port_index]]};
    end
  end

  // A port that gets a flag this cycle takes another only if its slots
  // leave room for both.
  logic [3:0] port_eligible;
  logic [1:0] last_port;
  logic [1:0] select_port;

  assign port_open = (flag_valid & flag_room_behind) | (~flag_valid & flag_room);
  assign port_eligible = port_found & port_open;

  always_comb begin
    select_port = last_port;
    for (int step = 4; step >= 1; step--) begin
      if (port_eligible[2'(last_port + 2'(step))]) begin
        select_port = 2'(last_port + 2'(step));
      end
    end
  end

  assign read_enable = port_eligible != 4'd0;
  assign read_entry = port_entry[select_port];
  assign select_mask = read_enable ? (64'd1 << read_entry) : 64'd0;

  // The masks are kept as registers so that the search starts from flops.
  always_ff @(posedge clk) begin
    if (reset) begin
      after_last <= '0;
      last_port <= 2'd0;
    end else if (read_enable) begin
      last_port <= select_port;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        after_last[select_port][entry] <= 6'(entry) > read_entry;
      end
    end
  end

  logic       select_has_pred;
  logic [5:0] select_pred;

  assign select_has_pred = has_pred[read_entry];
  assign select_pred = pred[read_entry];

  // DISPATCH
  logic       dispatch_has_pred;
  logic [5:0] dispatch_pred;

  always_ff @(posedge clk) begin
    if (reset) begin
      flag_valid <= 4'd0;
    end else begin
      flag_valid <= read_enable ? (4'd1 << select_port) : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_enable) begin
      flag_entry <= read_entry;
      dispatch_has_pred <= select_has_pred;
      dispatch_pred <= select_pred;
    end
  end

  // The predecessor's entry stays allocated until this flag has been
  // dispatched, so its live bit still belongs to it here.
  assign flag_after_valid = dispatch_has_pred & live[dispatch_pred];
  assign flag_after_entry = dispatch_pred;
  assign pred_release = ((flag_valid != 4'd0) && dispatch_has_pred) ? (64'd1 << dispatch_pred) : 64'd0;

  // CHECKS
  one_selected : assert property (@(posedge clk) disable iff (reset !== 1'b0) (select_mask & (select_mask - 64'd1)) == 64'd0);
  one_tail : assert property (@(posedge clk) disable iff (reset !== 1'b0) (tail_hit & (tail_hit - 64'd1)) == 64'd0);
  close_on_allocated : assert property (@(posedge clk) disable iff (reset !== 1'b0) !(match_close) || (live[match_entry] & ~keyed[match_entry]));

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_check
    no_underflow : assert property (@(posedge clk) disable iff (reset !== 1'b0) !(stage_decrement[entry] != 5'd0) || (key_live[entry] && !zero[entry] && counter[entry] >= 10'(stage_decrement[entry])));
  end

endmodule
