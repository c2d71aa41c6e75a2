// Reset synchronizer with scan bypass
module ipk_reset_sync #(
  parameter bit ASYNC_ASSERT = 1
) (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  // own reset: asserts at once, releases two clocks after the pin
  if (ASYNC_ASSERT) begin : g_async

    always_ff @(posedge clk or negedge rst_n_in) begin
      if (!rst_n_in) begin
        stage1 <= 1'b0;
        stage2 <= 1'b0;
      end else begin
        stage1 <= 1'b1;
        stage2 <= stage1;
      end
    end

  // A foreign reset enters a domain that keeps running, so its assertion is
  // synchronized as well as its release.
  end else begin : g_sync

    always_ff @(posedge clk) begin
      stage1 <= rst_n_in;
      stage2 <= stage1;
    end

  end

  // Scan bypass. The mux is kept as a cell of its own: at 0.8 ns synthesis
  // otherwise folds it into the logic that the reset drives, which leaves a
  // structural path from the asynchronous pin through that logic into the
  // domain's data registers (redundant while test_mode is 0, but a crossing
  // that no synchronizer covers).
  (* keep *) logic bypass_out;
  assign bypass_out = test_mode ? rst_n_in : stage2;
  assign rst_n_out = bypass_out;

endmodule
