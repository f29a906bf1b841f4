package wou_ref_pkg;

  typedef enum int {
    KIND_BULK,
    KIND_FLAG,
    KIND_REJECT_FLAG,                                   // ERROR bit 8
    KIND_REJECT_HOST                                    // ERROR bit 9
  } write_kind_e;

  localparam logic [1:0] RESP_OKAY   = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;
  localparam logic [1:0] BURST_FIXED = 2'd0;
  localparam logic [1:0] BURST_INCR  = 2'd1;
  localparam logic [1:0] BURST_WRAP  = 2'd2;

  // FABRIC WRITE
  class fabric_write;
    int unsigned  serial;
    int unsigned  host_serial;
    int           port;
    logic [47:0]  address;
    int           length;                               // AWLEN
    bit           flag;
    bit           interrupt;
    int           stream;
    int           order;                             // order among the stream's bulk writes, or its flags
    int           required;                             // flag: bulk writes of the stream issued before it
    logic [255:0] data [8];
    logic [31:0]  strobe [8];

    // set by the bench
    bit           hold_b;                               // B waits until the test sets b_edge
    bit           exact_b;                              // B at b_edge, ahead of other answers
    longint       b_edge;                               // earliest edge for its B handshake
    logic [1:0]   b_response;
    int           tag;
    longint       aw_edge;
    longint       b_done_edge;
    longint       complete_edge;                        // flag: edge of the B that completed its count
    bit           complete_by_b;
    longint       first_valid_edge;                     // flag: first edge with AWVALID high at its port

    function new();
      b_edge = -1;
      tag = -1;
      aw_edge = -1;
      b_done_edge = -1;
      complete_edge = -1;
      first_valid_edge = -1;
      b_response = RESP_OKAY;
    endfunction

    function string describe();
      return $sformatf("%s stream %0d seq %0d port %0d addr 0x%012h awlen %0d (host write %0d%s)",
                       flag ? (interrupt ? "interrupt" : "flag") : "bulk",
                       stream, order, port, address, length, host_serial,
                       complete_edge >= 0 ? $sformatf(", count complete at edge %0d", complete_edge) : "");
    endfunction
  endclass

  // HOST WRITE
  class host_write;
    int unsigned  serial;
    logic [7:0]   id;
    logic [47:0]  address;
    logic [7:0]   length;                               // AWLEN
    logic [2:0]   size;
    logic [1:0]   burst;
    logic [8:0]   stream;
    logic [1:0]   write_class;
    logic [511:0] data [$];
    logic [63:0]  strobe [$];

    // stimulus controls
    int           w_delay;                              // cycles from its AW handshake to its first W beat
    bit           hold_b;                               // its fabric writes wait for an explicit B release

    // filled by the model
    write_kind_e  kind;
    logic [1:0]   response;
    fabric_write  fabric [$];

    // filled by the bench
    longint       aw_edge;
    longint       w_done_edge;
    bit           aw_done;
    bit           w_done;
    bit           b_done;

    function new();
      aw_edge = -1;
      w_done_edge = -1;
    endfunction

    function logic [11:0] user_field();
      return {1'b0, write_class, stream};
    endfunction

    function string describe();
      return $sformatf("host write %0d id 0x%02h addr 0x%012h len %0d size %0d burst %0d stream %0d class %0d",
                       serial, id, address, length, size, burst, stream, write_class);
    endfunction
  endclass

  // REFERENCE MODEL
  class wou_ref;
    int unsigned  fabric_serial;
    int           bulk_issued [512];                    // bulk fabric writes accepted, per stream
    int           bulk_low [512];                       // every bulk write below this has had its B
    bit           bulk_done [longint];                  // completions at or above bulk_low
    int           flags_issued [512];
    int           flags_left [512];                     // order of the next flag to leave
    longint       flag_left_edge [512];                 // edge of the stream's last flag AW handshake
    fabric_write  waiting [$];                          // flags whose count is not complete

    function new();
      reset();
    endfunction

    function void reset();
      for (int s = 0; s < 512; s++) begin
        bulk_issued[s] = 0;
        bulk_low[s] = 0;
        flags_issued[s] = 0;
        flags_left[s] = 0;
        flag_left_edge[s] = -1;
      end
      bulk_done.delete();
      waiting.delete();
    endfunction

    static function longint done_key(int stream, int order);
      return (longint'(stream) << 32) | longint'(order);
    endfunction

    // Classes 1 and 2 form the flag class. A flag's fit is judged by its strobes alone.
    static function write_kind_e classify(host_write w);
      bit multi;
      bit bad_burst;
      int blocks;

      multi = (w.length != 0);
      bad_burst = multi && (w.size != 3'd6 || w.burst != BURST_INCR);
      if (w.write_class == 2'd3)
        return KIND_REJECT_HOST;
      if (w.write_class == 2'd0)
        return bad_burst ? KIND_REJECT_HOST : KIND_BULK;
      if (multi)
        return KIND_REJECT_FLAG;
      blocks = 0;
      for (int b = 0; b < 4; b++)
        if (w.strobe[0][16*b +: 16] != 16'h0)
          blocks++;
      if (blocks > 1)
        return KIND_REJECT_FLAG;
      return KIND_FLAG;
    endfunction

    static function int flag_block(host_write w);
      for (int b = 0; b < 4; b++)
        if (w.strobe[0][16*b +: 16] != 16'h0)
          return b;
      return int'(w.address[5:4]);
    endfunction

    // Called at the host AW handshake. Fills kind, response and the expected fabric writes.
    function void accept(host_write w, longint edge_number);
      w.kind = classify(w);
      w.fabric.delete();
      w.response = (w.kind == KIND_BULK || w.kind == KIND_FLAG) ? RESP_OKAY : RESP_SLVERR;
      if (w.kind == KIND_BULK)
        split_bulk(w);
      else if (w.kind == KIND_FLAG)
        make_flag(w, edge_number);
    endfunction

    // Cut at 256-byte boundaries, each host beat as two 32-byte halves.
    function void split_bulk(host_write w);
      logic [47:0] base;
      fabric_write current;
      base = {w.address[47:6], 6'd0};
      current = null;
      for (int i = 0; i <= int'(w.length); i++) begin
        logic [47:0] block;
        block = base + 48'(64 * i);
        if (current == null || block[47:8] != current.address[47:8]) begin
          current = new();
          current.serial = fabric_serial++;
          current.host_serial = w.serial;
          current.address = block;
          current.port = int'(block[9:8]);
          current.length = -1;
          current.stream = int'(w.stream);
          current.order = bulk_issued[w.stream]++;
          current.hold_b = w.hold_b;
          w.fabric.push_back(current);
        end
        current.length += 2;
        current.data[current.length - 1] = w.data[i][255:0];
        current.strobe[current.length - 1] = w.strobe[i][31:0];
        current.data[current.length] = w.data[i][511:256];
        current.strobe[current.length] = w.strobe[i][63:32];
      end
    endfunction

    // One 32-byte beat, the 16-byte block in its own lane.
    function void make_flag(host_write w, longint edge_number);
      fabric_write f;
      int block;
      block = flag_block(w);
      f = new();
      f.serial = fabric_serial++;
      f.host_serial = w.serial;
      f.flag = 1'b1;
      f.interrupt = (w.write_class == 2'd2);
      f.address = {w.address[47:6], 6'd0} + 48'(32 * (block / 2));
      f.port = int'(f.address[9:8]);
      f.length = 0;
      f.stream = int'(w.stream);
      f.order = flags_issued[w.stream]++;
      f.required = bulk_issued[w.stream];
      f.hold_b = w.hold_b;
      f.data[0] = '0;
      f.strobe[0] = '0;
      f.data[0][128*(block % 2) +: 128] = w.data[0][128*block +: 128];
      f.strobe[0][16*(block % 2) +: 16] = w.strobe[0][16*block +: 16];
      if (bulk_low[f.stream] >= f.required)
        f.complete_edge = edge_number;
      else
        waiting.push_back(f);
      w.fabric.push_back(f);
    endfunction

    // A bulk write's B handshake.
    function void bulk_complete(fabric_write f, longint edge_number);
      int s;
      s = f.stream;
      bulk_done[done_key(s, f.order)] = 1'b1;
      while (bulk_done.exists(done_key(s, bulk_low[s]))) begin
        bulk_done.delete(done_key(s, bulk_low[s]));
        bulk_low[s]++;
      end
      for (int i = waiting.size() - 1; i >= 0; i--) begin
        if (waiting[i].stream == s && waiting[i].required <= bulk_low[s]) begin
          waiting[i].complete_edge = edge_number;
          waiting[i].complete_by_b = 1'b1;
          waiting.delete(i);
        end
      end
    endfunction

    // A flag's AW handshake. Returns an empty string when the flag may leave now.
    // Flags of one stream must leave in separate edges, in arrival order.
    function string flag_leaves(fabric_write f, longint edge_number);
      string problem;
      problem = "";
      if (bulk_low[f.stream] < f.required)
        problem = $sformatf("%s left with only %0d of %0d earlier bulk writes answered",
                            f.describe(), bulk_low[f.stream], f.required);
      else if (f.order != flags_left[f.stream])
        problem = $sformatf("%s left out of order, expected flag seq %0d of the stream",
                            f.describe(), flags_left[f.stream]);
      else if (flag_left_edge[f.stream] == edge_number)
        problem = $sformatf("%s left in the same edge as the stream's previous flag", f.describe());
      if (f.order >= flags_left[f.stream])
        flags_left[f.stream] = f.order + 1;
      flag_left_edge[f.stream] = edge_number;
      return problem;
    endfunction
  endclass

endpackage
