// Four per-port FIFOs of 16 fabric write headers in one macro.
module wou_header_queue (
  input  logic        clk,
  input  logic        reset,

  input  logic        push_valid,         // never to a full FIFO
  input  logic [1:0]  push_port,
  input  logic [63:0] push_data,

  input  logic [3:0]  pop_request,
  output logic [3:0]  pop_grant,
  output logic [3:0]  pop_valid,          // cycle after the grant
  output logic [63:0] pop_data,

  output logic        empty
);

  // POINTERS
  logic [3:0][3:0] write_pointer;
  logic [3:0][3:0] read_pointer;
  logic [3:0][4:0] fill;
  logic [3:0]      nonempty;
  logic [3:0]      pushed;

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      nonempty[port] = fill[port] != 5'd0;
      pushed[port] = push_valid & (push_port == port[1:0]);
    end
  end

  assign empty = ~|nonempty;

  // POP ARBITER
  logic [3:0] eligible;
  logic [1:0] last_port;
  logic [1:0] grant_port;
  logic [1:0] candidate;
  logic       grant_any;

  assign eligible = pop_request & nonempty;
  assign grant_any = |eligible;

  always_comb begin
    pop_grant = 4'b0000;
    grant_port = last_port;
    candidate = last_port;
    for (int offset = 1; offset <= 4; offset++) begin
      candidate = last_port + offset[1:0];
      if (eligible[candidate] && pop_grant == 4'b0000) begin
        pop_grant[candidate] = 1'b1;
        grant_port = candidate;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
      last_port <= 2'd0;
      pop_valid <= 4'b0000;
    end else begin
      for (int port = 0; port < 4; port++) begin
        if (pushed[port])
          write_pointer[port] <= write_pointer[port] + 4'd1;
        if (pop_grant[port])
          read_pointer[port] <= read_pointer[port] + 4'd1;
        fill[port] <= fill[port] + {4'd0, pushed[port]} - {4'd0, pop_grant[port]};
      end
      if (grant_any)
        last_port <= grant_port;
      pop_valid <= pop_grant;
    end
  end

  // MACRO
  wou_sram_64x64 u_sram (
    .clk           (clk),
    .read_enable   (grant_any),
    .read_address  ({grant_port, read_pointer[grant_port]}),
    .read_data     (pop_data),
    .write_enable  (push_valid),
    .write_address ({push_port, write_pointer[push_port]}),
    .write_data    (push_data),
    .write_mask    (64'hFFFF_FFFF_FFFF_FFFF)
  );

endmodule
