// Four-state check that every control output is known from reset onwards.
`timescale 1ns/1ps

module wou_reset_x_tb;

  localparam real CORE_PERIOD = 1.0;
  localparam real REG_PERIOD = 5.0;
  localparam int CORE_RESET_CYCLES = 32;
  localparam int REG_RESET_CYCLES = 8;
  localparam int CLEAR_CYCLES = 128;        // one write per row of the count tables
  localparam int CHECK_CYCLES = 300;
  localparam int REPORT_LIMIT = 20;

  // Two synchronizer stages, the delayed reset and the output register
  localparam int RESET_ACT_EDGES = 4;

  // CLOCKS

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  initial begin
    #0.3;
    forever #(CORE_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    #1.1;
    forever #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
  end

  // IDLE INPUTS

  logic          s_axi_awready;
  logic          s_axi_wready;
  logic          s_axi_bvalid;
  logic [7:0]    s_axi_bid;
  logic [1:0]    s_axi_bresp;
  logic [3:0]    m_awvalid;
  logic [3:0]    m_wvalid;
  logic [3:0]    m_wlast;
  logic [3:0]    m_bready;
  logic [6:0]    m_awid [4];
  logic [47:0]   m_awaddr [4];
  logic [7:0]    m_awlen [4];
  logic [255:0]  m_wdata [4];
  logic [31:0]   m_wstrb [4];
  logic          reg_ack;
  logic [31:0]   reg_rdata;
  logic [15:0]   scan_out;

  wou dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .s_axi_awvalid  (1'b0),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awid     (8'd0),
    .s_axi_awaddr   (48'd0),
    .s_axi_awlen    (8'd0),
    .s_axi_awsize   (3'd6),
    .s_axi_awburst  (2'd1),
    .s_axi_awuser   (11'd0),
    .s_axi_wvalid   (1'b0),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (512'd0),
    .s_axi_wstrb    (64'd0),
    .s_axi_wlast    (1'b0),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (1'b1),
    .s_axi_bid      (s_axi_bid),
    .s_axi_bresp    (s_axi_bresp),
    .m0_axi_awvalid (m_awvalid[0]),
    .m0_axi_awready (1'b1),
    .m0_axi_awid    (m_awid[0]),
    .m0_axi_awaddr  (m_awaddr[0]),
    .m0_axi_awlen   (m_awlen[0]),
    .m0_axi_wvalid  (m_wvalid[0]),
    .m0_axi_wready  (1'b1),
    .m0_axi_wdata   (m_wdata[0]),
    .m0_axi_wstrb   (m_wstrb[0]),
    .m0_axi_wlast   (m_wlast[0]),
    .m0_axi_bvalid  (1'b0),
    .m0_axi_bready  (m_bready[0]),
    .m0_axi_bid     (7'd0),
    .m0_axi_bresp   (2'd0),
    .m1_axi_awvalid (m_awvalid[1]),
    .m1_axi_awready (1'b1),
    .m1_axi_awid    (m_awid[1]),
    .m1_axi_awaddr  (m_awaddr[1]),
    .m1_axi_awlen   (m_awlen[1]),
    .m1_axi_wvalid  (m_wvalid[1]),
    .m1_axi_wready  (1'b1),
    .m1_axi_wdata   (m_wdata[1]),
    .m1_axi_wstrb   (m_wstrb[1]),
    .m1_axi_wlast   (m_wlast[1]),
    .m1_axi_bvalid  (1'b0),
    .m1_axi_bready  (m_bready[1]),
    .m1_axi_bid     (7'd0),
    .m1_axi_bresp   (2'd0),
    .m2_axi_awvalid (m_awvalid[2]),
    .m2_axi_awready (1'b1),
    .m2_axi_awid    (m_awid[2]),
    .m2_axi_awaddr  (m_awaddr[2]),
    .m2_axi_awlen   (m_awlen[2]),
    .m2_axi_wvalid  (m_wvalid[2]),
    .m2_axi_wready  (1'b1),
    .m2_axi_wdata   (m_wdata[2]),
    .m2_axi_wstrb   (m_wstrb[2]),
    .m2_axi_wlast   (m_wlast[2]),
    .m2_axi_bvalid  (1'b0),
    .m2_axi_bready  (m_bready[2]),
    .m2_axi_bid     (7'd0),
    .m2_axi_bresp   (2'd0),
    .m3_axi_awvalid (m_awvalid[3]),
    .m3_axi_awready (1'b1),
    .m3_axi_awid    (m_awid[3]),
    .m3_axi_awaddr  (m_awaddr[3]),
    .m3_axi_awlen   (m_awlen[3]),
    .m3_axi_wvalid  (m_wvalid[3]),
    .m3_axi_wready  (1'b1),
    .m3_axi_wdata   (m_wdata[3]),
    .m3_axi_wstrb   (m_wstrb[3]),
    .m3_axi_wlast   (m_wlast[3]),
    .m3_axi_bvalid  (1'b0),
    .m3_axi_bready  (m_bready[3]),
    .m3_axi_bid     (7'd0),
    .m3_axi_bresp   (2'd0),
    .reg_req        (reg_req),
    .reg_ack        (reg_ack),
    .reg_we         (1'b0),
    .reg_addr       (6'd0),
    .reg_wdata      (32'd0),
    .reg_rdata      (reg_rdata),
    .scan_in        (16'd0),
    .scan_out       (scan_out),
    .scan_en        (1'b0),
    .test_mode      (1'b0)
  );

  // RESET SEQUENCE

  int core_edges = 0;
  int reg_edges = 0;
  int release_edge = -1;
  bit core_checking = 0;
  bit reg_checking = 0;
  bit done = 0;

  always @(posedge clk) begin
    core_edges <= core_edges + 1;
    if (core_edges + 1 == RESET_ACT_EDGES)
      core_checking <= 1'b1;
    if (core_edges + 1 == CORE_RESET_CYCLES) begin
      rst_n <= 1'b1;
      release_edge <= core_edges + 1;
    end
  end

  always @(posedge reg_clk) begin
    reg_edges <= reg_edges + 1;
    if (reg_edges + 1 == RESET_ACT_EDGES)
      reg_checking <= 1'b1;
    if (reg_edges + 1 == REG_RESET_CYCLES)
      reg_rst_n <= 1'b1;
  end

  // UNKNOWN OUTPUTS

  int failures = 0;
  int checked = 0;

  function automatic void unknown(string name, string sample);
    failures++;
    if (failures <= REPORT_LIMIT)
      $display("X FAIL %s unknown at %s (clk edge %0d, reg_clk edge %0d, %0.3f ns)",
        name, sample, core_edges, reg_edges, $realtime);
  endfunction

  function automatic void check_core(string sample);
    checked++;
    if ($isunknown(s_axi_awready)) unknown("s_axi_awready", sample);
    if ($isunknown(s_axi_wready)) unknown("s_axi_wready", sample);
    if ($isunknown(s_axi_bvalid)) unknown("s_axi_bvalid", sample);
    if (s_axi_bvalid === 1'b1 && $isunknown(s_axi_bid)) unknown("s_axi_bid", sample);
    if (s_axi_bvalid === 1'b1 && $isunknown(s_axi_bresp)) unknown("s_axi_bresp", sample);
    for (int port = 0; port < 4; port++) begin
      if ($isunknown(m_awvalid[port])) unknown($sformatf("m%0d_axi_awvalid", port), sample);
      if ($isunknown(m_wvalid[port])) unknown($sformatf("m%0d_axi_wvalid", port), sample);
      if ($isunknown(m_bready[port])) unknown($sformatf("m%0d_axi_bready", port), sample);
      if (m_wvalid[port] === 1'b1 && $isunknown(m_wlast[port])) unknown($sformatf("m%0d_axi_wlast", port), sample);
    end
    if ($isunknown(scan_out)) unknown("scan_out", sample);
  endfunction

  function automatic void check_register(string sample);
    checked++;
    if ($isunknown(reg_ack)) unknown("reg_ack", sample);
    if ($isunknown(scan_out)) unknown("scan_out", sample);
  endfunction

  // Outputs are sampled as they stand at each edge, before the edge's own
  // updates, so a value that is unknown for a whole cycle is always seen.
  always @(posedge clk) if (core_checking && !done) check_core("clk rise");
  always @(negedge clk) if (core_checking && !done) check_core("clk fall");
  always @(posedge reg_clk) if (reg_checking && !done) check_register("reg_clk rise");
  always @(negedge reg_clk) if (reg_checking && !done) check_register("reg_clk fall");

  // TABLE CLEAR
  // The host address channel stays closed until every row is cleared, then
  // opens, since CTRL.ingress_enable is set by reset.
  int awready_edge = -1;

  always @(posedge clk) begin
    if (core_checking && !done && s_axi_awready === 1'b1 && awready_edge < 0) begin
      awready_edge = core_edges;
      if (release_edge < 0 || core_edges - release_edge < CLEAR_CYCLES) begin
        failures++;
        $display("X FAIL s_axi_awready high at clk edge %0d, %0d cycles after release, before the table clear",
          core_edges, release_edge < 0 ? -1 : core_edges - release_edge);
      end
    end
  end

  // ID READ
  // The revision bits come from tie cells, so the ID is read once after
  // both resets to see that their models give known values. The expected
  // value comes from the RTL's constants (+id=HEX), since a metal-only
  // change raises the metal revision.
  logic [31:0] id_value;
  logic reg_req = 1'b0;
  bit id_read = 0;

  initial begin
    if (!$value$plusargs("id=%h", id_value)) begin
      $display("RESET X FAIL: no expected ID given (+id=HEX)");
      $fatal(1, "no expected ID");
    end
    wait (release_edge >= 0 && reg_rst_n === 1'b1);
    repeat (4) @(posedge reg_clk);
    reg_req <= 1'b1;
    do @(posedge reg_clk); while (reg_ack !== 1'b1);
    if (reg_rdata !== id_value) begin
      failures++;
      $display("X FAIL ID reads %h, expected %h", reg_rdata, id_value);
    end
    reg_req <= 1'b0;
    id_read = 1;
  end

  // END
  initial begin
    wait (release_edge >= 0);
    wait (core_edges == release_edge + CHECK_CYCLES);
    done = 1;
    if (awready_edge < 0) begin
      failures++;
      $display("X FAIL s_axi_awready still low %0d cycles after release", CHECK_CYCLES);
    end else begin
      $display("s_axi_awready rose %0d cycles after release", awready_edge - release_edge);
    end
    if (!id_read) begin
      failures++;
      $display("X FAIL ID read not answered %0d cycles after release", CHECK_CYCLES);
    end
    $display("%0d edge samples checked, %0d failures", checked, failures);
    if (failures > 0) begin
      $display("RESET X FAIL");
      $fatal(1, "unknown or wrong control outputs after reset");
    end
    $display("RESET X PASS");
    $finish;
  end

  initial begin
    #20000;
    $display("RESET X FAIL: watchdog");
    $fatal(1, "watchdog");
  end

endmodule
