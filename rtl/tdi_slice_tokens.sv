// Completion token queue. A token is queued as the last row of a column issues, with the set
// of holding registers occupied at that moment and a pending flag for its own word in W4.
// Drains clear their banks in every token, and W4 clears the flag when it takes the word, or
// turns it into the bank of the holding register the word moves to. The head token is released
// as a column-complete event in the cycle its last wait ends.
module tdi_slice_tokens (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] restart,
  input  logic       push,
  input  logic [1:0] push_carrier,
  input  logic       push_dead,
  input  logic [7:0] push_mask,
  input  logic [7:0] drain,
  input  logic       accept,
  input  logic [7:0] hold_load,
  output logic       room,
  output logic       complete_valid,
  output logic [1:0] complete_carrier,
  output logic       busy
);

  logic [1:0] entry_carrier [4];
  logic [7:0] entry_mask [4];
  logic [3:0] entry_pending;
  logic [3:0] entry_dead;
  logic [7:0] mask_after [4];
  logic [3:0] pending_after;
  logic [1:0] head;
  logic [1:0] tail;
  logic [2:0] count;
  logic       release_head;

  // waits left at the end of this cycle
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      mask_after[i] = entry_mask[i] & ~drain;
      pending_after[i] = entry_pending[i];
      if (entry_pending[i] && accept) begin
        mask_after[i] = mask_after[i] | hold_load;
        pending_after[i] = 1'b0;
      end
    end
  end

  assign release_head = count != 3'd0 && mask_after[head] == 8'd0 && !pending_after[head];
  assign room = count != 3'd4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        entry_carrier[i] <= '0;
        entry_mask[i] <= '0;
      end
      entry_pending <= '0;
      entry_dead <= '0;
      head <= '0;
      tail <= '0;
      count <= '0;
      complete_valid <= 1'b0;
      complete_carrier <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        entry_mask[i] <= mask_after[i];
        entry_pending[i] <= pending_after[i];
        if (restart[entry_carrier[i]]) begin
          entry_dead[i] <= 1'b1;
        end
      end
      if (push) begin
        entry_carrier[tail] <= push_carrier;
        entry_mask[tail] <= push_mask;
        entry_pending[tail] <= 1'b1;
        entry_dead[tail] <= push_dead;
        tail <= tail + 1'b1;
      end
      if (release_head) begin
        head <= head + 1'b1;
      end
      count <= count + 3'(push) - 3'(release_head);
      complete_valid <= release_head && !entry_dead[head] && !restart[entry_carrier[head]];
      complete_carrier <= entry_carrier[head];
    end
  end

  assign busy = count != 3'd0 || complete_valid;

  a_no_overflow: assert property (@(posedge clk) disable iff (!rst_n) !(push && count == 3'd4));
  a_one_pending: assert property (@(posedge clk) disable iff (!rst_n)
    !(push && (entry_pending & ~{4{accept}}) != 4'd0));

endmodule
