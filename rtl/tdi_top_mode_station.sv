// One slice's copy of the MBIST mode station register.
// tdi_top_mbist keeps four of these next to its shared station so that each
// slice's bist_mode pin has a driver of its own. The slice takes bist_mode
// into its root and write clock-gate enables, which leaves the shortest
// budget of all its inputs (top-final-8 timing: -18.4 ps at SS with one
// register fanning out to all four slices). The copies hold the same value
// as the shared station register at every cycle. keep_hierarchy stops
// synthesis from merging the equal registers back into one.
(* keep_hierarchy *)
module tdi_top_mode_station (
  input  logic clk,
  input  logic reset_n,
  input  logic mode_d,
  output logic mode_q
);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      mode_q <= 1'b0;
    end else begin
      mode_q <= mode_d;
    end
  end

endmodule
