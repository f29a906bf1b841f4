// Reset synchronizer with an early and a delayed active-high output.
module wou_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset_early,
  output logic reset
);

  logic sync_stage1;
  logic sync_stage2;
  logic reset_delayed;

  // Assertion and release both pass through the synchronizer, so the
  // reset input is treated as an asynchronous data level.
  always_ff @(posedge clk) begin
    sync_stage1 <= ~reset_n_in;
    sync_stage2 <= sync_stage1;
    reset_delayed <= sync_stage2;
  end

  // TEST BYPASS
  assign reset_early = test_mode ? ~reset_n_in : sync_stage2;
  assign reset = test_mode ? ~reset_n_in : reset_delayed;

endmodule
