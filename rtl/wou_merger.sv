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
  output logic [3:0][4:0] update_pair_count,   // responses of that epoch, 1 to 20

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
  assign consume = held_valid & (held_flag | (same_stream & {4{update_load}}) | (fold & {4{~update_load}}));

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

  // FOLD INTO A WAITING UPDATE
  // While closes hold the update back, responses of its stream are added to
  // it, so one stream's responses never back up behind closes. A response
  // joins the pair of its epoch, or opens the empty pair of its own port.
  // Folding stops after four cycles, which keeps a pair count within five
  // bits. Closes never hold an update that long.
  logic [3:0]      fold_stream;
  logic [3:0][3:0] fold_hit;
  logic [3:0]      fold_old;
  logic [3:0]      fresh;
  logic [3:0]      fold;
  logic [3:0]      fold_lead;
  logic [2:0]      fold_cycles;
  logic            fold_open;
  logic [3:0]      fold_pair_valid;
  logic [3:0][7:0] fold_pair_epoch;
  logic [3:0][4:0] fold_pair_count;
  logic [3:0][2:0] fold_add;

  assign fold_open = update_valid & ~fold_cycles[2];

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      fold_stream[port] = fold_open & counted[port] & (held_stream[port] == update_stream);
      for (int pair = 0; pair < 4; pair++) begin
        fold_hit[port][pair] = update_pair_valid[pair] & (held_epoch[port] == update_pair_epoch[pair]);
      end
      fold_old[port] = fold_stream[port] & (fold_hit[port] != 4'd0);
      fresh[port] = fold_stream[port] & (fold_hit[port] == 4'd0);
    end

    // A new epoch is led by its lowest port and takes that port's pair.
    for (int port = 0; port < 4; port++) begin
      fold_lead[port] = fresh[port] & ~update_pair_valid[port];
      for (int other = 0; other < port; other++) begin
        if (fresh[other] && held_epoch[other] == held_epoch[port]) begin
          fold_lead[port] = 1'b0;
        end
      end
    end

    for (int port = 0; port < 4; port++) begin
      fold[port] = fold_old[port];
      for (int other = 0; other <= port; other++) begin
        if (fold_lead[other] && held_epoch[other] == held_epoch[port] && fresh[port]) begin
          fold[port] = 1'b1;
        end
      end
    end

    for (int pair = 0; pair < 4; pair++) begin
      fold_add[pair] = 3'd0;
      for (int port = 0; port < 4; port++) begin
        if (update_pair_valid[pair] ? fold_old[port] && fold_hit[port][pair] : fold_lead[pair] && fresh[port] && held_epoch[port] == held_epoch[pair]) begin
          fold_add[pair] = fold_add[pair] + 3'd1;
        end
      end
      fold_pair_valid[pair] = update_pair_valid[pair] | fold_lead[pair];
      fold_pair_epoch[pair] = update_pair_valid[pair] ? update_pair_epoch[pair] : held_epoch[pair];
      fold_pair_count[pair] = (update_pair_valid[pair] ? update_pair_count[pair] : 5'd0) + 5'(fold_add[pair]);
    end
  end

  // MERGED UPDATE
  always_ff @(posedge clk) begin
    if (reset) begin
      update_valid <= 1'b0;
      fold_cycles <= 3'd0;
    end else if (update_load) begin
      update_valid <= counted != 4'd0;
      fold_cycles <= 3'd0;
    end else if (~fold_cycles[2]) begin
      fold_cycles <= fold_cycles + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (update_load) begin
      update_stream <= chosen_stream;
      update_pair_valid <= pair_valid;
      update_pair_epoch <= held_epoch;
      for (int pair = 0; pair < 4; pair++) begin
        update_pair_count[pair] <= 5'(pair_count[pair]);
      end
    end else if (fold != 4'd0) begin
      update_pair_valid <= fold_pair_valid;
      update_pair_epoch <= fold_pair_epoch;
      update_pair_count <= fold_pair_count;
    end
  end

  assign busy = (held_valid != 4'd0) | (spare_valid != 4'd0) | update_valid;

  // CHECKS
  one_choice : assert property (@(posedge clk) disable iff (reset !== 1'b0) (choice & (choice - 4'd1)) == 4'd0);
  fold_in_range : assert property (@(posedge clk) disable iff (reset !== 1'b0) !(fold != 4'd0 && !update_load) || (fold_cycles < 3'd4));
  chosen_consumed : assert property (@(posedge clk) disable iff (reset !== 1'b0) !(update_load && counted != 4'd0) || ((consume & choice) == choice));

endmodule
