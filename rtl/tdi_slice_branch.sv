// Branch address generator (W3), which turns each packed word into its bank address and issues
// it to W4. It takes two steps after the word FIFO's output register, because the packer has
// already formed the word's context index, branch and frame start. W3a reads the context's
// column pointer and multiplies out the pointer a fresh context starts from, and W3b selects and
// advances the pointer, adds the region base, applies the write interlock and issues. A pointer
// written back by W3b is forwarded to W3a, so one carrier's words may issue in consecutive cycles.
module tdi_slice_branch #(
  parameter int BRANCHES = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       restart,
  input  logic [3:0][2:0]  shift,
  input  logic [3:0][4:0]  delay,
  input  logic [3:0][10:0] address_base,
  input  logic [3:0][9:0]  column_last,
  input  logic [3:0][4:0]  slack_init,
  input  logic [3:0]       free,
  input  logic             word_present,
  input  logic             word_live,
  input  logic [1:0]       word_carrier,
  input  logic [63:0]      word_codes,
  input  logic [5:0]       word_context,
  input  logic [4:0]       word_branch,
  input  logic [4:0]       word_multiplier,
  input  logic             word_first,
  input  logic             word_last,
  input  logic             word_sof,
  input  logic [1:0]       word_size,
  input  logic [6:0]       word_modcod,
  input  logic [10:0]      word_start,
  output logic             word_read,
  input  logic             bank_free,
  input  logic             token_room,
  input  logic             purge_busy,
  output logic             issue,
  output logic [1:0]       issue_carrier,
  output logic [2:0]       issue_bank,
  output logic [7:0]       issue_line,
  output logic [63:0]      issue_codes,
  output logic             issue_last,
  output logic             push,
  output logic [10:0]      push_start,
  output logic [1:0]       push_size,
  output logic [6:0]       push_modcod,
  output logic             busy
);

  localparam int INDEX_BITS = $clog2(BRANCHES);

  // column pointers are below W <= 1024 (W * B <= 2048, and W = 18 at B = 1)
  logic [9:0]       column [BRANCHES];
  logic [31:0]      used [4];
  logic [3:0][4:0]  slack;
  logic [3:0]       slack_open;

  logic        move;

  // word FIFO output register
  logic        f_valid;
  logic [1:0]  f_carrier;
  logic [63:0] f_codes;
  logic [5:0]  f_context;
  logic [4:0]  f_branch;
  logic [4:0]  f_multiplier;
  logic        f_first;
  logic        f_last;
  logic        f_sof;
  logic [1:0]  f_size;
  logic [6:0]  f_modcod;
  logic [10:0] f_start;
  logic [9:0]  f_initial;
  logic        f_forward;

  // W3a registers
  logic        a_valid;
  logic [1:0]  a_carrier;
  logic [3:0]  a_select;
  logic [63:0] a_codes;
  logic [5:0]  a_context;
  logic [4:0]  a_branch;
  logic [9:0]  a_stored;
  logic        a_used;
  logic [9:0]  a_initial;
  logic        a_first;
  logic        a_last;
  logic        a_sof;
  logic [1:0]  a_size;
  logic [6:0]  a_modcod;
  logic [10:0] a_start;
  logic [9:0]  a_column_last;
  logic [2:0]  a_shift;
  logic [10:0] a_base;

  // W3b
  logic [9:0]  column_now;
  logic [9:0]  column_next;
  logic [10:0] offset;
  logic [2:0]  offset_low;
  logic [10:0] address;

  // W3a: stored pointer and initial pointer (B - 1 - bitrev(j)) * D
  assign f_initial = 10'(f_multiplier) * 10'(delay[f_carrier]);
  assign f_forward = a_valid && a_context == f_context;

  // W3b: pointer, next pointer and bank address
  assign column_now = a_used ? a_stored : a_initial;
  assign column_next = (column_now == a_column_last) ? 10'd0 : column_now + 10'd1;
  assign offset = (11'(column_now) << a_shift) | 11'(a_branch);
  assign address = a_base + offset;
  assign issue_line = address[10:3];

  // the bank takes only the low three bits, so it skips the full adder on the way to the collars
  assign offset_low = (column_now[2:0] << a_shift) | a_branch[2:0];
  assign issue_bank = a_base[2:0] + offset_low;

  // W3b: interlock and issue
  // A word whose carrier restarts in this cycle may still issue. That is harmless, because its
  // write is dead data, its token is marked dead, its push reaches the ring ahead of the purge
  // and the restart wins over its slack and context updates.
  assign issue = a_valid && bank_free && (!a_first || (slack_open & a_select) != 4'd0)
                 && (!a_last || token_room) && (!a_sof || !purge_busy);
  assign move = !a_valid || issue;
  assign word_read = move && word_present;

  assign issue_carrier = a_carrier;
  assign issue_codes = a_codes;
  assign issue_last = a_last;
  assign push = issue && a_sof;
  assign push_start = a_start;
  assign push_size = a_size;
  assign push_modcod = a_modcod;

  assign busy = f_valid || a_valid;

  // stage registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f_valid <= 1'b0;
      f_carrier <= '0;
      f_codes <= '0;
      f_context <= '0;
      f_branch <= '0;
      f_multiplier <= '0;
      f_first <= 1'b0;
      f_last <= 1'b0;
      f_sof <= 1'b0;
      f_size <= '0;
      f_modcod <= '0;
      f_start <= '0;
      a_valid <= 1'b0;
      a_carrier <= '0;
      a_select <= '0;
      a_codes <= '0;
      a_context <= '0;
      a_branch <= '0;
      a_stored <= '0;
      a_used <= 1'b0;
      a_initial <= '0;
      a_first <= 1'b0;
      a_last <= 1'b0;
      a_sof <= 1'b0;
      a_size <= '0;
      a_modcod <= '0;
      a_start <= '0;
      a_column_last <= '0;
      a_shift <= '0;
      a_base <= '0;
    end else if (move) begin
      f_valid <= word_present && word_live && !restart[word_carrier];
      f_carrier <= word_carrier;
      f_codes <= word_codes;
      f_context <= word_context;
      f_branch <= word_branch;
      f_multiplier <= word_multiplier;
      f_first <= word_first;
      f_last <= word_last;
      f_sof <= word_sof;
      f_size <= word_size;
      f_modcod <= word_modcod;
      f_start <= word_start;
      a_valid <= f_valid && !restart[f_carrier];
      a_carrier <= f_carrier;
      a_select <= 4'b0001 << f_carrier;
      a_codes <= f_codes;
      a_context <= f_context;
      a_branch <= f_branch;
      a_stored <= f_forward ? column_next : column[f_context[INDEX_BITS-1:0]];
      a_used <= f_forward || used[f_carrier][f_branch];
      a_initial <= f_initial;
      a_first <= f_first;
      a_last <= f_last;
      a_sof <= f_sof;
      a_size <= f_size;
      a_modcod <= f_modcod;
      a_start <= f_start;
      a_column_last <= column_last[f_carrier];
      a_shift <= shift[f_carrier];
      a_base <= address_base[f_carrier];
    end else begin
      f_valid <= f_valid && !restart[f_carrier];
      a_valid <= a_valid && !restart[a_carrier];
    end
  end

  // branch contexts, written back as the word issues
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < BRANCHES; i++) begin
        column[i] <= '0;
      end
      for (int c = 0; c < 4; c++) begin
        used[c] <= '0;
      end
    end else begin
      if (issue) begin
        column[a_context[INDEX_BITS-1:0]] <= column_next;
        used[a_carrier][a_branch] <= 1'b1;
      end
      for (int c = 0; c < 4; c++) begin
        if (restart[c]) begin
          used[c] <= '0;
        end
      end
    end
  end

  // write interlock, one slack count per carrier taken by branch-0 writes and returned by frees
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slack <= '0;
      slack_open <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        logic [4:0] slack_next;
        if (restart[c]) begin
          slack_next = slack_init[c];
        end else begin
          slack_next = slack[c] + 5'(free[c]) - 5'(issue && a_first && a_carrier == 2'(c));
        end
        slack[c] <= slack_next;
        slack_open[c] <= slack_next != 5'd0;
      end
    end
  end

  a_interlock: assert property (@(posedge clk) disable iff (!rst_n)
    !(issue && a_first) || slack[a_carrier] != 5'd0);
  a_bank: assert property (@(posedge clk) disable iff (!rst_n) !a_valid || address[2:0] == issue_bank);

endmodule
