// Unit testbench of the register port, its clock crossing and the core registers.
module wou_regs_tb;

  localparam real CORE_PERIOD = 1.0;
  localparam real REG_PERIOD = 5.0;
  localparam int CORE_RESET_CYCLES = 32;
  localparam int REG_RESET_CYCLES = 8;
  localparam int ACK_TIMEOUT = 100;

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

  // ID and writable CTRL bits of the RTL under test, release 1.5's unless given
  logic [31:0] id_value;
  logic [31:0] ctrl_mask;

  initial begin
    if (!$value$plusargs("id=%h", id_value))
      id_value = 32'h574F_5520;
    if (!$value$plusargs("ctrl_mask=%h", ctrl_mask))
      ctrl_mask = 32'h1;
  end

  // CLOCKS AND RESETS

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic core_reset_early;
  logic core_reset;
  logic reg_reset_early;
  logic reg_reset;
  logic test_reset_early;
  logic test_reset;

  initial begin
    #0.31;
    forever #(CORE_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    forever #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
  end

  wou_reset_sync u_core_reset_sync (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .test_mode   (1'b0),
    .reset_early (core_reset_early),
    .reset       (core_reset)
  );

  wou_reset_sync u_reg_reset_sync (
    .clk         (reg_clk),
    .reset_n_in  (reg_rst_n),
    .test_mode   (1'b0),
    .reset_early (reg_reset_early),
    .reset       (reg_reset)
  );

  wou_reset_sync u_test_reset_sync (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .test_mode   (1'b1),
    .reset_early (test_reset_early),
    .reset       (test_reset)
  );

  // DESIGN

  logic            reg_req = 1'b0;
  logic            reg_we = 1'b0;
  logic [5:0]      reg_addr = '0;
  logic [31:0]     reg_wdata = '0;
  logic            reg_ack;
  logic [31:0]     reg_rdata;
  logic            ctrl_ingress_enable;
  logic            ctrl_flag_hold;                  // a port from release 1.5.1
  logic            init_done = 1'b0;
  logic            idle = 1'b0;
  logic [3:0]      event_unexpected_b = '0;
  logic [3:0]      event_fabric_error = '0;
  logic [3:0][6:0] event_b_id = '0;
  logic            event_flag_reject = 1'b0;
  logic            event_host_reject = 1'b0;
  logic [7:0]      event_host_id = '0;
  logic            event_beat_in = 1'b0;
  logic [3:0]      event_beat_out = '0;
  logic [3:0]      event_flag_released = '0;
  logic [5:0]      slots_used = '0;
  logic [6:0]      flags_used = '0;
  logic [3:0][7:0] tags_outstanding = '0;

  wou_regs dut (.*);

  // CHECKS AND FIGURES

  int   errors = 0;
  int   latency_min = 1000;
  int   latency_max = 0;
  logic trial_running = 1'b0;
  logic trial_accessed = 1'b0;
  logic measure_latency = 1'b1;

  task automatic fail(input string text);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, text);
  endtask

  task automatic expect_value(input string what, input logic [31:0] seen, input logic [31:0] wanted);
    if (seen !== wanted)
      fail($sformatf("%s read 0x%08h, expected 0x%08h", what, seen, wanted));
  endtask

  // No handshake once the port logic is in reset
  assert property (@(posedge reg_clk) reg_reset_early |=> !reg_ack);
  assert property (@(posedge clk) core_reset_early && !dut.core_ack |=> !dut.core_ack);

  // reg_rdata moves only as reg_ack rises at the end of a read
  logic        last_ack = 1'b0;
  logic [31:0] last_rdata = '0;
  logic        reading = 1'b0;
  logic        powered_up = 1'b0;

  always @(posedge reg_clk) begin
    #0.1;
    if (powered_up && reg_rdata !== last_rdata && !(reg_ack && !last_ack && reading))
      fail("reg_rdata changed outside the end of a read");
    last_ack = reg_ack;
    last_rdata = reg_rdata;
  end

  always @(rst_n or test_reset_early or test_reset) begin
    #0.01;
    if (test_reset_early !== !rst_n || test_reset !== !rst_n)
      fail("test_mode does not pass the reset pin straight through");
  end

  // REGISTER PORT MASTER

  task automatic reg_step();
    @(posedge reg_clk);
    #0.2;
  endtask

  task automatic core_step();
    @(posedge clk);
    #0.1;
  endtask

  // Four-phase transfer. The master shares the port's synchronized reset, and
  // completed is 0 when that reset cuts the transfer short.
  task automatic transfer(input logic write, input logic [5:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output logic completed);
    int cycles;
    completed = 1'b0;
    read_data = 'x;
    cycles = 0;
    while (reg_ack) begin
      reg_step();
      cycles++;
      if (cycles > ACK_TIMEOUT) begin
        fail("reg_ack stuck high before a request");
        return;
      end
    end
    reading = !write;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    cycles = 0;
    while (1) begin
      reg_step();
      if (reg_reset_early) begin
        reg_req = 1'b0;
        return;
      end
      cycles++;
      if (reg_ack)
        break;
      if (cycles > ACK_TIMEOUT) begin
        fail($sformatf("no reg_ack for address 0x%02h", address));
        reg_req = 1'b0;
        return;
      end
    end

    // Latency counted from the edge that first samples reg_req
    if (!trial_running && measure_latency) begin
      latency_min = (cycles - 1 < latency_min) ? cycles - 1 : latency_min;
      latency_max = (cycles - 1 > latency_max) ? cycles - 1 : latency_max;
    end
    read_data = reg_rdata;
    reg_req = 1'b0;
    reg_we = $urandom();
    reg_addr = $urandom();
    reg_wdata = $urandom();
    cycles = 0;
    while (reg_ack) begin
      reg_step();
      if (reg_reset_early)
        return;
      cycles++;
      if (cycles > ACK_TIMEOUT) begin
        fail("reg_ack does not fall");
        return;
      end
    end
    completed = 1'b1;
  endtask

  task automatic write_reg(input logic [5:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic completed;
    transfer(1'b1, address, data, unused, completed);
    if (!completed)
      fail("write not completed");
  endtask

  task automatic check_reg(input string what, input logic [5:0] address, input logic [31:0] wanted);
    logic [31:0] data;
    logic completed;
    transfer(1'b0, address, 32'h0, data, completed);
    if (!completed)
      fail($sformatf("%s read not completed", what));
    else
      expect_value(what, data, wanted);
  endtask

  // EVENT STIMULUS

  logic [31:0] beats_in_count = 0;
  logic [31:0] beats_out_count = 0;
  logic [31:0] flags_released_count = 0;
  int          fabric_error_total = 0;
  int          unexpected_b_total = 0;

  function automatic int ones(input logic [3:0] value);
    return int'(value[0]) + int'(value[1]) + int'(value[2]) + int'(value[3]);
  endfunction

  task automatic clear_events();
    event_unexpected_b = '0;
    event_fabric_error = '0;
    event_flag_reject = 1'b0;
    event_host_reject = 1'b0;
    event_beat_in = 1'b0;
    event_beat_out = '0;
    event_flag_released = '0;
  endtask

  task automatic count_events();
    beats_in_count += 32'(event_beat_in);
    beats_out_count += 32'(ones(event_beat_out));
    flags_released_count += 32'(ones(event_flag_released));
    fabric_error_total += ones(event_fabric_error);
    unexpected_b_total += ones(event_unexpected_b);
  endtask

  task automatic reset_counts();
    beats_in_count = 0;
    beats_out_count = 0;
    flags_released_count = 0;
    fabric_error_total = 0;
    unexpected_b_total = 0;
  endtask

  // One cycle of error events with fresh IDs
  task automatic pulse_errors(input logic [9:0] bits);
    core_step();
    event_b_id = {$urandom(), $urandom()};
    event_host_id = $urandom();
    {event_host_reject, event_flag_reject, event_fabric_error, event_unexpected_b} = bits;
    count_events();
    core_step();
    clear_events();
  endtask

  function automatic logic [11:0] last_error_of(input logic [9:0] bits);
    for (int bit_index = 0; bit_index < 10; bit_index++) begin
      if (bits[bit_index]) begin
        if (bit_index >= 8)
          return {event_host_id, 4'(bit_index)};
        return {1'b0, event_b_id[bit_index % 4], 4'(bit_index)};
      end
    end
    return 'x;
  endfunction

  task automatic settle();
    repeat (4) core_step();
  endtask

  // RESET TRIALS

  typedef enum int {
    PHASE_WAITING,
    PHASE_ACCESS,
    PHASE_ACK_CROSSING,
    PHASE_ACK_GIVEN,
    PHASE_REQUEST_DROPPED,
    PHASE_ACK_RETURNING,
    PHASE_OTHER
  } phase_t;

  localparam int PHASES = 7;

  typedef enum int {
    PORT_RESET,
    CORE_RESET,
    SHORT_PORT_RESET
  } reset_kind_t;

  int     core_phase_hits [PHASES] = '{default: 0};
  int     reg_phase_hits [PHASES] = '{default: 0};

  function automatic phase_t phase_now();
    if (dut.access)
      return PHASE_ACCESS;
    if (dut.request && !dut.core_ack && !reg_ack)
      return PHASE_WAITING;
    if (dut.request && dut.core_ack && !reg_ack)
      return PHASE_ACK_CROSSING;
    if (dut.request && dut.core_ack && reg_ack)
      return PHASE_ACK_GIVEN;
    if (!dut.request && dut.core_ack && reg_ack)
      return PHASE_REQUEST_DROPPED;
    if (!dut.request && !dut.core_ack && reg_ack)
      return PHASE_ACK_RETURNING;
    return PHASE_OTHER;
  endfunction

  always @(posedge core_reset_early) begin
    if (trial_running)
      core_phase_hits[phase_now()]++;
  end

  always @(posedge reg_reset_early) begin
    if (trial_running)
      reg_phase_hits[phase_now()]++;
  end

  always @(posedge clk) begin
    if (trial_running && dut.access)
      trial_accessed <= 1'b1;
  end

  // The reset pin is driven at offset ns after the start, and the master raises
  // reg_req about 20 ns after the start.
  task automatic reset_trial(input reset_kind_t kind, input logic write, input real offset);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    logic        completed;
    int          beats;
    realtime     ack_time;
    realtime     release_time;

    old_value = 32'(write ? 1'b1 : 1'b0);
    new_value = 32'(write ? 1'b0 : 1'b1);
    write_reg(ADDR_CTRL, old_value);
    beats = 1 + ($urandom() % 5);
    core_step();
    event_beat_in = 1'b1;
    repeat (beats) core_step();
    event_beat_in = 1'b0;
    beats_in_count += 32'(beats);
    settle();
    check_reg("BEATS_IN before trial", ADDR_BEATS_IN, beats_in_count);

    trial_accessed = 1'b0;
    trial_running = 1'b1;
    measure_latency = (kind != SHORT_PORT_RESET);
    ack_time = 0.0;
    release_time = 0.0;
    completed = 1'b0;
    fork
      begin
        #(offset);
        if (kind == CORE_RESET) begin
          rst_n = 1'b0;
          #(CORE_RESET_CYCLES * CORE_PERIOD + 0.05);
          rst_n = 1'b1;
          @(negedge core_reset);
          release_time = $realtime;
        end else begin
          reg_rst_n = 1'b0;
          #(((kind == PORT_RESET) ? REG_RESET_CYCLES : 1) * REG_PERIOD + 0.05);
          reg_rst_n = 1'b1;
          @(negedge reg_reset);
        end
      end
      begin
        repeat (4) reg_step();
        if (!reg_reset_early) begin
          transfer(write, ADDR_CTRL, new_value, data, completed);
          ack_time = $realtime;
        end
      end
    join

    // Port logic out of reset, then an access in its first cycle
    while (reg_reset_early || reg_reset || !reg_rst_n)
      reg_step();
    trial_running = 1'b0;

    if (kind == CORE_RESET) begin
      reset_counts();
      if (!completed)
        fail("transfer lost across a core reset");
      else if (!write)
        expect_value("CTRL read across a core reset", data, (ack_time > release_time) ? 32'd1 : 32'd0);
      check_reg("CTRL after a core reset", ADDR_CTRL, (write && ack_time > release_time) ? 32'd0 : 32'd1);
      check_reg("BEATS_IN after a core reset", ADDR_BEATS_IN, 32'd0);
    end else begin
      check_reg("ID after a port reset", ADDR_ID, id_value);
      check_reg("CTRL after a port reset", ADDR_CTRL, (write && trial_accessed) ? new_value : old_value);
      check_reg("BEATS_IN after a port reset", ADDR_BEATS_IN, beats_in_count);
      if (completed && !write)
        expect_value("CTRL read before a port reset", data, old_value);
    end
    measure_latency = 1'b1;
  endtask

  // W1C RACE

  // Drive an error event so that it reaches ERROR either in the cycle of the
  // clearing write (late = 1) or one cycle before it (late = 0).
  task automatic clear_race(input logic late);
    logic [31:0] unused;
    logic        completed;
    logic        event_sent;
    event_sent = 1'b0;
    fork
      transfer(1'b1, ADDR_ERROR, 32'h3FF, unused, completed);
      begin
        while (!event_sent) begin
          core_step();
          if (late ? dut.access_start : (dut.u_request_sync.sync_stage1 && !dut.request_synced && !dut.core_ack)) begin
            event_unexpected_b = 4'b0100;
            count_events();
            event_sent = 1'b1;
            core_step();
            clear_events();
          end
        end
      end
    join
    if (!completed)
      fail("ERROR clear not completed");
    check_reg(late ? "ERROR after a clear with a same-cycle event" : "ERROR after a clear with an earlier event",
              ADDR_ERROR, late ? 32'h004 : 32'h000);
  endtask

  // REQUEST HELD ACROSS A CORE RESET
  // reg_req stays high for held reg_clk cycles after reg_ack, and rst_n falls just after the
  // acknowledge for its minimum. reg_ack must stay high until reg_req falls, must not rise
  // again, and the core must not repeat the access when it leaves reset.
  task automatic held_trial(input logic write, input int held);
    string       what;
    logic [31:0] data;
    logic        fell;
    logic        rose;
    int          cycles;
    what = write ? $sformatf("CTRL write with reg_req held %0d cycles", held)
                 : $sformatf("CTRL read with reg_req held %0d cycles", held);
    write_reg(ADDR_CTRL, write ? 32'd1 : 32'd3);
    reading = !write;
    reg_we = write;
    reg_addr = ADDR_CTRL;
    reg_wdata = 32'd3;
    reg_req = 1'b1;
    cycles = 0;
    while (!reg_ack) begin
      reg_step();
      cycles++;
      if (cycles > ACK_TIMEOUT) begin
        fail($sformatf("no reg_ack, %s", what));
        reg_req = 1'b0;
        return;
      end
    end
    data = reg_rdata;
    reading = 1'b0;
    if (!write)
      expect_value($sformatf("CTRL before the core reset, %s", what), data, 32'd3);

    fork
      begin
        rst_n = 1'b0;
        #(CORE_RESET_CYCLES * CORE_PERIOD + 0.05);
        rst_n = 1'b1;
      end
    join_none
    fell = 1'b0;
    rose = 1'b0;
    for (int cycle = 0; cycle <= held; cycle++) begin
      if (cycle == held)
        reg_req = 1'b0;
      reg_step();
      if (!reg_ack && !fell) begin
        fail($sformatf("reg_ack fell while reg_req was high, %s", what));
        fell = 1'b1;
      end else if (reg_ack && fell && !rose) begin
        fail($sformatf("reg_ack rose again with no new request, %s", what));
        rose = 1'b1;
      end
    end

    // no new acknowledge until the core is out of reset and settled
    cycles = 0;
    while (reg_ack && cycles < ACK_TIMEOUT) begin
      reg_step();
      cycles++;
    end
    cycles = 0;
    while (!rst_n || core_reset || cycles < 4) begin
      reg_step();
      if (rst_n && !core_reset)
        cycles++;
      if (reg_ack && !rose) begin
        fail($sformatf("reg_ack rose again with no new request, %s", what));
        rose = 1'b1;
      end
    end
    reset_counts();
    check_reg($sformatf("CTRL after the core reset, %s", what), ADDR_CTRL, 32'd1);
  endtask

  // SEQUENCE

  initial begin
    #400000;
    $display("BENCH FAIL: watchdog");
    $fatal(1);
  end

  initial begin
    logic [9:0]  bits;
    logic [9:0]  expected_error;
    logic [11:0] expected_last;
    logic [31:0] random_word;
    logic [15:0] fabric_error_expected;
    logic [15:0] unexpected_b_expected;
    phase_t      phase_name;

    // Power-up with both resets
    #(CORE_RESET_CYCLES * CORE_PERIOD + REG_RESET_CYCLES * REG_PERIOD);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    while (core_reset || reg_reset)
      reg_step();
    reg_step();
    powered_up = 1'b1;

    // Reset values and constants
    check_reg("ID", ADDR_ID, id_value);
    check_reg("CTRL reset value", ADDR_CTRL, 32'd1);
    if (ctrl_ingress_enable !== 1'b1)
      fail("ctrl_ingress_enable is not 1 after reset");
    check_reg("ERROR reset value", ADDR_ERROR, 32'd0);
    check_reg("LAST_ERROR reset value", ADDR_LAST_ERROR, 32'd0);
    check_reg("BEATS_IN reset value", ADDR_BEATS_IN, 32'd0);
    check_reg("BEATS_OUT reset value", ADDR_BEATS_OUT, 32'd0);
    check_reg("FLAGS_RELEASED reset value", ADDR_FLAGS_RELEASED, 32'd0);
    check_reg("ERROR_COUNTS reset value", ADDR_ERROR_COUNTS, 32'd0);

    // Live status inputs
    for (int trial = 0; trial < 4; trial++) begin
      {idle, init_done} = 2'(trial);
      slots_used = $urandom();
      flags_used = $urandom();
      tags_outstanding = $urandom();
      check_reg("STATUS", ADDR_STATUS, 32'(trial));
      check_reg("OCCUPANCY", ADDR_OCCUPANCY, {17'd0, flags_used, 2'd0, slots_used});
      check_reg("OUTSTANDING", ADDR_OUTSTANDING, tags_outstanding);
    end

    // Unused words read zero
    for (int address = 11; address < 64; address++)
      check_reg($sformatf("word 0x%02h", address), 6'(address), 32'd0);

    // CTRL
    write_reg(ADDR_CTRL, 32'hFFFF_FFFE);
    check_reg("CTRL after writing 0xFFFFFFFE", ADDR_CTRL, 32'hFFFF_FFFE & ctrl_mask);
    if (ctrl_ingress_enable !== 1'b0)
      fail("ctrl_ingress_enable does not follow CTRL");
    write_reg(ADDR_CTRL, 32'h0000_0001);
    check_reg("CTRL after writing 1", ADDR_CTRL, 32'd1);
    if (ctrl_ingress_enable !== 1'b1)
      fail("ctrl_ingress_enable does not follow CTRL");

    // Writes to read-only words are ignored
    for (int address = 0; address < 64; address++) begin
      if (address != int'(ADDR_CTRL) && address != int'(ADDR_ERROR))
        write_reg(6'(address), 32'hFFFF_FFFF);
    end
    check_reg("ID after a write", ADDR_ID, id_value);
    check_reg("CTRL after writes elsewhere", ADDR_CTRL, 32'd1);
    check_reg("ERROR after writes elsewhere", ADDR_ERROR, 32'd0);
    check_reg("BEATS_IN after a write", ADDR_BEATS_IN, 32'd0);
    check_reg("word 0x3F after a write", 6'h3F, 32'd0);

    // Each error event alone, then several in one cycle
    expected_error = '0;
    for (int bit_index = 0; bit_index < 10; bit_index++) begin
      bits = 10'(1) << bit_index;
      pulse_errors(bits);
      expected_last = last_error_of(bits);
      expected_error |= bits;
      settle();
      check_reg($sformatf("ERROR after event %0d", bit_index), ADDR_ERROR, 32'(expected_error));
      check_reg($sformatf("LAST_ERROR after event %0d", bit_index), ADDR_LAST_ERROR, 32'(expected_last));
    end
    for (int trial = 0; trial < 20; trial++) begin
      bits = $urandom();
      if (bits == 0)
        bits = 10'h200;
      pulse_errors(bits);
      expected_last = last_error_of(bits);
      settle();
      check_reg("LAST_ERROR after several events", ADDR_LAST_ERROR, 32'(expected_last));
    end

    // Write one to clear
    write_reg(ADDR_ERROR, 32'h0000_0155);
    check_reg("ERROR after a partial clear", ADDR_ERROR, 32'h0000_02AA);
    write_reg(ADDR_ERROR, 32'hFFFF_FFFF);
    check_reg("ERROR after a full clear", ADDR_ERROR, 32'd0);
    clear_race(1'b1);
    clear_race(1'b0);

    // Counters
    write_reg(ADDR_ERROR, 32'h3FF);
    for (int cycle = 0; cycle < 3000; cycle++) begin
      random_word = $urandom();
      event_beat_in = random_word[0];
      event_beat_out = random_word[4:1];
      event_flag_released = random_word[8:5];
      event_fabric_error = random_word[12:9] & {4{random_word[20]}};
      event_unexpected_b = random_word[16:13] & {4{random_word[21]}};
      count_events();
      core_step();
    end
    clear_events();
    settle();
    check_reg("BEATS_IN", ADDR_BEATS_IN, beats_in_count);
    check_reg("BEATS_OUT", ADDR_BEATS_OUT, beats_out_count);
    check_reg("FLAGS_RELEASED", ADDR_FLAGS_RELEASED, flags_released_count);
    fabric_error_expected = 16'(fabric_error_total);
    unexpected_b_expected = 16'(unexpected_b_total);
    check_reg("ERROR_COUNTS", ADDR_ERROR_COUNTS, {unexpected_b_expected, fabric_error_expected});

    // Saturation of the error counts, every port every cycle
    event_fabric_error = 4'hF;
    event_unexpected_b = 4'hF;
    for (int cycle = 0; cycle < 16400; cycle++) begin
      count_events();
      core_step();
    end
    clear_events();
    settle();
    check_reg("ERROR_COUNTS saturated", ADDR_ERROR_COUNTS, 32'hFFFF_FFFF);
    check_reg("ERROR with every B event", ADDR_ERROR, 32'h0FF);

    // Each reset alone, swept across every phase of a transfer. The single-cycle
    // port reset is shorter than the stated minimum and checks that a stale
    // acknowledge cannot complete the next transfer.
    for (int kind = 0; kind < 3; kind++) begin
      for (int write = 0; write < 2; write++) begin
        for (int step = 0; step < 115; step++)
          reset_trial(reset_kind_t'(kind), write[0], 0.7 * step);
      end
    end

    // Only on a release that keeps the acknowledge through the core reset
    if ($test$plusargs("held_request")) begin
      for (int held = 0; held <= 12; held++) begin
        held_trial(1'b1, held);
        held_trial(1'b0, held);
      end
    end

    // Core reset with the next request raised in the first cycle after it
    rst_n = 1'b0;
    #(CORE_RESET_CYCLES * CORE_PERIOD);
    rst_n = 1'b1;
    @(negedge core_reset);
    reg_step();
    check_reg("ERROR right after a core reset", ADDR_ERROR, 32'd0);

    $display("transfer latency %0d to %0d reg_clk cycles", latency_min, latency_max);
    for (int phase = 0; phase < PHASES; phase++) begin
      phase_name = phase_t'(phase);
      $display("phase %s: core reset %0d, port reset %0d", phase_name.name(), core_phase_hits[phase], reg_phase_hits[phase]);
      if (phase_name != PHASE_OTHER && core_phase_hits[phase] == 0)
        fail($sformatf("no core reset landed in phase %s", phase_name.name()));

      // The core access lasts one clk cycle and ends before the next reg_clk
      // edge, so a port reset can never first act during it.
      if (phase_name != PHASE_OTHER && phase_name != PHASE_ACCESS && reg_phase_hits[phase] == 0)
        fail($sformatf("no port reset landed in phase %s", phase_name.name()));
    end
    if (latency_max > 5 || latency_min < 3)
      fail("transfer latency outside 3 to 5 reg_clk cycles");

    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1);
    end
  end

endmodule
