// Unit testbench of one egress port and the flag offer it announces to the other ports.
module wou_egress_tb;

  localparam int PORT = 2;
  localparam real PERIOD = 1.0;
  localparam int RESET_CYCLES = 4;
  localparam int HOLD_CYCLES = 6;
  localparam int TIMEOUT = 50;

  // CLOCK AND RESET

  logic clk = 1'b0;
  logic reset_early = 1'b1;
  logic reset = 1'b1;

  initial begin
    forever #(PERIOD / 2.0) clk = ~clk;
  end

  // DESIGN

  logic                 test_enable = 1'b0;
  logic                 header_request;
  logic                 header_grant;
  logic                 header_valid = 1'b0;
  logic [48:0]          header_data = '0;
  logic [8:0]           header_stream = '0;
  logic [7:0]           header_epoch = '0;
  logic                 read_request;
  logic [6:0]           read_row;
  logic                 read_last;
  logic                 read_grant;
  logic [511:0]         read_data = {16{32'hC0DE_0000}};
  logic [63:0]          read_strobe = '1;
  logic                 tag_free_valid = 1'b1;
  logic [6:0]           tag_free = 7'd5;
  logic                 tag_next_valid = 1'b1;
  logic [6:0]           tag_next = 7'd6;
  logic                 tag_take;
  logic [8:0]           tag_stream;
  logic [7:0]           tag_epoch;
  logic                 tag_flag;
  logic                 flag_valid = 1'b0;
  logic                 flag_room;
  logic                 flag_room_behind;
  logic [47:4]          flag_address = '0;
  logic [127:0]         flag_data = '0;
  logic [15:0]          flag_strobe = '0;
  logic [5:0]           flag_entry = '0;
  logic                 flag_after_valid = 1'b0;
  logic [5:0]           flag_after_entry = '0;
  logic [63:0]          flag_live = '0;
  logic                 flag_left;
  logic [5:0]           flag_left_entry;
  logic                 flag_aw_pending;
  logic [3:0]           peer_flag_pending = '0;
  logic [3:0][5:0]      peer_flag_entry = '0;
  logic [3:0]           peer_awready = '0;
  logic                 m_axi_awvalid;
  logic                 m_axi_awready = 1'b0;
  logic [6:0]           m_axi_awid;
  logic [47:0]          m_axi_awaddr;
  logic [7:0]           m_axi_awlen;
  logic                 m_axi_wvalid;
  logic                 m_axi_wready = 1'b1;
  logic [255:0]         m_axi_wdata;
  logic [31:0]          m_axi_wstrb;
  logic                 m_axi_wlast;
  logic                 event_beat_out;
  logic                 event_flag_released;
  logic                 idle;

  wou_egress #(
    .PORT    (PORT),
    .ENTRIES (2)
  ) dut (.*);

  // HEADER QUEUE AND WRITE BUFFER
  // Both grant at once, and their data follow one cycle after the grant.
  logic header_waiting = 1'b0;

  assign header_grant = header_request & header_waiting;
  assign read_grant = read_request;

  always @(posedge clk) begin
    header_valid <= header_grant;
    if (header_grant)
      header_waiting <= 1'b0;
  end

  // OFFER CHECK
  // The write last handed to the port is the only one it can offer, so it
  // tells what flag_aw_pending and flag_left_entry must show.
  int          errors = 0;
  logic        offer_flag = 1'b0;
  logic [5:0]  offer_entry = '0;
  logic [47:0] offer_address = '0;
  logic [7:0]  offer_length = '0;

  task automatic fail(input string text);
    errors++;
    $display("ERROR at %0.1f ns: %s", $realtime, text);
  endtask

  always @(negedge clk) begin
    if (reset_early === 1'b0) begin
      if (flag_aw_pending !== (m_axi_awvalid & offer_flag))
        fail($sformatf("flag_aw_pending is %b, entry %0d, with awvalid %b and a %s write handed over",
                       flag_aw_pending, flag_left_entry, m_axi_awvalid, offer_flag ? "flag" : "bulk"));
      if (m_axi_awvalid === 1'b1 && offer_flag && flag_left_entry !== offer_entry)
        fail($sformatf("flag_left_entry is %0d with flag %0d on offer", flag_left_entry, offer_entry));
      if (flag_left !== (m_axi_awvalid & m_axi_awready & offer_flag))
        fail($sformatf("flag_left is %b at an AW handshake of a %s write", flag_left, offer_flag ? "flag" : "bulk"));
      if (m_axi_awvalid === 1'b1 && (m_axi_awaddr !== offer_address || m_axi_awlen !== offer_length))
        fail($sformatf("AW 0x%012h length %0d on offer, expected 0x%012h length %0d",
                       m_axi_awaddr, m_axi_awlen, offer_address, offer_length));
    end
  end

  // STIMULUS

  task automatic step();
    @(posedge clk);
    #0.1;
  endtask

  // Bulk fabric write
  task automatic send_bulk(input logic [47:0] address, input int beats, input logic [4:0] slot);
    offer_flag = 1'b0;
    offer_address = {address[47:6], 6'd0};
    offer_length = 8'(2 * beats - 1);
    header_data = {slot, 2'(beats - 1), address[47:6]};
    header_waiting = 1'b1;
  endtask

  // Flag without a predecessor
  task automatic send_flag(input logic [47:0] address, input logic [5:0] entry);
    int cycles = 0;
    while (flag_room !== 1'b1) begin
      step();
      cycles++;
      if (cycles > TIMEOUT) begin
        fail("flag_room stays low");
        return;
      end
    end
    offer_flag = 1'b1;
    offer_entry = entry;
    offer_address = {address[47:5], 5'd0};
    offer_length = 8'd0;
    flag_address = address[47:4];
    flag_data = {4{26'd0, entry}};
    flag_strobe = 16'h00F0;
    flag_entry = entry;
    flag_valid = 1'b1;
    step();
    flag_valid = 1'b0;
  endtask

  // Hold awready low for HOLD_CYCLES cycles of offer, then take the AW and
  // wait until the port has sent its W beats.
  task automatic hold_and_take(input string what);
    int cycles = 0;
    while (m_axi_awvalid !== 1'b1) begin
      step();
      cycles++;
      if (cycles > TIMEOUT) begin
        fail($sformatf("%s: no AW offered", what));
        return;
      end
    end
    for (int hold = 0; hold < HOLD_CYCLES; hold++) begin
      step();
      if (m_axi_awvalid !== 1'b1)
        fail($sformatf("%s: awvalid fell while awready was low", what));
    end
    m_axi_awready = 1'b1;
    step();
    m_axi_awready = 1'b0;
    cycles = 0;
    while (idle !== 1'b1) begin
      step();
      cycles++;
      if (cycles > TIMEOUT) begin
        fail($sformatf("%s: port not idle after the AW", what));
        return;
      end
    end
  endtask

  // SEQUENCE

  initial begin
    #(100 * TIMEOUT * PERIOD);
    $display("BENCH FAIL: watchdog");
    $fatal(1);
  end

  initial begin
    // Reset release, early output first
    repeat (RESET_CYCLES) step();
    reset_early = 1'b0;
    step();
    reset = 1'b0;
    step();

    // Bulk write before any flag
    send_bulk(48'h0000_0BAD_C280, 2, 5'd9);
    hold_and_take("first bulk write");

    // Flag-class write
    send_flag(48'h0000_1234_5A30, 6'd37);
    hold_and_take("flag-class write");

    // The flag's entry stays in the AW register under the next bulk write.
    send_bulk(48'h0000_7F3E_1EC0, 1, 5'd17);
    hold_and_take("second bulk write");

    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1);
    end
  end

endmodule
