// Shifts a pattern through every scan chain of a stitched netlist.
`timescale 1ns/1ps

module wou_scan_shift_tb;

  `include "wou_scan_chains.svh"

  localparam real TESTER_PERIOD = 10.0;      // 100 MHz shift
  localparam int EXTRA_CYCLES = 96;
  localparam int SHIFT_CYCLES = LONGEST_CHAIN + EXTRA_CYCLES;
  localparam int REPORT_LIMIT = 4;
  localparam int CELL_CHECKS = 16;          // last edges at which every cell is read

  // TESTER CLOCK
  // Both clock pins take the one tester clock in shift.
  logic test_clock = 1'b0;

  always #(TESTER_PERIOD / 2.0) test_clock = ~test_clock;

  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  wou dut (
    .clk            (test_clock),
    .rst_n          (1'b1),
    .reg_clk        (test_clock),
    .reg_rst_n      (1'b1),
    .s_axi_awvalid  (1'b0),
    .s_axi_awready  (),
    .s_axi_awid     (8'd0),
    .s_axi_awaddr   (48'd0),
    .s_axi_awlen    (8'd0),
    .s_axi_awsize   (3'd0),
    .s_axi_awburst  (2'd0),
    .s_axi_awuser   (11'd0),
    .s_axi_wvalid   (1'b0),
    .s_axi_wready   (),
    .s_axi_wdata    (512'd0),
    .s_axi_wstrb    (64'd0),
    .s_axi_wlast    (1'b0),
    .s_axi_bvalid   (),
    .s_axi_bready   (1'b0),
    .s_axi_bid      (),
    .s_axi_bresp    (),
    .m0_axi_awvalid (),
    .m0_axi_awready (1'b0),
    .m0_axi_awid    (),
    .m0_axi_awaddr  (),
    .m0_axi_awlen   (),
    .m0_axi_wvalid  (),
    .m0_axi_wready  (1'b0),
    .m0_axi_wdata   (),
    .m0_axi_wstrb   (),
    .m0_axi_wlast   (),
    .m0_axi_bvalid  (1'b0),
    .m0_axi_bready  (),
    .m0_axi_bid     (7'd0),
    .m0_axi_bresp   (2'd0),
    .m1_axi_awvalid (),
    .m1_axi_awready (1'b0),
    .m1_axi_awid    (),
    .m1_axi_awaddr  (),
    .m1_axi_awlen   (),
    .m1_axi_wvalid  (),
    .m1_axi_wready  (1'b0),
    .m1_axi_wdata   (),
    .m1_axi_wstrb   (),
    .m1_axi_wlast   (),
    .m1_axi_bvalid  (1'b0),
    .m1_axi_bready  (),
    .m1_axi_bid     (7'd0),
    .m1_axi_bresp   (2'd0),
    .m2_axi_awvalid (),
    .m2_axi_awready (1'b0),
    .m2_axi_awid    (),
    .m2_axi_awaddr  (),
    .m2_axi_awlen   (),
    .m2_axi_wvalid  (),
    .m2_axi_wready  (1'b0),
    .m2_axi_wdata   (),
    .m2_axi_wstrb   (),
    .m2_axi_wlast   (),
    .m2_axi_bvalid  (1'b0),
    .m2_axi_bready  (),
    .m2_axi_bid     (7'd0),
    .m2_axi_bresp   (2'd0),
    .m3_axi_awvalid (),
    .m3_axi_awready (1'b0),
    .m3_axi_awid    (),
    .m3_axi_awaddr  (),
    .m3_axi_awlen   (),
    .m3_axi_wvalid  (),
    .m3_axi_wready  (1'b0),
    .m3_axi_wdata   (),
    .m3_axi_wstrb   (),
    .m3_axi_wlast   (),
    .m3_axi_bvalid  (1'b0),
    .m3_axi_bready  (),
    .m3_axi_bid     (7'd0),
    .m3_axi_bresp   (2'd0),
    .reg_req        (1'b0),
    .reg_ack        (),
    .reg_we         (1'b0),
    .reg_addr       (6'd0),
    .reg_wdata      (32'd0),
    .reg_rdata      (),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .scan_en        (1'b1),
    .test_mode      (1'b1)
  );

  // PATTERN
  // A 16-bit LFSR with its own seed per chain, so no two chains carry the
  // same sequence and a swapped pair of chains is caught.
  bit pattern [CHAINS][SHIFT_CYCLES];
  logic observed [CHAINS][SHIFT_CYCLES + 1];

  function automatic void make_pattern();
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [15:0] state;
      state = 16'hACE1 ^ (16'(chain) * 16'h1F3D);
      for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
        pattern[chain][cycle] = state[0];
        state = {state[0] ^ state[2] ^ state[3] ^ state[5], state[15:1]};
      end
    end
  endfunction

  // SHIFT
  // scan_in changes while the clock is low. scan_out is read at the falling
  // edge, after the rising edge that moved it and before scan_in moves.
  int edges = 0;

  initial begin
    make_pattern();
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern[chain][cycle];
      @(posedge test_clock);
      edges++;
      @(negedge test_clock);
      for (int chain = 0; chain < CHAINS; chain++)
        observed[chain][edges] = scan_out[chain];
      if (edges > SHIFT_CYCLES - CELL_CHECKS)
        check_cells(edges);
    end
    check();
  end

  // CELLS
  // After e edges the cell at position p holds the bit shifted in before
  // edge e - p + 1, inverted where the definitions say so, and its QN pin
  // shows the complement. A cell named out of order is caught here even
  // when the chain's length and polarity are right.
  int wrong_cells = 0;
  int cells_checked = 0;

  function automatic void check_cell(int chain, int position, string name, bit inverted, logic qn, int edges);
    logic expected;
    expected = ~(pattern[chain][edges - position] ^ inverted);
    cells_checked++;
    if (qn !== expected) begin
      wrong_cells++;
      if (wrong_cells <= REPORT_LIMIT * 4)
        $display("SCAN FAIL chain %0d cell %0d (%s): QN %b after %0d edges, expected %b",
          chain, position, name, qn, edges, expected);
    end
  endfunction

  // CHECK
  // After edge e the last flop holds the bit that went in before edge
  // e - length + 1, so scan_out shows bit e - length. It is unknown before
  // that, because every flop starts unknown.
  int broken = 0;

  function automatic void check();
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length = CHAIN_LENGTH[chain];
      int wrong = 0;
      int early = 0;
      int found = -1;
      bit found_inverted = 0;

      for (int edge_count = 1; edge_count <= SHIFT_CYCLES; edge_count++) begin
        logic value = observed[chain][edge_count];
        if (edge_count < length) begin
          if (!$isunknown(value)) begin
            early++;
            if (early <= REPORT_LIMIT)
              $display("SCAN FAIL chain %0d: scan_out known (%b) after %0d edges, before its length %0d",
                chain, value, edge_count, length);
          end
        end else if (value !== (pattern[chain][edge_count - length] ^ CHAIN_INVERTED[chain])) begin
          wrong++;
          if (wrong <= REPORT_LIMIT)
            $display("SCAN FAIL chain %0d: after %0d edges scan_out is %b, expected %b",
              chain, edge_count, value, pattern[chain][edge_count - length] ^ CHAIN_INVERTED[chain]);
        end
      end

      // The delay and polarity that the output does show, for the report
      for (int delay = 1; delay <= SHIFT_CYCLES - EXTRA_CYCLES / 2 && found < 0; delay++) begin
        for (int polarity = 0; polarity < 2 && found < 0; polarity++) begin
          bit match = 1;
          for (int edge_count = delay; edge_count <= SHIFT_CYCLES && match; edge_count++)
            if (observed[chain][edge_count] !== (pattern[chain][edge_count - delay] ^ polarity[0]))
              match = 0;
          if (match) begin
            found = delay;
            found_inverted = polarity[0];
          end
        end
      end

      if (wrong == 0 && early == 0) begin
        $display("chain %2d: length %0d, inverted %0d, pattern arrived", chain, length, CHAIN_INVERTED[chain]);
      end else begin
        broken++;
        if (found < 0)
          $display("SCAN FAIL chain %2d: broken, the pattern does not arrive at any delay", chain);
        else
          $display("SCAN FAIL chain %2d: pattern arrives after %0d edges, inverted %0d; defined length %0d, inverted %0d",
            chain, found, found_inverted, length, CHAIN_INVERTED[chain]);
      end
    end

    $display("%0d cell states checked, %0d wrong", cells_checked, wrong_cells);
    if (broken > 0 || wrong_cells > 0) begin
      $display("%0d of %0d chains failed at scan_out", broken, CHAINS);
      $display("SCAN SHIFT FAIL");
      $fatal(1, "scan shift failed");
    end
    $display("%0d chains passed", CHAINS);
    $display("SCAN SHIFT PASS");
    $finish;
  endfunction

  initial begin
    #((SHIFT_CYCLES + 10) * TESTER_PERIOD);
    $display("SCAN SHIFT FAIL: watchdog");
    $fatal(1, "watchdog");
  end

endmodule
