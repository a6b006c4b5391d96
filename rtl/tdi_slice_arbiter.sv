// W4 control, which tracks the word waiting in a collar's request register and tells W3b
// whether it may issue. We keep the stall in a register, computed a cycle ahead from the same
// next-state terms the collars use (the bank W3b issues to, the bank R1 reads and the holding
// registers' next state), so the W3 enables start from a flop instead of the collars' compare.
module tdi_slice_arbiter (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       issue,
  input  logic [2:0] issue_bank,
  input  logic       read_valid,
  input  logic [2:0] read_bank,
  input  logic [7:0] bank_stall,
  input  logic [7:0] hold_next,
  output logic       bank_free,
  output logic       accept,
  output logic       busy
);

  logic       valid;
  logic [2:0] bank;
  logic       stall;
  logic       stall_next;

  assign accept = valid && !stall;
  assign bank_free = !valid || !stall;

  // next cycle's W4 word stalls if its bank is read then and its holding register stays full
  assign stall_next = read_valid && ((issue && read_bank == issue_bank && hold_next[issue_bank])
                                     || (valid && stall && read_bank == bank && hold_next[bank]));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
      bank <= '0;
      stall <= 1'b0;
    end else begin
      stall <= stall_next;
      if (issue) begin
        valid <= 1'b1;
        bank <= issue_bank;
      end else if (accept) begin
        valid <= 1'b0;
      end
    end
  end

  assign busy = valid;

  a_single_issue: assert property (@(posedge clk) disable iff (!rst_n) !issue || bank_free);
  a_stall_matches: assert property (@(posedge clk) disable iff (!rst_n) stall == (bank_stall != 8'd0));

endmodule
