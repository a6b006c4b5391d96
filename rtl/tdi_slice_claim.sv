// Claim engine of one carrier, which decides word by word in read order whether a completed
// word starts a frame, belongs to the running frame or is skipped, and queues the claimed words
// for the top's strobes. Without a head descriptor a word is only claimed or skipped once a pop
// issued after its column completed has come back empty, so a sof whose descriptor is still on
// its way is never missed and a running frame is always cut at the next frame. A pop also
// follows every sof push while the head is empty, so the next frame's descriptor is usually in
// place long before its first column completes.
module tdi_slice_claim (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,
  input  logic [4:0]  mask,
  input  logic        complete,
  input  logic        pushed,
  input  logic        pop_grant,
  input  logic        reply_valid,
  input  logic        reply_empty,
  input  logic [10:0] reply_start,
  input  logic [11:0] reply_length,
  input  logic [6:0]  reply_modcod,
  input  logic        consume,
  input  logic        read_in_flight,
  output logic        pop_request,
  output logic        claimed_present,
  output logic        head_sof,
  output logic        head_eof,
  output logic        head_free,
  output logic [6:0]  head_modcod,
  output logic [1:0]  head_size,
  output logic [2:0]  ready_count,
  output logic        skip,
  output logic        skip_free,
  output logic        active,
  output logic        busy
);

  // read position and completed words
  logic [10:0] read_index;
  logic [11:0] avail;
  logic [11:0] covered;
  logic [11:0] snapshot;
  logic        pop_pending;
  logic        pop_stale;
  logic        pop_wanted;

  // head descriptor (the next frame) and running frame
  logic        next_valid;
  logic [10:0] next_start;
  logic [11:0] next_length;
  logic [6:0]  next_modcod;
  logic [1:0]  next_size;
  logic        running;
  logic [11:0] remaining;
  logic [6:0]  frame_modcod;
  logic [1:0]  frame_size;

  // claimed words waiting for strobes
  logic [11:0] entry [8];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [3:0]  count;
  logic [3:0]  count_next;

  logic        has_word;
  logic        at_start;
  logic        known;
  logic        last_row;
  logic        take_sof;
  logic        take_run;
  logic        take_skip;
  logic        claim;
  logic        decide;
  logic        reply_use;
  logic        entry_eof;
  logic [6:0]  entry_modcod;
  logic [1:0]  entry_size;
  logic [11:0] avail_next;
  logic [11:0] avail_with_column;
  logic [11:0] avail_with_column_less;
  logic [11:0] avail_less;
  logic [11:0] covered_less;
  logic [11:0] snapshot_less;
  logic [1:0]  reply_size;

  // an empty reply counts at once, a descriptor goes to the head register first
  assign reply_use = reply_valid && !pop_stale && !restart;
  assign reply_size = (reply_length == 12'd2025) ? 2'd1 : ((reply_length == 12'd1013) ? 2'd2 : 2'd0);

  // decision for the word at read_index
  assign has_word = avail != 12'd0;
  assign at_start = next_valid && next_start == read_index;
  assign known = next_valid || covered != 12'd0 || (reply_use && reply_empty && snapshot != 12'd0);
  assign last_row = (read_index[4:0] | ~mask) == 5'b11111;
  assign take_sof = has_word && at_start && !count[3];
  assign take_run = has_word && !at_start && running && known && !count[3];
  assign take_skip = has_word && !at_start && !running && known && count == 4'd0 && !read_in_flight;
  assign claim = take_sof || take_run;
  assign decide = claim || take_skip;
  assign skip = take_skip && !restart;

  assign entry_eof = take_sof ? next_length == 12'd1 : remaining == 12'd1;
  assign entry_modcod = take_sof ? next_modcod : frame_modcod;
  assign entry_size = take_sof ? next_size : frame_size;

  // counts of completed words, of words known to start no frame, and of the pop's snapshot;
  // the sums are formed beside the decision, which only selects among them
  assign avail_with_column = avail + 12'({1'b0, mask} + 6'd1);
  assign avail_with_column_less = avail + 12'(mask);
  assign avail_less = avail - 12'd1;
  always_comb begin
    if (complete) begin
      avail_next = decide ? avail_with_column_less : avail_with_column;
    end else begin
      avail_next = decide ? avail_less : avail;
    end
  end
  assign covered_less = (decide && covered != 12'd0) ? covered - 12'd1 : covered;
  assign snapshot_less = (decide && snapshot != 12'd0) ? snapshot - 12'd1 : snapshot;

  assign pop_request = !next_valid && !pop_pending && (complete || avail != covered || pop_wanted)
                       && !restart;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_index <= '0;
      avail <= '0;
      covered <= '0;
      snapshot <= '0;
      pop_pending <= 1'b0;
      pop_stale <= 1'b0;
      pop_wanted <= 1'b0;
      next_valid <= 1'b0;
      next_start <= '0;
      next_length <= '0;
      next_modcod <= '0;
      next_size <= '0;
      running <= 1'b0;
      remaining <= '0;
      frame_modcod <= '0;
      frame_size <= '0;
      skip_free <= 1'b0;
    end else if (restart) begin
      read_index <= '0;
      avail <= '0;
      covered <= '0;
      snapshot <= '0;
      pop_pending <= pop_pending && !reply_valid;
      pop_stale <= pop_pending && !reply_valid;
      pop_wanted <= 1'b0;
      next_valid <= 1'b0;
      running <= 1'b0;
      remaining <= '0;
      skip_free <= 1'b0;
    end else begin
      if (decide) begin
        read_index <= read_index + 11'd1;
      end
      avail <= avail_next;

      // pops, one outstanding at a time, a stale reply ignored
      if (pushed) begin
        pop_wanted <= 1'b1;
      end else if (pop_grant || next_valid) begin
        pop_wanted <= 1'b0;
      end
      if (pop_grant) begin
        pop_pending <= 1'b1;
        snapshot <= avail_next;
      end else begin
        if (reply_valid) begin
          pop_pending <= 1'b0;
          pop_stale <= 1'b0;
        end
        snapshot <= snapshot_less;
      end
      if (reply_use && reply_empty) begin
        covered <= snapshot_less;
      end else begin
        covered <= covered_less;
      end
      if (reply_use && !reply_empty) begin
        next_valid <= 1'b1;
        next_start <= reply_start;
        next_length <= reply_length;
        next_modcod <= reply_modcod;
        next_size <= reply_size;
      end else if (take_sof) begin
        next_valid <= 1'b0;
      end

      // frame
      if (take_sof) begin
        running <= next_length != 12'd1;
        remaining <= next_length - 12'd1;
        frame_modcod <= next_modcod;
        frame_size <= next_size;
      end else if (take_run) begin
        running <= remaining != 12'd1;
        remaining <= remaining - 12'd1;
      end

      // a skipped last row frees its column right away, a claimed one after its read
      skip_free <= take_skip && last_row;
    end
  end

  // claimed word queue
  assign count_next = count + 4'(claim && !restart) - 4'(consume);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 8; i++) begin
        entry[i] <= '0;
      end
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      ready_count <= '0;
    end else if (restart) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      ready_count <= '0;
    end else begin
      if (claim) begin
        entry[write_pointer] <= {take_sof, entry_eof, last_row, entry_modcod, entry_size};
        write_pointer <= write_pointer + 3'd1;
      end
      if (consume) begin
        read_pointer <= read_pointer + 3'd1;
      end
      count <= count_next;
      ready_count <= count_next[3] ? 3'd7 : count_next[2:0];
    end
  end

  assign claimed_present = count != 4'd0;
  assign head_sof = entry[read_pointer][11];
  assign head_eof = entry[read_pointer][10];
  assign head_free = entry[read_pointer][9];
  assign head_modcod = entry[read_pointer][8:2];
  assign head_size = entry[read_pointer][1:0];

  assign active = has_word || skip_free;
  assign busy = has_word || claimed_present || pop_pending || skip_free;

  a_covered: assert property (@(posedge clk) disable iff (!rst_n) covered <= avail);
  a_consume: assert property (@(posedge clk) disable iff (!rst_n) !consume || claimed_present);

endmodule
