// Acknowledge count table for 512 streams with closes and same-stream forwarding.
module wou_ack_count (
  input  logic            clk,
  input  logic            reset,
  output logic            init_done,

  input  logic            close_valid,         // flag parked this cycle
  input  logic [8:0]      close_stream,
  input  logic [7:0]      close_epoch,
  input  logic [15:0]     close_count,
  input  logic [5:0]      close_entry,

  input  logic            update_valid,
  output logic            update_ready,
  input  logic [8:0]      update_stream,
  input  logic [3:0]      update_pair_valid,
  input  logic [3:0][7:0] update_pair_epoch,
  input  logic [3:0][4:0] update_pair_count,

  output logic            match_update,        // match stage
  output logic            match_close,
  output logic [8:0]      match_stream,
  output logic [7:0]      match_epoch,
  output logic [5:0]      match_entry,
  input  logic [3:0]      match_pair_found,    // pair hit a parked flag's counter

  output logic            load_valid,          // counter of the closed epoch
  output logic [5:0]      load_entry,
  output logic [9:0]      load_count,
  output logic            load_zero,

  output logic            busy
);

  // TABLE CLEAR
  logic       clear_active;
  logic [6:0] clear_row;

  always_ff @(posedge clk) begin
    if (reset) begin
      clear_active <= 1'b1;
      clear_row <= 7'd0;
    end else if (clear_active) begin
      clear_row <= clear_row + 7'd1;
      if (clear_row == 7'd127) begin
        clear_active <= 1'b0;
      end
    end
  end

  assign init_done = ~clear_active;

  // CLOSE INPUT
  // A close enters the match stage exactly one cycle after its park and
  // holds the merged update back for that cycle.
  logic       close_held;
  logic [8:0] close_held_stream;
  logic [7:0] close_held_epoch;
  logic [9:0] close_held_count;
  logic [5:0] close_held_entry;

  always_ff @(posedge clk) begin
    if (reset) begin
      close_held <= 1'b0;
    end else begin
      close_held <= close_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (close_valid) begin
      close_held_stream <= close_stream;
      close_held_epoch <= close_epoch;
      close_held_count <= close_count[9:0];
      close_held_entry <= close_entry;
    end
  end

  // MATCH STAGE
  logic [3:0] open_pair;
  logic [4:0] open_increment;
  logic [5:0] open_check;

  assign update_ready = ~close_held & ~clear_active;
  assign match_close = close_held;
  assign match_update = update_valid & update_ready;
  assign match_stream = close_held ? close_held_stream : update_stream;
  assign match_epoch = close_held_epoch;
  assign match_entry = close_held_entry;

  // A pair that hits no parked counter belongs to the open epoch.
  assign open_pair = update_pair_valid & ~match_pair_found;

  always_comb begin
    open_increment = 5'd0;
    open_check = 6'd0;
    for (int pair = 0; pair < 4; pair++) begin
      open_increment = open_increment | (open_pair[pair] ? update_pair_count[pair] : 5'd0);
      open_check = open_check | (open_pair[pair] ? update_pair_epoch[pair][5:0] : 6'd0);
    end
  end

  // UPDATE STAGE
  logic       stage_valid;
  logic       stage_close;
  logic [8:0] stage_stream;
  logic       stage_forward;
  logic [4:0] stage_increment;
  logic [5:0] stage_check;
  logic [9:0] stage_count;
  logic [5:0] stage_entry;
  logic       operation;

  assign operation = match_close | match_update;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
      stage_forward <= 1'b0;
    end else begin
      stage_valid <= operation;
      stage_forward <= operation & stage_valid & (match_stream == stage_stream);
    end
  end

  always_ff @(posedge clk) begin
    stage_close <= match_close;
    stage_stream <= match_stream;
    stage_increment <= open_increment;
    stage_check <= match_close ? close_held_epoch[5:0] + 6'd1 : open_check;
    stage_count <= close_held_count;
    stage_entry <= close_held_entry;
  end

  // COUNT LOOP
  // Read data, forward mux, add and write data sit in one cycle. A second
  // stage would make back-to-back updates of one stream stall.
  logic [63:0] count_row;
  logic [15:0] field_read;
  logic [15:0] forward_field;
  logic [15:0] field_current;
  logic [9:0]  count_current;
  logic [5:0]  check_current;
  logic        check_match;
  logic [9:0]  count_sum;
  logic [15:0] field_next;

  assign field_read = count_row[16 * stage_stream[1:0] +: 16];
  assign field_current = stage_forward ? forward_field : field_read;
  assign count_current = field_current[9:0];
  assign check_current = field_current[15:10];
  assign check_match = check_current == stage_check;
  assign count_sum = count_current + 10'(stage_increment);

  always_comb begin
    if (stage_close) begin
      field_next = {stage_check, 10'd0};
    end else if (check_match) begin
      field_next = {check_current, count_sum};
    end else begin
      field_next = field_current;
    end
  end

  always_ff @(posedge clk) begin
    forward_field <= field_next;
  end

  logic [63:0] write_mask;

  assign write_mask = clear_active ? {64{1'b1}} : (64'hffff << (16 * stage_stream[1:0]));

  wou_sram_128x64 u_sram (
    .clk           (clk),
    .read_enable   (operation),
    .read_address  (match_stream[8:2]),
    .read_data     (count_row),
    .write_enable  (stage_valid | clear_active),
    .write_address (clear_active ? clear_row : stage_stream[8:2]),
    .write_data    (clear_active ? 64'd0 : {4{field_next}}),
    .write_mask    (write_mask)
  );

  // CLOSED EPOCH COUNTER
  assign load_valid = stage_valid & stage_close;
  assign load_entry = stage_entry;
  assign load_count = stage_count - count_current;
  assign load_zero = stage_count == count_current;

  assign busy = close_held | stage_valid;

  // CHECKS
  // Only the low ten bits of the issue count enter the difference.
  logic [5:0] unused_count;

  assign unused_count = close_count[15:10];

  one_open_epoch : assert property (@(posedge clk) disable iff (reset !== 1'b0) !(match_update) || ((open_pair & (open_pair - 4'd1)) == 4'd0));
  open_epoch_checked : assert property (@(posedge clk) disable iff (reset !== 1'b0) !(stage_valid && !stage_close && stage_increment != 5'd0) || (check_match));
  close_epoch_checked : assert property (@(posedge clk) disable iff (reset !== 1'b0) !(stage_valid && stage_close) || (check_current == stage_check - 6'd1));
  no_close_in_clear : assert property (@(posedge clk) disable iff (reset !== 1'b0) !(close_valid) || (!clear_active));

endmodule
