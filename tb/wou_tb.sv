module wou_tb;

  import wou_ref_pkg::*;

  // CLOCKS AND RESETS
  real          clk_period;
  real          reg_period;
  real          reg_clock_phase;
  logic         clk;
  logic         reg_clk;
  logic         rst_n;
  logic         reg_rst_n;
  longint       edge_count;                             // rising clk edges since time 0
  longint       reg_edge_count;

  // RUN CONTROL
  string        test_name;
  int unsigned  seed;
  longint unsigned random_state;
  int           error_count;
  string        first_error;
  longint       watchdog_edges;
  bit           finished;

  function automatic int unsigned random32();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return 32'((random_state * 64'd2685821657736338717) >> 32);
  endfunction

  function automatic int unsigned below(int unsigned n);
    if (n == 0)
      return 0;
    return random32() % n;
  endfunction

  function automatic int between(int low, int high);
    return low + int'(below($unsigned(high - low + 1)));
  endfunction

  function automatic bit chance(int percent);
    return int'(below(100)) < percent;
  endfunction

  function automatic logic [511:0] random_wide();
    logic [511:0] value;
    for (int i = 0; i < 16; i++)
      value[32*i +: 32] = random32();
    return value;
  endfunction

  function automatic void fail(string message);
    error_count++;
    if (error_count == 1)
      first_error = message;
    if (error_count <= 40)
      $display("ERROR %0.3f ns edge %0d: %s", $realtime, edge_count, message);
  endfunction

  function automatic void note(string message);
    $display("NOTE %0.3f ns edge %0d: %s", $realtime, edge_count, message);
  endfunction

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    summary();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors, first: %s", error_count, first_error);
    end
    $finish;
  endtask

  initial begin
    clk_period = 1.176;
    reg_period = 5.0;
    void'($value$plusargs("period_ns=%f", clk_period));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) << 17) ^ 64'(test_name.len());
    for (int i = 0; i < test_name.len(); i++)
      random_state = (random_state ^ 64'(test_name[i])) * 64'd1099511628211;
    if (random_state == 0)
      random_state = 1;
    reg_clock_phase = 0.1 + real'(below(4800)) / 1000.0;
    error_count = 0;
    first_error = "";
    finished = 1'b0;
    watchdog_edges = 200000;
  end

  initial begin
    clk = 1'b0;
    #(0.5);
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    reg_clk = 1'b0;
    #(1.0);
    #(reg_clock_phase);
    forever begin
      #(reg_period / 2.0);
      reg_clk = ~reg_clk;
    end
  end

  initial begin
    edge_count = 0;
    reg_edge_count = 0;
  end

  always @(posedge reg_clk)
    reg_edge_count <= reg_edge_count + 1;

  // DUT SIGNALS
  logic         s_awvalid_q;
  logic         s_wvalid_q;
  logic         s_bready_q;
  wire          s_axi_awvalid = s_awvalid_q & rst_n;
  wire          s_axi_wvalid = s_wvalid_q & rst_n;
  wire          s_axi_bready = s_bready_q & rst_n;
  wire          s_axi_awready;
  wire          s_axi_wready;
  wire          s_axi_bvalid;
  logic [7:0]   s_axi_awid;
  logic [47:0]  s_axi_awaddr;
  logic [7:0]   s_axi_awlen;
  logic [2:0]   s_axi_awsize;
  logic [1:0]   s_axi_awburst;
  logic [10:0]  s_axi_awuser;
  logic [511:0] s_axi_wdata;
  logic [63:0]  s_axi_wstrb;
  logic         s_axi_wlast;
  wire  [7:0]   s_axi_bid;
  wire  [1:0]   s_axi_bresp;

  logic [3:0]   m_awready_q;
  logic [3:0]   m_wready_q;
  logic [3:0]   m_bvalid_q;
  wire  [3:0]   m_awready = m_awready_q & {4{rst_n}};
  wire  [3:0]   m_wready = m_wready_q & {4{rst_n}};
  wire  [3:0]   m_bvalid = m_bvalid_q & {4{rst_n}};
  wire  [3:0]   m_awvalid;
  wire  [3:0]   m_wvalid;
  wire  [3:0]   m_wlast;
  wire  [3:0]   m_bready;
  wire  [6:0]   m_awid [4];
  wire  [47:0]  m_awaddr [4];
  wire  [7:0]   m_awlen [4];
  wire  [255:0] m_wdata [4];
  wire  [31:0]  m_wstrb [4];
  logic [6:0]   m_bid [4];
  logic [1:0]   m_bresp [4];

  logic         reg_req_q;
  wire          reg_req = reg_req_q & reg_rst_n;
  logic         reg_we;
  logic [5:0]   reg_addr;
  logic [31:0]  reg_wdata;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  wire  [15:0]  scan_out;

  // DUT
  wou dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awid     (s_axi_awid),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awlen    (s_axi_awlen),
    .s_axi_awsize   (s_axi_awsize),
    .s_axi_awburst  (s_axi_awburst),
    .s_axi_awuser   (s_axi_awuser),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_wlast    (s_axi_wlast),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bid      (s_axi_bid),
    .s_axi_bresp    (s_axi_bresp),
    .m0_axi_awvalid (m_awvalid[0]),
    .m0_axi_awready (m_awready[0]),
    .m0_axi_awid    (m_awid[0]),
    .m0_axi_awaddr  (m_awaddr[0]),
    .m0_axi_awlen   (m_awlen[0]),
    .m0_axi_wvalid  (m_wvalid[0]),
    .m0_axi_wready  (m_wready[0]),
    .m0_axi_wdata   (m_wdata[0]),
    .m0_axi_wstrb   (m_wstrb[0]),
    .m0_axi_wlast   (m_wlast[0]),
    .m0_axi_bvalid  (m_bvalid[0]),
    .m0_axi_bready  (m_bready[0]),
    .m0_axi_bid     (m_bid[0]),
    .m0_axi_bresp   (m_bresp[0]),
    .m1_axi_awvalid (m_awvalid[1]),
    .m1_axi_awready (m_awready[1]),
    .m1_axi_awid    (m_awid[1]),
    .m1_axi_awaddr  (m_awaddr[1]),
    .m1_axi_awlen   (m_awlen[1]),
    .m1_axi_wvalid  (m_wvalid[1]),
    .m1_axi_wready  (m_wready[1]),
    .m1_axi_wdata   (m_wdata[1]),
    .m1_axi_wstrb   (m_wstrb[1]),
    .m1_axi_wlast   (m_wlast[1]),
    .m1_axi_bvalid  (m_bvalid[1]),
    .m1_axi_bready  (m_bready[1]),
    .m1_axi_bid     (m_bid[1]),
    .m1_axi_bresp   (m_bresp[1]),
    .m2_axi_awvalid (m_awvalid[2]),
    .m2_axi_awready (m_awready[2]),
    .m2_axi_awid    (m_awid[2]),
    .m2_axi_awaddr  (m_awaddr[2]),
    .m2_axi_awlen   (m_awlen[2]),
    .m2_axi_wvalid  (m_wvalid[2]),
    .m2_axi_wready  (m_wready[2]),
    .m2_axi_wdata   (m_wdata[2]),
    .m2_axi_wstrb   (m_wstrb[2]),
    .m2_axi_wlast   (m_wlast[2]),
    .m2_axi_bvalid  (m_bvalid[2]),
    .m2_axi_bready  (m_bready[2]),
    .m2_axi_bid     (m_bid[2]),
    .m2_axi_bresp   (m_bresp[2]),
    .m3_axi_awvalid (m_awvalid[3]),
    .m3_axi_awready (m_awready[3]),
    .m3_axi_awid    (m_awid[3]),
    .m3_axi_awaddr  (m_awaddr[3]),
    .m3_axi_awlen   (m_awlen[3]),
    .m3_axi_wvalid  (m_wvalid[3]),
    .m3_axi_wready  (m_wready[3]),
    .m3_axi_wdata   (m_wdata[3]),
    .m3_axi_wstrb   (m_wstrb[3]),
    .m3_axi_wlast   (m_wlast[3]),
    .m3_axi_bvalid  (m_bvalid[3]),
    .m3_axi_bready  (m_bready[3]),
    .m3_axi_bid     (m_bid[3]),
    .m3_axi_bresp   (m_bresp[3]),
    .reg_req        (reg_req),
    .reg_ack        (reg_ack),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .scan_in        (16'h0),
    .scan_out       (scan_out),
    .scan_en        (1'b0),
    .test_mode      (1'b0)
  );

  `include "wou_tb_ports.svh"
  `include "wou_tb_regs.svh"
  `include "wou_tb_tests.svh"

endmodule
