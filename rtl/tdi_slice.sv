// Carrier-group slice of the time deinterleaver, with four carriers and eight 256x64 banks.
// Beats are companded, packed into words and written to bank-rotated addresses taken from
// per-branch column pointers. Completed columns are claimed for frames or skipped, and the top
// reads the claimed words back with word strobes at a fixed latency of five cycles. The write
// side, the read side and the BIST collars each have a clock gate, under a root gate that
// closes whenever nothing is in flight and no input is active.
module tdi_slice #(
  parameter int BRANCHES = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  slice_id,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [47:0] in_data,
  /* verilator lint_off UNUSEDSIGNAL */
  // tag bit 15 is reserved and ignored
  input  logic [15:0] in_tag,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        desc_req,
  output logic [1:0]  desc_op,
  output logic [1:0]  desc_carrier,
  output logic [33:0] desc_wdata,
  input  logic        desc_rsp_valid,
  input  logic        desc_rsp_empty,
  input  logic [33:0] desc_rsp_data,
  output logic [11:0] rd_avail,
  input  logic        rd_strobe,
  input  logic [1:0]  rd_carrier,
  input  logic        rd_port,
  output logic        out_valid,
  output logic        out_drop,
  output logic        out_port,
  output logic [95:0] out_data,
  output logic [15:0] out_tag,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [5:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_done,
  output logic        cfg_error,
  output logic [31:0] cfg_rdata,
  input  logic        bist_mode,
  input  logic        bist_valid,
  input  logic        bist_write,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_check,
  input  logic        bist_clear,
  output logic [7:0]  bist_fail,
  output logic        status_enabled,
  output logic        status_busy,
  /* verilator lint_off UNUSEDSIGNAL */
  // chains are stitched in the flow
  input  logic        scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // word FIFO entry: codes, context, branch, multiplier, first, last, sof, size, MODCOD, start
  localparam int WORD_WIDTH = 64 + 6 + 5 + 5 + 1 + 1 + 1 + 2 + 7 + 11;

  // clocks
  logic clk_root;
  logic clk_write;
  logic clk_read;
  logic clk_bist;
  logic root_enable;
  logic write_enable;
  logic read_enable;
  logic bist_enable;
  logic root_wake;
  logic write_wake;
  logic read_wake;
  logic bist_wake;
  logic write_busy;
  logic read_busy;
  logic root_active;
  logic write_active;
  logic read_active;
  logic bist_active;

  // carrier configuration
  logic [3:0]       enable;
  logic [3:0][2:0]  shift;
  logic [3:0][4:0]  mask;
  logic [3:0][4:0]  delay;
  logic [3:0][5:0]  context_base;
  logic [3:0][10:0] address_base;
  logic [3:0][10:0] address_last;
  logic [3:0][9:0]  column_last;
  logic [3:0][10:0] start_offset;
  logic [3:0][4:0]  slack_init;
  logic [3:0]       restart_config;
  logic [3:0]       restart_mark;
  logic [3:0]       restart;
  logic             config_busy;

  // ingress and packer
  logic        beat_valid;
  logic [31:0] beat_codes;
  logic [10:0] beat_fields;
  logic        beat_local;
  logic [3:0]  beat_select;
  logic        beat_pop;
  logic        ingress_busy;
  logic        slice_drop;
  logic [3:0]  carrier_drop;
  logic [3:0]  carrier_mark;
  logic [3:0]  aligned;
  logic        pack_valid;
  logic [1:0]  pack_carrier;
  logic [63:0] pack_codes;
  logic [5:0]  pack_context;
  logic [4:0]  pack_branch;
  logic [4:0]  pack_multiplier;
  logic        pack_first;
  logic        pack_last;
  logic [10:0] pack_start;
  logic        pack_sof;
  logic [1:0]  pack_size;
  logic [6:0]  pack_modcod;

  // word FIFO
  logic                  fifo_full;
  logic                  fifo_busy;
  logic                  word_present;
  logic                  word_live;
  logic [1:0]            word_carrier;
  logic [WORD_WIDTH-1:0] word_data;
  logic                  word_read;

  // branch unit and W4
  logic        issue;
  logic [1:0]  issue_carrier;
  logic [2:0]  issue_bank;
  logic [7:0]  issue_line;
  logic [63:0] issue_codes;
  logic        issue_last;
  logic        push;
  logic [10:0] push_start;
  logic [1:0]  push_size;
  logic [6:0]  push_modcod;
  logic        branch_busy;
  logic        bank_free;
  logic        bank_accept;
  logic        token_room;
  logic        arbiter_busy;
  logic        complete_valid;
  logic [1:0]  complete_carrier;
  logic        tokens_busy;
  logic [3:0]  free;

  // banks
  logic [7:0]       bank_stall;
  logic [7:0]       bank_drain;
  logic [7:0]       hold_next;
  logic [7:0]       hold_load;
  logic [7:0][63:0] capture;
  logic [7:0]       collar_write_busy;
  logic [7:0]       collar_read_busy;
  logic [7:0]       collar_bist_busy;

  // claims and descriptors
  logic [3:0]       pop_request;
  logic [3:0]       pop_grant;
  logic             purge_busy;
  logic [3:0]       reply_valid;
  logic             reply_empty;
  logic [10:0]      reply_start;
  logic [11:0]      reply_length;
  logic [6:0]       reply_modcod;
  logic             desc_busy;
  logic [3:0]       consume;
  logic [3:0]       in_flight;
  logic [3:0]       claimed_present;
  logic [3:0]       head_sof;
  logic [3:0]       head_eof;
  logic [3:0]       head_free;
  logic [3:0][6:0]  head_modcod;
  logic [3:0][1:0]  head_size;
  logic [3:0]       skip;
  logic [3:0]       skip_free;
  logic [3:0]       claim_active;
  logic [3:0]       claim_busy;
  logic [3:0]       read_free;

  // read pipeline
  logic        read_valid;
  logic [2:0]  read_bank;
  logic [7:0]  read_line;
  logic        egress_valid;
  logic        egress_drop;
  logic        egress_port;
  logic [1:0]  egress_carrier;
  logic        egress_sof;
  logic        egress_eof;
  logic [6:0]  egress_modcod;
  logic [1:0]  egress_size;
  logic [7:0]  egress_select;
  logic        reader_busy;
  logic        egress_busy;

  // BIST
  logic       bist_mode_q;
  logic       bist_valid_q;
  logic       bist_write_q;
  logic [7:0] bist_address_q;
  logic       bist_data_q;
  logic       bist_check_q;
  logic       bist_clear_q;
  logic       bist_busy;

  logic       traffic_busy;

  assign restart = restart_config | restart_mark;
  assign free = read_free | skip_free;
  assign scan_out = 8'd0;

  // clock gates: root at the clock entry, then write side, read side and BIST collars
  // reset register
  // The synchronous rst_n is registered once on clk_root, so that only this register sits on
  // the reset's port path. The root gate stays open while either is low, so an asserted rst_n
  // is sampled even when the slice is idle, and every side leaves reset one edge later.
  logic reset_n;

  always_ff @(posedge clk_root) begin
    reset_n <= rst_n;
  end

  // A gate opens at once for an input or for a signal from another side, and stays open while
  // its own side was busy in the previous cycle. That side's busy term is registered on
  // clk_root, so no enable waits for a deep OR of flops that sit below the gate, at the cost of
  // one extra clock edge after the side goes idle.
  assign write_wake = in_valid || in_ready == bist_mode || free != 4'd0 || restart != 4'd0;
  assign write_busy = ingress_busy || fifo_busy || branch_busy || arbiter_busy || collar_write_busy != 8'd0
                      || tokens_busy;
  assign write_enable = !reset_n || write_wake || write_active;

  // The capture registers serve BIST reads too, so the read side runs while BIST does. A wanted
  // pop and a sof push also open it, because the claim engines take the grant and the push on
  // clk_read; a grant missed behind a closed gate left two pops of one carrier outstanding.
  assign read_wake = rd_strobe || complete_valid || reply_valid != 4'd0 || restart != 4'd0 || bist_enable
                     || push || pop_request != 4'd0;
  assign read_busy = reader_busy || claim_active != 4'd0 || collar_read_busy != 8'd0 || egress_busy;
  assign read_enable = !reset_n || read_wake || read_active;

  assign bist_wake = bist_mode || bist_valid || bist_clear;
  assign bist_enable = !reset_n || bist_wake || bist_active;

  assign root_wake = in_valid || in_ready == bist_mode || rd_strobe || cfg_req || desc_rsp_valid || bist_wake;
  assign root_enable = !rst_n || !reset_n || root_wake || root_active;

  always_ff @(posedge clk_root) begin
    if (!reset_n) begin
      write_active <= 1'b0;
      read_active <= 1'b0;
      bist_active <= 1'b0;
      root_active <= 1'b0;
    end else begin
      write_active <= write_wake || write_busy;
      read_active <= read_wake || read_busy;
      bist_active <= bist_wake || bist_busy || collar_bist_busy != 8'd0;
      root_active <= write_enable || read_enable || bist_enable || config_busy || desc_busy || status_busy;
    end
  end

  tdi_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (root_enable),
    .test_enable (scan_mode),
    .gated_clk   (clk_root)
  );

  tdi_clock_gate u_write_gate (
    .clk         (clk_root),
    .enable      (write_enable),
    .test_enable (scan_mode),
    .gated_clk   (clk_write)
  );

  tdi_clock_gate u_read_gate (
    .clk         (clk_root),
    .enable      (read_enable),
    .test_enable (scan_mode),
    .gated_clk   (clk_read)
  );

  tdi_clock_gate u_bist_gate (
    .clk         (clk_root),
    .enable      (bist_enable),
    .test_enable (scan_mode),
    .gated_clk   (clk_bist)
  );

  // configuration and counters
  tdi_slice_config #(
    .BRANCHES (BRANCHES)
  ) u_config (
    .clk            (clk_root),
    .rst_n          (reset_n),
    .cfg_req        (cfg_req),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_done       (cfg_done),
    .cfg_error      (cfg_error),
    .cfg_rdata      (cfg_rdata),
    .bist_mode      (bist_mode),
    .slice_drop     (slice_drop),
    .carrier_drop   (carrier_drop),
    .carrier_mark   (carrier_mark),
    .aligned        (aligned),
    .enable         (enable),
    .shift          (shift),
    .mask           (mask),
    .delay          (delay),
    .context_base   (context_base),
    .address_base   (address_base),
    .address_last   (address_last),
    .column_last    (column_last),
    .start_offset   (start_offset),
    .slack_init     (slack_init),
    .restart        (restart_config),
    .status_enabled (status_enabled),
    .busy           (config_busy)
  );

  // W1: ingress
  tdi_slice_ingress u_ingress (
    .clk        (clk_write),
    .rst_n      (reset_n),
    .slice_id   (slice_id),
    .bist_mode  (bist_mode),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_data    (in_data),
    .in_tag     (in_tag[14:0]),
    .beat_pop   (beat_pop),
    .beat_valid (beat_valid),
    .beat_codes (beat_codes),
    .beat_fields (beat_fields),
    .beat_local  (beat_local),
    .beat_select (beat_select),
    .busy        (ingress_busy)
  );

  // W2: packer
  tdi_slice_packer u_packer (
    .clk            (clk_write),
    .rst_n          (reset_n),
    .enable         (enable),
    .mask           (mask),
    .shift          (shift),
    .context_base   (context_base),
    .start_offset   (start_offset),
    .restart_config (restart_config),
    .beat_valid     (beat_valid),
    .beat_codes     (beat_codes),
    .beat_fields    (beat_fields),
    .beat_local     (beat_local),
    .beat_select    (beat_select),
    .beat_pop       (beat_pop),
    .fifo_full      (fifo_full),
    .word_valid     (pack_valid),
    .word_carrier   (pack_carrier),
    .word_codes     (pack_codes),
    .word_context   (pack_context),
    .word_branch    (pack_branch),
    .word_multiplier (pack_multiplier),
    .word_first     (pack_first),
    .word_last      (pack_last),
    .word_start     (pack_start),
    .word_sof       (pack_sof),
    .word_size      (pack_size),
    .word_modcod    (pack_modcod),
    .restart_mark   (restart_mark),
    .slice_drop     (slice_drop),
    .carrier_drop   (carrier_drop),
    .carrier_mark   (carrier_mark),
    .aligned        (aligned)
  );

  // At full load the packer delivers one word every two cycles and W3 takes one per cycle, so
  // the FIFO only grows while W3 stalls, by half a word per stall cycle. A bank stall lasts at
  // most three cycles, because consecutive reads of one carrier never share a bank and a run
  // of reads on one bank therefore holds at most one read per carrier. Sixteen words absorb
  // 32 stall cycles beyond those that drain them, where eight words would absorb only 16.
  tdi_slice_word_fifo #(
    .DEPTH (16),
    .WIDTH (WORD_WIDTH)
  ) u_word_fifo (
    .clk           (clk_write),
    .rst_n         (reset_n),
    .kill          (restart),
    .write         (pack_valid),
    .write_carrier (pack_carrier),
    .write_data    ({pack_codes, pack_context, pack_branch, pack_multiplier, pack_first, pack_last,
                     pack_sof, pack_size, pack_modcod, pack_start}),
    .read          (word_read),
    .head_present  (word_present),
    .head_live     (word_live),
    .head_carrier  (word_carrier),
    .head_data     (word_data),
    .full          (fifo_full),
    .busy          (fifo_busy)
  );

  // W3: branch address generator
  tdi_slice_branch #(
    .BRANCHES (BRANCHES)
  ) u_branch (
    .clk           (clk_write),
    .rst_n         (reset_n),
    .restart         (restart),
    .shift           (shift),
    .delay           (delay),
    .address_base    (address_base),
    .column_last     (column_last),
    .slack_init      (slack_init),
    .free            (free),
    .word_present    (word_present),
    .word_live       (word_live),
    .word_carrier    (word_carrier),
    .word_codes      (word_data[102:39]),
    .word_context    (word_data[38:33]),
    .word_branch     (word_data[32:28]),
    .word_multiplier (word_data[27:23]),
    .word_first      (word_data[22]),
    .word_last       (word_data[21]),
    .word_sof        (word_data[20]),
    .word_size       (word_data[19:18]),
    .word_modcod     (word_data[17:11]),
    .word_start      (word_data[10:0]),
    .word_read     (word_read),
    .bank_free     (bank_free),
    .token_room    (token_room),
    .purge_busy    (purge_busy),
    .issue         (issue),
    .issue_carrier (issue_carrier),
    .issue_bank    (issue_bank),
    .issue_line    (issue_line),
    .issue_codes   (issue_codes),
    .issue_last    (issue_last),
    .push          (push),
    .push_start    (push_start),
    .push_size     (push_size),
    .push_modcod   (push_modcod),
    .busy          (branch_busy)
  );

  // W4: bank acceptance and completion tokens
  tdi_slice_arbiter u_arbiter (
    .clk        (clk_write),
    .rst_n      (reset_n),
    .issue      (issue),
    .issue_bank (issue_bank),
    .read_valid (read_valid),
    .read_bank  (read_bank),
    .bank_stall (bank_stall),
    .hold_next  (hold_next),
    .bank_free  (bank_free),
    .accept     (bank_accept),
    .busy       (arbiter_busy)
  );

  tdi_slice_tokens u_tokens (
    .clk              (clk_write),
    .rst_n            (reset_n),
    .restart          (restart),
    .push             (issue && issue_last),
    .push_carrier     (issue_carrier),
    .push_dead        (restart[issue_carrier]),
    .push_mask        (hold_next),
    .drain            (bank_drain),
    .accept           (bank_accept),
    .hold_load        (hold_load),
    .room             (token_room),
    .complete_valid   (complete_valid),
    .complete_carrier (complete_carrier),
    .busy             (tokens_busy)
  );

  // BIST command register
  tdi_slice_bist u_bist (
    .clk        (clk_bist),
    .rst_n      (reset_n),
    .bist_mode  (bist_mode),
    .bist_valid (bist_valid),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_check (bist_check),
    .bist_clear (bist_clear),
    .mode       (bist_mode_q),
    .valid      (bist_valid_q),
    .write      (bist_write_q),
    .address    (bist_address_q),
    .data       (bist_data_q),
    .check      (bist_check_q),
    .clear      (bist_clear_q),
    .busy       (bist_busy)
  );

  // banks
  for (genvar b = 0; b < 8; b++) begin : g_bank
    tdi_bank_collar u_collar (
      .clk_sram     (clk_root),
      .clk_write    (clk_write),
      .clk_read     (clk_read),
      .clk_bist     (clk_bist),
      .rst_n        (reset_n),
      .write_load   (issue && issue_bank == 3'(b)),
      .write_line   (issue_line),
      .write_data   (issue_codes),
      .read_load    (read_valid && read_bank == 3'(b)),
      .read_line    (read_line),
      .stall        (bank_stall[b]),
      .drain        (bank_drain[b]),
      .hold_next    (hold_next[b]),
      .hold_load    (hold_load[b]),
      .capture      (capture[b]),
      .bist_mode    (bist_mode_q),
      .bist_valid   (bist_valid_q),
      .bist_write   (bist_write_q),
      .bist_address (bist_address_q),
      .bist_data    (bist_data_q),
      .bist_check   (bist_check_q),
      .bist_clear   (bist_clear_q),
      .bist_fail    (bist_fail[b]),
      .busy_write   (collar_write_busy[b]),
      .busy_read    (collar_read_busy[b]),
      .busy_bist    (collar_bist_busy[b])
    );
  end

  // descriptor requests
  tdi_slice_desc u_desc (
    .clk            (clk_root),
    .rst_n          (reset_n),
    .slice_id       (slice_id),
    .restart        (restart),
    .push           (push),
    .push_carrier   (issue_carrier),
    .push_start     (push_start),
    .push_size      (push_size),
    .push_modcod    (push_modcod),
    .pop_request    (pop_request),
    .pop_grant      (pop_grant),
    .purge_busy     (purge_busy),
    .desc_req       (desc_req),
    .desc_op        (desc_op),
    .desc_carrier   (desc_carrier),
    .desc_wdata     (desc_wdata),
    .desc_rsp_valid (desc_rsp_valid),
    .desc_rsp_empty (desc_rsp_empty),
    .desc_rsp_data  (desc_rsp_data),
    .reply_valid    (reply_valid),
    .reply_empty    (reply_empty),
    .reply_start    (reply_start),
    .reply_length   (reply_length),
    .reply_modcod   (reply_modcod),
    .busy           (desc_busy)
  );

  // claim engines
  for (genvar c = 0; c < 4; c++) begin : g_carrier
    tdi_slice_claim u_claim (
      .clk             (clk_read),
      .rst_n           (reset_n),
      .restart         (restart[c]),
      .mask            (mask[c]),
      .complete        (complete_valid && complete_carrier == 2'(c)),
      .pushed          (push && issue_carrier == 2'(c)),
      .pop_grant       (pop_grant[c]),
      .reply_valid     (reply_valid[c]),
      .reply_empty     (reply_empty),
      .reply_start     (reply_start),
      .reply_length    (reply_length),
      .reply_modcod    (reply_modcod),
      .consume         (consume[c]),
      .read_in_flight  (in_flight[c]),
      .pop_request     (pop_request[c]),
      .claimed_present (claimed_present[c]),
      .head_sof        (head_sof[c]),
      .head_eof        (head_eof[c]),
      .head_free       (head_free[c]),
      .head_modcod     (head_modcod[c]),
      .head_size       (head_size[c]),
      .ready_count     (rd_avail[3*c +: 3]),
      .skip            (skip[c]),
      .skip_free       (skip_free[c]),
      .active          (claim_active[c]),
      .busy            (claim_busy[c])
    );
  end

  // read pipeline
  tdi_slice_reader u_reader (
    .clk             (clk_read),
    .rst_n           (reset_n),
    .rd_strobe       (rd_strobe),
    .rd_carrier      (rd_carrier),
    .rd_port         (rd_port),
    .restart         (restart),
    .address_base    (address_base),
    .address_last    (address_last),
    .claimed_present (claimed_present),
    .skip            (skip),
    .head_sof        (head_sof),
    .head_eof        (head_eof),
    .head_free       (head_free),
    .head_modcod     (head_modcod),
    .head_size       (head_size),
    .consume         (consume),
    .read_valid      (read_valid),
    .read_bank       (read_bank),
    .read_line       (read_line),
    .free            (read_free),
    .in_flight       (in_flight),
    .egress_valid    (egress_valid),
    .egress_drop     (egress_drop),
    .egress_port     (egress_port),
    .egress_carrier  (egress_carrier),
    .egress_sof      (egress_sof),
    .egress_eof      (egress_eof),
    .egress_modcod   (egress_modcod),
    .egress_size     (egress_size),
    .egress_select   (egress_select),
    .busy            (reader_busy)
  );

  tdi_slice_egress u_egress (
    .clk            (clk_read),
    .rst_n          (reset_n),
    .slice_id       (slice_id),
    .egress_valid   (egress_valid),
    .egress_drop    (egress_drop),
    .egress_port    (egress_port),
    .egress_carrier (egress_carrier),
    .egress_sof     (egress_sof),
    .egress_eof     (egress_eof),
    .egress_modcod  (egress_modcod),
    .egress_size    (egress_size),
    .egress_select  (egress_select),
    .capture        (capture),
    .out_valid      (out_valid),
    .out_drop       (out_drop),
    .out_port       (out_port),
    .out_data       (out_data),
    .out_tag        (out_tag),
    .busy           (egress_busy)
  );

  // status
  assign traffic_busy = ingress_busy || fifo_busy || branch_busy || arbiter_busy || collar_write_busy != 8'd0
                        || tokens_busy || claim_busy != 4'd0 || reader_busy || egress_busy || desc_busy;

  always_ff @(posedge clk_root) begin
    if (!reset_n) begin
      status_busy <= 1'b0;
    end else begin
      status_busy <= traffic_busy;
    end
  end

  // fixed strobe-to-output latency; a strobe taken before a reset was cleared by it
  a_latency: assert property (@(posedge clk) disable iff (!reset_n)
    !($past(reset_n, 1) && $past(reset_n, 2) && $past(reset_n, 3) && $past(reset_n, 4) && $past(reset_n, 5))
    || out_valid == $past(rd_strobe, 5));

endmodule
