// Host write slave: skid buffers, classifier, 256-byte splitter, slot allocation and host B.
module wou_ingress (
  input  logic          clk,
  input  logic          reset,
  input  logic          reset_early,
  input  logic          test_enable,
  input  logic          ingress_enable,
  input  logic          tables_ready,

  input  logic          s_axi_awvalid,
  output logic          s_axi_awready,
  input  logic [7:0]    s_axi_awid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [47:0]   s_axi_awaddr,    // [3:0] never matter
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0]    s_axi_awlen,
  input  logic [2:0]    s_axi_awsize,
  input  logic [1:0]    s_axi_awburst,
  input  logic [10:0]   s_axi_awuser,
  input  logic          s_axi_wvalid,
  output logic          s_axi_wready,
  input  logic [511:0]  s_axi_wdata,
  input  logic [63:0]   s_axi_wstrb,
  output logic          s_axi_bvalid,
  input  logic          s_axi_bready,
  output logic [7:0]    s_axi_bid,
  output logic [1:0]    s_axi_bresp,

  output logic          buffer_write_enable,
  output logic [6:0]    buffer_write_row,
  output logic [511:0]  buffer_write_data,
  output logic [63:0]   buffer_write_strobe,
  input  logic          slot_free_valid,
  input  logic [4:0]    slot_free,

  output logic          table_valid,
  output logic          table_close,
  output logic [8:0]    table_stream,
  input  logic          result_valid,
  input  logic          result_close,
  input  logic [7:0]    result_epoch,
  input  logic [15:0]   result_count,

  output logic          header_push,
  output logic [1:0]    header_port,
  output logic [63:0]   header_data,
  input  logic [3:0]    header_popped,
  output logic [4:0]    header_slot,
  output logic [8:0]    header_stream,
  output logic [7:0]    header_epoch,

  input  logic          park_ready,
  input  logic [6:0]    flags_used,
  output logic          park_valid,
  output logic [8:0]    park_stream,
  output logic [7:0]    park_epoch,
  output logic [15:0]   park_count,
  output logic [47:4]   park_address,
  output logic [127:0]  park_data,
  output logic [15:0]   park_strobe,

  output logic          event_flag_reject,
  output logic          event_host_reject,
  output logic [7:0]    event_host_id,
  output logic          event_beat_in,
  output logic [5:0]    slots_used,
  output logic          idle
);

  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;

  logic advance;            // the classifier takes one beat this cycle
  logic host_last;          // that beat ends its host write

  // AW SKID BUFFER
  localparam int AW_WIDTH = 76;

  logic                aw_ready;
  logic                aw_accept;
  logic                aw_pop;
  logic                aw_main_valid;
  logic                aw_skid_valid;
  logic                aw_main_load;
  logic                aw_skid_load;
  logic                aw_main_clock;
  logic                aw_skid_clock;
  logic [AW_WIDTH-1:0] aw_input;
  logic [AW_WIDTH-1:0] aw_main;
  logic [AW_WIDTH-1:0] aw_skid;
  logic                aw_skid_valid_next;

  assign aw_input = {s_axi_awid, s_axi_awaddr[47:4], s_axi_awlen, s_axi_awsize, s_axi_awburst, s_axi_awuser};
  assign s_axi_awready = aw_ready & ~reset_early;
  assign aw_accept = s_axi_awvalid & s_axi_awready;
  assign aw_pop = advance & host_last;

  assign aw_main_load = aw_skid_valid ? aw_pop : aw_accept & (~aw_main_valid | aw_pop);
  assign aw_skid_load = aw_accept & aw_main_valid & ~aw_pop;
  assign aw_skid_valid_next = aw_skid_valid ? ~aw_pop : aw_skid_load;

  always_ff @(posedge clk) begin
    if (reset) begin
      aw_main_valid <= 1'b0;
      aw_skid_valid <= 1'b0;
      aw_ready <= 1'b0;
    end else begin
      aw_main_valid <= aw_skid_valid | aw_accept | (aw_main_valid & ~aw_pop);
      aw_skid_valid <= aw_skid_valid_next;
      aw_ready <= ~aw_skid_valid_next & tables_ready & ingress_enable;
    end
  end

  wou_clock_gate u_aw_main_gate (
    .clk         (clk),
    .enable      (aw_main_load),
    .test_enable (test_enable),
    .gated_clk   (aw_main_clock)
  );

  wou_clock_gate u_aw_skid_gate (
    .clk         (clk),
    .enable      (aw_skid_load),
    .test_enable (test_enable),
    .gated_clk   (aw_skid_clock)
  );

  always_ff @(posedge aw_main_clock) begin
    aw_main <= aw_skid_valid ? aw_skid : aw_input;
  end

  always_ff @(posedge aw_skid_clock) begin
    aw_skid <= aw_input;
  end

  // W SKID BUFFER
  logic         w_ready;
  logic         w_accept;
  logic         w_pop;
  logic         w_main_valid;
  logic         w_skid_valid;
  logic         w_main_load;
  logic         w_skid_load;
  logic         w_main_clock;
  logic         w_skid_clock;
  logic [575:0] w_main;
  logic [575:0] w_skid;
  logic         w_skid_valid_next;

  assign s_axi_wready = w_ready & ~reset_early;
  assign w_accept = s_axi_wvalid & s_axi_wready;
  assign w_pop = advance;

  assign w_main_load = w_skid_valid ? w_pop : w_accept & (~w_main_valid | w_pop);
  assign w_skid_load = w_accept & w_main_valid & ~w_pop;
  assign w_skid_valid_next = w_skid_valid ? ~w_pop : w_skid_load;

  always_ff @(posedge clk) begin
    if (reset) begin
      w_main_valid <= 1'b0;
      w_skid_valid <= 1'b0;
      w_ready <= 1'b0;
    end else begin
      w_main_valid <= w_skid_valid | w_accept | (w_main_valid & ~w_pop);
      w_skid_valid <= w_skid_valid_next;
      w_ready <= ~w_skid_valid_next & tables_ready;
    end
  end

  wou_clock_gate u_w_main_gate (
    .clk         (clk),
    .enable      (w_main_load),
    .test_enable (test_enable),
    .gated_clk   (w_main_clock)
  );

  wou_clock_gate u_w_skid_gate (
    .clk         (clk),
    .enable      (w_skid_load),
    .test_enable (test_enable),
    .gated_clk   (w_skid_clock)
  );

  always_ff @(posedge w_main_clock) begin
    w_main <= w_skid_valid ? w_skid : {s_axi_wstrb, s_axi_wdata};
  end

  always_ff @(posedge w_skid_clock) begin
    w_skid <= {s_axi_wstrb, s_axi_wdata};
  end

  // CURRENT WRITE AND BEAT
  logic [7:0]   aw_id;
  logic [47:4]  aw_address;
  logic [7:0]   aw_length;
  logic [2:0]   aw_size;
  logic [1:0]   aw_burst;
  logic [8:0]   aw_stream;
  logic [1:0]   aw_class;
  logic [511:0] beat_data;
  logic [63:0]  beat_strobe;

  assign {aw_id, aw_address, aw_length, aw_size, aw_burst, aw_class, aw_stream} = aw_main;
  assign {beat_strobe, beat_data} = w_main;

  logic        first_beat;
  logic [7:0]  beat_index;
  logic [47:6] next_address;
  logic [47:6] beat_address;

  assign beat_address = first_beat ? aw_address[47:6] : next_address;
  assign host_last = beat_index == aw_length;

  // CLASSIFIER
  logic       flag_class;
  logic       burst_legal;
  logic       bulk;
  logic [3:0] lane_used;
  logic       lane_misfit;
  logic [1:0] lane;
  logic       flag;
  logic       flag_reject;
  logic       host_reject;

  assign flag_class = (aw_class == 2'd1) | (aw_class == 2'd2);
  assign burst_legal = (aw_length == 8'd0) | ((aw_size == 3'd6) & (aw_burst == 2'd1));
  assign bulk = (aw_class == 2'd0) & burst_legal;

  always_comb begin
    for (int index = 0; index < 4; index++)
      lane_used[index] = |beat_strobe[16 * index +: 16];
  end

  assign lane_misfit = (lane_used[0] & |lane_used[3:1]) | (lane_used[1] & |lane_used[3:2]) | (lane_used[2] & lane_used[3]);

  always_comb begin
    lane = aw_address[5:4];
    if (lane_used[0])
      lane = 2'd0;
    if (lane_used[1])
      lane = 2'd1;
    if (lane_used[2])
      lane = 2'd2;
    if (lane_used[3])
      lane = 2'd3;
  end

  assign flag = flag_class & (aw_length == 8'd0) & ~lane_misfit;
  assign flag_reject = flag_class & ~flag;
  assign host_reject = (aw_class == 2'd3) | ((aw_class == 2'd0) & ~burst_legal);

  // RESOURCES
  logic        open;               // a fabric write of the current host write has a slot
  logic [4:0]  open_slot;
  logic [1:0]  open_first;         // beat index of its first beat
  logic        fabric_last;
  logic [1:0]  beat_port;
  logic [31:0] slot_free_mask;
  logic [4:0]  allocate_slot;
  logic        slot_available;
  logic [3:0][4:0] header_credit;
  logic        header_available;
  logic [2:0]  b_fill;
  logic        b_available;
  logic [2:0]  flag_fill;
  logic        flag_available;
  logic        flag_room;          // the flag store has room for every flag in flight and one more
  logic        bulk_ready;

  assign fabric_last = host_last | (beat_address[7:6] == 2'd3);
  assign beat_port = beat_address[9:8];
  assign slot_available = |slot_free_mask;
  assign header_available = header_credit[beat_port] != 5'd0;
  assign b_available = b_fill != 3'd4;

  // At most four flags sit between take and park, four cycles each, so no
  // more than four closes reach the count pipeline in a row. A B update
  // held back by them enters within four cycles.
  assign flag_available = flag_room & (flag_fill != 3'd4);

  always_comb begin
    allocate_slot = 5'd0;
    for (int index = 31; index >= 0; index--) begin
      if (slot_free_mask[index])
        allocate_slot = index[4:0];
    end
  end

  assign bulk_ready = (open | slot_available) & (~fabric_last | header_available);

  always_comb begin
    advance = aw_main_valid & w_main_valid & (~host_last | b_available);
    if (bulk)
      advance = advance & bulk_ready;
    if (flag)
      advance = advance & flag_available;
  end

  // BEAT WRITE
  logic       bulk_beat;
  logic       allocate;
  logic [4:0] beat_slot;

  assign bulk_beat = advance & bulk;
  assign allocate = bulk_beat & ~open;
  assign beat_slot = open ? open_slot : allocate_slot;

  assign buffer_write_enable = bulk_beat;
  assign buffer_write_row = {beat_slot, beat_address[7:6]};
  assign buffer_write_data = beat_data;
  assign buffer_write_strobe = beat_strobe;

  always_ff @(posedge clk) begin
    if (reset) begin
      first_beat <= 1'b1;
      beat_index <= 8'd0;
      open <= 1'b0;
    end else if (advance) begin
      first_beat <= host_last;
      beat_index <= host_last ? 8'd0 : beat_index + 8'd1;
      if (bulk)
        open <= ~fabric_last;
    end
  end

  always_ff @(posedge clk) begin
    if (advance)
      next_address <= beat_address + 42'd1;
    if (allocate) begin
      open_slot <= allocate_slot;
      open_first <= beat_address[7:6];
    end
  end

  // SLOT FREE LIST
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_free_mask <= {32{1'b1}};
      slots_used <= 6'd0;
    end else begin
      for (int index = 0; index < 32; index++) begin
        if (allocate && allocate_slot == index[4:0])
          slot_free_mask[index] <= 1'b0;
        if (slot_free_valid && slot_free == index[4:0])
          slot_free_mask[index] <= 1'b1;
      end
      slots_used <= slots_used + {5'd0, allocate} - {5'd0, slot_free_valid};
    end
  end

  // HEADER CREDITS
  logic       header_take;
  logic [3:0] header_taken;

  assign header_take = bulk_beat & fabric_last;

  always_comb begin
    for (int port = 0; port < 4; port++)
      header_taken[port] = header_take & (beat_port == port[1:0]);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      header_credit <= {4{5'd16}};
    end else begin
      for (int port = 0; port < 4; port++)
        header_credit[port] <= header_credit[port] - {4'd0, header_taken[port]} + {4'd0, header_popped[port]};
    end
  end

  // TABLE OPS AND HEADER PIPELINE
  // The header waits for its increment's result, so the slot's epoch is
  // written before any egress can pop the header and look it up.
  logic [1:0]  fabric_beats;
  logic [48:0] header_fields;

  assign fabric_beats = beat_address[7:6] - (open ? open_first : beat_address[7:6]);
  assign header_fields = {beat_slot, fabric_beats, beat_address[47:8], open ? open_first : beat_address[7:6]};

  logic [2:0]       header_stage_valid;
  logic [2:0][1:0]  header_stage_port;
  logic [2:0][48:0] header_stage_fields;
  logic [2:0][8:0]  header_stage_stream;

  always_ff @(posedge clk) begin
    if (reset) begin
      table_valid <= 1'b0;
      header_stage_valid <= 3'b000;
    end else begin
      table_valid <= header_take | (advance & flag);
      header_stage_valid <= {header_stage_valid[1:0], header_take};
    end
  end

  always_ff @(posedge clk) begin
    table_close <= flag;
    table_stream <= aw_stream;
    header_stage_port <= {header_stage_port[1:0], beat_port};
    header_stage_fields <= {header_stage_fields[1:0], header_fields};
    header_stage_stream <= {header_stage_stream[1:0], aw_stream};
  end

  assign header_push = header_stage_valid[2];
  assign header_port = header_stage_port[2];
  assign header_data = {15'd0, header_stage_fields[2]};
  assign header_slot = header_stage_fields[2][48:44];
  assign header_stream = header_stage_stream[2];
  assign header_epoch = result_epoch;

  // FLAG FIFO
  localparam int FLAG_WIDTH = 197;

  logic [1:0]            flag_write_pointer;
  logic [1:0]            flag_result_pointer;
  logic [1:0]            flag_read_pointer;
  logic [3:0]            flag_has_result;
  logic [3:0]            flag_clock;
  logic [3:0][FLAG_WIDTH-1:0] flag_entry;
  logic [3:0][7:0]       flag_epoch;
  logic [3:0][15:0]      flag_count;
  logic [FLAG_WIDTH-1:0] flag_fields;
  logic                  flag_take;
  logic                  flag_result;
  logic                  park_head;

  assign flag_take = advance & flag;
  assign flag_result = result_valid & result_close;
  assign flag_fields = {aw_stream, beat_address[47:6], lane, beat_data[128 * lane +: 128], beat_strobe[16 * lane +: 16]};

  for (genvar entry = 0; entry < 4; entry++) begin : g_flag_entry
    wou_clock_gate u_gate (
      .clk         (clk),
      .enable      (flag_take & (flag_write_pointer == entry)),
      .test_enable (test_enable),
      .gated_clk   (flag_clock[entry])
    );

    logic [FLAG_WIDTH-1:0] fields;

    always_ff @(posedge flag_clock[entry]) begin
      fields <= flag_fields;
    end

    assign flag_entry[entry] = fields;
  end

  always_ff @(posedge clk) begin
    if (flag_result) begin
      flag_epoch[flag_result_pointer] <= result_epoch;
      flag_count[flag_result_pointer] <= result_count;
    end
  end

  assign park_head = (flag_fill != 3'd0) & flag_has_result[flag_read_pointer];

  // A flag is taken only while the flag store is sure to accept its park
  // four cycles later, so its close reaches the count pipeline at a fixed
  // latency, ahead of any B of a later bulk write. flags_used shows a park
  // three cycles late, so the limit leaves room for three unseen parks.
  logic [2:0] flag_fill_next;

  assign flag_fill_next = flag_fill + {2'd0, flag_take} - {2'd0, park_valid};

  always_ff @(posedge clk) begin
    if (reset)
      flag_room <= 1'b0;
    else
      flag_room <= ({1'b0, flags_used} + {5'd0, flag_fill_next}) < 8'd61;
  end
  assign park_valid = park_head & park_ready;
  assign {park_stream, park_address, park_data, park_strobe} = flag_entry[flag_read_pointer];
  assign park_epoch = flag_epoch[flag_read_pointer];
  assign park_count = flag_count[flag_read_pointer];

  always_ff @(posedge clk) begin
    if (reset) begin
      flag_write_pointer <= 2'd0;
      flag_result_pointer <= 2'd0;
      flag_read_pointer <= 2'd0;
      flag_has_result <= 4'b0000;
      flag_fill <= 3'd0;
    end else begin
      if (flag_take)
        flag_write_pointer <= flag_write_pointer + 2'd1;
      if (flag_result) begin
        flag_result_pointer <= flag_result_pointer + 2'd1;
        flag_has_result[flag_result_pointer] <= 1'b1;
      end
      if (park_valid) begin
        flag_read_pointer <= flag_read_pointer + 2'd1;
        flag_has_result[flag_read_pointer] <= 1'b0;
      end
      flag_fill <= flag_fill_next;
    end
  end

  // HOST B
  logic [3:0][9:0] b_entry;
  logic [1:0]      b_write_pointer;
  logic [1:0]      b_read_pointer;
  logic            b_push;
  logic            b_load;
  logic            b_valid;

  assign b_push = advance & host_last;
  assign s_axi_bvalid = b_valid & ~reset_early;
  assign b_load = (b_fill != 3'd0) & (~b_valid | s_axi_bready);

  always_ff @(posedge clk) begin
    if (reset) begin
      b_write_pointer <= 2'd0;
      b_read_pointer <= 2'd0;
      b_fill <= 3'd0;
      b_valid <= 1'b0;
    end else begin
      if (b_push)
        b_write_pointer <= b_write_pointer + 2'd1;
      if (b_load)
        b_read_pointer <= b_read_pointer + 2'd1;
      b_fill <= b_fill + {2'd0, b_push} - {2'd0, b_load};
      b_valid <= b_load | (b_valid & ~s_axi_bready);
    end
  end

  always_ff @(posedge clk) begin
    if (b_push)
      b_entry[b_write_pointer] <= {aw_id, (bulk | flag) ? RESP_OKAY : RESP_SLVERR};
    if (b_load)
      {s_axi_bid, s_axi_bresp} <= b_entry[b_read_pointer];
  end

  // STATUS
  always_ff @(posedge clk) begin
    if (reset) begin
      event_flag_reject <= 1'b0;
      event_host_reject <= 1'b0;
      event_beat_in <= 1'b0;
      idle <= 1'b0;
    end else begin
      event_flag_reject <= b_push & flag_reject;
      event_host_reject <= b_push & host_reject;
      event_beat_in <= w_accept;
      idle <= ~aw_main_valid & ~aw_skid_valid & ~w_main_valid & ~w_skid_valid & (slots_used == 6'd0)
              & ~|header_stage_valid & ~table_valid & (flag_fill == 3'd0)
              & (b_fill == 3'd0) & ~b_valid;
    end
  end

  always_ff @(posedge clk) begin
    event_host_id <= aw_id;
  end

endmodule
