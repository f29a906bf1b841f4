// Back half of the unit: fabric B responses, acknowledge counts and release of parked flags.
module wou_completion (
  input  logic              clk,
  input  logic              reset,
  input  logic              test_enable,
  output logic              init_done,

  output logic              park_ready,
  input  logic              park_valid,
  input  logic [8:0]        park_stream,
  input  logic [7:0]        park_epoch,        // epoch closed by the flag
  input  logic [15:0]       park_count,        // bulk writes issued in it
  input  logic [47:4]       park_address,
  input  logic [127:0]      park_data,
  input  logic [15:0]       park_strobe,

  output logic [3:0]        tag_free_valid,
  output logic [3:0][6:0]   tag_free,
  output logic [3:0]        tag_next_valid,
  output logic [3:0][6:0]   tag_next,
  input  logic [3:0]        tag_take,
  input  logic [3:0][8:0]   tag_stream,
  input  logic [3:0][7:0]   tag_epoch,
  input  logic [3:0]        tag_flag,

  input  logic [3:0]        b_valid,
  output logic [3:0]        b_ready,
  input  logic [3:0][6:0]   b_id,
  input  logic [3:0][1:0]   b_resp,

  output logic [3:0]        flag_valid,
  input  logic [3:0]        flag_room,
  input  logic [3:0]        flag_room_behind,
  output logic [3:0][47:4]  flag_address,
  output logic [3:0][127:0] flag_data,
  output logic [3:0][15:0]  flag_strobe,
  output logic [3:0][5:0]   flag_entry,
  output logic [3:0]        flag_after_valid,
  output logic [3:0][5:0]   flag_after_entry,
  output logic [63:0]       flag_live,
  input  logic [3:0]        flag_left,
  input  logic [3:0][5:0]   flag_left_entry,

  output logic [3:0]        event_unexpected_b,
  output logic [3:0]        event_fabric_error,
  output logic [3:0][6:0]   event_b_id,
  output logic [6:0]        flags_used,
  output logic [3:0][7:0]   tags_outstanding,
  output logic              idle
);

  // TAG TABLES
  logic [3:0]      entry_valid;
  logic [3:0]      entry_ready;
  logic [3:0][8:0] entry_stream;
  logic [3:0][7:0] entry_epoch;
  logic [3:0]      entry_flag;
  logic [3:0]      tag_busy;

  wou_tag_table u_tag_table [3:0] (
    .clk                (clk),
    .reset              (reset),
    .free_valid         (tag_free_valid),
    .free_tag           (tag_free),
    .next_valid         (tag_next_valid),
    .next_tag           (tag_next),
    .take               (tag_take),
    .take_stream        (tag_stream),
    .take_epoch         (tag_epoch),
    .take_flag          (tag_flag),
    .b_valid            (b_valid),
    .b_ready            (b_ready),
    .b_id               (b_id),
    .b_resp             (b_resp),
    .entry_valid        (entry_valid),
    .entry_ready        (entry_ready),
    .entry_stream       (entry_stream),
    .entry_epoch        (entry_epoch),
    .entry_flag         (entry_flag),
    .event_unexpected_b (event_unexpected_b),
    .event_fabric_error (event_fabric_error),
    .event_b_id         (event_b_id),
    .outstanding_count  (tags_outstanding),
    .busy               (tag_busy)
  );

  // MERGER
  logic            update_valid;
  logic            update_ready;
  logic [8:0]      update_stream;
  logic [3:0]      update_pair_valid;
  logic [3:0][7:0] update_pair_epoch;
  logic [3:0][4:0] update_pair_count;
  logic            merger_busy;

  wou_merger u_merger (
    .clk               (clk),
    .reset             (reset),
    .entry_valid       (entry_valid),
    .entry_ready       (entry_ready),
    .entry_stream      (entry_stream),
    .entry_epoch       (entry_epoch),
    .entry_flag        (entry_flag),
    .update_valid      (update_valid),
    .update_ready      (update_ready),
    .update_stream     (update_stream),
    .update_pair_valid (update_pair_valid),
    .update_pair_epoch (update_pair_epoch),
    .update_pair_count (update_pair_count),
    .busy              (merger_busy)
  );

  // ACKNOWLEDGE COUNTS
  logic       close_valid;
  logic [5:0] park_entry;
  logic       match_update;
  logic       match_close;
  logic [8:0] match_stream;
  logic [7:0] match_epoch;
  logic [5:0] match_entry;
  logic [3:0] match_pair_found;
  logic       load_valid;
  logic [5:0] load_entry;
  logic [9:0] load_count;
  logic       load_zero;
  logic       count_busy;

  assign close_valid = park_valid & park_ready;

  wou_ack_count u_ack_count (
    .clk               (clk),
    .reset             (reset),
    .init_done         (init_done),
    .close_valid       (close_valid),
    .close_stream      (park_stream),
    .close_epoch       (park_epoch),
    .close_count       (park_count),
    .close_entry       (park_entry),
    .update_valid      (update_valid),
    .update_ready      (update_ready),
    .update_stream     (update_stream),
    .update_pair_valid (update_pair_valid),
    .update_pair_epoch (update_pair_epoch),
    .update_pair_count (update_pair_count),
    .match_update      (match_update),
    .match_close       (match_close),
    .match_stream      (match_stream),
    .match_epoch       (match_epoch),
    .match_entry       (match_entry),
    .match_pair_found  (match_pair_found),
    .load_valid        (load_valid),
    .load_entry        (load_entry),
    .load_count        (load_count),
    .load_zero         (load_zero),
    .busy              (count_busy)
  );

  // RELEASE SCHEDULER
  logic [63:0] stored;
  logic [63:0] hold;
  logic        read_enable;
  logic [5:0]  read_entry;
  logic [5:0]  release_entry;
  logic        release_after_valid;
  logic [5:0]  release_after_entry;

  wou_release u_release (
    .clk              (clk),
    .reset            (reset),
    .test_enable      (test_enable),
    .alloc_valid      (close_valid),
    .alloc_entry      (park_entry),
    .alloc_port       (park_address[9:8]),
    .stored           (stored),
    .match_update     (match_update),
    .match_close      (match_close),
    .match_stream     (match_stream),
    .match_epoch      (match_epoch),
    .match_entry      (match_entry),
    .pair_valid       (update_pair_valid),
    .pair_epoch       (update_pair_epoch),
    .pair_count       (update_pair_count),
    .pair_found       (match_pair_found),
    .load_valid       (load_valid),
    .load_entry       (load_entry),
    .load_count       (load_count),
    .load_zero        (load_zero),
    .flag_room        (flag_room),
    .flag_room_behind (flag_room_behind),
    .live             (flag_live),
    .read_enable      (read_enable),
    .read_entry       (read_entry),
    .flag_valid       (flag_valid),
    .flag_entry       (release_entry),
    .flag_after_valid (release_after_valid),
    .flag_after_entry (release_after_entry),
    .hold             (hold)
  );

  // FLAG STORE
  logic [47:4]  store_address;
  logic [127:0] store_data;
  logic [15:0]  store_strobe;
  logic         store_empty;

  wou_flag_store u_flag_store (
    .clk             (clk),
    .reset           (reset),
    .enable          (init_done),
    .park_ready      (park_ready),
    .park_entry      (park_entry),
    .park_valid      (park_valid),
    .park_address    (park_address),
    .park_data       (park_data),
    .park_strobe     (park_strobe),
    .read_enable     (read_enable),
    .read_entry      (read_entry),
    .flag_address    (store_address),
    .flag_data       (store_data),
    .flag_strobe     (store_strobe),
    .flag_left       (flag_left),
    .flag_left_entry (flag_left_entry),
    .hold            (hold),
    .live            (flag_live),
    .stored          (stored),
    .used_count      (flags_used),
    .empty           (store_empty)
  );

  // FLAG OUTPUTS
  // Every port sees the same store data, and flag_valid picks the port.
  assign flag_address = {4{store_address}};
  assign flag_data = {4{store_data}};
  assign flag_strobe = {4{store_strobe}};
  assign flag_entry = {4{release_entry}};
  assign flag_after_valid = {4{release_after_valid}};
  assign flag_after_entry = {4{release_after_entry}};

  // STATUS
  logic nothing_outstanding;

  assign nothing_outstanding = tags_outstanding == 32'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      idle <= 1'b0;
    end else begin
      idle <= init_done & nothing_outstanding & store_empty & (tag_busy == 4'd0) & ~merger_busy & ~count_busy;
    end
  end

endmodule
