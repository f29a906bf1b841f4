// Issue count and epoch tables for 512 streams, one read-modify-write per cycle.
module wou_issue_tables (
  input  logic        clk,
  input  logic        reset,
  output logic        init_done,

  input  logic        op_valid,         // registered by the ingress
  input  logic        op_close,         // 1 close the open epoch, 0 count one bulk write
  input  logic [8:0]  op_stream,

  output logic        result_valid,     // two cycles after the op
  output logic        result_close,
  output logic [7:0]  result_epoch,     // open epoch before the op
  output logic [15:0] result_count      // its count before the op
);

  // TABLE CLEAR
  logic       clear_active;
  logic [6:0] clear_row;

  always_ff @(posedge clk) begin
    if (reset) begin
      clear_active <= 1'b1;
      clear_row <= 7'd0;
      init_done <= 1'b0;
    end else if (clear_active) begin
      clear_row <= clear_row + 7'd1;
      if (clear_row == 7'd127) begin
        clear_active <= 1'b0;
        init_done <= 1'b1;
      end
    end
  end

  // SECOND STAGE
  logic        stage_valid;
  logic        stage_close;
  logic [8:0]  stage_stream;
  logic        forward_match;
  logic [15:0] forward_count;
  logic [7:0]  forward_epoch;

  logic [63:0] count_row;
  logic [63:0] epoch_row;
  logic [15:0] count_read;
  logic [7:0]  epoch_read;
  logic [15:0] count_current;
  logic [7:0]  epoch_current;
  logic [15:0] count_next;
  logic [7:0]  epoch_next;

  assign count_read = count_row[16 * stage_stream[1:0] +: 16];
  assign epoch_read = epoch_row[16 * stage_stream[1:0] +: 8];

  // The macro read of an op that follows one of the same stream misses
  // that op's write, so the written value is taken from registers.
  assign count_current = forward_match ? forward_count : count_read;
  assign epoch_current = forward_match ? forward_epoch : epoch_read;

  assign count_next = stage_close ? 16'd0 : count_current + 16'd1;
  assign epoch_next = stage_close ? epoch_current + 8'd1 : epoch_current;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
      forward_match <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      stage_valid <= op_valid;
      forward_match <= op_valid & stage_valid & (op_stream == stage_stream);
      result_valid <= stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_close <= op_close;
    stage_stream <= op_stream;
    forward_count <= count_next;
    forward_epoch <= epoch_next;
    result_close <= stage_close;
    result_epoch <= epoch_current;
    result_count <= count_current;
  end

  // MACRO PORTS
  logic        count_write_enable;
  logic        epoch_write_enable;
  logic [6:0]  write_row;
  logic [63:0] count_write_data;
  logic [63:0] epoch_write_data;
  logic [63:0] field_mask;

  assign count_write_enable = clear_active | stage_valid;
  assign epoch_write_enable = clear_active | (stage_valid & stage_close);
  assign write_row = clear_active ? clear_row : stage_stream[8:2];
  assign field_mask = clear_active ? {64{1'b1}} : (64'hFFFF << (16 * stage_stream[1:0]));
  assign count_write_data = clear_active ? 64'd0 : {4{count_next}};
  assign epoch_write_data = clear_active ? 64'd0 : {4{8'd0, epoch_next}};

  wou_sram_128x64 u_issue_sram (
    .clk           (clk),
    .read_enable   (op_valid),
    .read_address  (op_stream[8:2]),
    .read_data     (count_row),
    .write_enable  (count_write_enable),
    .write_address (write_row),
    .write_data    (count_write_data),
    .write_mask    (field_mask)
  );

  wou_sram_128x64 u_epoch_sram (
    .clk           (clk),
    .read_enable   (op_valid),
    .read_address  (op_stream[8:2]),
    .read_data     (epoch_row),
    .write_enable  (epoch_write_enable),
    .write_address (write_row),
    .write_data    (epoch_write_data),
    .write_mask    (field_mask)
  );

endmodule
