// Write ordering unit between the host write slave and the four fabric write masters.
module wou (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          reg_clk,
  input  logic          reg_rst_n,

  input  logic          s_axi_awvalid,
  output logic          s_axi_awready,
  input  logic [7:0]    s_axi_awid,
  input  logic [47:0]   s_axi_awaddr,
  input  logic [7:0]    s_axi_awlen,
  input  logic [2:0]    s_axi_awsize,
  input  logic [1:0]    s_axi_awburst,
  input  logic [10:0]   s_axi_awuser,
  input  logic          s_axi_wvalid,
  output logic          s_axi_wready,
  input  logic [511:0]  s_axi_wdata,
  input  logic [63:0]   s_axi_wstrb,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic          s_axi_wlast,     // beats are counted from AWLEN
  /* verilator lint_on UNUSEDSIGNAL */
  output logic          s_axi_bvalid,
  input  logic          s_axi_bready,
  output logic [7:0]    s_axi_bid,
  output logic [1:0]    s_axi_bresp,

  output logic          m0_axi_awvalid,
  input  logic          m0_axi_awready,
  output logic [6:0]    m0_axi_awid,
  output logic [47:0]   m0_axi_awaddr,
  output logic [7:0]    m0_axi_awlen,
  output logic          m0_axi_wvalid,
  input  logic          m0_axi_wready,
  output logic [255:0]  m0_axi_wdata,
  output logic [31:0]   m0_axi_wstrb,
  output logic          m0_axi_wlast,
  input  logic          m0_axi_bvalid,
  output logic          m0_axi_bready,
  input  logic [6:0]    m0_axi_bid,
  input  logic [1:0]    m0_axi_bresp,

  output logic          m1_axi_awvalid,
  input  logic          m1_axi_awready,
  output logic [6:0]    m1_axi_awid,
  output logic [47:0]   m1_axi_awaddr,
  output logic [7:0]    m1_axi_awlen,
  output logic          m1_axi_wvalid,
  input  logic          m1_axi_wready,
  output logic [255:0]  m1_axi_wdata,
  output logic [31:0]   m1_axi_wstrb,
  output logic          m1_axi_wlast,
  input  logic          m1_axi_bvalid,
  output logic          m1_axi_bready,
  input  logic [6:0]    m1_axi_bid,
  input  logic [1:0]    m1_axi_bresp,

  output logic          m2_axi_awvalid,
  input  logic          m2_axi_awready,
  output logic [6:0]    m2_axi_awid,
  output logic [47:0]   m2_axi_awaddr,
  output logic [7:0]    m2_axi_awlen,
  output logic          m2_axi_wvalid,
  input  logic          m2_axi_wready,
  output logic [255:0]  m2_axi_wdata,
  output logic [31:0]   m2_axi_wstrb,
  output logic          m2_axi_wlast,
  input  logic          m2_axi_bvalid,
  output logic          m2_axi_bready,
  input  logic [6:0]    m2_axi_bid,
  input  logic [1:0]    m2_axi_bresp,

  output logic          m3_axi_awvalid,
  input  logic          m3_axi_awready,
  output logic [6:0]    m3_axi_awid,
  output logic [47:0]   m3_axi_awaddr,
  output logic [7:0]    m3_axi_awlen,
  output logic          m3_axi_wvalid,
  input  logic          m3_axi_wready,
  output logic [255:0]  m3_axi_wdata,
  output logic [31:0]   m3_axi_wstrb,
  output logic          m3_axi_wlast,
  input  logic          m3_axi_bvalid,
  output logic          m3_axi_bready,
  input  logic [6:0]    m3_axi_bid,
  input  logic [1:0]    m3_axi_bresp,

  input  logic          reg_req,
  output logic          reg_ack,
  input  logic          reg_we,
  input  logic [5:0]    reg_addr,
  input  logic [31:0]   reg_wdata,
  output logic [31:0]   reg_rdata,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]   scan_in,         // chains are stitched in layout
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]   scan_out,
  input  logic          scan_en,
  input  logic          test_mode
);

  localparam int EGRESS_ENTRIES = 2;

  assign scan_out = 16'd0;

  // RESETS
  logic core_reset_early;
  logic core_reset;
  logic reg_reset_early;
  logic reg_reset;

  wou_reset_sync u_core_reset_sync (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .test_mode   (test_mode),
    .reset_early (core_reset_early),
    .reset       (core_reset)
  );

  wou_reset_sync u_reg_reset_sync (
    .clk         (reg_clk),
    .reset_n_in  (reg_rst_n),
    .test_mode   (test_mode),
    .reset_early (reg_reset_early),
    .reset       (reg_reset)
  );

  // FABRIC PORTS AS ARRAYS
  logic [3:0]         m_awvalid;
  logic [3:0]         m_awready;
  logic [3:0][6:0]    m_awid;
  logic [3:0][47:0]   m_awaddr;
  logic [3:0][7:0]    m_awlen;
  logic [3:0]         m_wvalid;
  logic [3:0]         m_wready;
  logic [3:0][255:0]  m_wdata;
  logic [3:0][31:0]   m_wstrb;
  logic [3:0]         m_wlast;
  logic [3:0]         m_bvalid;
  logic [3:0]         m_bready;
  logic [3:0][6:0]    m_bid;
  logic [3:0][1:0]    m_bresp;

  assign {m3_axi_awvalid, m2_axi_awvalid, m1_axi_awvalid, m0_axi_awvalid} = m_awvalid;
  assign m_awready = {m3_axi_awready, m2_axi_awready, m1_axi_awready, m0_axi_awready};
  assign {m3_axi_awid, m2_axi_awid, m1_axi_awid, m0_axi_awid} = m_awid;
  assign {m3_axi_awaddr, m2_axi_awaddr, m1_axi_awaddr, m0_axi_awaddr} = m_awaddr;
  assign {m3_axi_awlen, m2_axi_awlen, m1_axi_awlen, m0_axi_awlen} = m_awlen;
  assign {m3_axi_wvalid, m2_axi_wvalid, m1_axi_wvalid, m0_axi_wvalid} = m_wvalid;
  assign m_wready = {m3_axi_wready, m2_axi_wready, m1_axi_wready, m0_axi_wready};
  assign {m3_axi_wdata, m2_axi_wdata, m1_axi_wdata, m0_axi_wdata} = m_wdata;
  assign {m3_axi_wstrb, m2_axi_wstrb, m1_axi_wstrb, m0_axi_wstrb} = m_wstrb;
  assign {m3_axi_wlast, m2_axi_wlast, m1_axi_wlast, m0_axi_wlast} = m_wlast;
  assign m_bvalid = {m3_axi_bvalid, m2_axi_bvalid, m1_axi_bvalid, m0_axi_bvalid};
  assign {m3_axi_bready, m2_axi_bready, m1_axi_bready, m0_axi_bready} = m_bready;
  assign m_bid = {m3_axi_bid, m2_axi_bid, m1_axi_bid, m0_axi_bid};
  assign m_bresp = {m3_axi_bresp, m2_axi_bresp, m1_axi_bresp, m0_axi_bresp};

  // INTERNAL NETS
  logic               ingress_enable;
  logic               tables_init_done;
  logic               completion_init_done;
  logic               tables_ready;

  logic               buffer_write_enable;
  logic [6:0]         buffer_write_row;
  logic [511:0]       buffer_write_data;
  logic [63:0]        buffer_write_strobe;
  logic               slot_free_valid;
  logic [4:0]         slot_free;
  logic [3:0]         read_request;
  logic [3:0][6:0]    read_row;
  logic [3:0]         read_last;
  logic [3:0]         read_grant;
  logic [511:0]       read_data;
  logic [63:0]        read_strobe;

  logic               table_valid;
  logic               table_close;
  logic [8:0]         table_stream;
  logic               result_valid;
  logic               result_close;
  logic [7:0]         result_epoch;
  logic [15:0]        result_count;

  logic               header_push;
  logic [1:0]         header_port;
  logic [63:0]        header_push_data;
  logic [4:0]         header_slot;
  logic [8:0]         header_stream;
  logic [7:0]         header_epoch;
  logic [3:0]         header_request;
  logic [3:0]         header_grant;
  logic [3:0]         header_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]        header_pop_data;    // [63:49] spare
  /* verilator lint_on UNUSEDSIGNAL */
  logic               header_queue_empty;
  logic [8:0]         lookup_stream;
  logic [7:0]         lookup_epoch;

  logic               park_ready;
  logic               park_valid;
  logic [8:0]         park_stream;
  logic [7:0]         park_epoch;
  logic [15:0]        park_count;
  logic [47:4]        park_address;
  logic [127:0]       park_data;
  logic [15:0]        park_strobe;

  logic [3:0]         tag_free_valid;
  logic [3:0][6:0]    tag_free;
  logic [3:0]         tag_next_valid;
  logic [3:0][6:0]    tag_next;
  logic [3:0]         tag_take;
  logic [3:0][8:0]    tag_stream;
  logic [3:0][7:0]    tag_epoch;
  logic [3:0]         tag_flag;

  logic [3:0]         flag_valid;
  logic [3:0]         flag_room;
  logic [3:0]         flag_room_behind;
  logic [3:0][47:4]   flag_address;
  logic [3:0][127:0]  flag_data;
  logic [3:0][15:0]   flag_strobe;
  logic [3:0][5:0]    flag_entry;
  logic [3:0]         flag_after_valid;
  logic [3:0][5:0]    flag_after_entry;
  logic [63:0]        flag_live;
  logic [3:0]         flag_left;
  logic [3:0][5:0]    flag_left_entry;
  logic [3:0]         flag_aw_pending;

  logic [3:0]         event_unexpected_b;
  logic [3:0]         event_fabric_error;
  logic [3:0][6:0]    event_b_id;
  logic               event_flag_reject;
  logic               event_host_reject;
  logic [7:0]         event_host_id;
  logic               event_beat_in;
  logic [3:0]         event_beat_out;
  logic [3:0]         event_flag_released;
  logic [5:0]         slots_used;
  logic [6:0]         flags_used;
  logic [3:0][7:0]    tags_outstanding;
  logic               ingress_idle;
  logic [3:0]         egress_idle;
  logic               completion_idle;
  logic               idle;

  // INITIALIZATION AND IDLE
  always_ff @(posedge clk) begin
    if (core_reset) begin
      tables_ready <= 1'b0;
      idle <= 1'b0;
    end else begin
      tables_ready <= tables_init_done & completion_init_done;
      idle <= ingress_idle & header_queue_empty & (&egress_idle) & completion_idle;
    end
  end

  // INGRESS
  wou_ingress u_ingress (
    .clk                 (clk),
    .reset               (core_reset),
    .reset_early         (core_reset_early),
    .test_enable         (scan_en),
    .ingress_enable      (ingress_enable),
    .tables_ready        (tables_ready),
    .s_axi_awvalid       (s_axi_awvalid),
    .s_axi_awready       (s_axi_awready),
    .s_axi_awid          (s_axi_awid),
    .s_axi_awaddr        (s_axi_awaddr),
    .s_axi_awlen         (s_axi_awlen),
    .s_axi_awsize        (s_axi_awsize),
    .s_axi_awburst       (s_axi_awburst),
    .s_axi_awuser        (s_axi_awuser),
    .s_axi_wvalid        (s_axi_wvalid),
    .s_axi_wready        (s_axi_wready),
    .s_axi_wdata         (s_axi_wdata),
    .s_axi_wstrb         (s_axi_wstrb),
    .s_axi_bvalid        (s_axi_bvalid),
    .s_axi_bready        (s_axi_bready),
    .s_axi_bid           (s_axi_bid),
    .s_axi_bresp         (s_axi_bresp),
    .buffer_write_enable (buffer_write_enable),
    .buffer_write_row    (buffer_write_row),
    .buffer_write_data   (buffer_write_data),
    .buffer_write_strobe (buffer_write_strobe),
    .slot_free_valid     (slot_free_valid),
    .slot_free           (slot_free),
    .table_valid         (table_valid),
    .table_close         (table_close),
    .table_stream        (table_stream),
    .result_valid        (result_valid),
    .result_close        (result_close),
    .result_epoch        (result_epoch),
    .result_count        (result_count),
    .header_push         (header_push),
    .header_port         (header_port),
    .header_data         (header_push_data),
    .header_popped       (header_valid),
    .header_slot         (header_slot),
    .header_stream       (header_stream),
    .header_epoch        (header_epoch),
    .park_ready          (park_ready),
    .flags_used          (flags_used),
    .park_valid          (park_valid),
    .park_stream         (park_stream),
    .park_epoch          (park_epoch),
    .park_count          (park_count),
    .park_address        (park_address),
    .park_data           (park_data),
    .park_strobe         (park_strobe),
    .event_flag_reject   (event_flag_reject),
    .event_host_reject   (event_host_reject),
    .event_host_id       (event_host_id),
    .event_beat_in       (event_beat_in),
    .slots_used          (slots_used),
    .idle                (ingress_idle)
  );

  // ISSUE TABLES
  wou_issue_tables u_issue_tables (
    .clk          (clk),
    .reset        (core_reset),
    .init_done    (tables_init_done),
    .op_valid     (table_valid),
    .op_close     (table_close),
    .op_stream    (table_stream),
    .result_valid (result_valid),
    .result_close (result_close),
    .result_epoch (result_epoch),
    .result_count (result_count)
  );

  // WRITE BUFFER
  wou_write_buffer u_write_buffer (
    .clk               (clk),
    .reset             (core_reset),
    .test_enable       (scan_en),
    .write_enable      (buffer_write_enable),
    .write_row         (buffer_write_row),
    .write_data        (buffer_write_data),
    .write_strobe      (buffer_write_strobe),
    .slot_write        (header_push),
    .slot_write_slot   (header_slot),
    .slot_write_stream (header_stream),
    .slot_write_epoch  (header_epoch),
    .lookup_slot       (header_pop_data[48:44]),
    .lookup_stream     (lookup_stream),
    .lookup_epoch      (lookup_epoch),
    .read_request      (read_request),
    .read_row          (read_row),
    .read_last         (read_last),
    .read_grant        (read_grant),
    .read_data         (read_data),
    .read_strobe       (read_strobe),
    .slot_free_valid   (slot_free_valid),
    .slot_free         (slot_free)
  );

  // HEADER QUEUE
  wou_header_queue u_header_queue (
    .clk         (clk),
    .reset       (core_reset),
    .push_valid  (header_push),
    .push_port   (header_port),
    .push_data   (header_push_data),
    .pop_request (header_request),
    .pop_grant   (header_grant),
    .pop_valid   (header_valid),
    .pop_data    (header_pop_data),
    .empty       (header_queue_empty)
  );

  // EGRESS PORTS
  for (genvar port = 0; port < 4; port++) begin : g_port
    wou_egress #(
      .PORT    (port),
      .ENTRIES (EGRESS_ENTRIES)
    ) u_egress (
      .clk                 (clk),
      .reset               (core_reset),
      .reset_early         (core_reset_early),
      .test_enable         (scan_en),
      .header_request      (header_request[port]),
      .header_grant        (header_grant[port]),
      .header_valid        (header_valid[port]),
      .header_data         (header_pop_data[48:0]),
      .header_stream       (lookup_stream),
      .header_epoch        (lookup_epoch),
      .read_request        (read_request[port]),
      .read_row            (read_row[port]),
      .read_last           (read_last[port]),
      .read_grant          (read_grant[port]),
      .read_data           (read_data),
      .read_strobe         (read_strobe),
      .tag_free_valid      (tag_free_valid[port]),
      .tag_free            (tag_free[port]),
      .tag_next_valid      (tag_next_valid[port]),
      .tag_next            (tag_next[port]),
      .tag_take            (tag_take[port]),
      .tag_stream          (tag_stream[port]),
      .tag_epoch           (tag_epoch[port]),
      .tag_flag            (tag_flag[port]),
      .flag_valid          (flag_valid[port]),
      .flag_room           (flag_room[port]),
      .flag_room_behind    (flag_room_behind[port]),
      .flag_address        (flag_address[port]),
      .flag_data           (flag_data[port]),
      .flag_strobe         (flag_strobe[port]),
      .flag_entry          (flag_entry[port]),
      .flag_after_valid    (flag_after_valid[port]),
      .flag_after_entry    (flag_after_entry[port]),
      .flag_live           (flag_live),
      .flag_left           (flag_left[port]),
      .flag_left_entry     (flag_left_entry[port]),
      .flag_aw_pending     (flag_aw_pending[port]),
      .peer_flag_pending   (flag_aw_pending),
      .peer_flag_entry     (flag_left_entry),
      .peer_awready        (m_awready),
      .m_axi_awvalid       (m_awvalid[port]),
      .m_axi_awready       (m_awready[port]),
      .m_axi_awid          (m_awid[port]),
      .m_axi_awaddr        (m_awaddr[port]),
      .m_axi_awlen         (m_awlen[port]),
      .m_axi_wvalid        (m_wvalid[port]),
      .m_axi_wready        (m_wready[port]),
      .m_axi_wdata         (m_wdata[port]),
      .m_axi_wstrb         (m_wstrb[port]),
      .m_axi_wlast         (m_wlast[port]),
      .event_beat_out      (event_beat_out[port]),
      .event_flag_released (event_flag_released[port]),
      .idle                (egress_idle[port])
    );
  end

  // COMPLETION
  // B inputs are masked while the ready outputs are forced low, so the
  // completion never counts a handshake the fabric did not see.
  logic [3:0] b_ready;

  assign m_bready = b_ready & {4{~core_reset_early}};

  wou_completion u_completion (
    .clk                (clk),
    .reset              (core_reset),
    .test_enable        (scan_en),
    .init_done          (completion_init_done),
    .park_ready         (park_ready),
    .park_valid         (park_valid),
    .park_stream        (park_stream),
    .park_epoch         (park_epoch),
    .park_count         (park_count),
    .park_address       (park_address),
    .park_data          (park_data),
    .park_strobe        (park_strobe),
    .tag_free_valid     (tag_free_valid),
    .tag_free           (tag_free),
    .tag_next_valid     (tag_next_valid),
    .tag_next           (tag_next),
    .tag_take           (tag_take),
    .tag_stream         (tag_stream),
    .tag_epoch          (tag_epoch),
    .tag_flag           (tag_flag),
    .b_valid            (m_bvalid & {4{~core_reset_early}}),
    .b_ready            (b_ready),
    .b_id               (m_bid),
    .b_resp             (m_bresp),
    .flag_valid         (flag_valid),
    .flag_room          (flag_room),
    .flag_room_behind   (flag_room_behind),
    .flag_address       (flag_address),
    .flag_data          (flag_data),
    .flag_strobe        (flag_strobe),
    .flag_entry         (flag_entry),
    .flag_after_valid   (flag_after_valid),
    .flag_after_entry   (flag_after_entry),
    .flag_live          (flag_live),
    .flag_left          (flag_left),
    .flag_left_entry    (flag_left_entry),
    .event_unexpected_b (event_unexpected_b),
    .event_fabric_error (event_fabric_error),
    .event_b_id         (event_b_id),
    .flags_used         (flags_used),
    .tags_outstanding   (tags_outstanding),
    .idle               (completion_idle)
  );

  // REGISTERS
  wou_regs u_regs (
    .reg_clk             (reg_clk),
    .reg_reset_early     (reg_reset_early),
    .reg_reset           (reg_reset),
    .reg_req             (reg_req),
    .reg_we              (reg_we),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_ack             (reg_ack),
    .reg_rdata           (reg_rdata),
    .clk                 (clk),
    .core_reset_early    (core_reset_early),
    .core_reset          (core_reset),
    .ctrl_ingress_enable (ingress_enable),
    .init_done           (tables_ready),
    .idle                (idle),
    .event_unexpected_b  (event_unexpected_b),
    .event_fabric_error  (event_fabric_error),
    .event_b_id          (event_b_id),
    .event_flag_reject   (event_flag_reject),
    .event_host_reject   (event_host_reject),
    .event_host_id       (event_host_id),
    .event_beat_in       (event_beat_in),
    .event_beat_out      (event_beat_out),
    .event_flag_released (event_flag_released),
    .slots_used          (slots_used),
    .flags_used          (flags_used),
    .tags_outstanding    (tags_outstanding)
  );

endmodule
