  // BENCH RECORDS
  class fabric_aw_record;
    int           tag;
    logic [47:0]  address;
    int           length;
    longint       edge_number;
    fabric_write  write;                                // known at the AW for a flag, at the W for bulk
  endclass

  class w_burst;
    logic [255:0] data [$];
    logic [31:0]  strobe [$];
  endclass

  wou_ref       model;

  // HOST MODEL STATE
  host_write    aw_queue [$];                           // waiting to be offered
  host_write    aw_current;                             // offered on AW now
  bit           aw_offering;                            // aw_current is valid
  host_write    w_queue [$];                            // AW offered, W beats still to send
  host_write    b_queue [$];                            // AW accepted, B expected
  int           w_beat;
  bit           w_presenting;
  int unsigned  host_serial;
  int           host_gap_percent;                       // chance of an idle cycle before an AW or a W beat
  int           host_bready_percent;
  bit           host_aw_hold;

  // FABRIC MODEL STATE
  fabric_write     expected_bulk [longint][$];          // by fabric AWADDR
  fabric_write     expected_flag [longint][$];
  int              expected_left;
  fabric_aw_record port_aw [4][$];                      // AW seen, W burst not yet complete
  logic [255:0]    burst_data [4][$];
  logic [31:0]     burst_strobe [4][$];
  w_burst          port_bursts [4][$];                  // complete bursts that wait for their AW
  fabric_aw_record busy [4][128];                       // outstanding tags
  fabric_write     answer_list [4][$];                  // complete writes that wait for their B
  fabric_write     b_write [4];
  bit              b_active [4];
  bit              b_fake [4];
  bit              fake_blocking [4];
  int              last_freed_tag [4];
  int              forced_fake_tag [4];                 // a test asks for this unexpected B
  real             last_fake_time;
  real             last_host_aw_time;
  int              outstanding_writes;
  longint          aw_first_edge [4];
  longint          bulk_aw_edges [4][$];                // bulk AW handshakes while recording
  bit              record_bulk_aw;

  bit [3:0]     aw_ready_hold;                          // a test holds AWREADY low on these ports
  int           aw_ready_percent;
  int           w_ready_percent;
  int           b_latency_min;
  int           b_latency_max;
  int           b_error_percent;
  int           fake_b_percent;
  bit           b_in_order;

  // COUNTS SINCE THE LAST CORE RESET
  longint       count_beats_in;
  longint       count_beats_out;
  longint       count_flags_released;
  longint       count_fabric_errors;
  longint       count_unexpected_b;
  logic [9:0]   error_expected;                         // ERROR events since the last clear
  longint       count_host_b;

  longint       total_core_resets;

  // RUN TOTALS
  longint       total_host_writes;
  longint       total_fabric_writes;
  longint       total_flags;
  longint       total_fabric_b;
  longint       total_unexpected_b;
  longint       total_error_b;
  longint       total_rejected;

  // FIGURES
  longint       window_start;
  longint       window_end;
  longint       window_beats_in;
  longint       window_beats_out;
  int           latency_max;
  int           latency_cases;
  bit           report_latency;
  int           stall_stream;
  longint       stall_cycles;
  logic [49:0]  flag_take_window;                       // legal flag-class W handshakes in the last 50 cycles

  // RESET TRACKING
  int           reset_low_edges;
  bit           reset_has_acted;
  longint       release_edge;
  bit           init_pending;
  longint       init_edge;
  bit           rst_fell;
  bit           running_previous;
  longint       last_progress_edge;

  // PREVIOUS SAMPLES FOR THE STABILITY RULES
  logic         previous_bvalid;
  logic         previous_bready;
  logic [7:0]   previous_bid;
  logic [1:0]   previous_bresp;
  logic [3:0]   previous_awvalid;
  logic [3:0]   previous_awready;
  logic [3:0]   previous_wvalid;
  logic [3:0]   previous_wready;
  logic [6:0]   previous_awid [4];
  logic [47:0]  previous_awaddr [4];
  logic [7:0]   previous_awlen [4];
  logic [255:0] previous_wdata [4];
  logic [31:0]  previous_wstrb [4];
  logic [3:0]   previous_wlast;

  initial begin
    model = new();
    aw_current = null;
    aw_offering = 1'b0;
    w_beat = 0;
    w_presenting = 1'b0;
    host_serial = 0;
    host_gap_percent = 0;
    host_bready_percent = 100;
    host_aw_hold = 1'b0;
    expected_left = 0;
    outstanding_writes = 0;
    aw_ready_hold = '0;
    aw_ready_percent = 100;
    w_ready_percent = 100;
    b_latency_min = 10;
    b_latency_max = 60;
    b_error_percent = 0;
    fake_b_percent = 0;
    b_in_order = 1'b0;
    window_start = -1;
    window_end = -1;
    window_beats_in = 0;
    window_beats_out = 0;
    latency_max = 0;
    latency_cases = 0;
    report_latency = 1'b0;
    stall_stream = -1;
    stall_cycles = 0;
    flag_take_window = '0;
    reset_low_edges = 0;
    reset_has_acted = 1'b0;
    release_edge = -1;
    init_pending = 1'b1;
    init_edge = -1;
    rst_fell = 1'b0;
    running_previous = 1'b0;
    last_progress_edge = 0;
    s_awvalid_q = 1'b0;
    s_wvalid_q = 1'b0;
    s_bready_q = 1'b0;
    s_axi_awid = '0;
    s_axi_awaddr = '0;
    s_axi_awlen = '0;
    s_axi_awsize = '0;
    s_axi_awburst = '0;
    s_axi_awuser = '0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wlast = 1'b0;
    m_awready_q = '0;
    m_wready_q = '0;
    m_bvalid_q = '0;
    for (int p = 0; p < 4; p++) begin
      m_bid[p] = '0;
      m_bresp[p] = '0;
      b_write[p] = null;
      b_active[p] = 1'b0;
      b_fake[p] = 1'b0;
      fake_blocking[p] = 1'b0;
      last_freed_tag[p] = 0;
      forced_fake_tag[p] = -1;
      aw_first_edge[p] = -1;
      for (int t = 0; t < 128; t++)
        busy[p][t] = null;
    end
    record_bulk_aw = 1'b0;
    last_fake_time = 0.0;
    last_host_aw_time = 0.0;
    total_host_writes = 0;
    total_fabric_writes = 0;
    total_flags = 0;
    total_fabric_b = 0;
    total_unexpected_b = 0;
    total_error_b = 0;
    total_rejected = 0;
    total_core_resets = 0;
    clear_counts();
  end

  function automatic void clear_counts();
    count_beats_in = 0;
    count_beats_out = 0;
    count_flags_released = 0;
    count_fabric_errors = 0;
    count_unexpected_b = 0;
    count_host_b = 0;
    error_expected = '0;
  endfunction

  // The integration rule: a core reset also resets the host and fabric write channels,
  // which discard every outstanding write.
  function automatic void discard_traffic();
    aw_queue.delete();
    aw_current = null;
    aw_offering = 1'b0;
    w_queue.delete();
    b_queue.delete();
    w_beat = 0;
    w_presenting = 1'b0;
    expected_bulk.delete();
    expected_flag.delete();
    expected_left = 0;
    outstanding_writes = 0;
    for (int p = 0; p < 4; p++) begin
      port_aw[p].delete();
      burst_data[p].delete();
      burst_strobe[p].delete();
      port_bursts[p].delete();
      answer_list[p].delete();
      b_write[p] = null;
      b_active[p] = 1'b0;
      b_fake[p] = 1'b0;
      fake_blocking[p] = 1'b0;
      aw_first_edge[p] = -1;
      bulk_aw_edges[p].delete();
      for (int t = 0; t < 128; t++)
        busy[p][t] = null;
    end
    flag_take_window = '0;
    model.reset();
    clear_counts();
  endfunction


  function automatic void summary();
    $display("SUMMARY host writes %0d (rejected %0d), fabric writes %0d (flag class %0d), fabric B %0d (error %0d, unexpected %0d), core resets seen %0d",
             total_host_writes, total_rejected, total_fabric_writes, total_flags, total_fabric_b, total_error_b, total_unexpected_b, total_core_resets);
  endfunction

  // STIMULUS HELPERS
  function automatic void send(host_write w);
    w.serial = host_serial++;
    aw_queue.push_back(w);
  endfunction

  function automatic int host_pending();
    return aw_queue.size() + (aw_offering ? 1 : 0) + w_queue.size() + b_queue.size();
  endfunction

  function automatic bit traffic_idle();
    if (host_pending() != 0 || expected_left != 0 || outstanding_writes != 0)
      return 1'b0;
    for (int p = 0; p < 4; p++)
      if (port_aw[p].size() != 0 || port_bursts[p].size() != 0 || burst_data[p].size() != 0 || b_active[p])
        return 1'b0;
    return 1'b1;
  endfunction

  // SCOREBOARD
  function automatic void expect_fabric(host_write w);
    foreach (w.fabric[i]) begin
      fabric_write f;
      f = w.fabric[i];
      if (f.flag)
        expected_flag[longint'(f.address)].push_back(f);
      else
        expected_bulk[longint'(f.address)].push_back(f);
      expected_left++;
    end
  endfunction

  function automatic string burst_difference(fabric_write f, w_burst b);
    if (b.data.size() != f.length + 1)
      return $sformatf("%0d beats, expected %0d", b.data.size(), f.length + 1);
    for (int j = 0; j <= f.length; j++) begin
      if (b.strobe[j] !== f.strobe[j])
        return $sformatf("beat %0d wstrb 0x%08h, expected 0x%08h", j, b.strobe[j], f.strobe[j]);
      for (int k = 0; k < 32; k++)
        if (f.strobe[j][k] && b.data[j][8*k +: 8] !== f.data[j][8*k +: 8])
          return $sformatf("beat %0d byte %0d is 0x%02h, expected 0x%02h", j, k, b.data[j][8*k +: 8], f.data[j][8*k +: 8]);
    end
    return "";
  endfunction

  function automatic void account_complete(int p, fabric_write f, int tag);
    total_fabric_writes++;
    if (f.flag)
      total_flags++;
    expected_left--;
    outstanding_writes++;
    f.tag = tag;
    f.b_response = (b_error_percent > 0 && chance(b_error_percent)) ? (chance(50) ? 2'd2 : 2'd3) : 2'd0;
    if (!f.hold_b)
      f.b_edge = edge_count + between(b_latency_min, b_latency_max);
    answer_list[p].push_back(f);
    last_progress_edge = edge_count;
  endfunction

  // An AW and its complete W burst meet.
  function automatic void pair_write(int p, fabric_aw_record a, w_burst b);
    fabric_write f;
    string difference;
    longint key;
    if (b.data.size() != a.length + 1)
      fail($sformatf("port %0d tag %0d addr 0x%012h: WLAST after %0d beats, AWLEN %0d", p, a.tag, a.address, b.data.size(), a.length));
    if (a.write != null) begin
      f = a.write;
      difference = burst_difference(f, b);
      if (difference != "")
        fail($sformatf("port %0d %s: wrong data, %s", p, f.describe(), difference));
      account_complete(p, f, a.tag);
      return;
    end
    key = longint'(a.address);
    if (!expected_bulk.exists(key)) begin
      fail($sformatf("port %0d tag %0d: unexpected bulk write addr 0x%012h awlen %0d", p, a.tag, a.address, a.length));
      return;
    end
    difference = "no candidate of that length";
    for (int i = 0; i < expected_bulk[key].size(); i++) begin
      f = expected_bulk[key][i];
      if (f.length == a.length) begin
        difference = burst_difference(f, b);
        if (difference == "") begin
          expected_bulk[key].delete(i);
          if (expected_bulk[key].size() == 0)
            expected_bulk.delete(key);
          if (f.port != p)
            fail($sformatf("%s arrived on port %0d", f.describe(), p));
          a.write = f;
          account_complete(p, f, a.tag);
          return;
        end
      end
    end
    fail($sformatf("port %0d tag %0d addr 0x%012h awlen %0d matches no expected write: %s", p, a.tag, a.address, a.length, difference));
  endfunction

  // Read before the model records this handshake. Rule 2 must hold whatever awready does, so
  // AWVALID may not be high at or before the previous flag-class write's handshake.
  function automatic void check_after_predecessor(fabric_write f);
    if (f.order == 0)
      return;
    if (model.flags_left[f.stream] < f.order)
      fail($sformatf("%s: AWVALID high from edge %0d, before the stream's previous flag-class write had its AW handshake",
                     f.describe(), f.first_valid_edge));
    else if (f.first_valid_edge <= model.flag_left_edge[f.stream])
      fail($sformatf("%s: AWVALID high from edge %0d, the stream's previous flag-class write had its AW handshake at edge %0d",
                     f.describe(), f.first_valid_edge, model.flag_left_edge[f.stream]));
  endfunction

  function automatic void fabric_aw_handshake(int p);
    fabric_aw_record a;
    a = new();
    a.tag = int'(m_awid[p]);
    a.address = m_awaddr[p];
    a.length = int'(m_awlen[p]);
    a.edge_number = edge_count;
    a.write = null;
    last_progress_edge = edge_count;
    if (m_awlen[p] > 8'd7 || (m_awlen[p] != 0 && !m_awlen[p][0]))
      fail($sformatf("port %0d: illegal AWLEN %0d", p, m_awlen[p]));
    if (m_awaddr[p][4:0] != 0 || (m_awlen[p] != 0 && m_awaddr[p][5:0] != 0))
      fail($sformatf("port %0d: misaligned AWADDR 0x%012h for AWLEN %0d", p, m_awaddr[p], m_awlen[p]));
    if (int'(m_awaddr[p][9:8]) != p)
      fail($sformatf("port %0d: AWADDR 0x%012h belongs to port %0d", p, m_awaddr[p], m_awaddr[p][9:8]));
    if (busy[p][a.tag] != null)
      fail($sformatf("port %0d: tag %0d reused while outstanding", p, a.tag));
    busy[p][a.tag] = a;
    if (m_awlen[p] != 0 && record_bulk_aw)
      bulk_aw_edges[p].push_back(edge_count);

    // flag class, ordering rules
    if (m_awlen[p] == 0) begin
      fabric_write f;
      string problem;
      longint key;
      f = null;
      key = longint'(a.address);
      if (expected_flag.exists(key)) begin
        for (int i = 0; i < expected_flag[key].size(); i++) begin
          if (expected_flag[key][i].port == p) begin
            f = expected_flag[key][i];
            expected_flag[key].delete(i);
            break;
          end
        end
        if (expected_flag[key].size() == 0)
          expected_flag.delete(key);
      end
      if (f == null) begin
        fail($sformatf("port %0d tag %0d: unexpected flag-class write addr 0x%012h", p, a.tag, a.address));
      end else begin
        a.write = f;
        f.aw_edge = edge_count;
        f.first_valid_edge = aw_first_edge[p];
        check_after_predecessor(f);
        problem = model.flag_leaves(f, edge_count);
        if (problem != "")
          fail(problem);
        count_flags_released++;
        if (f.complete_by_b) begin
          int latency;
          latency = int'(f.first_valid_edge - f.complete_edge);
          if (report_latency)
            note($sformatf("%s: AWVALID at edge %0d after its completing B", f.describe(), latency));
          if (latency > latency_max)
            latency_max = latency;
          latency_cases++;
        end
      end
    end

    if (port_bursts[p].size() != 0)
      pair_write(p, a, port_bursts[p].pop_front());
    else
      port_aw[p].push_back(a);
  endfunction

  function automatic void fabric_w_handshake(int p);
    int beat;
    beat = burst_data[p].size();
    burst_data[p].push_back(m_wdata[p]);
    burst_strobe[p].push_back(m_wstrb[p]);
    count_beats_out++;
    last_progress_edge = edge_count;
    if ((m_wlast[p] && beat == 0) || beat % 2 == 1)
      if (edge_count > window_start && edge_count <= window_end)
        window_beats_out++;
    if (port_bursts[p].size() == 0 && port_aw[p].size() != 0) begin
      if (beat > port_aw[p][0].length || m_wlast[p] != (beat == port_aw[p][0].length))
        fail($sformatf("port %0d tag %0d: WLAST %0d on beat %0d, AWLEN %0d", p, port_aw[p][0].tag, m_wlast[p], beat, port_aw[p][0].length));
    end else if (beat >= 8) begin
      fail($sformatf("port %0d: W burst longer than 8 beats", p));
    end
    if (m_wlast[p]) begin
      w_burst b;
      b = new();
      b.data = burst_data[p];
      b.strobe = burst_strobe[p];
      burst_data[p].delete();
      burst_strobe[p].delete();
      if (port_aw[p].size() != 0)
        pair_write(p, port_aw[p].pop_front(), b);
      else
        port_bursts[p].push_back(b);
    end
  endfunction

  function automatic void fabric_b_handshake(int p);
    last_progress_edge = edge_count;
    if (b_fake[p]) begin
      total_unexpected_b++;
      count_unexpected_b++;
      error_expected[p] = 1'b1;
      fake_blocking[p] = 1'b0;
      forced_fake_tag[p] = -1;
      last_fake_time = $realtime;
    end else begin
      fabric_write f;
      f = b_write[p];
      busy[p][f.tag] = null;
      last_freed_tag[p] = f.tag;
      f.b_done_edge = edge_count;
      outstanding_writes--;
      total_fabric_b++;
      if (f.b_response != 2'd0) begin
        total_error_b++;
        count_fabric_errors++;
        error_expected[4 + p] = 1'b1;
      end
      if (!f.flag)
        model.bulk_complete(f, edge_count);
    end
    b_active[p] = 1'b0;
    b_fake[p] = 1'b0;
    b_write[p] = null;
  endfunction

  // Picks the B for the next cycle. Writes with a set edge go first, the rest in random order.
  task automatic choose_b(int p);
    int chosen;
    int eligible [$];
    longint soonest;
    chosen = -1;
    soonest = 0;
    if (forced_fake_tag[p] >= 0 && busy[p][forced_fake_tag[p]] == null) begin
      b_active[p] = 1'b1;
      b_fake[p] = 1'b1;
      fake_blocking[p] = 1'b1;
      m_bid[p] <= 7'(forced_fake_tag[p]);
      m_bresp[p] <= 2'd0;
      return;
    end
    for (int i = 0; i < answer_list[p].size(); i++) begin
      fabric_write f;
      f = answer_list[p][i];
      if (!f.hold_b && f.b_edge >= 0 && f.b_edge <= edge_count + 1) begin
        eligible.push_back(i);
        if (f.hold_b == 0 && f.exact_b && (chosen < 0 || f.b_edge < soonest)) begin
          chosen = i;
          soonest = f.b_edge;
        end
      end
    end
    if (chosen < 0 && eligible.size() != 0)
      chosen = b_in_order ? eligible[0] : eligible[below(eligible.size())];
    if (chosen >= 0) begin
      b_write[p] = answer_list[p][chosen];
      answer_list[p].delete(chosen);
      b_active[p] = 1'b1;
      b_fake[p] = 1'b0;
      m_bid[p] <= 7'(b_write[p].tag);
      m_bresp[p] <= b_write[p].b_response;
      return;
    end

    // duplicate or never-issued tag, while no AW can take that tag
    if (fake_b_percent > 0 && chance(fake_b_percent)) begin
      int tag;
      tag = chance(50) ? last_freed_tag[p] : int'(below(128));
      for (int tries = 0; tries < 8 && busy[p][tag] != null; tries++)
        tag = int'(below(128));
      if (busy[p][tag] == null) begin
        b_active[p] = 1'b1;
        b_fake[p] = 1'b1;
        fake_blocking[p] = 1'b1;
        m_bid[p] <= 7'(tag);
        m_bresp[p] <= 2'd0;
      end
    end
  endtask

  // HOST AND FABRIC CYCLE
  always @(negedge rst_n)
    rst_fell = 1'b1;

  always @(posedge clk) begin
    bit running;
    edge_count = edge_count + 1;
    running = rst_n && !rst_fell;
    rst_fell = 1'b0;

    if (edge_count >= watchdog_edges) begin
      fail($sformatf("watchdog: run still going at edge %0d, last progress at edge %0d", edge_count, last_progress_edge));
      dump_pending();
      finish_run();
    end

    if (!rst_n) begin
      reset_low_edges++;
      if (reset_low_edges == 1) begin
        discard_traffic();
        total_core_resets++;
      end
      if (reset_low_edges >= 4) begin
        reset_has_acted = 1'b1;
        if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_bvalid !== 1'b0 ||
            m_awvalid !== 4'h0 || m_wvalid !== 4'h0 || m_bready !== 4'h0)
          fail($sformatf("reset edge %0d: ready or valid output not low (awready %b wready %b bvalid %b m_awvalid %b m_wvalid %b m_bready %b)",
                         reset_low_edges, s_axi_awready, s_axi_wready, s_axi_bvalid, m_awvalid, m_wvalid, m_bready));
      end
      init_pending = 1'b1;
      release_edge = -1;
      s_awvalid_q <= 1'b0;
      s_wvalid_q <= 1'b0;
      s_bready_q <= 1'b0;
      m_awready_q <= '0;
      m_wready_q <= '0;
      m_bvalid_q <= '0;
    end else if (reset_has_acted) begin
      if (reset_low_edges != 0) begin
        release_edge = edge_count;
        reset_low_edges = 0;
      end
      check_outputs_known();
      if (running && running_previous)
        check_stability();
      check_init();
      handshakes();
      drive();
    end
    running_previous = running;
    sample_previous();
  end

  function automatic void check_outputs_known();
    if ($isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, m_awvalid, m_wvalid, m_bready}))
      fail("ready or valid output unknown after reset");
  endfunction

  // After release the table clear runs, then AW and W ready rise.
  function automatic void check_init();
    longint since;
    if (!init_pending)
      return;
    since = edge_count - release_edge;
    if (s_axi_bvalid || m_awvalid != 0 || m_wvalid != 0)
      fail($sformatf("valid output high %0d edges after release, before the table clear ended", since));
    if (s_axi_wready === 1'b1 && since < 128)
      fail($sformatf("s_axi_wready high %0d edges after release", since));
    if (s_axi_awready === 1'b1) begin
      if (since < 128 || since > 141)
        fail($sformatf("s_axi_awready rose %0d edges after release, allowed 128 to 140", since));
      else
        note($sformatf("s_axi_awready high %0d edges after the release", since));
      init_pending = 1'b0;
      init_edge = edge_count;
    end else if (since == 142) begin
      fail("s_axi_awready still low 142 edges after release");
    end
  endfunction

  function automatic void check_stability();
    if (previous_bvalid && !previous_bready) begin
      if (!s_axi_bvalid)
        fail("s_axi_bvalid fell before its handshake");
      else if (s_axi_bid != previous_bid || s_axi_bresp != previous_bresp)
        fail("s_axi_bid or s_axi_bresp changed while waiting");
    end
    for (int p = 0; p < 4; p++) begin
      if (previous_awvalid[p] && !previous_awready[p]) begin
        if (!m_awvalid[p])
          fail($sformatf("port %0d: AWVALID fell before its handshake", p));
        else if (m_awid[p] != previous_awid[p] || m_awaddr[p] != previous_awaddr[p] || m_awlen[p] != previous_awlen[p])
          fail($sformatf("port %0d: AW payload changed while waiting", p));
      end
      if (previous_wvalid[p] && !previous_wready[p]) begin
        if (!m_wvalid[p])
          fail($sformatf("port %0d: WVALID fell before its handshake", p));
        else if (m_wdata[p] !== previous_wdata[p] || m_wstrb[p] != previous_wstrb[p] || m_wlast[p] != previous_wlast[p])
          fail($sformatf("port %0d: W payload changed while waiting", p));
      end
    end
  endfunction

  function automatic void sample_previous();
    previous_bvalid = s_axi_bvalid;
    previous_bready = s_axi_bready;
    previous_bid = s_axi_bid;
    previous_bresp = s_axi_bresp;
    previous_awvalid = m_awvalid;
    previous_awready = m_awready;
    previous_wvalid = m_wvalid;
    previous_wready = m_wready;
    previous_wlast = m_wlast;
    for (int p = 0; p < 4; p++) begin
      previous_awid[p] = m_awid[p];
      previous_awaddr[p] = m_awaddr[p];
      previous_awlen[p] = m_awlen[p];
      previous_wdata[p] = m_wdata[p];
      previous_wstrb[p] = m_wstrb[p];
    end
  endfunction

  function automatic void handshakes();
    bit stalled;
    bit flag_taken;

    // host AW
    if (s_axi_awvalid && s_axi_awready) begin
      host_write w;
      w = aw_current;
      aw_offering = 1'b0;
      w.aw_done = 1'b1;
      w.aw_edge = edge_count;
      last_host_aw_time = $realtime;
      model.accept(w, edge_count);
      expect_fabric(w);
      total_host_writes++;
      if (w.kind == KIND_REJECT_FLAG || w.kind == KIND_REJECT_HOST)
        total_rejected++;
      if (w.kind == KIND_REJECT_FLAG)
        error_expected[8] = 1'b1;
      if (w.kind == KIND_REJECT_HOST)
        error_expected[9] = 1'b1;
      b_queue.push_back(w);
      last_progress_edge = edge_count;
    end

    // host W
    flag_taken = 1'b0;
    if (s_axi_wvalid && s_axi_wready) begin
      host_write w;
      w = w_queue[0];
      count_beats_in++;
      if (edge_count > window_start && edge_count <= window_end)
        window_beats_in++;
      w_presenting = 1'b0;
      last_progress_edge = edge_count;
      if (w_beat == int'(w.length)) begin
        flag_taken = (wou_ref::classify(w) == KIND_FLAG);
        w.w_done = 1'b1;
        w.w_done_edge = edge_count;
        w_queue.pop_front();
        w_beat = 0;
      end else begin
        w_beat++;
      end
    end

    // The classifier takes at most four flag-class writes in any five cycles, and the W input
    // buffer holds two more beats, so the host sees at most 42 in 50 cycles and six in a row.
    flag_take_window = {flag_take_window[48:0], flag_taken};
    if (flag_take_window[6:0] == 7'h7F)
      fail("seven flag-class W handshakes in consecutive cycles");
    if (flag_taken && $countones(flag_take_window) > 42)
      fail($sformatf("%0d flag-class W handshakes in 50 cycles, allowed 42", $countones(flag_take_window)));

    // host B, in AW order
    if (s_axi_bvalid && s_axi_bready) begin
      last_progress_edge = edge_count;
      count_host_b++;
      if (b_queue.size() == 0) begin
        fail($sformatf("host B id 0x%02h with no write waiting for one", s_axi_bid));
      end else begin
        host_write w;
        w = b_queue.pop_front();
        w.b_done = 1'b1;
        if (s_axi_bid != w.id || s_axi_bresp != w.response)
          fail($sformatf("host B id 0x%02h resp %0d, expected id 0x%02h resp %0d for %s",
                         s_axi_bid, s_axi_bresp, w.id, w.response, w.describe()));
        if (!w.w_done || w.w_done_edge >= edge_count)
          fail($sformatf("host B before the last W beat of %s", w.describe()));
      end
    end

    // fabric AW first, so that a B in the same edge does not count for it
    for (int p = 0; p < 4; p++) begin
      if (m_awvalid[p] && (!previous_awvalid[p] || previous_awready[p]))
        aw_first_edge[p] = edge_count;
      if (m_awvalid[p] && m_awready[p])
        fabric_aw_handshake(p);
    end
    for (int p = 0; p < 4; p++)
      if (m_wvalid[p] && m_wready[p])
        fabric_w_handshake(p);
    stalled = 1'b0;
    for (int p = 0; p < 4; p++) begin
      if (m_bvalid[p] && !m_bready[p] && b_active[p] && !b_fake[p] && b_write[p].stream == stall_stream)
        stalled = 1'b1;
      if (m_bvalid[p] && m_bready[p])
        fabric_b_handshake(p);
    end
    if (stalled)
      stall_cycles++;
  endfunction

  task automatic drive();
    // host AW
    if (!aw_offering && !host_aw_hold && aw_queue.size() != 0) begin
      if (!chance(host_gap_percent)) begin
        aw_current = aw_queue.pop_front();
        aw_offering = 1'b1;
        w_queue.push_back(aw_current);
      end
    end
    s_awvalid_q <= aw_offering;
    if (aw_offering) begin
      s_axi_awid <= aw_current.id;
      s_axi_awaddr <= aw_current.address;
      s_axi_awlen <= aw_current.length;
      s_axi_awsize <= aw_current.size;
      s_axi_awburst <= aw_current.burst;
      s_axi_awuser <= {aw_current.write_class, aw_current.stream};
    end

    // host W, never ahead of its own AW
    if (!w_presenting && w_queue.size() != 0) begin
      host_write w;
      w = w_queue[0];
      if ((w.w_delay == 0 || (w.aw_done && edge_count >= w.aw_edge + w.w_delay)) && !chance(host_gap_percent))
        w_presenting = 1'b1;
    end
    s_wvalid_q <= w_presenting;
    if (w_presenting) begin
      s_axi_wdata <= w_queue[0].data[w_beat];
      s_axi_wstrb <= w_queue[0].strobe[w_beat];
      s_axi_wlast <= (w_beat == int'(w_queue[0].length));
    end
    s_bready_q <= chance(host_bready_percent);

    // fabric ports
    for (int p = 0; p < 4; p++) begin
      if (!b_active[p])
        choose_b(p);
      m_bvalid_q[p] <= b_active[p];
      m_awready_q[p] <= !fake_blocking[p] && !aw_ready_hold[p] && chance(aw_ready_percent);
      m_wready_q[p] <= chance(w_ready_percent);
    end
  endtask
