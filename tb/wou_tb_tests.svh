  // WRITE BUILDERS
  function automatic logic [63:0] lanes(int low, int high);
    logic [63:0] mask;
    mask = '0;
    for (int i = low; i <= high; i++)
      mask[i] = 1'b1;
    return mask;
  endfunction

  // Legal strobes of one beat, sometimes sparse.
  function automatic logic [63:0] beat_strobe(logic [47:0] address, int size, int beat, bit sparse);
    int low;
    int high;
    logic [63:0] mask;
    if (beat == 0) begin
      low = int'(address[5:0]);
      high = (int'(address[5:0]) & ~((1 << size) - 1)) + (1 << size) - 1;
    end else begin
      low = 0;
      high = 63;
    end
    mask = lanes(low, high);
    if (sparse)
      mask = mask & {random32(), random32()};
    return mask;
  endfunction

  function automatic host_write make_write(int stream, int write_class, logic [47:0] address,
                                           int beats, int size, int burst, bit sparse);
    host_write w;
    w = new();
    w.id = 8'(random32());
    w.address = address;
    w.length = 8'(beats - 1);
    w.size = 3'(size);
    w.burst = 2'(burst);
    w.stream = 9'(stream);
    w.write_class = 2'(write_class);
    for (int i = 0; i < beats; i++) begin
      w.data.push_back(random_wide());
      w.strobe.push_back(beat_strobe(address, size, i, sparse));
    end
    return w;
  endfunction

  function automatic logic [47:0] random_address();
    return {16'(random32()), random32()};
  endfunction

  // A 64-byte aligned address on the given port.
  function automatic logic [47:0] port_address(int port);
    logic [47:0] address;
    address = random_address();
    address[5:0] = 6'd0;
    address[9:8] = 2'(port);
    return address;
  endfunction

  function automatic host_write bulk_write(int stream, logic [47:0] address, int beats);
    return make_write(stream, 0, address, beats, 6, BURST_INCR, 1'b0);
  endfunction

  // An 8-byte flag-class write in one 16-byte block of the given port.
  function automatic host_write flag_write(int stream, int port, int write_class);
    logic [47:0] address;
    address = port_address(port);
    address[5:3] = 3'(random32());
    return make_write(stream, write_class, address, 1, 3, BURST_INCR, 1'b0);
  endfunction

  // TEST HELPERS
  task automatic wait_edges(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_until_sent(host_write w, int limit);
    int waited;
    waited = 0;
    while (!(w.aw_done && w.w_done && w.b_done)) begin
      wait_edges(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s not accepted and answered after %0d cycles", w.describe(), limit));
        finish_run();
      end
    end
  endtask

  // Waits until every fabric write of w has reached the fabric and waits for its B.
  task automatic wait_on_fabric(host_write w, int limit);
    int waited;
    bit ready;
    waited = 0;
    ready = 1'b0;
    while (!ready) begin
      wait_edges(1);
      waited++;
      ready = w.aw_done;
      foreach (w.fabric[i])
        if (w.fabric[i].tag < 0)
          ready = 1'b0;
      if (waited > limit) begin
        fail($sformatf("%s did not reach the fabric within %0d cycles", w.describe(), limit));
        finish_run();
      end
    end
  endtask

  task automatic release_b(fabric_write f, longint at_edge);
    f.b_edge = at_edge;
    f.exact_b = 1'b1;
    f.hold_b = 1'b0;
  endtask

  task automatic release_all(host_write w, longint at_edge);
    foreach (w.fabric[i])
      release_b(w.fabric[i], at_edge);
  endtask

  task automatic core_reset_pulse(int cycles);
    real offset;
    @(posedge clk);
    offset = clk_period * (0.05 + 0.9 * real'(below(1000)) / 1000.0);
    #(offset);
    rst_n = 1'b0;
    #(clk_period * real'(cycles));
    rst_n = 1'b1;
  endtask

  task automatic reg_reset_pulse(int cycles);
    real offset;
    offset = reg_period * (0.05 + 0.9 * real'(below(1000)) / 1000.0);
    #(offset);
    reg_rst_n = 1'b0;
    #(reg_period * real'(cycles));
    reg_rst_n = 1'b1;
  endtask

  task automatic wait_init(int limit);
    int waited;
    waited = 0;
    while (init_pending || !rst_n) begin
      wait_edges(1);
      waited++;
      if (waited > limit) begin
        fail("s_axi_awready never rose after the reset");
        finish_run();
      end
    end
  endtask

  // Both resets from time 0, released in random order.
  task automatic power_up();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    fork
      begin
        #(clk_period * real'(between(34, 60)) + clk_period * real'(below(100)) / 100.0);
        rst_n = 1'b1;
      end
      begin
        #(reg_period * real'(between(9, 14)) + reg_period * real'(below(100)) / 100.0);
        reg_rst_n = 1'b1;
      end
    join
    wait_init(400);
    reg_expect(REG_ID, ID_VALUE, "ID");
  endtask

  task automatic dump_pending();
    int shown;
    shown = 0;
    note($sformatf("pending: host %0d, fabric writes not seen %0d, outstanding %0d",
                   host_pending(), expected_left, outstanding_writes));
    foreach (expected_bulk[address]) begin
      fabric_write waiting [$];
      waiting = expected_bulk[address];
      foreach (waiting[i]) begin
        if (shown < 6)
          note($sformatf("not seen: %s", waiting[i].describe()));
        shown++;
      end
    end
    foreach (expected_flag[address]) begin
      fabric_write waiting [$];
      waiting = expected_flag[address];
      foreach (waiting[i]) begin
        if (shown < 40)
          note($sformatf("not seen: %s", waiting[i].describe()));
        shown++;
      end
    end
    if (b_queue.size() != 0)
      note($sformatf("host B awaited for %s", b_queue[0].describe()));
  endtask

  task automatic drain(int limit);
    int waited;
    waited = 0;
    while (!traffic_idle()) begin
      wait_edges(1);
      waited++;
      if (edge_count - last_progress_edge > limit) begin
        fail($sformatf("no progress for %0d cycles while draining", limit));
        dump_pending();
        finish_run();
      end
    end
  endtask

  function automatic logic [15:0] saturate(longint value);
    return value > 65535 ? 16'hFFFF : 16'(value);
  endfunction

  // Registers once everything has left and been answered.
  task automatic check_final_registers();
    logic [31:0] value;
    wait_edges(40);
    reg_expect(REG_STATUS, 32'h3, "STATUS");
    reg_expect(REG_OCCUPANCY, 32'h0, "OCCUPANCY");
    reg_expect(REG_OUTSTANDING, 32'h0, "OUTSTANDING");
    reg_expect(REG_BEATS_IN, 32'(count_beats_in), "BEATS_IN");
    reg_expect(REG_BEATS_OUT, 32'(count_beats_out), "BEATS_OUT");
    reg_expect(REG_FLAGS_RELEASED, 32'(count_flags_released), "FLAGS_RELEASED");
    reg_expect(REG_ERROR_COUNTS, {saturate(count_unexpected_b), saturate(count_fabric_errors)}, "ERROR_COUNTS");
    reg_expect(REG_ERROR, 32'(error_expected), "ERROR");
  endtask

  task automatic finish_test();
    drain(3000);
    check_final_registers();
    finish_run();
  endtask

  // WORKLOAD
  task automatic run_workload();
    int last_stream;
    bit generating;
    b_latency_min = 10;
    b_latency_max = 500;
    power_up();
    window_start = edge_count + 1500;
    window_end = window_start + 10000;
    last_stream = 0;
    generating = 1'b1;
    while (generating) begin
      while (aw_queue.size() < 8) begin
        if (chance(12)) begin
          send(flag_write(last_stream, int'(below(4)), chance(50) ? 1 : 2));
        end else begin
          logic [47:0] address;
          address = random_address();
          address[7:0] = 8'd0;
          last_stream = int'(below(512));
          send(bulk_write(last_stream, address, 4));
        end
      end
      wait_edges(1);
      generating = (edge_count <= window_end);
    end
    $display("FIGURE beats_in_per_kcycle %0d", window_beats_in * 1000 / (window_end - window_start));
    $display("FIGURE beats_out_per_kcycle %0d", window_beats_out * 1000 / (window_end - window_start));
    finish_test();
  endtask

  // FLAG-HEAVY
  task automatic run_flag_heavy();
    bit generating;
    b_latency_min = 10;
    b_latency_max = 100;
    power_up();
    window_start = edge_count + 1000;
    window_end = window_start + 10000;
    generating = 1'b1;
    while (generating) begin
      while (aw_queue.size() < 8) begin
        int stream;
        stream = int'(below(512));
        send(bulk_write(stream, port_address(int'(below(4))), 1));
        send(flag_write(stream, int'(below(4)), chance(50) ? 1 : 2));
      end
      wait_edges(1);
      generating = (edge_count <= window_end);
    end
    $display("FIGURE flag_heavy_beats_in_per_kcycle %0d", window_beats_in * 1000 / (window_end - window_start));
    port_pairs();
    finish_test();
  endtask

  // PORT PAIRS
  // 64-byte writes alternate between two ports, for each of the six pairs, so the header queue
  // turns from every port to every other. Two ports can drain the full input rate, and each
  // pair must keep the interface's 990 beats per 1,000 cycles.
  task automatic port_pairs();
    int worst;
    worst = 1000;
    for (int first = 0; first < 4; first++) begin
      for (int second = first + 1; second < 4; second++) begin
        int n;
        int rate;
        drain(2000);
        window_start = edge_count + 300;
        window_end = window_start + 2500;
        window_beats_in = 0;
        n = 0;
        while (edge_count <= window_end) begin
          while (aw_queue.size() < 8) begin
            send(bulk_write(int'(below(512)), port_address(n % 2 == 0 ? first : second), 1));
            n++;
          end
          wait_edges(1);
        end
        rate = int'(window_beats_in * 1000 / (window_end - window_start));
        if (rate < 990)
          fail($sformatf("64-byte writes on ports %0d and %0d: %0d beats in per 1,000 cycles, allowed 990", first, second, rate));
        if (rate < worst)
          worst = rate;
      end
    end
    $display("FIGURE port_pair_min_beats_in_per_kcycle %0d", worst);
  endtask

  // FLAG RELEASE LATENCY
  // A bulk write waits for its B at the fabric while a chain of one to six flag-class writes
  // of its stream parks behind it. Its B then completes the whole chain, with nothing else going on.
  // The chain's first write is timed from the B, every later one from its predecessor's handshake.
  localparam int PORTS_SPREAD = 0;                      // each write on another port than the one before
  localparam int PORTS_PAIR   = 1;                      // first two on one port, then each on another
  localparam int PORTS_ONE    = 2;                      // every write on one port
  localparam int PORTS_TAIL   = 3;                      // first on one port, the rest on another
  localparam int PORTS_SPLIT  = 4;                      // all on one port but the third
  localparam int PORTS_RETURN = 5;                      // X, P, P, Y, P, P
  localparam int PORTS_RANDOM = 6;                      // each on the port before it or on any port

  int           head_latency_max;                       // chain heads and lone flags, edges from the B
  int           link_max;                               // one-edge links, edges from the predecessor's handshake
  int           same_port_link_max;                     // two-edge links
  int           links_checked;

  function automatic int other_port(int port);
    return (port + 1 + int'(below(3))) % 4;
  endfunction

  function automatic int chain_port(int pattern, int ports [$], int i);
    case (pattern)
      PORTS_ONE:    return ports[i - 1];
      PORTS_PAIR:   return i == 1 ? ports[0] : other_port(ports[i - 1]);
      PORTS_TAIL:   return i == 1 ? other_port(ports[0]) : ports[i - 1];
      PORTS_SPLIT:  return i == 2 ? other_port(ports[0]) : ports[0];
      PORTS_RETURN: return i == 2 || i >= 4 ? ports[1] : other_port(ports[i - 1]);
      PORTS_RANDOM: return chance(45) ? ports[i - 1] : int'(below(4));
      default:      return other_port(ports[i - 1]);
    endcase
  endfunction

  // A write follows its predecessor's handshake by one edge, or by two when its port still
  // holds two earlier writes of the chain: the two before it are on its port and neither is
  // the first, or the one before it and the third and fourth before it are, and the fourth
  // before it is not the first.
  function automatic int chain_gap(int ports [$], int i);
    if (i >= 3 && ports[i] == ports[i - 1] && ports[i] == ports[i - 2])
      return 2;
    if (i >= 5 && ports[i] == ports[i - 1] && ports[i] != ports[i - 2] && ports[i] == ports[i - 3] && ports[i] == ports[i - 4])
      return 2;
    return 1;
  endfunction

  // A slow link stops the run at once.
  function automatic void check_link(fabric_write f, fabric_write previous, int gap, string port_list, int position);
    longint edges;
    edges = f.first_valid_edge - previous.aw_edge;
    links_checked++;
    if (gap == 2 && edges > same_port_link_max)
      same_port_link_max = int'(edges);
    if (gap == 1 && edges > link_max)
      link_max = int'(edges);
    if (edges > gap) begin
      string message;
      message = $sformatf("write %0d of a chain on ports %s: AWVALID %0d edges after its predecessor's handshake, the interface gives %0d",
                          position, port_list, edges, gap);
      fail(message);
      $error("%s", message);
    end
  endfunction

  task automatic latency_chain(int chain, int pattern, int first_port, int bulk_count);
    int stream;
    int ports [$];
    host_write bulk [$];
    host_write flags [$];
    int first_class;
    longint released;
    string port_list;
    fabric_write head;

    stream = int'(below(512));
    ports.push_back(first_port);
    for (int i = 1; i < chain; i++)
      ports.push_back(chain_port(pattern, ports, i));

    for (int i = 0; i < bulk_count; i++) begin
      host_write d;
      d = bulk_write(stream, port_address(int'(below(4))), 1 + int'(below(4)));
      d.hold_b = 1'b1;
      bulk.push_back(d);
      send(d);
    end
    first_class = chance(50) ? 1 : 2;
    for (int i = 0; i < chain; i++) begin
      host_write f;
      f = flag_write(stream, ports[i], 1 + (first_class - 1 + i) % 2);
      flags.push_back(f);
      send(f);
    end
    foreach (flags[i])
      wait_until_sent(flags[i], 2000);
    foreach (bulk[i])
      wait_on_fabric(bulk[i], 2000);
    wait_edges(30);

    // earlier bulk writes first, the last one completes the count
    for (int i = 0; i + 1 < bulk_count; i++) begin
      release_all(bulk[i], edge_count + 3);
      wait_edges(20);
    end
    release_all(bulk[bulk_count - 1], edge_count + 3);
    released = edge_count;
    foreach (flags[i]) begin
      while (flags[i].fabric[0].aw_edge < 0) begin
        wait_edges(1);
        if (edge_count - released > 400) begin
          fail($sformatf("%s never released", flags[i].fabric[0].describe()));
          finish_run();
        end
      end
    end

    // the head against the bound, every later write against its link
    port_list = "";
    foreach (ports[i])
      port_list = {port_list, i == 0 ? "" : ",", $sformatf("%0d", ports[i])};
    head = flags[0].fabric[0];
    check_head(head, $sformatf("chain on ports %s", port_list));
    for (int i = 1; i < flags.size(); i++) begin
      fabric_write f;
      f = flags[i].fabric[0];
      if (f.complete_edge != head.complete_edge)
        fail($sformatf("%s: count not completed by the B that completed the chain's first write", f.describe()));
      check_link(f, flags[i - 1].fabric[0], chain_gap(ports, i), port_list, i + 1);
    end
    if (chain >= 4)
      note($sformatf("chain on ports %s: AWVALID at edge %0d for the last of %0d writes", port_list,
                     flags[chain - 1].fabric[0].first_valid_edge - head.complete_edge, chain));
    drain(2000);
  endtask

  // A chain's first write, or a lone flag, comes at edge 8 after its completing B.
  function automatic void check_head(fabric_write f, string what);
    int latency;
    latency = int'(f.first_valid_edge - f.complete_edge);
    if (!f.complete_by_b)
      fail($sformatf("%s: %s not completed by a B", what, f.describe()));
    else if (latency > 8)
      fail($sformatf("%s: %s AWVALID at edge %0d after its completing B, the interface gives edge 8", what, f.describe(), latency));
    if (latency > head_latency_max)
      head_latency_max = latency;
  endfunction

  // Lone flags of 64 streams park in arrival order, so they take the flag store's entries from
  // the lowest up, each behind a held bulk write of its own stream. They are then released one
  // at a time. A flag that finds the store full parks once an entry frees, and the quiet edges
  // after each release keep its close out of the next flag's window.
  task automatic latency_entries();
    int base;
    host_write bulk [$];
    host_write flags [$];
    longint released;

    base = int'(below(512));
    for (int i = 0; i < 64; i++) begin
      bulk.push_back(held_bulk((base + i) % 512, int'(below(4))));
      send(bulk[$]);
    end
    foreach (bulk[i])
      wait_on_fabric(bulk[i], 2000);
    for (int i = 0; i < 64; i++) begin
      flags.push_back(flag_write((base + i) % 512, int'(below(4)), chance(50) ? 1 : 2));
      send(flags[$]);
    end
    while (edge_count - last_progress_edge < 40)
      wait_edges(1);

    foreach (flags[i]) begin
      wait_until_sent(flags[i], 2000);
      wait_edges(20);
      release_all(bulk[i], edge_count + 3);
      released = edge_count;
      while (flags[i].fabric[0].aw_edge < 0) begin
        wait_edges(1);
        if (edge_count - released > 400) begin
          fail($sformatf("%s never released", flags[i].fabric[0].describe()));
          finish_run();
        end
      end
      check_head(flags[i].fabric[0], $sformatf("lone flag %0d of the store sweep", i));
    end
    drain(2000);
  endtask

  task automatic run_flag_latency();
    power_up();
    report_latency = 1'b1;
    head_latency_max = 0;
    link_max = 0;
    same_port_link_max = 0;
    links_checked = 0;
    // every pattern starts once on each port
    for (int round = 0; round < 4; round++) begin
      for (int chain = 1; chain <= 6; chain++) begin
        for (int pattern = PORTS_SPREAD; pattern <= PORTS_RETURN; pattern++) begin
          if ((chain == 1 && pattern != PORTS_SPREAD) || (chain == 2 && pattern >= PORTS_ONE) ||
              (chain == 3 && pattern >= PORTS_SPLIT) || (chain == 4 && pattern == PORTS_RETURN))
            continue;
          latency_chain(chain, pattern, (round + chain + pattern) % 4, 1 + (round + chain) % 2);
        end
      end
    end
    for (int trial = 0; trial < 16; trial++)
      latency_chain(8, PORTS_RANDOM, int'(below(4)), 1);
    latency_entries();
    report_latency = 1'b0;
    note($sformatf("%0d chain links checked", links_checked));
    $display("FIGURE flag_release_max_cycles %0d", head_latency_max);
    $display("FIGURE flag_chain_link_max_edges %0d", link_max);
    $display("FIGURE flag_chain_same_port_link_max_edges %0d", same_port_link_max);
    finish_test();
  endtask

  // SAME-STREAM B RESPONSES
  // Rounds of four 64-byte writes of one stream, one per port, answered four per cycle in
  // consecutive cycles. Flags split each round into 1, 2 or 4 epochs.
  task automatic run_same_stream();
    int epochs_per_round [3] = '{1, 2, 4};
    power_up();
    for (int pattern = 0; pattern < 3; pattern++) begin
      int stream;
      host_write rounds [$];
      longint start;
      stream = int'(below(512));
      stall_stream = stream;
      for (int r = 0; r < 8; r++) begin
        for (int p = 0; p < 4; p++) begin
          host_write d;
          d = bulk_write(stream, port_address(p), 1);
          d.hold_b = 1'b1;
          rounds.push_back(d);
          send(d);
          if ((p + 1) % (4 / epochs_per_round[pattern]) == 0)
            send(flag_write(stream, int'(below(4)), 1));
        end
      end
      foreach (rounds[i])
        wait_on_fabric(rounds[i], 3000);
      wait_edges(40);
      start = edge_count + 4;
      foreach (rounds[i])
        release_all(rounds[i], start + i / 4);
      drain(2000);
      note($sformatf("same-stream pattern of %0d epochs a cycle: %0d stall cycles so far", epochs_per_round[pattern], stall_cycles));
    end
    stall_stream = -1;
    $display("FIGURE same_stream_b_stall_cycles %0d", stall_cycles);
    finish_test();
  endtask

  // ORDERING UNDER RANDOM TRAFFIC
  function automatic host_write random_write(int stream);
    int pick;
    pick = int'(below(100));
    if (pick < 55) begin
      int beats;
      logic [47:0] address;
      beats = chance(60) ? between(1, 4) : between(5, 16);
      address = random_address();
      address[11:0] = 12'(below(4096 - 64 * beats + 1));
      if (beats == 1 && chance(40))
        return make_write(stream, 0, address, 1, between(0, 6), int'(below(4)), chance(30));
      return make_write(stream, 0, address, beats, 6, BURST_INCR, chance(30));
    end
    if (pick < 88) begin
      host_write f;
      logic [47:0] address;
      int size;
      size = between(0, 4);
      address = random_address();
      address[3:0] = address[3:0] & ~4'((1 << size) - 1);
      f = make_write(stream, between(1, 2), address, 1, size, int'(below(4)), chance(20));
      return f;
    end
    if (pick < 92)
      return make_write(stream, 3, port_address(int'(below(4))), between(1, 3), 6, BURST_INCR, 1'b0);
    if (pick < 95) begin
      // flag that spans two 16-byte blocks, or a multi-beat flag
      host_write f;
      f = make_write(stream, between(1, 2), port_address(int'(below(4))), chance(50) ? 1 : 2, 6, BURST_INCR, 1'b0);
      f.strobe[0] = lanes(12, 19);
      return f;
    end
    // multi-beat burst of the wrong size or type
    if (chance(50))
      return make_write(stream, 0, port_address(int'(below(4))), between(2, 4), between(0, 5), BURST_INCR, 1'b0);
    return make_write(stream, 0, port_address(int'(below(4))), between(2, 4), 6, chance(50) ? BURST_FIXED : BURST_WRAP, 1'b0);
  endfunction

  function automatic host_write legal_write(int stream);
    if (chance(25))
      return flag_write(stream, int'(below(4)), between(1, 2));
    return bulk_write(stream, port_address(int'(below(4))), between(1, 4));
  endfunction

  task automatic run_ordering();
    int streams [4];
    power_up();
    host_gap_percent = 20;
    host_bready_percent = 80;
    aw_ready_percent = 75;
    w_ready_percent = 75;
    b_latency_min = 1;
    b_latency_max = 80;
    b_error_percent = 6;
    fake_b_percent = 3;
    foreach (streams[i])
      streams[i] = int'(below(512));
    for (int n = 0; n < 2000; n++) begin
      host_write w;
      w = random_write(streams[below(4)]);
      if (chance(5))
        w.w_delay = between(1, 30);
      send(w);
      while (aw_queue.size() > 6)
        wait_edges(1);
    end
    drain(3000);
    fake_b_percent = 0;

    // every tag of port 0 outstanding, then more parked flags than the flag store holds
    begin
      host_write held [$];
      host_gap_percent = 0;
      aw_ready_percent = 100;
      w_ready_percent = 100;
      for (int i = 0; i < 140; i++) begin
        host_write w;
        w = bulk_write(streams[i % 4], port_address(0), 1);
        w.hold_b = 1'b1;
        held.push_back(w);
        send(w);
        send(bulk_write(streams[i % 4], port_address(1 + i % 3), 1));
        while (aw_queue.size() > 8)
          wait_edges(1);
      end
      for (int i = 0; i < 80; i++) begin
        send(flag_write(streams[i % 4], int'(below(4)), 1 + i % 2));
        while (aw_queue.size() > 8 && edge_count - last_progress_edge < 300)
          wait_edges(1);
      end
      wait_edges(300);
      foreach (held[i])
        if (held[i].fabric[0].tag < 0 && i < 128)
          fail($sformatf("port 0 took only %0d writes before its tags ran out", i));
      foreach (held[i])
        release_all(held[i], edge_count + 2 + i / 2);
    end
    finish_test();
  endtask

  // DIRECTED CORNER CASES
  // R1: the epoch's last B lands from before to after the close, counted from the flag's W handshake.
  task automatic corner_close_race();
    for (int offset = -6; offset <= 16; offset++) begin
      int stream;
      host_write early;
      host_write flag;
      host_write later;
      longint flag_w_edge;
      stream = int'(below(512));
      early = bulk_write(stream, port_address(int'(below(4))), 1);
      early.hold_b = 1'b1;
      send(early);
      wait_on_fabric(early, 1000);
      wait_edges(10);

      // flag offered 8 cycles from now, and the idle unit takes its AW and W at once
      flag = flag_write(stream, int'(below(4)), 1);
      host_aw_hold = 1'b1;
      send(flag);
      flag_w_edge = edge_count + 10;
      release_b(early.fabric[0], flag_w_edge + offset);
      wait_edges(8);
      host_aw_hold = 1'b0;
      wait_until_sent(flag, 1000);

      // mirror case, a later write of the stream answered as fast as the fabric can
      later = bulk_write(stream, port_address(int'(below(4))), 1);
      send(later);
      drain(2000);
      note($sformatf("close race: last B of the epoch %0d edges after the flag's W handshake",
                     early.fabric[0].b_done_edge - flag.w_done_edge));
    end
  endtask

  // R1: the close waits behind a backlog of B responses of other streams while a later
  // write of the stream completes, and the epoch's own write is still outstanding.
  task automatic corner_close_backlog();
    for (int trial = 0; trial < 6; trial++) begin
      int stream;
      host_write others [$];
      host_write early;
      host_write flag;
      host_write later;
      longint start;
      stream = int'(below(512));
      for (int i = 0; i < 48; i++) begin
        host_write d;
        d = bulk_write(int'(below(512)), port_address(i % 4), 1);
        d.hold_b = 1'b1;
        others.push_back(d);
        send(d);
      end
      early = bulk_write(stream, port_address(int'(below(4))), 1);
      early.hold_b = 1'b1;
      send(early);
      foreach (others[i])
        wait_on_fabric(others[i], 3000);
      wait_on_fabric(early, 1000);
      wait_edges(10);

      flag = flag_write(stream, int'(below(4)), 2);
      later = bulk_write(stream, port_address(int'(below(4))), 1);
      later.hold_b = 1'b1;
      host_aw_hold = 1'b1;
      send(flag);
      send(later);
      start = edge_count + 8;
      foreach (others[i])
        release_all(others[i], start + trial + i / 4);
      host_aw_hold = 1'b0;
      wait_on_fabric(later, 1000);
      release_all(later, edge_count + 2);
      wait_edges(60);
      release_all(early, edge_count + 2);
      drain(2000);
    end
  endtask

  // R2: a long burst, then a flag of an idle stream whose W beat comes late.
  task automatic corner_late_flag_data();
    for (int trial = 0; trial < 4; trial++) begin
      host_write burst;
      host_write flag;
      logic [47:0] address;
      address = random_address();
      address[11:0] = 12'd0;
      burst = bulk_write(int'(below(512)), address, 64);
      send(burst);
      flag = flag_write(int'(below(512)), trial, 1 + trial % 2);
      flag.address[4] = trial[0];
      flag.strobe[0] = '0;
      flag.strobe[0][16 * int'(flag.address[5:4]) +: 16] = 16'(random32()) | 16'h1;
      flag.w_delay = 60 + 20 * trial;
      send(flag);
      drain(2000);
    end
  endtask

  // Bursts of 65, 128 and 256 beats cross 4 KB boundaries and are split like any other, each
  // followed by a flag of its stream, which the model holds to the burst's B responses.
  task automatic corner_long_burst();
    int lengths [3] = '{65, 128, 256};
    foreach (lengths[i]) begin
      int stream;
      logic [47:0] address;
      stream = int'(below(512));
      address = random_address();
      address[47:46] = 2'd0;
      address[11:0] = 12'(64 * between(1, 63));
      send(bulk_write(stream, address, lengths[i]));
      send(flag_write(stream, int'(below(4)), 1 + i % 2));
      drain(3000);
    end
  endtask

  // A5 and rejected writes: none of them may close the stream's epoch.
  task automatic corner_flag_fit();
    int stream;
    host_write early;
    host_write later;
    host_write flag;
    host_write wide;
    host_write spanning;
    host_write reserved;
    host_write bad_burst [$];
    host_write final_flag;
    logic [31:0] value;

    stream = int'(below(512));
    early = bulk_write(stream, port_address(1), 2);
    early.hold_b = 1'b1;
    send(early);
    wait_on_fabric(early, 1000);

    // legal: AWSIZE 6 at 0x1008 with strobes 8 to 15
    wide = make_write(stream, 1, 48'h1008, 1, 6, BURST_INCR, 1'b0);
    wide.strobe[0] = lanes(8, 15);
    send(wide);

    // illegal: strobes over two 16-byte blocks
    spanning = make_write(stream, 2, port_address(2) | 48'h8, 1, 6, BURST_INCR, 1'b0);
    spanning.strobe[0] = lanes(8, 23);
    send(spanning);

    reserved = make_write(stream, 3, port_address(3), 2, 6, BURST_INCR, 1'b0);
    send(reserved);
    bad_burst.push_back(make_write(stream, 0, port_address(0), 4, 5, BURST_INCR, 1'b0));
    bad_burst.push_back(make_write(stream, 0, port_address(0), 2, 6, BURST_WRAP, 1'b0));
    bad_burst.push_back(make_write(stream, 0, port_address(0), 3, 6, BURST_FIXED, 1'b0));
    bad_burst.push_back(make_write(stream, 1, port_address(0), 2, 6, BURST_INCR, 1'b0));
    foreach (bad_burst[i])
      send(bad_burst[i]);

    // a later bulk write answered at once, then a flag that still needs the early write
    later = bulk_write(stream, port_address(2), 1);
    send(later);
    flag = flag_write(stream, 3, 1);
    send(flag);
    wait_until_sent(flag, 2000);
    wait_edges(80);
    if (wide.fabric[0].aw_edge >= 0 || flag.fabric[0].aw_edge >= 0)
      fail("a flag left while the early bulk write was unanswered");
    release_all(early, edge_count + 2);

    // the last logged event is the last bad write
    final_flag = make_write(stream, 0, port_address(0), 2, 4, BURST_INCR, 1'b0);
    send(final_flag);
    drain(2000);
    wait_edges(20);
    reg_expect(REG_LAST_ERROR, {20'h0, final_flag.id, 4'd9}, "LAST_ERROR after a bad burst");
  endtask

  // Queues writes behind a closed AW channel and opens it 8 cycles later. The idle unit then
  // takes one AW and one W beat a cycle, the first at the returned edge.
  function automatic longint queue_held(host_write writes [$]);
    host_aw_hold = 1'b1;
    foreach (writes[i])
      send(writes[i]);
    return edge_count + 10;
  endfunction

  task automatic open_host();
    wait_edges(8);
    host_aw_hold = 1'b0;
  endtask

  function automatic host_write held_bulk(int stream, int port);
    host_write w;
    w = bulk_write(stream, port_address(port), 1);
    w.hold_b = 1'b1;
    return w;
  endfunction

  // Model-check counterexample 1: a flag and an interrupt parked for one port, the port's
  // AWREADY low for 20 cycles from the completing B.
  task automatic corner_same_port_pair();
    for (int trial = 0; trial < 4; trial++) begin
      int stream;
      int port;
      host_write bulk;
      host_write flag;
      host_write interrupt;
      longint release_edge_number;
      stream = int'(below(512));
      port = trial;
      bulk = held_bulk(stream, (port + 1) % 4);
      send(bulk);
      flag = flag_write(stream, port, 1);
      interrupt = flag_write(stream, port, 2);
      send(flag);
      send(interrupt);
      wait_until_sent(interrupt, 1000);
      wait_on_fabric(bulk, 1000);
      wait_edges(20);
      release_edge_number = edge_count + 3;
      release_all(bulk, release_edge_number);
      wait_edges(2);
      aw_ready_hold[port] = 1'b1;
      wait_edges(20);
      aw_ready_hold[port] = 1'b0;
      drain(1000);
      if (interrupt.fabric[0].aw_edge <= flag.fabric[0].aw_edge)
        fail("same-port pair: the interrupt did not follow the flag");
    end
  endtask

  // Model-check counterexample 2: two bulk writes answered in one cycle, the flag sent from
  // 6 cycles before to 6 cycles after, then the stream's next flag.
  task automatic corner_close_next_to_last_b();
    for (int offset = -6; offset <= 6; offset++) begin
      int stream;
      host_write first;
      host_write second;
      host_write flag;
      host_write next_flag;
      host_write queued [$];
      longint flag_edge;
      stream = int'(below(512));
      first = held_bulk(stream, 0);
      second = held_bulk(stream, 2);
      send(first);
      send(second);
      wait_on_fabric(first, 1000);
      wait_on_fabric(second, 1000);
      flag = flag_write(stream, int'(below(4)), 1);
      queued.push_back(flag);
      flag_edge = queue_held(queued);
      release_all(first, flag_edge - offset);
      release_all(second, flag_edge - offset);
      open_host();
      wait_until_sent(flag, 1000);
      next_flag = flag_write(stream, int'(below(4)), 2);
      send(next_flag);
      drain(1000);
      note($sformatf("close next to the last B: flag W at edge %0d, both B at %0d, flag AWVALID %0d edges after the B",
                     flag.w_done_edge, first.fabric[0].b_done_edge, flag.fabric[0].first_valid_edge - first.fabric[0].b_done_edge));
      if (first.fabric[0].b_done_edge != second.fabric[0].b_done_edge)
        note("close next to the last B: the two B handshakes did not share a cycle");
    end
  endtask

  // Model-check counterexample 3: two closes back to back, the bulk B swept around them.
  task automatic corner_two_closes();
    for (int offset = -4; offset <= 6; offset++) begin
      int stream;
      host_write bulk;
      host_write queued [$];
      longint flag_edge;
      stream = int'(below(512));
      bulk = held_bulk(stream, int'(below(4)));
      send(bulk);
      wait_on_fabric(bulk, 1000);
      queued.push_back(flag_write(stream, int'(below(4)), 1));
      queued.push_back(flag_write(stream, int'(below(4)), 2));
      flag_edge = queue_held(queued);
      release_all(bulk, flag_edge + offset);
      open_host();
      drain(1000);
    end
  endtask

  // Model-check counterexample 4: a bulk AW with its W held back, then a flag AW of the stream.
  task automatic corner_aw_ahead_of_w();
    for (int trial = 0; trial < 4; trial++) begin
      int stream;
      host_write bulk;
      host_write flag;
      stream = int'(below(512));
      bulk = bulk_write(stream, port_address(int'(below(4))), 1 + trial);
      bulk.w_delay = 20 + 10 * trial;
      bulk.hold_b = (trial % 2 == 0);
      flag = flag_write(stream, int'(below(4)), 1);
      send(bulk);
      send(flag);
      if (bulk.hold_b) begin
        wait_on_fabric(bulk, 1000);
        wait_edges(40);
        if (flag.fabric[0].aw_edge >= 0)
          fail("a flag left before the bulk write whose W came after the flag's AW");
        release_all(bulk, edge_count + 2);
      end
      drain(1000);
    end
  endtask

  // Model-check counterexample 5: a flag, then a later bulk write of the stream answered at the
  // fabric's minimum latency, or not at all until the flag has left.
  task automatic corner_fast_b_after_flag();
    for (int trial = 0; trial < 6; trial++) begin
      int stream;
      host_write earlier;
      host_write flag;
      host_write later;
      stream = int'(below(512));
      earlier = bulk_write(stream, port_address(int'(below(4))), 1);
      send(earlier);
      flag = flag_write(stream, int'(below(4)), 1 + trial % 2);
      later = bulk_write(stream, port_address(int'(below(4))), 1);
      later.hold_b = (trial >= 3);
      send(flag);
      send(later);
      if (later.hold_b) begin
        wait_on_fabric(later, 1000);
        wait_edges(60);
        if (flag.fabric[0].aw_edge < 0)
          fail("a flag waited for a bulk write that arrived after it");
        release_all(later, edge_count + 2);
      end
      drain(1000);
    end
  endtask

  // Model-check counterexample 6: a flag held in its port's slot behind a waiting bulk AW while
  // the stream's interrupt reaches another port, whose own AW channel is busy as well. The
  // flag's port opens first and the interrupt's port 0 to 6 cycles later. The interrupt is
  // released by the flag's handshake while it already waits at its port, so from that edge
  // only the bulk AW on offer there may go ahead of it.
  task automatic corner_busy_predecessor();
    for (int trial = 0; trial < 28; trial++) begin
      int stream;
      int flag_port;
      int interrupt_port;
      int offset;
      int overtaking;
      host_write flag;
      host_write interrupt;
      stream = int'(below(512));
      interrupt_port = trial / 7;
      flag_port = other_port(interrupt_port);
      offset = trial % 7;

      // both ports closed, bulk writes of other streams waiting at each
      aw_ready_hold[flag_port] = 1'b1;
      aw_ready_hold[interrupt_port] = 1'b1;
      send(bulk_write((stream + 1) % 512, port_address(flag_port), 1));
      for (int i = 0; i < 4; i++)
        send(bulk_write((stream + 2 + i) % 512, port_address(interrupt_port), 1));
      flag = flag_write(stream, flag_port, 1);
      interrupt = flag_write(stream, interrupt_port, 2);
      send(flag);
      send(interrupt);
      wait_until_sent(interrupt, 1000);
      wait_edges(30);

      record_bulk_aw = 1'b1;
      aw_ready_hold[flag_port] = 1'b0;
      wait_edges(offset);
      aw_ready_hold[interrupt_port] = 1'b0;
      drain(1000);
      record_bulk_aw = 1'b0;

      overtaking = 0;
      foreach (bulk_aw_edges[interrupt_port][i])
        if (bulk_aw_edges[interrupt_port][i] >= flag.fabric[0].aw_edge && bulk_aw_edges[interrupt_port][i] < interrupt.fabric[0].aw_edge)
          overtaking++;
      bulk_aw_edges[interrupt_port].delete();
      if (interrupt.fabric[0].aw_edge <= flag.fabric[0].aw_edge)
        fail($sformatf("predecessor at a busy port: %s handshake at edge %0d, its flag at edge %0d",
                       interrupt.fabric[0].describe(), interrupt.fabric[0].aw_edge, flag.fabric[0].aw_edge));
      if (overtaking > 1)
        fail($sformatf("predecessor at a busy port, offset %0d: %0d bulk AW handshakes on port %0d between the flag's handshake and %s",
                       offset, overtaking, interrupt_port, interrupt.fabric[0].describe()));
    end
  endtask

  // A flag waits at a busy port behind a bulk AW on offer, and the interrupt that follows it
  // reaches a port with no AW waiting, open or closed until after the flag has left. Other bulk
  // AWs leave first on the flag's port or on a third port, which opens before the flag's. Lone
  // flags of other streams pass the ports beforehand, one of four on the port that opens
  // first, at a position that moves with the trial.
  task automatic corner_idle_successor();
    for (int trial = 0; trial < 16; trial++) begin
      int stream;
      int first_open;
      int flag_port;
      int interrupt_port;
      int position;
      int waited;
      host_write lone;
      host_write flag;
      host_write interrupt;
      stream = int'(below(512));
      first_open = (trial + trial / 4) % 4;
      position = trial / 4;
      interrupt_port = other_port(first_open);
      flag_port = first_open;
      if (trial % 2 == 1)
        while (flag_port == first_open || flag_port == interrupt_port)
          flag_port = int'(below(4));

      // lone flags, each gone before the next
      for (int i = 0; i < 4; i++) begin
        lone = flag_write((stream + 1 + i) % 512, i == position ? first_open : other_port(first_open), 1 + i % 2);
        send(lone);
        drain(1000);
      end

      // bulk AWs of other streams on offer at the closed ports
      aw_ready_hold[first_open] = 1'b1;
      aw_ready_hold[flag_port] = 1'b1;
      aw_ready_hold[interrupt_port] = (trial / 2) % 2 == 1;
      send(bulk_write((stream + 5) % 512, port_address(first_open), 1));
      if (flag_port != first_open)
        send(bulk_write((stream + 6) % 512, port_address(flag_port), 1));
      waited = 0;
      while (m_awvalid[first_open] !== 1'b1 || m_awvalid[flag_port] !== 1'b1) begin
        wait_edges(1);
        waited++;
        if (waited > 1000) begin
          fail($sformatf("idle successor, trial %0d: no bulk AW on offer at the closed ports", trial));
          finish_run();
        end
      end
      flag = flag_write(stream, flag_port, 1);
      interrupt = flag_write(stream, interrupt_port, 2);
      send(flag);
      send(interrupt);
      wait_until_sent(interrupt, 1000);
      wait_edges(30);

      aw_ready_hold[first_open] = 1'b0;
      wait_edges(3 + trial % 3);
      aw_ready_hold[flag_port] = 1'b0;
      wait_edges(6);
      aw_ready_hold[interrupt_port] = 1'b0;
      drain(1000);
    end
  endtask

  // Model-check case: an update behind closes. Four B responses of the stream in one cycle
  // while flags of four idle streams arrive around them, then a flag of the stream.
  task automatic corner_update_behind_closes();
    for (int offset = -3; offset <= 3; offset++) begin
      int stream;
      host_write bulk [4];
      host_write queued [$];
      host_write flag;
      longint flag_edge;
      longint stalls_before;
      stream = int'(below(512));
      foreach (bulk[p]) begin
        bulk[p] = held_bulk(stream, p);
        send(bulk[p]);
      end
      foreach (bulk[p])
        wait_on_fabric(bulk[p], 1000);
      for (int i = 0; i < 4; i++)
        queued.push_back(flag_write((stream + 1 + i) % 512, i, 1));
      flag = flag_write(stream, int'(below(4)), 2);
      queued.push_back(flag);
      flag_edge = queue_held(queued);
      foreach (bulk[p])
        release_all(bulk[p], flag_edge + 1 + offset);
      stall_stream = stream;
      stalls_before = stall_cycles;
      open_host();
      drain(1000);
      stall_stream = -1;
      if (stall_cycles != stalls_before)
        note($sformatf("update behind closes: %0d bready stall cycles at offset %0d", stall_cycles - stalls_before, offset));
    end
  endtask

  // Counts past the acknowledge width: one epoch of 1100 bulk writes, the first one held.
  task automatic corner_count_wrap();
    int stream;
    host_write first;
    host_write flag;
    stream = int'(below(512));
    first = held_bulk(stream, int'(below(4)));
    send(first);
    for (int i = 0; i < 1100; i++) begin
      send(bulk_write(stream, port_address(int'(below(4))), 1));
      while (aw_queue.size() > 8)
        wait_edges(1);
    end
    flag = flag_write(stream, int'(below(4)), 1);
    send(flag);
    wait_until_sent(flag, 3000);
    wait_on_fabric(first, 3000);
    wait_edges(100);
    if (flag.fabric[0].aw_edge >= 0)
      fail("flag after 1101 bulk writes left with the first one unanswered");
    release_all(first, edge_count + 2);
    drain(2000);
  endtask

  // Epoch numbers past 8 bits: 300 bulk writes of one stream, each followed by a flag.
  task automatic corner_epoch_wrap();
    int stream;
    stream = int'(below(512));
    for (int i = 0; i < 300; i++) begin
      send(bulk_write(stream, port_address(int'(below(4))), 1));
      send(flag_write(stream, int'(below(4)), 1 + i % 2));
      while (aw_queue.size() > 8)
        wait_edges(1);
    end
    drain(2000);
  endtask

  // RELEASE UNDER CONTENTION
  // A ready flag is dispatched after at most 63 other flags of its own port, and its port's
  // turn comes at least every fourth release. So every flag of its port that reaches the port
  // between the edge at which the flag is ready and its own AWVALID counts against the 63,
  // except one selected just before, and at most three flags of other ports come per turn,
  // plus one a port selected just before. A port whose AWREADY is rationed is exempt from the
  // second rule, because its flags also wait for the port to accept them.
  // A flag completed by a B is ready 10 edges after that B. A flag that closes an empty epoch
  // may sit in the two-beat W input buffer and the classifier while the flag store is full, so
  // it is taken as ready 10 edges after the W handshake of the third host write behind it.
  // The last three of a list have none and are not checked.
  function automatic longint ready_edge(host_write flags [$], int i);
    fabric_write f;
    f = flags[i].fabric[0];
    if (f.complete_by_b)
      return (f.complete_edge > flags[i].w_done_edge ? f.complete_edge : flags[i].w_done_edge) + 10;
    if (i + 3 >= flags.size())
      return -1;
    return (flags[i + 3].w_done_edge > flags[i].w_done_edge ? flags[i + 3].w_done_edge : flags[i].w_done_edge) + 10;
  endfunction

  function automatic void check_release_waits(host_write flags [$], int rationed_port, string what);
    int worst_port;
    int worst_all;
    int worst_edges;
    worst_port = 0;
    worst_all = 0;
    worst_edges = 0;
    foreach (flags[i]) begin
      fabric_write f;
      longint ready;
      int same_port;
      int all_ports;
      f = flags[i].fabric[0];
      ready = ready_edge(flags, i);
      if (ready < 0)
        continue;
      same_port = 0;
      all_ports = 0;
      foreach (flags[j]) begin
        fabric_write g;
        g = flags[j].fabric[0];
        if (j != i && g.first_valid_edge >= ready && g.first_valid_edge < f.first_valid_edge) begin
          all_ports++;
          if (g.port == f.port)
            same_port++;
        end
      end
      if (same_port > 64)
        fail($sformatf("%s: %s, %0d flags of its port reached the port ahead of it while it was ready, allowed 64",
                       what, f.describe(), same_port));
      if (f.port != rationed_port && all_ports - same_port > 3 * (same_port + 1) + 3)
        fail($sformatf("%s: %s, %0d flags of other ports reached their ports while it was ready and %0d of its own, allowed %0d",
                       what, f.describe(), all_ports - same_port, same_port, 3 * (same_port + 1) + 3));
      if (same_port > worst_port)
        worst_port = same_port;
      if (all_ports > worst_all)
        worst_all = all_ports;
      if (f.first_valid_edge - ready > worst_edges)
        worst_edges = int'(f.first_valid_edge - ready);
    end
    note($sformatf("%s: %0d flags, longest wait %0d edges from ready, passed by %0d flags of its port and %0d in all",
                   what, flags.size(), worst_edges, worst_port, worst_all));
  endfunction

  // Flag storm: flag-class writes of other streams offered in every cycle while stream S has
  // B responses on all four ports in every cycle, then S's flag. The storm's own B responses
  // are held back so that only S's B responses reach the ports in that time. With the storm
  // parked behind held bulk writes, only S's flag is released, and its B update can be held
  // back by closes alone, by at most 4 cycles, so its AWVALID comes by edge 8 + 4.
  task automatic corner_flag_storm(bit storm_parked);
    int stream;
    int storm_size;
    host_write bulk [$];
    host_write storm [$];
    host_write storm_bulk [$];
    host_write flag;
    host_write released [$];
    longint flag_edge;
    longint stalls_before;
    longint started;
    int latency;
    int closes_near;

    stream = int'(below(512));
    storm_size = storm_parked ? 60 : 200;
    for (int i = 0; i < storm_size; i++) begin
      host_write f;
      f = flag_write((stream + 1 + i) % 512, int'(below(4)), chance(50) ? 1 : 2);
      f.hold_b = !storm_parked;
      storm.push_back(f);
      if (storm_parked) begin
        storm_bulk.push_back(held_bulk((stream + 1 + i) % 512, int'(below(4))));
        send(storm_bulk[i]);
      end
    end
    for (int r = 0; r < 16; r++)
      for (int p = 0; p < 4; p++) begin
        bulk.push_back(held_bulk(stream, p));
        send(bulk[$]);
      end
    flag = flag_write(stream, int'(below(4)), chance(50) ? 1 : 2);
    send(flag);
    foreach (storm_bulk[i])
      wait_on_fabric(storm_bulk[i], 3000);
    foreach (bulk[i])
      wait_on_fabric(bulk[i], 3000);
    wait_until_sent(flag, 1000);
    wait_edges(30);

    // S answered four a cycle from 8 cycles into the storm
    flag_edge = queue_held(storm);
    foreach (bulk[i])
      release_all(bulk[i], flag_edge + 8 + i / 4);
    stall_stream = stream;
    stalls_before = stall_cycles;
    open_host();
    started = edge_count;
    while (flag.fabric[0].aw_edge < 0 || bulk[$].fabric[0].b_done_edge < 0) begin
      wait_edges(1);
      if (edge_count - started > 3000) begin
        fail($sformatf("flag storm: %s never released", flag.fabric[0].describe()));
        finish_run();
      end
    end
    stall_stream = -1;
    if (stall_cycles != stalls_before)
      fail($sformatf("flag storm: bready low for %0d cycles against the B responses of one stream", stall_cycles - stalls_before));
    while (!storm[$].w_done)
      wait_edges(1);
    note($sformatf("flag storm: %0d flag-class writes taken in %0d cycles", storm_size, storm[$].w_done_edge - storm[0].w_done_edge + 1));

    latency = int'(flag.fabric[0].first_valid_edge - flag.fabric[0].complete_edge);
    closes_near = 0;
    foreach (storm[i])
      if (storm[i].w_done && storm[i].w_done_edge >= flag.fabric[0].complete_edge - 4 && storm[i].w_done_edge <= flag.fabric[0].complete_edge + 2)
        closes_near++;
    note($sformatf("flag storm (%s): S's flag AWVALID at edge %0d after its completing B, %0d storm closes near its update",
                   storm_parked ? "parked" : "released", latency, closes_near));
    if (storm_parked && latency > 12)
      fail($sformatf("flag storm: %s AWVALID at edge %0d behind closes alone, allowed 12", flag.fabric[0].describe(), latency));

    foreach (storm_bulk[i])
      release_all(storm_bulk[i], edge_count + 2 + i / 4);
    foreach (storm[i]) begin
      storm[i].hold_b = 1'b0;
      release_all(storm[i], edge_count + 2);
    end
    drain(3000);
    if (!storm_parked) begin
      released = storm;
      released.push_front(flag);
      check_release_waits(released, -1, "flag storm");
    end
  endtask

  // Release starvation: the flag store full of ready flags of distinct streams, most of them
  // for port P, while new port-P flags keep arriving. Once the store is full the ports open,
  // and after the first trial port P takes an AW only in some cycles.
  bit throttle_on;

  function automatic int idle_stream(ref int next, ref host_write last [int]);
    int stream;
    stream = next % 512;
    while (last.exists(stream) && last[stream].fabric.size() != 0 && last[stream].fabric[0].aw_edge < 0) begin
      next++;
      stream = next % 512;
    end
    next++;
    return stream;
  endfunction

  task automatic corner_release_starvation();
    for (int trial = 0; trial < 4; trial++) begin
      int port;
      int next;
      host_write last [int];
      host_write flags [$];
      longint started;
      bit all_left;
      port = int'(below(4));
      next = int'(below(512));

      // fill the flag store behind closed ports
      aw_ready_hold = 4'hF;
      for (int i = 0; i < 80; i++) begin
        host_write f;
        f = flag_write(idle_stream(next, last), chance(60) ? port : int'(below(4)), chance(50) ? 1 : 2);
        last[int'(f.stream)] = f;
        flags.push_back(f);
        send(f);
      end
      started = edge_count;
      while (edge_count - last_progress_edge < 100 && edge_count - started < 2000)
        wait_edges(1);

      // open the ports, ration port P and keep port-P flags coming
      throttle_on = 1'b1;
      fork
        while (throttle_on) begin
          case (trial)
            0:       aw_ready_hold[port] = 1'b0;
            3:       aw_ready_hold[port] = !chance(30);
            default: aw_ready_hold[port] = (edge_count % (trial + 1)) != 0;
          endcase
          wait_edges(1);
        end
      join_none
      for (int p = 0; p < 4; p++)
        if (p != port)
          aw_ready_hold[p] = 1'b0;
      for (int i = 0; i < 240; i++) begin
        host_write f;
        f = flag_write(idle_stream(next, last), chance(75) ? port : int'(below(4)), chance(50) ? 1 : 2);
        last[int'(f.stream)] = f;
        flags.push_back(f);
        send(f);
        while (aw_queue.size() > 2)
          wait_edges(1);
      end
      started = edge_count;
      all_left = 1'b0;
      while (!all_left) begin
        wait_edges(1);
        all_left = 1'b1;
        foreach (flags[i])
          if (flags[i].fabric.size() == 0 || flags[i].fabric[0].aw_edge < 0)
            all_left = 1'b0;
        if (edge_count - started > 5000) begin
          fail($sformatf("release starvation: a flag for port %0d still parked 5000 cycles after the last arrived", port));
          dump_pending();
          finish_run();
        end
      end
      throttle_on = 1'b0;
      wait_edges(2);
      aw_ready_hold = '0;
      drain(2000);
      check_release_waits(flags, trial == 0 ? -1 : port, $sformatf("release starvation, port %0d, trial %0d", port, trial));
    end
  endtask

  // FULL FLAG STORE
  // Flags of distinct streams, each parked behind one held bulk write on port 2. The bulk writes
  // go first and the flags follow in a burst.
  task automatic park_behind(int first_stream, int count, ref host_write bulk [$], ref host_write flags [$]);
    for (int i = 0; i < count; i++) begin
      bulk.push_back(held_bulk((first_stream + i) % 512, 2));
      send(bulk[$]);
    end
    foreach (bulk[i])
      wait_on_fabric(bulk[i], 2000);
    for (int i = 0; i < count; i++) begin
      flags.push_back(flag_write((first_stream + i) % 512, int'(below(4)), chance(50) ? 1 : 2));
      send(flags[$]);
    end
  endtask

  // Flags wait for each other to leave until the limit, then any still parked fail.
  task automatic expect_left(host_write flags [$], int limit);
    longint started;
    bit all_left;
    started = edge_count;
    all_left = 1'b0;
    while (!all_left && edge_count - started < limit) begin
      wait_edges(1);
      all_left = 1'b1;
      foreach (flags[i])
        if (flags[i].fabric.size() == 0 || flags[i].fabric[0].aw_edge < 0)
          all_left = 1'b0;
    end
    foreach (flags[i])
      if (flags[i].fabric.size() == 0 || flags[i].fabric[0].aw_edge < 0)
        fail($sformatf("full store: %s still parked %0d cycles after the answers to its bulk writes began", flags[i].describe(), limit));
  endtask

  // The store fills from empty with four single flags and then pairs of streams with two flags
  // each, A and B, arriving A, A, B, B. Every A leaves while its B still waits for its own bulk
  // write, and more flags than the store then holds arrive. Every B must leave once its count
  // completes, without waiting for any flag that parked after its A left. Every bulk write is
  // answered alone on port 2, so each flag also takes its completing update alone.
  task automatic corner_full_store();
    int base;
    host_write first_bulk [$];
    host_write second_bulk [$];
    host_write flag_a [$];
    host_write flag_b [$];
    host_write bulk [$];
    host_write flags [$];
    logic [31:0] value;

    base = int'(below(512));
    park_behind(base, 4, bulk, flags);
    for (int pair = 0; pair < 9; pair++) begin
      for (int k = 0; k < 2; k++) begin
        first_bulk.push_back(held_bulk((base + 4 + 2 * pair + k) % 512, 2));
        send(first_bulk[$]);
      end
      for (int k = 0; k < 2; k++) begin
        flag_a.push_back(flag_write((base + 4 + 2 * pair + k) % 512, int'(below(4)), 1));
        send(flag_a[$]);
      end
      for (int k = 0; k < 2; k++) begin
        second_bulk.push_back(held_bulk((base + 4 + 2 * pair + k) % 512, 2));
        send(second_bulk[$]);
      end
      for (int k = 0; k < 2; k++) begin
        flag_b.push_back(flag_write((base + 4 + 2 * pair + k) % 512, int'(below(4)), 2));
        send(flag_b[$]);
      end
    end
    foreach (flag_b[i])
      wait_until_sent(flag_b[i], 2000);
    foreach (second_bulk[i])
      wait_on_fabric(second_bulk[i], 1000);
    wait_edges(20);

    // every A leaves, every B stays
    foreach (first_bulk[i])
      release_all(first_bulk[i], edge_count + 2 + 2 * i);
    expect_left(flag_a, 2 * first_bulk.size() + 200);
    wait_edges(10);

    // more flags than the store holds
    park_behind((base + 22) % 512, 32, bulk, flags);
    while (edge_count - last_progress_edge < 100)
      wait_edges(1);
    reg_read(REG_OCCUPANCY, value);
    note($sformatf("full store: %0d flag entries in use", value[14:8]));

    foreach (second_bulk[i])
      release_all(second_bulk[i], edge_count + 2 + 2 * i);
    expect_left(flag_b, 2 * second_bulk.size() + 200);
    foreach (bulk[i])
      release_all(bulk[i], edge_count + 2 + 2 * i);
    expect_left(flags, 2 * bulk.size() + 200);
    drain(2000);
  endtask

  task automatic run_corners();
    power_up();
    b_latency_min = 1;
    b_latency_max = 3;
    corner_close_race();
    corner_close_backlog();
    corner_late_flag_data();
    corner_long_burst();
    corner_flag_fit();
    corner_same_port_pair();
    corner_close_next_to_last_b();
    corner_two_closes();
    corner_aw_ahead_of_w();
    corner_fast_b_after_flag();
    corner_busy_predecessor();
    corner_idle_successor();
    corner_update_behind_closes();
    corner_count_wrap();
    corner_epoch_wrap();
    corner_flag_storm(1'b1);
    corner_flag_storm(1'b0);
    corner_release_starvation();
    corner_full_store();
    finish_test();
  endtask

  // REGISTERS
  // Sends a fake B on a port once no AW can take the tag.
  task automatic inject_unexpected_b(int port, int tag);
    while (busy[port][tag] != null)
      wait_edges(1);
    wait_edges(1);
    forced_fake_tag[port] = tag;
    while (forced_fake_tag[port] >= 0)
      wait_edges(1);
  endtask

  task automatic run_registers();
    logic [31:0] value;
    host_write held [$];
    host_write burst;
    host_write w;
    real cleared_at;

    power_up();

    // reset values and unused words
    reg_expect(REG_CTRL, 32'h1, "CTRL");
    reg_expect(REG_STATUS, 32'h3, "STATUS");
    for (int a = 3; a < 64; a++)
      reg_expect(6'(a), 32'h0, $sformatf("word 0x%02h", a));
    for (int a = 0; a < 64; a++)
      if (a != 1 && a != 3)
        reg_write(6'(a), random32());
    reg_expect(REG_ID, ID_VALUE, "ID after a write");
    reg_expect(REG_STATUS, 32'h3, "STATUS after a write");
    for (int a = 4; a < 64; a++)
      reg_expect(6'(a), 32'h0, $sformatf("word 0x%02h after a write", a));
    reg_write(REG_CTRL, 32'hFFFF_FFFE);
    reg_expect(REG_CTRL, 32'h0, "CTRL after writing 0xFFFFFFFE");
    reg_write(REG_CTRL, 32'hFFFF_FFFF);
    reg_expect(REG_CTRL, 32'h1, "CTRL after writing all ones");

    // counters, OUTSTANDING and OCCUPANCY with answers held
    for (int i = 0; i < 12; i++) begin
      w = bulk_write(20, port_address(i % 4), 1 + i % 4);
      w.hold_b = 1'b1;
      held.push_back(w);
      send(w);
    end
    send(flag_write(20, 0, 1));
    send(flag_write(20, 1, 2));
    foreach (held[i])
      wait_on_fabric(held[i], 2000);
    wait_edges(40);
    begin
      int tags [4];
      foreach (tags[p])
        tags[p] = answer_list[p].size();
      reg_expect(REG_OUTSTANDING, {8'(tags[3]), 8'(tags[2]), 8'(tags[1]), 8'(tags[0])}, "OUTSTANDING with answers held");
    end
    reg_expect(REG_OCCUPANCY, {17'h0, 7'd2, 8'h0}, "OCCUPANCY with two parked flags");
    reg_expect(REG_STATUS, 32'h1, "STATUS while busy");
    reg_expect(REG_BEATS_IN, 32'(count_beats_in), "BEATS_IN");
    reg_expect(REG_BEATS_OUT, 32'(count_beats_out), "BEATS_OUT");
    reg_expect(REG_FLAGS_RELEASED, 32'h0, "FLAGS_RELEASED while parked");
    foreach (held[i])
      release_all(held[i], edge_count + 2 + i);
    drain(2000);
    check_final_registers();

    // ERROR, LAST_ERROR and ERROR_COUNTS, one event at a time
    for (int p = 0; p < 4; p++) begin
      int tag;
      tag = int'(below(128));
      inject_unexpected_b(p, tag);
      wait_edges(20);
      reg_expect(REG_LAST_ERROR, {20'h0, 1'b0, 7'(tag), 4'(p)}, $sformatf("LAST_ERROR after an unexpected B on port %0d", p));
    end
    for (int p = 0; p < 4; p++) begin
      w = bulk_write(21, port_address(p), 1);
      w.hold_b = 1'b1;
      send(w);
      wait_on_fabric(w, 1000);
      w.fabric[0].b_response = 2'd2;
      release_all(w, edge_count + 2);
      drain(1000);
      wait_edges(20);
      reg_expect(REG_LAST_ERROR, {20'h0, 1'b0, 7'(w.fabric[0].tag), 4'(4 + p)}, $sformatf("LAST_ERROR after an error response on port %0d", p));
    end
    w = make_write(22, 1, port_address(0), 1, 6, BURST_INCR, 1'b0);
    send(w);
    drain(1000);
    wait_edges(20);
    reg_expect(REG_LAST_ERROR, {20'h0, w.id, 4'd8}, "LAST_ERROR after a rejected flag");
    w = make_write(22, 3, port_address(0), 1, 6, BURST_INCR, 1'b0);
    send(w);
    drain(1000);
    wait_edges(20);
    reg_expect(REG_LAST_ERROR, {20'h0, w.id, 4'd9}, "LAST_ERROR after a reserved write");
    reg_expect(REG_ERROR, 32'h3FF, "ERROR with every event");
    reg_expect(REG_ERROR_COUNTS, {saturate(count_unexpected_b), saturate(count_fabric_errors)}, "ERROR_COUNTS");
    reg_write(REG_ERROR, 32'h0);
    reg_expect(REG_ERROR, 32'h3FF, "ERROR after writing 0");
    reg_write(REG_ERROR, 32'h00F);
    reg_expect(REG_ERROR, 32'h3F0, "ERROR after clearing bits 3:0");
    reg_write(REG_ERROR, 32'hFFFF_FFFF);
    reg_expect(REG_ERROR, 32'h0, "ERROR after clearing all");
    error_expected = '0;

    // write 1 to clear while a new event lands, swept over the crossing
    for (int offset = 0; offset < 40; offset++) begin
      longint event_edge;
      real request_time;
      real event_time;
      inject_unexpected_b(0, int'(below(128)));
      wait_edges(10);
      fork
        reg_write(REG_ERROR, 32'h1);
        begin
          while (reg_phase != 1)
            @(negedge clk);
          request_time = reg_phase_start;
          wait_edges(offset);
          forced_fake_tag[0] = int'(below(128));
          while (forced_fake_tag[0] >= 0)
            @(negedge clk);
          event_time = last_fake_time;
        end
      join
      wait_edges(4);
      reg_read(REG_ERROR, value);
      if (event_time > reg_ack_time && value[0] !== 1'b1)
        fail($sformatf("unexpected B after the clear's reg_ack was lost (offset %0d)", offset));
      if (event_time + 3.0 * clk_period < request_time && value[0] !== 1'b0)
        fail($sformatf("ERROR bit 0 not cleared (offset %0d)", offset));
      reg_write(REG_ERROR, 32'h1);
      reg_expect(REG_ERROR, 32'h0, "ERROR after clearing bit 0");
    end
    error_expected = '0;

    // CTRL.ingress_enable: a burst half taken, then no new AW
    burst = bulk_write(23, port_address(0), 16);
    burst.w_delay = 300;
    send(burst);
    while (!burst.aw_done)
      wait_edges(1);
    for (int i = 0; i < 6; i++)
      send(bulk_write(23, port_address(i % 4), 1));
    reg_write(REG_CTRL, 32'h0);
    cleared_at = reg_ack_time;
    wait_edges(400);
    if (last_host_aw_time > cleared_at)
      fail("an AW was accepted after CTRL.ingress_enable was cleared");
    if (!burst.b_done)
      fail("the half-taken burst did not finish after CTRL.ingress_enable was cleared");
    reg_write(REG_CTRL, 32'h1);
    drain(2000);
    check_final_registers();
    finish_run();
  endtask

  // CORE RESET ALONE
  task automatic background_traffic(int count, int streams);
    for (int n = 0; n < count; n++) begin
      if (aw_queue.size() < 4)
        send(random_write(int'(below(streams))));
      wait_edges(1);
    end
  endtask

  bit read_finished;

  task automatic run_reset_core();
    power_up();
    b_latency_min = 5;
    b_latency_max = 120;
    for (int round = 0; round < 3; round++) begin
      int stream;
      host_write old;
      host_write first;
      host_write flag;
      logic [31:0] value;
      logic [31:0] during;
      bit aborted;
      stream = 7 + round;

      // the stream has a write outstanding when the reset comes
      old = bulk_write(stream, port_address(round), 2);
      old.hold_b = 1'b1;
      send(old);
      background_traffic(300 + int'(below(300)), 16);
      inject_unexpected_b(3, 5);
      for (int i = 0; i < 8; i++)
        send(random_write(int'(below(16))));
      wait_edges(between(0, 12));

      // reset in mid-traffic, a register read waiting through it
      read_finished = 1'b0;
      fork
        core_reset_pulse(32);
        begin
          wait_edges(3);
          reg_access(1'b0, REG_ERROR, 32'h0, during, aborted);
          read_finished = 1'b1;
        end
      join_none
      wait_edges(2);
      while (!rst_n)
        wait_edges(1);

      // offered in the first cycle after the release
      first = bulk_write(stream, port_address(int'(below(4))), 1);
      flag = flag_write(stream, int'(below(4)), 1);
      send(first);
      send(flag);
      wait_init(300);
      wait_edges(1);
      if (first.aw_edge != init_edge)
        fail($sformatf("first AW after the reset taken at edge %0d, ready rose at edge %0d", first.aw_edge, init_edge));
      while (!read_finished)
        wait_edges(1);
      if (during !== 32'h0)
        fail($sformatf("ERROR read across the core reset gave 0x%08h, expected the reset value 0", during));
      drain(2000);
      reg_expect(REG_CTRL, 32'h1, "CTRL after the core reset");
      check_final_registers();
    end
    finish_test();
  endtask

  // REGISTER-PORT RESET ALONE
  bit traffic_on;

  task automatic run_reset_reg();
    logic [31:0] value;
    logic [31:0] error_before;
    power_up();
    b_latency_min = 5;
    b_latency_max = 60;
    inject_unexpected_b(1, 9);
    wait_edges(20);
    reg_read(REG_ERROR, error_before);
    traffic_on = 1'b1;
    fork
      while (traffic_on) begin
        if (aw_queue.size() < 4)
          send(legal_write(int'(below(8))));
        wait_edges(1);
      end
    join_none
    for (int position = 0; position < 16; position++) begin
      logic [31:0] result;
      bit aborted;
      bit write;
      logic [5:0] address;
      write = position % 3 == 1;
      address = write ? (position % 2 == 0 ? REG_CTRL : 6'h2F) : REG_ID;
      fork
        reg_access(write, address, 32'h1, result, aborted);
        begin
          @(negedge reg_clk);
          while (reg_phase == 0)
            @(negedge reg_clk);
          repeat (position)
            @(posedge reg_clk);
          reg_reset_pulse(8);
        end
      join
      // a transfer at once after the release
      reg_expect(REG_ID, ID_VALUE, $sformatf("ID at once after a register-port reset at position %0d", position));
      reg_expect(REG_ERROR, error_before, "ERROR kept through a register-port reset");
      reg_expect(REG_CTRL, 32'h1, "CTRL kept through a register-port reset");
    end
    traffic_on = 1'b0;
    finish_test();
  endtask

  // BOTH RESETS
  task automatic run_reset_both();
    power_up();
    b_latency_min = 5;
    b_latency_max = 100;
    for (int round = 0; round < 4; round++) begin
      int core_first;
      logic [31:0] result;
      bit aborted;
      host_write first;
      background_traffic(200 + int'(below(400)), 32);
      inject_unexpected_b(round, 3);
      for (int i = 0; i < 6; i++)
        send(random_write(int'(below(32))));
      wait_edges(between(0, 8));
      fork
        reg_access(1'b0, REG_BEATS_IN, 32'h0, result, aborted);
        begin
          case (round)
            0: fork
                 core_reset_pulse(32);
                 reg_reset_pulse(8);
               join
            1: fork
                 core_reset_pulse(32);
                 begin
                   #(clk_period * 10.3);
                   reg_reset_pulse(8);
                 end
               join
            2: fork
                 begin
                   #(reg_period * 3.7);
                   core_reset_pulse(32);
                 end
                 reg_reset_pulse(8);
               join
            default: fork
                 core_reset_pulse(32 + int'(below(20)));
                 reg_reset_pulse(8 + int'(below(4)));
               join
          endcase
        end
      join
      reg_expect(REG_ID, ID_VALUE, "ID at once after both resets");
      first = bulk_write(int'(below(32)), port_address(int'(below(4))), 2);
      send(first);
      send(flag_write(first.stream, int'(below(4)), 2));
      wait_init(300);
      drain(2000);
      reg_expect(REG_CTRL, 32'h1, "CTRL after both resets");
      check_final_registers();
    end
    finish_test();
  endtask

  // HOST B RESPONSES AND STATUS.IDLE
  // Offers bready for exactly one cycle once a B is on offer, so that one handshake
  // completes, after checking the B against the write it answers.
  task automatic take_host_b(host_write w, logic [1:0] response);
    int waited;
    longint taken_before;
    wait_edges(1);
    waited = 0;
    while (s_axi_bvalid !== 1'b1) begin
      wait_edges(1);
      waited++;
      if (waited > 200) begin
        fail($sformatf("no host B on offer for %s", w.describe()));
        finish_run();
      end
    end
    if (s_axi_bid !== w.id || s_axi_bresp !== response)
      fail($sformatf("host B on offer id 0x%02h resp %0d, expected id 0x%02h resp %0d", s_axi_bid, s_axi_bresp, w.id, response));
    if (w.response !== response)
      fail($sformatf("the model answers %s with %0d, the test expects %0d", w.describe(), w.response, response));
    taken_before = count_host_b;
    host_bready_percent = 100;
    wait_edges(1);
    host_bready_percent = 0;
    wait_edges(2);
    if (!w.b_done || count_host_b != taken_before + 1)
      fail($sformatf("one cycle of bready took %0d host B responses, expected one for %s", count_host_b - taken_before, w.describe()));
  endtask

  task automatic run_idle_b();
    int stream;
    host_write held;
    host_write writes [$];
    logic [1:0] responses [$];
    int waited;
    bit answered;

    power_up();
    host_bready_percent = 0;
    stream = int'(below(512));

    // bulk on ports 0 and 2, a flag and an interrupt parked behind them, a reserved write
    held = bulk_write(stream, port_address(0), 2);
    held.hold_b = 1'b1;
    writes.push_back(held);
    writes.push_back(bulk_write(stream, port_address(2), 1));
    writes.push_back(flag_write(stream, 1, 1));
    writes.push_back(flag_write(stream, 3, 2));
    writes.push_back(make_write((stream + 1) % 512, 3, port_address(0), 1, 6, BURST_INCR, 1'b0));
    responses = {2'd0, 2'd0, 2'd0, 2'd0, 2'd2};
    foreach (writes[i]) begin
      writes[i].id = 8'(8'h31 + 8'(17 * i));
      send(writes[i]);
    end

    // B responses held with a tag outstanding and two flags parked
    foreach (writes[i]) begin
      waited = 0;
      while (!(writes[i].aw_done && writes[i].w_done)) begin
        wait_edges(1);
        waited++;
        if (waited > 1000) begin
          fail($sformatf("%s not accepted while host B responses are held", writes[i].describe()));
          finish_run();
        end
      end
    end
    wait_on_fabric(held, 1000);
    while (writes[1].fabric[0].b_done_edge < 0)
      wait_edges(1);
    wait_edges(40);
    if (s_axi_bvalid !== 1'b1)
      fail("no host B on offer with bready held low");
    reg_expect(REG_STATUS, 32'h1, "STATUS with a tag outstanding and host B responses held");
    reg_expect(REG_OCCUPANCY, {17'h0, 7'd2, 8'h0}, "OCCUPANCY with two parked flags");

    // every fabric write answered, only host B responses left
    release_all(held, edge_count + 2);
    waited = 0;
    answered = 1'b0;
    while (!answered) begin
      wait_edges(1);
      waited++;
      answered = 1'b1;
      foreach (writes[i])
        foreach (writes[i].fabric[j])
          if (writes[i].fabric[j].b_done_edge < 0)
            answered = 1'b0;
      if (waited > 1000) begin
        fail("fabric writes not answered within 1000 cycles");
        dump_pending();
        finish_run();
      end
    end
    wait_edges(40);
    if (expected_left != 0 || outstanding_writes != 0 || count_host_b != 0 || b_queue.size() != writes.size())
      fail($sformatf("fabric not drained or host B taken early: %0d fabric writes unseen, %0d outstanding, %0d host B taken",
                     expected_left, outstanding_writes, count_host_b));
    reg_expect(REG_STATUS, 32'h1, "STATUS with five host B responses held");
    reg_expect(REG_OUTSTANDING, 32'h0, "OUTSTANDING with only host B responses held");
    reg_expect(REG_OCCUPANCY, 32'h0, "OCCUPANCY with only host B responses held");
    reg_expect(REG_STATUS, 32'h1, "STATUS again with five host B responses held");

    // one B at a time
    foreach (writes[i]) begin
      take_host_b(writes[i], responses[i]);
      if (i + 1 < writes.size()) begin
        wait_edges(4);
        reg_expect(REG_STATUS, 32'h1, $sformatf("STATUS with %0d of %0d host B responses still held", writes.size() - i - 1, writes.size()));
      end
    end

    // STATUS.idle needs two cycles after the last B handshake; the test waits the 40
    // cycles that the final register check also allows.
    wait_edges(40);
    if (s_axi_bvalid !== 1'b0)
      fail("host B on offer after every write was answered");
    reg_expect(REG_STATUS, 32'h3, "STATUS after the last host B");
    idle_b_sweep();
    host_bready_percent = 100;
    finish_test();
  endtask

  // SWEEP OVER THE CROSSING
  // A lone rejected single-beat write queues its B a cycle before s_axi_bvalid rises, and a
  // STATUS read samples one fixed core phase of the 5:1 crossing. The W beat is held until the
  // read has raised reg_req and then handed over one edge later each trial, so the sampled
  // cycle moves from the B on offer back through the queued B to the W beat still waiting.
  task automatic idle_b_sweep();
    for (int trial = 0; trial < 12; trial++) begin
      host_write w;
      logic [31:0] value;
      longint request_edge;
      longint offer_edge;
      int waited;
      w = make_write(int'(below(512)), 3, port_address(int'(below(4))), 1, 6, BURST_INCR, 1'b0);
      w.w_delay = 1000000;
      send(w);
      waited = 0;
      while (!w.aw_done) begin
        wait_edges(1);
        waited++;
        if (waited > 200) begin
          fail($sformatf("sweep trial %0d: %s not accepted", trial, w.describe()));
          finish_run();
        end
      end
      wait_edges(10);

      offer_edge = -1;
      fork
        reg_read(REG_STATUS, value);
        begin
          while (reg_phase != 1)
            @(negedge clk);
          request_edge = edge_count + 1;
          w.w_delay = int'(edge_count - w.aw_edge) + trial + 1;
          while (s_axi_bvalid !== 1'b1 && edge_count - w.aw_edge < 400)
            wait_edges(1);
          offer_edge = edge_count + 1;
        end
      join
      if (value !== 32'h1)
        fail($sformatf("STATUS read 0x%08h with a rejected write's host B held, expected 0x00000001 (sweep trial %0d, W handshake at edge %0d)",
                       value, trial, w.w_done_edge));
      if (!w.w_done || s_axi_bvalid !== 1'b1) begin
        fail($sformatf("sweep trial %0d: no host B on offer for %s", trial, w.describe()));
        finish_run();
      end
      note($sformatf("sweep trial %0d: reg_req high from edge %0d, W handshake at edge %0d, s_axi_bvalid high from edge %0d",
                     trial, request_edge, w.w_done_edge, offer_edge));

      // the B stays on offer until it is taken
      take_host_b(w, 2'd2);
      wait_edges(40);
      reg_expect(REG_STATUS, 32'h3, $sformatf("STATUS after the host B of sweep trial %0d", trial));
    end
  endtask

  // RUN SELECTION
  initial begin
    #(0.01);
    case (test_name)
      "workload":     begin watchdog_edges = 40000;  run_workload();     end
      "flag_heavy":   begin watchdog_edges = 45000;  run_flag_heavy();   end
      "flag_latency": begin watchdog_edges = 30000;  run_flag_latency(); end
      "same_stream":  begin watchdog_edges = 20000;  run_same_stream();  end
      "ordering":     begin watchdog_edges = 60000;  run_ordering();     end
      "corners":      begin watchdog_edges = 60000;  run_corners();      end
      "registers":    begin watchdog_edges = 80000;  run_registers();    end
      "reset_core":   begin watchdog_edges = 40000;  run_reset_core();   end
      "reset_reg":    begin watchdog_edges = 60000;  run_reset_reg();    end
      "reset_both":   begin watchdog_edges = 40000;  run_reset_both();   end
      "idle_b":       begin watchdog_edges = 10000;  run_idle_b();       end
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
  end
