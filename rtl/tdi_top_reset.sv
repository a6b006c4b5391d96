// Reset synchronizers of both clocks and the registered reset tree
module tdi_top_reset (
  input  logic       clk,
  input  logic       pclk,
  input  logic       rst_n,
  input  logic       presetn,
  input  logic       scan_mode,
  output logic       core_pin_reset_n,
  output logic       core_reset_n,
  output logic       apb_reset_clk_n,
  output logic       apb_reset_n,
  output logic       core_reset_pclk_n
);

  logic core_sync_n;
  logic apb_sync_n;
  logic apb_clk_sync_n;
  logic core_pclk_sync_n;

  // core reset in clk
  tdi_reset_sync u_core_sync (
    .clk       (clk),
    .arst_n    (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_sync_n)
  );

  // The ports are gated with the synchronizer output itself, so that ready
  // and valid fall as soon as rst_n is asserted. Each slice registers it once
  // at its input, so the slices leave reset on the same edge as core_reset_n's
  // registers.
  assign core_pin_reset_n = core_sync_n;

  always_ff @(posedge clk) begin
    if (!core_sync_n) begin
      core_reset_n <= 1'b0;
    end else begin
      core_reset_n <= 1'b1;
    end
  end

  // APB reset in pclk
  tdi_reset_sync u_apb_sync (
    .clk       (pclk),
    .arst_n    (presetn),
    .scan_mode (scan_mode),
    .rst_n_out (apb_sync_n)
  );

  always_ff @(posedge pclk) begin
    if (!apb_sync_n) begin
      apb_reset_n <= 1'b0;
    end else begin
      apb_reset_n <= 1'b1;
    end
  end

  // The synchronizer output asserts asynchronously, so two plain flops follow
  // each cross-domain copy to make its assertion synchronous as well.
  tdi_reset_sync u_apb_clk_sync (
    .clk       (clk),
    .arst_n    (presetn),
    .scan_mode (scan_mode),
    .rst_n_out (apb_clk_sync_n)
  );

  tdi_sync #(
    .WIDTH (1)
  ) u_apb_clk_copy (
    .clk (clk),
    .d   (apb_clk_sync_n),
    .q   (apb_reset_clk_n)
  );

  tdi_reset_sync u_core_pclk_sync (
    .clk       (pclk),
    .arst_n    (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_pclk_sync_n)
  );

  tdi_sync #(
    .WIDTH (1)
  ) u_core_pclk_copy (
    .clk (pclk),
    .d   (core_pclk_sync_n),
    .q   (core_reset_pclk_n)
  );

endmodule
