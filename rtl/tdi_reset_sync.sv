// Reset synchronizer: asserts asynchronously, releases on the second clock edge
module tdi_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic [1:0] stages;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stages <= 2'b00;
    end else begin
      stages <= {stages[0], 1'b1};
    end
  end

  // scan takes the reset straight from the pin
  assign rst_n_out = scan_mode ? arst_n : stages[1];

endmodule
