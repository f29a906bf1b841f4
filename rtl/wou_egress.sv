// One fabric write master: headers, staging entries, released flags, AW and W.
module wou_egress #(
  parameter int PORT = 0,
  parameter int ENTRIES = 2
) (
  input  logic          clk,
  input  logic          reset,
  input  logic          reset_early,
  input  logic          test_enable,

  output logic          header_request,
  input  logic          header_grant,
  input  logic          header_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [48:0]   header_data,     // address bits [9:8] equal PORT
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [8:0]    header_stream,
  input  logic [7:0]    header_epoch,

  output logic          read_request,
  output logic [6:0]    read_row,
  output logic          read_last,
  input  logic          read_grant,
  input  logic [511:0]  read_data,
  input  logic [63:0]   read_strobe,

  input  logic          tag_free_valid,
  input  logic [6:0]    tag_free,
  input  logic          tag_next_valid,
  input  logic [6:0]    tag_next,        // offered after tag_free
  output logic          tag_take,
  output logic [8:0]    tag_stream,
  output logic [7:0]    tag_epoch,
  output logic          tag_flag,

  input  logic          flag_valid,
  output logic          flag_room,       // a flag sent now finds a slot
  output logic          flag_room_behind, // the same while flag_valid is high
  input  logic [47:4]   flag_address,
  input  logic [127:0]  flag_data,
  input  logic [15:0]   flag_strobe,
  input  logic [5:0]    flag_entry,
  input  logic          flag_after_valid,
  input  logic [5:0]    flag_after_entry,
  input  logic [63:0]   flag_live,
  output logic          flag_left,
  output logic [5:0]    flag_left_entry,
  output logic          flag_aw_pending, // a flag's AW is on offer
  input  logic [3:0]    peer_flag_pending,
  input  logic [3:0][5:0] peer_flag_entry, // flag_left_entry of every port
  input  logic [3:0]    peer_awready,

  output logic          m_axi_awvalid,
  input  logic          m_axi_awready,
  output logic [6:0]    m_axi_awid,
  output logic [47:0]   m_axi_awaddr,
  output logic [7:0]    m_axi_awlen,
  output logic          m_axi_wvalid,
  input  logic          m_axi_wready,
  output logic [255:0]  m_axi_wdata,
  output logic [31:0]   m_axi_wstrb,
  output logic          m_axi_wlast,

  output logic          event_beat_out,
  output logic          event_flag_released,
  output logic          idle
);

  localparam logic [1:0] PORT_BITS = PORT[1:0];
  localparam logic [1:0] LAST_ENTRY = 2'(ENTRIES - 1);

  logic aw_valid;
  logic aw_fire;
  logic w_fire;
  logic aw_load;
  logic w_load;

  // HEADER RING
  // Two headers, each consumed once by the AW side and once by the read side.
  logic [1:0]       ring_valid;
  logic [1:0]       ring_aw_done;
  logic [1:0]       ring_read_done;
  logic [1:0][47:10] ring_address;
  logic [1:0][1:0]  ring_first;        // beat index of the first beat
  logic [1:0][1:0]  ring_beats;          // beats less one
  logic [1:0][4:0]  ring_slot;
  logic [1:0][8:0]  ring_stream;
  logic [1:0][7:0]  ring_epoch;
  logic             ring_fill_pointer;
  logic             ring_aw_pointer;
  logic             ring_read_pointer;
  logic             header_pending;
  logic [1:0]       ring_clock;
  logic             bulk_aw_load;
  logic             read_done;

  assign header_request = (ring_valid == 2'b00) | ((ring_valid != 2'b11) & ~header_pending);

  for (genvar entry = 0; entry < 2; entry++) begin : g_ring
    logic [47:10] address;
    logic [1:0]  first;
    logic [1:0]  beats;
    logic [4:0]  slot;
    logic [8:0]  stream;
    logic [7:0]  epoch;

    wou_clock_gate u_gate (
      .clk         (clk),
      .enable      (header_valid & (ring_fill_pointer == entry[0])),
      .test_enable (test_enable),
      .gated_clk   (ring_clock[entry])
    );

    always_ff @(posedge ring_clock[entry]) begin
      first <= header_data[1:0];
      address <= header_data[41:4];
      beats <= header_data[43:42];
      slot <= header_data[48:44];
      stream <= header_stream;
      epoch <= header_epoch;
    end

    assign ring_address[entry] = address;
    assign ring_first[entry] = first;
    assign ring_beats[entry] = beats;
    assign ring_slot[entry] = slot;
    assign ring_stream[entry] = stream;
    assign ring_epoch[entry] = epoch;
  end

  logic [1:0] ring_aw_done_next;
  logic [1:0] ring_read_done_next;
  logic [1:0] ring_retire;

  always_comb begin
    for (int entry = 0; entry < 2; entry++) begin
      ring_aw_done_next[entry] = ring_aw_done[entry] | (bulk_aw_load & (ring_aw_pointer == entry[0]));
      ring_read_done_next[entry] = ring_read_done[entry] | (read_done & (ring_read_pointer == entry[0]));
      ring_retire[entry] = ring_valid[entry] & ring_aw_done_next[entry] & ring_read_done_next[entry];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ring_valid <= 2'b00;
      ring_aw_done <= 2'b00;
      ring_read_done <= 2'b00;
      ring_fill_pointer <= 1'b0;
      ring_aw_pointer <= 1'b0;
      ring_read_pointer <= 1'b0;
      header_pending <= 1'b0;
    end else begin
      header_pending <= header_grant;
      for (int entry = 0; entry < 2; entry++) begin
        if (header_valid && ring_fill_pointer == entry[0])
          ring_valid[entry] <= 1'b1;
        else if (ring_retire[entry])
          ring_valid[entry] <= 1'b0;
        ring_aw_done[entry] <= ring_aw_done_next[entry] & ~ring_retire[entry];
        ring_read_done[entry] <= ring_read_done_next[entry] & ~ring_retire[entry];
      end
      if (header_valid)
        ring_fill_pointer <= ~ring_fill_pointer;
      if (bulk_aw_load)
        ring_aw_pointer <= ~ring_aw_pointer;
      if (read_done)
        ring_read_pointer <= ~ring_read_pointer;
    end
  end

  // BEAT READS
  logic [1:0] read_beat;
  logic [1:0] credit;
  logic       credit_return;
  logic       return_valid;
  logic       return_last;

  assign read_request = ring_valid[ring_read_pointer] & ~ring_read_done[ring_read_pointer] & (credit != 2'd0);
  assign read_row = {ring_slot[ring_read_pointer], ring_first[ring_read_pointer] + read_beat};
  assign read_last = read_beat == ring_beats[ring_read_pointer];
  assign read_done = read_grant & read_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_beat <= 2'd0;
      credit <= 2'(ENTRIES);
      return_valid <= 1'b0;
    end else begin
      if (read_grant)
        read_beat <= read_last ? 2'd0 : read_beat + 2'd1;
      credit <= credit - {1'b0, read_grant} + {1'b0, credit_return};
      return_valid <= read_grant;
    end
  end

  always_ff @(posedge clk) begin
    return_last <= read_last;
  end

  // STAGING ENTRIES
  logic [ENTRIES-1:0]            stage_valid;
  logic [ENTRIES-1:0]            stage_last;
  logic [ENTRIES-1:0][575:0]     stage_beat;
  logic [ENTRIES-1:0]            stage_clock;
  logic [1:0]                    stage_fill_pointer;
  logic [1:0]                    stage_drain_pointer;
  logic                          stage_half;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_stage
    logic [575:0] beat;

    wou_clock_gate u_gate (
      .clk         (clk),
      .enable      (return_valid & (stage_fill_pointer == 2'(entry))),
      .test_enable (test_enable),
      .gated_clk   (stage_clock[entry])
    );

    always_ff @(posedge stage_clock[entry]) begin
      beat <= {read_strobe, read_data};
    end

    assign stage_beat[entry] = beat;
  end

  // FLAG SLOTS
  logic [1:0]         slot_valid;
  logic [1:0]         slot_issued;
  logic [1:0]         slot_waiting;
  logic [1:0][47:4]   slot_address;
  logic [1:0][127:0]  slot_data;
  logic [1:0][15:0]   slot_strobe;
  logic [1:0][5:0]    slot_entry;
  logic [1:0][5:0]    slot_after;
  logic               slot_older;        // the slot accepted first when both are held
  logic [1:0]         slot_clock;
  logic               flag_ready;
  logic               flag_accept;
  logic               accept_slot;
  logic               incoming_free;
  logic [1:0]         held_ready;
  logic               held_pick;
  logic               flag_aw_held;
  logic               flag_aw_incoming;
  logic               w_flag_done;
  logic               w_flag_slot;

  assign flag_accept = flag_valid & flag_ready;
  assign accept_slot = slot_valid[0];
  assign incoming_free = ~flag_after_valid | ~flag_live[flag_after_entry];

  for (genvar entry = 0; entry < 2; entry++) begin : g_slot
    logic [47:4]  address;
    logic [127:0] data;
    logic [15:0]  strobe;

    wou_clock_gate u_gate (
      .clk         (clk),
      .enable      (flag_accept & (accept_slot == entry[0])),
      .test_enable (test_enable),
      .gated_clk   (slot_clock[entry])
    );

    always_ff @(posedge slot_clock[entry]) begin
      address <= flag_address;
      data <= flag_data;
      strobe <= flag_strobe;
    end

    assign slot_address[entry] = address;
    assign slot_data[entry] = data;
    assign slot_strobe[entry] = strobe;

    assign held_ready[entry] = slot_valid[entry] & ~slot_issued[entry] & (~slot_waiting[entry] | ~flag_live[slot_after[entry]]);
  end

  always_comb begin
    held_pick = held_ready[1];
    if (held_ready == 2'b11)
      held_pick = slot_older;
  end

  // AW SELECTION
  // A held flag goes first, then a flag arriving now, then the next bulk
  // header. Bulk AWs leave one W-order place free for a flag.
  logic [2:0] order_fill;
  logic       aw_space;
  logic       bulk_candidate;

  assign aw_space = ~aw_valid & tag_free_valid;
  assign bulk_candidate = ring_valid[ring_aw_pointer] & ~ring_aw_done[ring_aw_pointer];

  assign flag_aw_held = aw_space & (order_fill != 3'd4) & |held_ready;
  assign flag_aw_incoming = aw_space & (order_fill != 3'd4) & ~|held_ready & flag_accept & incoming_free;
  assign bulk_aw_load = aw_space & (order_fill < 3'd3) & ~|held_ready & ~(flag_accept & incoming_free) & bulk_candidate;
  assign aw_load = flag_aw_held | flag_aw_incoming | bulk_aw_load;

  // LINK TO A PREDECESSOR ON ANOTHER PORT
  // A flag whose predecessor is on offer at another port is loaded into the
  // idle AW register, and the predecessor's handshake sets its AWVALID in
  // the same cycle. The late awready inputs pass only an AND-OR to the valid
  // flop, and the order queue and slot state follow from link_fired.
  logic [3:0]      peer_offer;
  logic [3:0]      incoming_link;
  logic [1:0][3:0] held_link;
  logic [1:0]      held_linkable;
  logic            incoming_linkable;
  logic            link_from_slot;
  logic            link_slot;
  logic            link_load;
  logic [3:0]      link_port;
  logic            link_fire;
  logic            link_fired;
  logic            link_fired_slot;

  always_comb begin
    for (int peer = 0; peer < 4; peer++) begin
      peer_offer[peer] = (peer != PORT) & peer_flag_pending[peer] & ~reset_early;
      incoming_link[peer] = peer_offer[peer] & (peer_flag_entry[peer] == flag_after_entry);
      for (int entry = 0; entry < 2; entry++) begin
        held_link[entry][peer] = peer_offer[peer] & (peer_flag_entry[peer] == slot_after[entry]);
      end
    end
    for (int entry = 0; entry < 2; entry++) begin
      held_linkable[entry] = slot_valid[entry] & ~slot_issued[entry] & slot_waiting[entry] & |held_link[entry];
    end
  end

  assign incoming_linkable = flag_accept & ~incoming_free & |incoming_link;
  assign link_from_slot = |held_linkable;
  assign link_slot = (held_linkable == 2'b11) ? slot_older : held_linkable[1];
  assign link_load = aw_space & (order_fill != 3'd4) & ~|held_ready & ~(flag_accept & incoming_free)
                     & ~((order_fill < 3'd3) & bulk_candidate) & (link_from_slot | incoming_linkable);
  assign link_port = {4{link_load}} & (link_from_slot ? held_link[link_slot] : incoming_link);
  assign link_fire = |(link_port & peer_awready);

  logic       aw_flag;
  logic [5:0] aw_entry;
  logic [8:0] aw_stream;
  logic [7:0] aw_epoch;
  logic [47:10] aw_address_high;
  logic [7:5] aw_address_low;
  logic [2:0] aw_length;

  assign m_axi_awvalid = aw_valid & ~reset_early;
  assign aw_fire = m_axi_awvalid & m_axi_awready;

  // LINK TO A PREDECESSOR ON THIS PORT
  // A successor of the flag on offer here is loaded at that flag's handshake
  // with the tag after next, so it follows one edge later. Its order push
  // and slot state follow from link_fired, as for a link to another port.
  logic [1:0] self_held;
  logic       self_incoming;
  logic       self_from_slot;
  logic       self_slot;
  logic       self_link;
  logic       self_fire;

  always_comb begin
    for (int entry = 0; entry < 2; entry++) begin
      self_held[entry] = slot_valid[entry] & ~slot_issued[entry] & slot_waiting[entry] & (slot_after[entry] == aw_entry);
    end
  end

  assign self_incoming = flag_accept & ~incoming_free & (flag_after_entry == aw_entry);
  assign self_from_slot = |self_held;
  assign self_slot = self_held[1];
  assign self_link = aw_valid & aw_flag & tag_next_valid & (order_fill < 3'd3) & (self_from_slot | self_incoming);
  assign self_fire = self_link & m_axi_awready & ~reset_early;

  always_ff @(posedge clk) begin
    if (reset) begin
      aw_valid <= 1'b0;
      link_fired <= 1'b0;
    end else begin
      aw_valid <= aw_load | link_fire | self_fire | (aw_valid & ~aw_fire);
      link_fired <= link_fire | self_fire;
    end
  end

  // A linked load whose predecessor does not leave this cycle leaves only
  // data behind an invalid AW, and the next load overwrites it. The data
  // select follows the load priority without the load conditions, because
  // the data matter only when a load happens.
  logic       aw_from_slot;
  logic       aw_slot;

  // With the AW register full only a successor on this port can load.
  always_comb begin
    if (aw_valid) begin
      aw_from_slot = self_from_slot;
      aw_slot = self_slot;
    end else begin
      aw_from_slot = |held_ready | (link_from_slot & ~(flag_accept & incoming_free));
      aw_slot = |held_ready ? held_pick : link_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (link_load)
      link_fired_slot <= link_from_slot ? link_slot : accept_slot;
    else if (self_link)
      link_fired_slot <= self_from_slot ? self_slot : accept_slot;
  end

  always_ff @(posedge clk) begin
    if (aw_load | link_load | self_fire) begin
      m_axi_awid <= aw_valid ? tag_next : tag_free;
      if (bulk_aw_load) begin
        aw_flag <= 1'b0;
        aw_address_high <= ring_address[ring_aw_pointer];
        aw_address_low <= {ring_first[ring_aw_pointer], 1'b0};
        aw_length <= {ring_beats[ring_aw_pointer], 1'b1};
        aw_stream <= ring_stream[ring_aw_pointer];
        aw_epoch <= ring_epoch[ring_aw_pointer];
      end else if (aw_from_slot) begin
        aw_flag <= 1'b1;
        aw_address_high <= slot_address[aw_slot][47:10];
        aw_address_low <= slot_address[aw_slot][7:5];
        aw_length <= 3'd0;
        aw_entry <= slot_entry[aw_slot];
        aw_stream <= 9'd0;
        aw_epoch <= 8'd0;
      end else begin
        aw_flag <= 1'b1;
        aw_address_high <= flag_address[47:10];
        aw_address_low <= flag_address[7:5];
        aw_length <= 3'd0;
        aw_entry <= flag_entry;
        aw_stream <= 9'd0;
        aw_epoch <= 8'd0;
      end
    end
  end

  // Address bits [9:8] select the port, so they are constant here.
  assign m_axi_awaddr = {aw_address_high, PORT_BITS, aw_address_low, 5'd0};
  assign m_axi_awlen = {5'd0, aw_length};

  assign tag_take = aw_fire;
  assign tag_stream = aw_stream;
  assign tag_epoch = aw_epoch;
  assign tag_flag = aw_flag;
  assign flag_left = aw_fire & aw_flag;
  assign flag_left_entry = aw_entry;
  assign flag_aw_pending = aw_valid & aw_flag;

  // FLAG SLOT STATE
  // The scheduler sends a flag two cycles before it needs a slot. A flag
  // pushed into an empty W order queue while the W register empties will
  // certainly move its beat out in the next cycle, so its slot counts as
  // free for that decision, and a chain of one port need not wait for it.
  logic [1:0] slot_valid_next;
  logic       slot_freed_next;

  always_comb begin
    for (int entry = 0; entry < 2; entry++) begin
      slot_valid_next[entry] = slot_valid[entry];
      if (w_flag_done && w_flag_slot == entry[0])
        slot_valid_next[entry] = 1'b0;
      if (flag_accept && accept_slot == entry[0])
        slot_valid_next[entry] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid <= 2'b00;
      slot_issued <= 2'b00;
      slot_waiting <= 2'b00;
      slot_older <= 1'b0;
      flag_ready <= 1'b0;
      flag_room <= 1'b0;
      flag_room_behind <= 1'b0;
    end else begin
      for (int entry = 0; entry < 2; entry++) begin
        if (slot_waiting[entry] && !flag_live[slot_after[entry]])
          slot_waiting[entry] <= 1'b0;
        if (flag_aw_held && held_pick == entry[0])
          slot_issued[entry] <= 1'b1;
        if (link_fired && link_fired_slot == entry[0])
          slot_issued[entry] <= 1'b1;
        if (flag_accept && accept_slot == entry[0]) begin
          slot_issued[entry] <= flag_aw_incoming;
          slot_waiting[entry] <= ~incoming_free;
        end
      end
      if (flag_accept && slot_valid != 2'b00)
        slot_older <= ~accept_slot;
      slot_valid <= slot_valid_next;
      flag_ready <= slot_valid_next != 2'b11;
      flag_room <= (slot_valid_next != 2'b11) | slot_freed_next;
      flag_room_behind <= (slot_valid_next == 2'b00) | ((slot_valid_next != 2'b11) & slot_freed_next);
    end
  end

  always_ff @(posedge clk) begin
    if (flag_accept) begin
      slot_entry[accept_slot] <= flag_entry;
      slot_after[accept_slot] <= flag_after_entry;
    end
  end

  // W ORDER QUEUE
  // AXI4 has no WID, so every W burst follows the AW order of the port.
  logic [3:0] order_flag;
  logic [3:0] order_slot;
  logic [1:0] order_write_pointer;
  logic [1:0] order_read_pointer;
  logic       order_pop;
  logic       head_flag;
  logic       head_slot;

  // Both neighbours of the fill are formed from registers, so the late
  // aw_load only selects between them.
  logic [2:0] order_fill_up;
  logic [2:0] order_fill_down;

  assign order_fill_up = order_fill + 3'd1;
  assign order_fill_down = order_fill - 3'd1;
  assign head_flag = order_flag[order_read_pointer];
  assign head_slot = order_slot[order_read_pointer];

  // A linked flag enters the queue in the cycle after its load, which is
  // free because its AW register is then full.
  logic order_push;

  assign order_push = aw_load | link_fired;

  always_ff @(posedge clk) begin
    if (reset) begin
      order_write_pointer <= 2'd0;
      order_read_pointer <= 2'd0;
      order_fill <= 3'd0;
    end else begin
      if (order_push)
        order_write_pointer <= order_write_pointer + 2'd1;
      if (order_pop)
        order_read_pointer <= order_read_pointer + 2'd1;
      if (order_push && !order_pop)
        order_fill <= order_fill_up;
      else if (order_pop && !order_push)
        order_fill <= order_fill_down;
    end
  end

  always_ff @(posedge clk) begin
    if (order_push) begin
      order_flag[order_write_pointer] <= ~bulk_aw_load;
      if (link_fired)
        order_slot[order_write_pointer] <= link_fired_slot;
      else if (flag_aw_held)
        order_slot[order_write_pointer] <= held_pick;
      else
        order_slot[order_write_pointer] <= accept_slot;
    end
  end

  // W OUTPUT
  logic         w_valid;
  logic         bulk_beat_ready;
  logic [575:0] drain_beat;
  logic         w_clock;
  logic [255:0] w_data_next;
  logic [31:0]  w_strobe_next;
  logic         w_last_next;

  assign m_axi_wvalid = w_valid & ~reset_early;
  assign w_fire = m_axi_wvalid & m_axi_wready;
  assign slot_freed_next = (order_fill == 3'd0) & order_push & ~bulk_aw_load & ~(w_valid & ~w_fire);

  logic         drain_last;

  always_comb begin
    drain_beat = stage_beat[0];
    bulk_beat_ready = stage_valid[0];
    drain_last = stage_last[0];
    for (int entry = 1; entry < ENTRIES; entry++) begin
      if (stage_drain_pointer == entry[1:0]) begin
        drain_beat = stage_beat[entry];
        bulk_beat_ready = stage_valid[entry];
        drain_last = stage_last[entry];
      end
    end
  end
  // The W gate's clock arrives well ahead of its registers' clock, so its
  // enable leaves wready a single AND-OR, with both terms from registers.
  logic         w_next_ready;
  logic         w_load_empty;
  logic         w_load_full;

  assign w_next_ready = (order_fill != 3'd0) & (head_flag | bulk_beat_ready);
  assign w_load_empty = ~w_valid & w_next_ready;
  assign w_load_full = w_valid & w_next_ready;
  assign w_load = w_load_empty | (w_load_full & m_axi_wready);
  assign w_flag_done = w_load & head_flag;
  assign w_flag_slot = head_slot;
  assign credit_return = w_load & ~head_flag & stage_half;
  assign order_pop = w_flag_done | (credit_return & drain_last);

  always_comb begin
    if (head_flag) begin
      w_data_next = {2{slot_data[head_slot]}};
      w_strobe_next = slot_address[head_slot][4] ? {slot_strobe[head_slot], 16'd0} : {16'd0, slot_strobe[head_slot]};
      w_last_next = 1'b1;
    end else if (stage_half) begin
      w_data_next = drain_beat[511:256];
      w_strobe_next = drain_beat[575:544];
      w_last_next = drain_last;
    end else begin
      w_data_next = drain_beat[255:0];
      w_strobe_next = drain_beat[543:512];
      w_last_next = 1'b0;
    end
  end

  wou_clock_gate u_w_gate (
    .clk         (clk),
    .enable      (w_load),
    .test_enable (test_enable),
    .gated_clk   (w_clock)
  );

  // Data and strobes are stored inverted, so that the port takes the
  // flip-flops' inverted outputs and the staging entries feed the select
  // with theirs, without an inverter on either side.
  logic [255:0] w_data_n;
  logic [31:0]  w_strobe_n;

  always_ff @(posedge w_clock) begin
    w_data_n <= ~w_data_next;
    w_strobe_n <= ~w_strobe_next;
    m_axi_wlast <= w_last_next;
  end

  assign m_axi_wdata = ~w_data_n;
  assign m_axi_wstrb = ~w_strobe_n;

  always_ff @(posedge clk) begin
    if (reset) begin
      w_valid <= 1'b0;
      stage_valid <= '0;
      stage_fill_pointer <= 2'd0;
      stage_drain_pointer <= 2'd0;
      stage_half <= 1'b0;
    end else begin
      w_valid <= w_load | (w_valid & ~w_fire);
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (return_valid && stage_fill_pointer == entry[1:0])
          stage_valid[entry] <= 1'b1;
        else if (credit_return && stage_drain_pointer == entry[1:0])
          stage_valid[entry] <= 1'b0;
      end
      if (return_valid)
        stage_fill_pointer <= (stage_fill_pointer == LAST_ENTRY) ? 2'd0 : stage_fill_pointer + 2'd1;
      if (w_load && !head_flag)
        stage_half <= ~stage_half;
      if (credit_return)
        stage_drain_pointer <= (stage_drain_pointer == LAST_ENTRY) ? 2'd0 : stage_drain_pointer + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (return_valid && stage_fill_pointer == entry[1:0])
        stage_last[entry] <= return_last;
    end
  end

  // STATUS
  always_ff @(posedge clk) begin
    if (reset) begin
      event_beat_out <= 1'b0;
      event_flag_released <= 1'b0;
      idle <= 1'b0;
    end else begin
      event_beat_out <= w_fire;
      event_flag_released <= aw_fire & aw_flag;
      idle <= (ring_valid == 2'b00) & ~header_pending & (credit == 2'(ENTRIES)) & (stage_valid == '0)
              & ~aw_valid & (order_fill == 3'd0) & ~w_valid & (slot_valid == 2'b00);
    end
  end

  // CHECKS
  link_push_alone : assert property (@(posedge clk) disable iff (reset !== 1'b0) !(link_fired) || (!aw_load));
  flag_taken : assert property (@(posedge clk) disable iff (reset !== 1'b0) !(flag_valid) || (flag_ready));

endmodule
