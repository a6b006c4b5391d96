// SOF_DROPS counters of sofs dropped with the carrier's ring full, saturating
module tdi_top_sof_drops (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       scan_mode,
  input  logic [3:0] drop_valid,
  input  logic [3:0] purge_valid,
  input  logic [7:0] event_carrier,
  output logic [7:0] count [16]
);

  logic counter_clk;

  tdi_clock_gate u_gate (
    .clk         (clk),
    .enable      ((|drop_valid) | (|purge_valid) | ~reset_n),
    .test_enable (scan_mode),
    .gated_clk   (counter_clk)
  );

  // slice s reports for global carriers 4s..4s+3
  always_ff @(posedge counter_clk) begin
    if (!reset_n) begin
      for (int k = 0; k < 16; k++) begin
        count[k] <= '0;
      end
    end else begin
      for (int s = 0; s < 4; s++) begin
        for (int c = 0; c < 4; c++) begin
          if (event_carrier[2*s +: 2] == 2'(c)) begin
            if (purge_valid[s]) begin
              count[4*s+c] <= '0;
            end else if (drop_valid[s] && count[4*s+c] != 8'hFF) begin
              count[4*s+c] <= count[4*s+c] + 8'd1;
            end
          end
        end
      end
    end
  end

endmodule
