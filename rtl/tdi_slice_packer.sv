// Write packer, which joins the two beats of a carrier's word and keeps the carrier aligned.
// One half-word register per local carrier lets the beats of the four carriers interleave
// freely. A carrier drops its beats until the first branch-0 mark starts word 0, and a mark
// anywhere but on the first half of a branch-0 word restarts it with that beat as the first half
// of word 0. Each word leaves with its branch, context index and frame start, which depend only
// on the carrier's word count and so come from registers.
module tdi_slice_packer (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [3:0]      enable,
  input  logic [3:0][4:0] mask,
  input  logic [3:0][2:0] shift,
  input  logic [3:0][5:0] context_base,
  input  logic [3:0][10:0] start_offset,
  input  logic [3:0]      restart_config,
  input  logic            beat_valid,
  input  logic [31:0]     beat_codes,
  input  logic [10:0]     beat_fields,
  input  logic            beat_local,
  input  logic [3:0]      beat_select,
  output logic            beat_pop,
  input  logic            fifo_full,
  output logic            word_valid,
  output logic [1:0]      word_carrier,
  output logic [63:0]     word_codes,
  output logic [5:0]      word_context,
  output logic [4:0]      word_branch,
  output logic [4:0]      word_multiplier,
  output logic            word_first,
  output logic            word_last,
  output logic [10:0]     word_start,
  output logic            word_sof,
  output logic [1:0]      word_size,
  output logic [6:0]      word_modcod,
  output logic [3:0]      restart_mark,
  output logic            slice_drop,
  output logic [3:0]      carrier_drop,
  output logic [3:0]      carrier_mark,
  output logic [3:0]      aligned
);

  logic                   mark;
  logic             [1:0] carrier;
  logic             [3:0] hit;
  logic             [3:0] start_word;
  logic             [3:0] first_beat;
  logic             [3:0] second_beat;
  logic             [3:0] second_half;
  logic             [3:0] branch_zero;
  logic             [3:0] zero_next;
  logic             [3:0] advance;
  logic [3:0][10:0]       index;
  logic [3:0][31:0]       half_codes;
  logic             [3:0] half_sof;
  logic [3:0][1:0]        half_size;
  logic [3:0][6:0]        half_modcod;
  logic [3:0][5:0]        context_index;
  logic [3:0][4:0]        branch;
  logic [3:0][4:0]        multiplier;
  logic             [3:0] first;
  logic             [3:0] last;
  logic [3:0][10:0]       start;

  assign mark = beat_fields[10];
  assign carrier = {beat_select[3] || beat_select[2], beat_select[3] || beat_select[1]};
  assign beat_pop = beat_valid && !fifo_full;

  // beat classification, per carrier
  for (genvar c = 0; c < 4; c++) begin : g_carrier
    logic expecting_mark;

    logic [4:0] reversed;

    assign zero_next[c] = ((index[c][4:0] + 5'd1) & mask[c]) == 5'd0;

    // fields of the carrier's next word: branch j, context cbase + j, B - 1 - bitrev(j),
    // first and last row, and frame start t + (B - 1) * D * B
    assign branch[c] = index[c][4:0] & mask[c];
    assign context_index[c] = context_base[c] + {1'b0, branch[c]};
    assign reversed = {branch[c][0], branch[c][1], branch[c][2], branch[c][3], branch[c][4]}
                      >> (3'd5 - shift[c]);
    assign multiplier[c] = mask[c] ^ reversed;
    assign first[c] = branch[c] == 5'd0;
    assign last[c] = branch[c] == mask[c];
    assign start[c] = index[c] + start_offset[c];

    assign hit[c] = beat_pop && beat_local && beat_select[c] && enable[c] && !restart_config[c];
    assign expecting_mark = !second_half[c] && branch_zero[c];
    assign carrier_mark[c] = hit[c] && mark && aligned[c] && !expecting_mark;
    assign start_word[c] = hit[c] && mark && (!aligned[c] || !expecting_mark);
    assign first_beat[c] = hit[c] && aligned[c] && !second_half[c] && (!mark || branch_zero[c]);
    assign second_beat[c] = hit[c] && aligned[c] && second_half[c] && !mark;
    assign carrier_drop[c] = hit[c] && !aligned[c] && !mark;
  end

  assign slice_drop = beat_pop && hit == 4'd0;

  // completed word
  assign word_valid = second_beat != 4'd0;
  assign word_carrier = carrier;
  assign word_codes = {beat_codes, half_codes[carrier]};
  assign word_context = context_index[carrier];
  assign word_branch = branch[carrier];
  assign word_multiplier = multiplier[carrier];
  assign word_first = first[carrier];
  assign word_last = last[carrier];
  assign word_start = start[carrier];
  assign word_sof = half_sof[carrier];
  assign word_size = half_size[carrier];
  assign word_modcod = half_modcod[carrier];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aligned <= '0;
      second_half <= '0;
      branch_zero <= '1;
      index <= '0;
      half_codes <= '0;
      half_sof <= '0;
      half_size <= '0;
      half_modcod <= '0;
      restart_mark <= '0;
      advance <= '0;
    end else begin
      restart_mark <= carrier_mark;

      // The word count steps one cycle after the word leaves, from a register, so the count's
      // carry chain stays off the beat decision. The next word needs the new count only at its
      // second beat, two cycles later at the earliest.
      advance <= second_beat;
      for (int c = 0; c < 4; c++) begin
        if (restart_config[c]) begin
          aligned[c] <= 1'b0;
          second_half[c] <= 1'b0;
          branch_zero[c] <= 1'b1;
          index[c] <= '0;
        end else if (start_word[c]) begin
          aligned[c] <= 1'b1;
          second_half[c] <= 1'b1;
          branch_zero[c] <= 1'b1;
          index[c] <= '0;
        end else begin
          if (first_beat[c]) begin
            second_half[c] <= 1'b1;
          end else if (second_beat[c]) begin
            second_half[c] <= 1'b0;
            branch_zero[c] <= zero_next[c];
          end
          if (advance[c]) begin
            index[c] <= index[c] + 11'd1;
          end
        end
        if (start_word[c] || first_beat[c]) begin
          half_codes[c] <= beat_codes;
          half_sof[c] <= beat_fields[0];
          half_size[c] <= beat_fields[2:1];
          half_modcod[c] <= beat_fields[9:3];
        end
      end
    end
  end

endmodule
