// Folds the B responses of one stream from the four ports into one count update.
module wou_merger (
  input  logic            clk,
  input  logic            reset,

  input  logic [3:0]      entry_valid,
  output logic [3:0]      entry_ready,
  input  logic [3:0][8:0] entry_stream,
  input  logic [3:0][7:0] entry_epoch,
  input  logic [3:0]      entry_flag,

  output logic            update_valid,
  input  logic            update_ready,
  output logic [8:0]      update_stream,
  output logic [3:0]      update_pair_valid,   // one pair per distinct epoch
  output logic [3:0][7:0] update_pair_epoch,
  output logic [3:0][2:0] update_pair_count,   // responses of that epoch, 1 to 4

  output logic            busy
);

  // HELD ENTRIES
  // Each port has a held entry and a spare behind it, so entry_ready can be
  // a flop while the held entry waits for its stream's turn.
  logic [3:0]      held_valid;
  logic [3:0][8:0] held_stream;
  logic [3:0][7:0] held_epoch;
  logic [3:0]      held_flag;
  logic [3:0]      held_waiting;             // lost at least one cycle
  logic [3:0]      spare_valid;
  logic [3:0][8:0] spare_stream;
  logic [3:0][7:0] spare_epoch;
  logic [3:0]      spare_flag;

  logic [3:0]      arriving;
  logic [3:0]      consume;
  logic [3:0]      held_free;

  assign arriving = entry_valid & entry_ready;
  assign held_free = ~held_valid | consume;

  always_ff @(posedge clk) begin
    if (reset) begin
      held_valid <= 4'd0;
      spare_valid <= 4'd0;
      entry_ready <= 4'd0;
    end else begin
      for (int port = 0; port < 4; port++) begin
        if (held_free[port]) begin
          held_valid[port] <= spare_valid[port] | arriving[port];
          spare_valid[port] <= 1'b0;
          entry_ready[port] <= 1'b1;
        end else begin
          spare_valid[port] <= spare_valid[port] | arriving[port];
          entry_ready[port] <= ~(spare_valid[port] | arriving[port]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < 4; port++) begin
      if (entry_ready[port]) begin
        spare_stream[port] <= entry_stream[port];
        spare_epoch[port] <= entry_epoch[port];
        spare_flag[port] <= entry_flag[port];
      end
      if (held_free[port]) begin
        held_stream[port] <= spare_valid[port] ? spare_stream[port] : entry_stream[port];
        held_epoch[port] <= spare_valid[port] ? spare_epoch[port] : entry_epoch[port];
        held_flag[port] <= spare_valid[port] ? spare_flag[port] : entry_flag[port];
        held_waiting[port] <= 1'b0;
      end else begin
        held_waiting[port] <= 1'b1;
      end
    end
  end

  // STREAM CHOICE
  // Entries that have already waited go first, the lowest port among them,
  // so no port is passed over twice in a row by a newer entry.
  logic [3:0] counted;
  logic [3:0] preferred;
  logic [3:0] choosable;
  logic [3:0] choice;
  logic [8:0] chosen_stream;
  logic [3:0] same_stream;
  logic       update_load;

  assign counted = held_valid & ~held_flag;
  assign preferred = counted & held_waiting;
  assign choosable = (preferred != 4'd0) ? preferred : counted;
  assign choice = choosable & ~(choosable - 4'd1);

  always_comb begin
    chosen_stream = 9'd0;
    for (int port = 0; port < 4; port++) begin
      chosen_stream = chosen_stream | (choice[port] ? held_stream[port] : 9'd0);
    end
    for (int port = 0; port < 4; port++) begin
      same_stream[port] = counted[port] & (held_stream[port] == chosen_stream);
    end
  end

  assign update_load = ~update_valid | update_ready;

  // Flag-class responses free their tag only and leave at once.
  assign consume = held_valid & (held_flag | (same_stream & {4{update_load}}));

  // EPOCH PAIRS
  logic [3:0]      pair_valid;
  logic [3:0][2:0] pair_count;

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      pair_valid[port] = same_stream[port];
      pair_count[port] = 3'd0;
      for (int other = 0; other < 4; other++) begin
        if (same_stream[other] && held_epoch[other] == held_epoch[port]) begin
          pair_count[port] = pair_count[port] + 3'd1;
          if (other < port) begin
            pair_valid[port] = 1'b0;
          end
        end
      end
    end
  end

  // MERGED UPDATE
  always_ff @(posedge clk) begin
    if (reset) begin
      update_valid <= 1'b0;
    end else if (update_load) begin
      update_valid <= counted != 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (update_load) begin
      update_stream <= chosen_stream;
      update_pair_valid <= pair_valid;
      update_pair_epoch <= held_epoch;
      update_pair_count <= pair_count;
    end
  end

  assign busy = (held_valid != 4'd0) | (spare_valid != 4'd0) | update_valid;

  // CHECKS
  one_choice : assert property (@(posedge clk) disable iff (reset !== 1'b0) (choice & (choice - 4'd1)) == 4'd0);
  chosen_consumed : assert property (@(posedge clk) disable iff (reset !== 1'b0) !(update_load && counted != 4'd0) || ((consume & choice) == choice));

endmodule
