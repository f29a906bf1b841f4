  // REGISTER MAP
  localparam logic [5:0]  REG_ID             = 6'h00;
  localparam logic [5:0]  REG_CTRL           = 6'h01;
  localparam logic [5:0]  REG_STATUS         = 6'h02;
  localparam logic [5:0]  REG_ERROR          = 6'h03;
  localparam logic [5:0]  REG_LAST_ERROR     = 6'h04;
  localparam logic [5:0]  REG_BEATS_IN       = 6'h05;
  localparam logic [5:0]  REG_BEATS_OUT      = 6'h06;
  localparam logic [5:0]  REG_FLAGS_RELEASED = 6'h07;
  localparam logic [5:0]  REG_ERROR_COUNTS   = 6'h08;
  localparam logic [5:0]  REG_OCCUPANCY      = 6'h09;
  localparam logic [5:0]  REG_OUTSTANDING    = 6'h0A;
  localparam logic [31:0] ID_VALUE           = 32'h574F_5520;

  // REGISTER MASTER STATE
  bit           reg_command;                            // a transfer is asked for
  bit           reg_command_write;
  logic [5:0]   reg_command_address;
  logic [31:0]  reg_command_data;
  bit           reg_done;
  bit           reg_aborted;
  logic [31:0]  reg_result;
  int           reg_phase;                              // 0 idle, 1 request high, 2 request low
  real          reg_phase_start;                        // time of the edge that first samples the new request level
  bit           reg_core_reset_seen;                    // a core reset met the current phase
  bit           reg_rdata_known;
  logic [31:0]  reg_rdata_last;
  int           reg_reset_edges;
  real          reg_ack_time;                           // last rising reg_ack, as sampled
  int           reg_transfers;
  bit           reg_cut_read;                           // a read cut by the reset may still load reg_rdata

  initial begin
    reg_command = 1'b0;
    reg_done = 1'b0;
    reg_aborted = 1'b0;
    reg_phase = 0;
    reg_rdata_known = 1'b0;
    reg_reset_edges = 0;
    reg_ack_time = 0.0;
    reg_transfers = 0;
    reg_cut_read = 1'b0;
    reg_req_q = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
  end

  always @(posedge clk)
    if (!rst_n && reg_phase != 0)
      reg_core_reset_seen = 1'b1;

  // One phase may take 6 reg_clk plus 6 clk cycles, longer only when a core reset meets it.
  function automatic void check_phase_time(string what);
    real limit;
    limit = 6.0 * reg_period + 6.0 * clk_period + 0.01;
    if (!reg_core_reset_seen && $realtime - reg_phase_start > limit)
      fail($sformatf("register %s phase took %0.3f ns, limit %0.3f ns", what, $realtime - reg_phase_start, limit));
  endfunction

  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_reset_edges++;
      if (reg_reset_edges >= 4 && reg_ack !== 1'b0)
        fail($sformatf("reg_ack not low %0d reg_clk edges into the register-port reset", reg_reset_edges));
      if (reg_phase == 1 && !reg_command_write)
        reg_cut_read = 1'b1;
      if (reg_phase != 0 && reg_command) begin
        reg_aborted = 1'b1;
        reg_done = 1'b1;
        reg_command = 1'b0;
      end
      reg_phase = 0;
      reg_req_q <= 1'b0;
    end else begin
      reg_reset_edges = 0;
      if (reg_rdata_known && reg_rdata !== reg_rdata_last && !(reg_phase == 1 && !reg_command_write)) begin
        if (reg_cut_read)
          reg_rdata_last = reg_rdata;
        else
          fail($sformatf("reg_rdata changed to 0x%08h outside a read (held 0x%08h)", reg_rdata, reg_rdata_last));
      end
      case (reg_phase)
        0: begin
          if (reg_ack !== 1'b0)
            fail("reg_ack high with no request");
          if (reg_command && !reg_done && reg_ack === 1'b0) begin
            reg_req_q <= 1'b1;
            reg_we <= reg_command_write;
            reg_addr <= reg_command_address;
            reg_wdata <= reg_command_data;
            reg_phase = 1;
            reg_phase_start = $realtime + reg_period;
            reg_core_reset_seen = !rst_n;
          end
        end
        1: begin
          if (reg_ack === 1'b1) begin
            check_phase_time("request");
            reg_cut_read = 1'b0;
            reg_result = reg_rdata;
            reg_ack_time = $realtime;
            if (!reg_command_write) begin
              reg_rdata_known = 1'b1;
              reg_rdata_last = reg_rdata;
            end
            reg_req_q <= 1'b0;
            reg_phase = 2;
            reg_phase_start = $realtime + reg_period;
            reg_core_reset_seen = !rst_n;
          end
        end
        default: begin
          if (reg_ack === 1'b0) begin
            check_phase_time("release");
            reg_phase = 0;
            reg_done = 1'b1;
            reg_command = 1'b0;
            reg_transfers++;
          end
        end
      endcase
    end
  end

  // REGISTER ACCESS TASKS
  task automatic reg_access(input bit write, input logic [5:0] address, input logic [31:0] data,
                            output logic [31:0] result, output bit aborted);
    int waited;
    @(negedge reg_clk);
    reg_command_write = write;
    reg_command_address = address;
    reg_command_data = data;
    reg_done = 1'b0;
    reg_aborted = 1'b0;
    reg_command = 1'b1;
    waited = 0;
    while (!reg_done) begin
      @(negedge reg_clk);
      waited++;
      if (waited == 2000) begin
        fail($sformatf("register %s of word 0x%02h never acknowledged", write ? "write" : "read", address));
        finish_run();
      end
    end
    result = reg_result;
    aborted = reg_aborted;
  endtask

  task automatic reg_write(input logic [5:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit aborted;
    reg_access(1'b1, address, data, unused, aborted);
  endtask

  task automatic reg_read(input logic [5:0] address, output logic [31:0] data);
    bit aborted;
    reg_access(1'b0, address, 32'h0, data, aborted);
  endtask

  task automatic reg_expect(input logic [5:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected)
      fail($sformatf("%s (word 0x%02h) read 0x%08h, expected 0x%08h", name, address, value, expected));
  endtask
