`timescale 1ns/1ps

// Self-checking testbench of one tdi_slice at its own ports, driven by the slice cases of model/gen_cases.py
module tdi_slice_tb;

  localparam int INGRESS_DEPTH = 16384;
  localparam int EGRESS_DEPTH = 32768;
  localparam int SCRIPT_DEPTH = 2048;
  localparam int COUNT_WORDS = 45;
  localparam logic [31:0] CASE_MAGIC = 32'h5444_4943;
  localparam int WAIT_TIMEOUT = 40000;
  localparam real WATCHDOG_NS = 150000.0;
  localparam int RESET_CYCLES = 20;
  localparam int RING_DEPTH = 64;
  localparam int REPLY_CYCLES = 3;
  localparam int OUTPUT_CYCLES = 5;
  localparam int CONFIG_CYCLES = 6;
  // A restart turns at most the strobes in the read stages and the two that rd_avail does not
  // show yet into drop beats
  localparam int DROPS_PER_RESTART = 8;

  // Commands
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_READ = 8'h02;
  localparam logic [7:0] OP_WAIT = 8'h03;
  localparam logic [7:0] OP_RELEASE = 8'h04;
  localparam logic [7:0] OP_REACH = 8'h05;
  localparam logic [7:0] OP_DRAIN = 8'h06;
  localparam logic [7:0] OP_READY = 8'h07;
  localparam logic [7:0] OP_CORE_RESET = 8'h08;
  localparam logic [7:0] OP_MARK = 8'h0D;
  localparam logic [7:0] OP_MBIST = 8'h0E;
  localparam logic [7:0] OP_SLICE = 8'h15;
  localparam logic [7:0] OP_REPLY = 8'h16;

  // Descriptor requests
  localparam logic [1:0] DESC_PUSH = 2'd0;
  localparam logic [1:0] DESC_POP = 2'd1;
  localparam logic [1:0] DESC_PURGE = 2'd2;

  // Clock
  real clk_period = 1.0;
  logic clk = 1'b0;
  longint unsigned cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) begin
      clk_period = 1.0;
    end
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Design
  logic        rst_n = 1'b0;
  logic [1:0]  slice_id = 2'd0;
  logic        in_valid;
  logic        in_ready;
  logic [47:0] in_data;
  logic [15:0] in_tag;
  logic        desc_req;
  logic [1:0]  desc_op;
  logic [1:0]  desc_carrier;
  logic [33:0] desc_wdata;
  logic        desc_rsp_valid = 1'b0;
  logic        desc_rsp_empty = 1'b0;
  logic [33:0] desc_rsp_data = '0;
  logic [11:0] rd_avail;
  logic        rd_strobe = 1'b0;
  logic [1:0]  rd_carrier = '0;
  logic        rd_port = 1'b0;
  logic        out_valid;
  logic        out_drop;
  logic        out_port;
  logic [95:0] out_data;
  logic [15:0] out_tag;
  logic        cfg_req = 1'b0;
  logic        cfg_write = 1'b0;
  logic [5:0]  cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_done;
  logic        cfg_error;
  logic [31:0] cfg_rdata;
  logic        bist_mode = 1'b0;
  logic        bist_valid = 1'b0;
  logic        bist_write = 1'b0;
  logic [7:0]  bist_addr = '0;
  logic        bist_data = 1'b0;
  logic        bist_check = 1'b0;
  logic        bist_clear = 1'b0;
  logic [7:0]  bist_fail;
  logic        status_enabled;
  logic        status_busy;
  logic [7:0]  scan_out;

  tdi_slice dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .slice_id       (slice_id),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_data        (in_data),
    .in_tag         (in_tag),
    .desc_req       (desc_req),
    .desc_op        (desc_op),
    .desc_carrier   (desc_carrier),
    .desc_wdata     (desc_wdata),
    .desc_rsp_valid (desc_rsp_valid),
    .desc_rsp_empty (desc_rsp_empty),
    .desc_rsp_data  (desc_rsp_data),
    .rd_avail       (rd_avail),
    .rd_strobe      (rd_strobe),
    .rd_carrier     (rd_carrier),
    .rd_port        (rd_port),
    .out_valid      (out_valid),
    .out_drop       (out_drop),
    .out_port       (out_port),
    .out_data       (out_data),
    .out_tag        (out_tag),
    .cfg_req        (cfg_req),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_done       (cfg_done),
    .cfg_error      (cfg_error),
    .cfg_rdata      (cfg_rdata),
    .bist_mode      (bist_mode),
    .bist_valid     (bist_valid),
    .bist_write     (bist_write),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_check     (bist_check),
    .bist_clear     (bist_clear),
    .bist_fail      (bist_fail),
    .status_enabled (status_enabled),
    .status_busy    (status_busy),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // Failure
  bit failed = 1'b0;

  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s (at %0.1f ns, cycle %0d)", reason, $realtime, cycle);
      $fatal(1, "tdi_slice_tb: %s", reason);
    end
  endtask

  initial begin
    #(WATCHDOG_NS);
    fail($sformatf("watchdog: the run passed %0.0f ns", WATCHDOG_NS));
  end

  logic [31:0] lfsr = 32'h6A09_E667;

  always @(posedge clk) begin
    lfsr <= {lfsr[30:0], 1'b0} ^ (lfsr[31] ? 32'h0400_0007 : 32'h0);
  end

  function automatic logic [33:0] junk34();
    return {lfsr[1:0], lfsr[31:0] ^ 32'hA5C3_5A3C};
  endfunction

  // Case files
  string test_name = "";
  logic [31:0] counts [0:COUNT_WORDS-1];
  logic [95:0] script [0:SCRIPT_DEPTH-1];
  logic [87:0] ingress [0:INGRESS_DEPTH-1];
  logic [103:0] egress [0:EGRESS_DEPTH-1];
  int script_count = 0;
  int ingress_count = 0;
  int egress_start [16];
  int egress_count [16];
  int slice_index = 0;

  function automatic logic [31:0] sum_pieces(input logic [127:0] entry);
    return entry[31:0] + entry[63:32] + entry[95:64] + entry[127:96];
  endfunction

  task automatic require_file(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("case file %s is missing; run model/gen_cases.py", path));
    end
    $fclose(handle);
  endtask

  task automatic load_case();
    string folder;
    logic [31:0] sum;
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=NAME given");
    end
    folder = {"tests/cases/", test_name, "/"};
    require_file({folder, "counts.hex"});
    require_file({folder, "script.hex"});
    require_file({folder, "egress.hex"});
    for (int i = 0; i < COUNT_WORDS; i++) begin
      counts[i] = '0;
    end
    $readmemh({folder, "counts.hex"}, counts);
    if (counts[0] !== CASE_MAGIC) begin
      fail("counts.hex is not a case file of this bench");
    end
    script_count = int'(counts[1]);
    if (script_count > SCRIPT_DEPTH || counts[38] > EGRESS_DEPTH) begin
      fail("case too large for the bench arrays");
    end
    $readmemh({folder, "script.hex"}, script);
    sum = '0;
    for (int i = 0; i < script_count; i++) begin
      sum += sum_pieces({32'd0, script[i]});
    end
    if (sum !== counts[39]) begin
      fail("script.hex does not match its checksum");
    end

    // The first command names the slice, and only its stream may hold beats
    if (script_count == 0 || script[0][95:88] !== OP_SLICE) begin
      fail("the case does not name its slice, so it is not a slice case");
    end
    slice_index = int'(script[0][81:80]);
    for (int s = 0; s < 4; s++) begin
      if (s != slice_index && counts[2 + s] != 0) begin
        fail($sformatf("the case has beats for slice %0d besides slice %0d", s, slice_index));
      end
    end
    ingress_count = int'(counts[2 + slice_index]);
    if (ingress_count > INGRESS_DEPTH) begin
      fail("case too large for the bench arrays");
    end
    if (ingress_count > 0) begin
      require_file({folder, $sformatf("ingress%0d.hex", slice_index)});
      $readmemh({folder, $sformatf("ingress%0d.hex", slice_index)}, ingress, 0, ingress_count - 1);
    end
    sum = '0;
    for (int i = 0; i < ingress_count; i++) begin
      sum += sum_pieces({40'd0, ingress[i]});
    end
    if (sum !== counts[40 + slice_index]) begin
      fail("ingress file does not match its checksum");
    end

    for (int c = 0; c < 16; c++) begin
      egress_start[c] = int'(counts[6 + c]);
      egress_count[c] = int'(counts[22 + c]);
      if (c >> 2 != slice_index && egress_count[c] != 0) begin
        fail($sformatf("the case expects beats of carrier %0d outside slice %0d", c, slice_index));
      end
    end
    if (counts[38] > 0) begin
      $readmemh({folder, "egress.hex"}, egress, 0, int'(counts[38]) - 1);
    end
    sum = '0;
    for (int i = 0; i < int'(counts[38]); i++) begin
      sum += sum_pieces({24'd0, egress[i]});
    end
    if (sum !== counts[44]) begin
      fail("egress.hex does not match its checksum");
    end
  endtask

  // Ingress entry: flags, segment, gap, tag, data
  function automatic int entry_segment(input logic [87:0] entry);
    return int'(entry[79:72]);
  endfunction

  // Egress entry: flags, epoch, phase, tag, 16 codes
  function automatic bit entry_optional(input logic [103:0] entry);
    return entry[96];
  endfunction

  function automatic logic [95:0] expand_codes(input logic [63:0] codes);
    logic [95:0] values;
    logic [5:0] magnitude;
    for (int i = 0; i < 16; i++) begin
      case (codes[4*i +: 3])
        3'd0: magnitude = 6'd0;
        3'd1: magnitude = 6'd1;
        3'd2: magnitude = 6'd2;
        3'd3: magnitude = 6'd4;
        3'd4: magnitude = 6'd7;
        3'd5: magnitude = 6'd10;
        3'd6: magnitude = 6'd16;
        default: magnitude = 6'd24;
      endcase
      values[6*i +: 6] = codes[4*i + 3] ? -magnitude : magnitude;
    end
    return values;
  endfunction

  // Run state
  int released = 0;
  int abandon_below = 0;
  int ingress_pointer = 0;
  int idle_cycles = 0;
  bit presenting = 1'b0;
  longint unsigned accepted = 0;
  int egress_pointer [16];
  longint unsigned egress_checked = 0;
  longint unsigned drops_seen = 0;
  int strobe_mode = 1;
  int strobe_threshold = 128;
  int reply_cycles = REPLY_CYCLES;
  int drop_allowance [4];
  logic [3:0] enabled = '0;
  bit cfg_busy = 1'b0;
  longint unsigned cfg_done_due = 0;
  longint unsigned reset_cycles = 0;
  bit window_active = 1'b0;
  bit idle_active = 1'b0;
  longint unsigned window_cycles = 0;
  longint unsigned window_beats = 0;
  bit bist_running = 1'b0;
  longint unsigned bist_started = 0;

  initial begin
    for (int c = 0; c < 16; c++) begin
      egress_pointer[c] = 0;
    end
    for (int c = 0; c < 4; c++) begin
      drop_allowance[c] = 0;
    end
  end

  // Ingress stations of the top: one ready and one data register for a west slice, two each for
  // an east slice, so that up to five or seven beats still arrive after in_ready falls
  bit east = 1'b0;
  logic ready_station [2];
  logic station_valid [2];
  logic [47:0] station_data [2];
  logic [15:0] station_tag [2];
  logic [7:0] station_flags [2];
  logic pin_valid = 1'b0;
  logic [47:0] pin_data = '0;
  logic [15:0] pin_tag = '0;
  logic [7:0] pin_flags = '0;
  logic pin_ready;
  logic [7:0] in_flags;

  assign pin_ready = (east ? ready_station[1] : ready_station[0]) && rst_n && !bist_mode;
  assign in_valid = east ? station_valid[1] : station_valid[0];
  assign in_data = east ? station_data[1] : station_data[0];
  assign in_tag = east ? station_tag[1] : station_tag[0];
  assign in_flags = east ? station_flags[1] : station_flags[0];

  always @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 2; i++) begin
        ready_station[i] <= 1'b0;
        station_valid[i] <= 1'b0;
        station_flags[i] <= '0;
      end
    end else begin
      ready_station[0] <= in_ready;
      ready_station[1] <= ready_station[0];
      station_valid[0] <= pin_valid && pin_ready;
      station_valid[1] <= station_valid[0];
      if (pin_valid && pin_ready) begin
        station_data[0] <= pin_data;
        station_tag[0] <= pin_tag;
        station_flags[0] <= pin_flags;
      end
      if (station_valid[0]) begin
        station_data[1] <= station_data[0];
        station_tag[1] <= station_tag[0];
        station_flags[1] <= station_flags[0];
      end
    end
  end

  // Source at the pin
  always @(posedge clk) begin
    logic [87:0] entry;
    if (presenting && pin_valid && pin_ready) begin
      accepted += 1;
      if (window_active) begin
        window_beats += 1;
      end
      ingress_pointer += 1;
      presenting = 1'b0;
      idle_cycles = 0;
    end
    while (ingress_pointer < ingress_count && entry_segment(ingress[ingress_pointer]) < abandon_below) begin
      ingress_pointer += 1;
      presenting = 1'b0;
    end
    if (!presenting && ingress_pointer < ingress_count && entry_segment(ingress[ingress_pointer]) <= released) begin
      entry = ingress[ingress_pointer];
      if (idle_cycles >= int'(entry[71:64])) begin
        presenting = 1'b1;
      end else begin
        idle_cycles += 1;
      end
    end
    if (presenting) begin
      entry = ingress[ingress_pointer];
      pin_valid <= 1'b1;
      pin_data <= entry[47:0];
      pin_tag <= entry[63:48];
      pin_flags <= entry[87:80];
    end else begin
      pin_valid <= 1'b0;
      pin_data <= {lfsr[15:0], lfsr};
      pin_tag <= lfsr[31:16];
      pin_flags <= '0;
    end
  end

  // A beat that restarts its carrier (a misplaced mark) allows drop beats of that carrier
  always @(posedge clk) begin
    if (rst_n && in_valid && in_flags[1] && in_tag[3:2] == slice_id) begin
      drop_allowance[in_tag[1:0]] += DROPS_PER_RESTART;
    end
  end

  // Descriptor rings of the top, one of 64 entries per local carrier, served in arrival order
  logic [33:0] ring [4][RING_DEPTH];
  int ring_first [4];
  int ring_count [4];
  int sof_drops [4];
  bit pop_outstanding [4];
  logic [33:0] reply_data [$];
  bit reply_empty [$];
  int reply_carrier [$];
  longint unsigned reply_due [$];

  task automatic clear_rings();
    for (int c = 0; c < 4; c++) begin
      ring_first[c] = 0;
      ring_count[c] = 0;
      sof_drops[c] = 0;
      pop_outstanding[c] = 1'b0;
    end
    reply_data.delete();
    reply_empty.delete();
    reply_carrier.delete();
    reply_due.delete();
  endtask

  initial begin
    clear_rings();
  end

  function automatic bit legal_length(input logic [11:0] length);
    return length == 12'd4050 || length == 12'd2025 || length == 12'd1013;
  endfunction

  always @(posedge clk) begin
    int c;
    longint unsigned due;
    if (!rst_n) begin
      clear_rings();
      desc_rsp_valid <= 1'b0;
    end else begin
      if (desc_req === 1'b1) begin
        c = int'(desc_carrier);
        case (desc_op)
          DESC_PUSH: begin
            if (desc_wdata[33:30] != {slice_id, desc_carrier}) begin
              fail($sformatf("push of carrier %0d carries carrier %0d", c, desc_wdata[33:30]));
            end
            if (!legal_length(desc_wdata[22:11])) begin
              fail($sformatf("push of carrier %0d with length %0d", c, desc_wdata[22:11]));
            end
            if (ring_count[c] == RING_DEPTH) begin
              sof_drops[c] = sof_drops[c] == 255 ? 255 : sof_drops[c] + 1;
            end else begin
              ring[c][(ring_first[c] + ring_count[c]) % RING_DEPTH] = desc_wdata;
              ring_count[c] += 1;
            end
          end
          DESC_POP: begin
            if (pop_outstanding[c]) begin
              fail($sformatf("second pop of carrier %0d while one is outstanding", c));
            end
            pop_outstanding[c] = 1'b1;
            due = cycle + longint'(reply_cycles);
            if (reply_due.size() != 0 && reply_due[$] >= due) begin
              due = reply_due[$] + 1;
            end
            reply_carrier.push_back(c);
            reply_due.push_back(due);
            if (ring_count[c] == 0) begin
              reply_empty.push_back(1'b1);
              reply_data.push_back(junk34());
            end else begin
              reply_empty.push_back(1'b0);
              reply_data.push_back(ring[c][ring_first[c]]);
              ring_first[c] = (ring_first[c] + 1) % RING_DEPTH;
              ring_count[c] -= 1;
            end
          end
          DESC_PURGE: begin
            ring_count[c] = 0;
            sof_drops[c] = 0;
          end
          default: begin
            fail($sformatf("descriptor request with op %0d", desc_op));
          end
        endcase
      end else if (desc_req !== 1'b0) begin
        fail("desc_req is unknown");
      end

      // A reply leaves in the cycle it is due; between replies the data lines carry noise
      if (reply_due.size() != 0 && reply_due[0] == cycle + 1) begin
        desc_rsp_valid <= 1'b1;
        desc_rsp_empty <= reply_empty[0];
        desc_rsp_data <= reply_data[0];
        pop_outstanding[reply_carrier[0]] = 1'b0;
        reply_due.pop_front();
        reply_empty.pop_front();
        reply_data.pop_front();
        reply_carrier.pop_front();
      end else begin
        desc_rsp_valid <= 1'b0;
        desc_rsp_empty <= lfsr[9];
        desc_rsp_data <= junk34();
      end
    end
  end

  // Read strobes. rd_avail of this cycle does not yet show the strobes of this cycle and the one
  // before, so those are subtracted. Between strobes the carrier lines hold the last one.
  int strobe_history [2];
  int strobe_turn = 0;

  always @(posedge clk) begin
    int pick;
    int available [4];
    pick = -1;
    if (!rst_n || bist_mode) begin
      strobe_history[0] = -1;
      strobe_history[1] = -1;
      rd_strobe <= 1'b0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        available[c] = int'(rd_avail[3*c +: 3]);
        for (int h = 0; h < 2; h++) begin
          if (strobe_history[h] == c) begin
            available[c] -= 1;
          end
        end
      end
      if (strobe_mode == 1 || (strobe_mode == 2 && int'(lfsr[23:16]) < strobe_threshold)) begin
        for (int k = 0; k < 4; k++) begin
          if (pick < 0 && available[(strobe_turn + k) % 4] > 0) begin
            pick = (strobe_turn + k) % 4;
          end
        end
      end
      strobe_history[0] = strobe_history[1];
      strobe_history[1] = pick;
      if (pick >= 0) begin
        strobe_turn = (pick + 1) % 4;
        rd_strobe <= 1'b1;
        rd_carrier <= 2'(pick);
      end else begin
        rd_strobe <= 1'b0;
      end
      rd_port <= lfsr[13];
    end
  end

  // Egress checking
  function automatic int first_required(input int carrier);
    int index;
    index = egress_pointer[carrier];
    while (index < egress_count[carrier] && entry_optional(egress[egress_start[carrier] + index])) begin
      index += 1;
    end
    return index;
  endfunction

  function automatic bit entry_matches(input logic [103:0] entry, input logic [95:0] data, input logic [15:0] tag);
    return entry[79:64] == tag && expand_codes(entry[63:0]) == data;
  endfunction

  task automatic check_beat(input logic [95:0] data, input logic [15:0] tag);
    int carrier;
    int index;
    int epoch_start;
    logic [103:0] entry;
    bit found;
    carrier = int'(tag[3:0]);
    index = egress_pointer[carrier];
    if (index >= egress_count[carrier]) begin
      fail($sformatf("carrier %0d: unexpected beat tag %h data %h after all %0d expected beats",
                     carrier, tag, data, egress_count[carrier]));
    end
    entry = egress[egress_start[carrier] + index];
    found = entry_matches(entry, data, tag);

    // An interrupted epoch may end early; the beat must then open a later epoch
    epoch_start = index;
    while (!found && entry_optional(egress[egress_start[carrier] + epoch_start])) begin
      int next;
      next = epoch_start;
      while (next < egress_count[carrier]
             && egress[egress_start[carrier] + next][95:88] == egress[egress_start[carrier] + epoch_start][95:88]) begin
        if (!entry_optional(egress[egress_start[carrier] + next])) begin
          break;
        end
        next += 1;
      end
      if (next >= egress_count[carrier]
          || egress[egress_start[carrier] + next][95:88] == egress[egress_start[carrier] + epoch_start][95:88]) begin
        break;
      end
      epoch_start = next;
      if (entry_matches(egress[egress_start[carrier] + next], data, tag)) begin
        found = 1'b1;
        index = next;
        entry = egress[egress_start[carrier] + next];
      end
    end
    if (!found) begin
      fail($sformatf("carrier %0d beat %0d: got tag %h data %h, expected tag %h data %h%s",
                     carrier, index, tag, data, entry[79:64], expand_codes(entry[63:0]),
                     entry_optional(entry) ? ", or a later epoch" : ", no other"));
    end
    egress_pointer[carrier] = index + 1;
    egress_checked += 1;
  endtask

  // Output beats: exactly one per strobe, five cycles after it, on the strobe's port
  logic strobe_valid_q [OUTPUT_CYCLES];
  logic [1:0] strobe_carrier_q [OUTPUT_CYCLES];
  logic strobe_port_q [OUTPUT_CYCLES];
  logic [95:0] out_data_q = '0;
  logic [15:0] out_tag_q = '0;
  logic out_drop_q = 1'b0;
  logic out_port_q = 1'b0;

  always @(posedge clk) begin
    if (rst_n && reset_cycles == 0) begin
      if (out_valid !== strobe_valid_q[OUTPUT_CYCLES-1]) begin
        fail($sformatf("out_valid is %b, but a strobe %s five cycles before",
                       out_valid, strobe_valid_q[OUTPUT_CYCLES-1] ? "came" : "did not come"));
      end
      if (out_valid) begin
        if (out_port !== strobe_port_q[OUTPUT_CYCLES-1]) begin
          fail($sformatf("out_port %b differs from the strobe's port %b", out_port, strobe_port_q[OUTPUT_CYCLES-1]));
        end
        if (out_tag[3:0] !== {slice_id, strobe_carrier_q[OUTPUT_CYCLES-1]}) begin
          fail($sformatf("beat of carrier %0d for a strobe of local carrier %0d", out_tag[3:0], strobe_carrier_q[OUTPUT_CYCLES-1]));
        end
        if (out_drop === 1'b1) begin
          drops_seen += 1;
          if (drop_allowance[out_tag[1:0]] == 0) begin
            fail($sformatf("drop beat of carrier %0d, which did not restart", out_tag[3:0]));
          end
          drop_allowance[out_tag[1:0]] -= 1;
          if (out_tag[15:4] !== 12'd0) begin
            fail($sformatf("drop beat with tag %h, only the carrier may be set", out_tag));
          end
          if (out_data !== out_data_q) begin
            fail("a drop beat changed out_data");
          end
        end else if (out_drop === 1'b0) begin
          check_beat(out_data, out_tag);
        end else begin
          fail("out_drop is unknown");
        end
      end else if ({out_drop, out_port, out_data, out_tag} !== {out_drop_q, out_port_q, out_data_q, out_tag_q}) begin
        fail($sformatf("beat fields moved without a beat: tag %h, before %h", out_tag, out_tag_q));
      end
    end
    out_data_q <= out_data;
    out_tag_q <= out_tag;
    out_drop_q <= out_drop;
    out_port_q <= out_port;
    for (int i = OUTPUT_CYCLES - 1; i > 0; i--) begin
      strobe_valid_q[i] <= rst_n && strobe_valid_q[i-1];
      strobe_carrier_q[i] <= strobe_carrier_q[i-1];
      strobe_port_q[i] <= strobe_port_q[i-1];
    end
    strobe_valid_q[0] <= rst_n && rd_strobe;
    strobe_carrier_q[0] <= rd_carrier;
    strobe_port_q[0] <= rd_port;
  end

  initial begin
    for (int i = 0; i < OUTPUT_CYCLES; i++) begin
      strobe_valid_q[i] = 1'b0;
      strobe_carrier_q[i] = '0;
      strobe_port_q[i] = 1'b0;
    end
  end

  // Port rules checked in every cycle
  always @(posedge clk) begin
    if (!rst_n) begin
      reset_cycles <= reset_cycles + 1;
      // the slice registers rst_n once, so its outputs fall on the second edge of a reset
      if (reset_cycles >= 2) begin
        if (in_ready !== 1'b0 || out_valid !== 1'b0 || desc_req !== 1'b0 || cfg_done !== 1'b0 || rd_avail !== '0) begin
          fail($sformatf("slice active in reset: in_ready %b out_valid %b desc_req %b cfg_done %b rd_avail %h",
                         in_ready, out_valid, desc_req, cfg_done, rd_avail));
        end
      end
    end else begin
      reset_cycles <= 0;
      if (reset_cycles != 0 && {out_drop, out_port, out_data, out_tag} !== '0) begin
        fail($sformatf("beat fields not cleared by the reset: drop %b port %b tag %h", out_drop, out_port, out_tag));
      end
      if (scan_out !== 8'd0) begin
        fail($sformatf("scan_out is %h", scan_out));
      end
      if (cfg_done === 1'b1 && !(cfg_busy && cycle == cfg_done_due)) begin
        fail("cfg_done without an access due to end");
      end
      if (!cfg_busy && reset_cycles == 0 && status_enabled !== (enabled != 4'd0)) begin
        fail($sformatf("status_enabled is %b with carriers %b enabled", status_enabled, enabled));
      end
      if (bist_running && cycle > bist_started && in_ready !== 1'b0) begin
        fail("in_ready is high while bist_mode is");
      end
      if (window_active) begin
        window_cycles += 1;
        if (in_ready !== 1'b1) begin
          fail("in_ready fell during the full-load window");
        end
        if (pin_valid !== 1'b1) begin
          fail("stimulus ran out during the full-load window");
        end
      end
      if (idle_active && (status_busy !== 1'b0 || in_ready !== 1'b1 || out_valid !== 1'b0 || desc_req !== 1'b0)) begin
        fail($sformatf("slice not idle: status_busy %b in_ready %b out_valid %b desc_req %b",
                       status_busy, in_ready, out_valid, desc_req));
      end
    end
  end

  // status_busy is registered: a strobe, a descriptor request or a claimed word makes the next cycle busy
  logic busy_cause_q = 1'b0;

  always @(posedge clk) begin
    if (rst_n && reset_cycles == 0 && busy_cause_q && status_busy !== 1'b1) begin
      fail("status_busy is low in the cycle after a strobe, a descriptor request or a claimed word");
    end
    busy_cause_q <= rst_n && (rd_strobe || desc_req === 1'b1 || rd_avail != '0);
  end

  // Register accesses, one at a time, driven and sampled at the falling edge
  task automatic cfg_access(input bit write, input logic [5:0] word, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error);
    longint unsigned start;
    @(negedge clk);
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = word;
    cfg_wdata = write ? wdata : lfsr;
    start = cycle;
    cfg_busy = 1'b1;
    cfg_done_due = start + CONFIG_CYCLES;

    // The request fields only count in the request cycle
    @(negedge clk);
    cfg_req = 1'b0;
    cfg_write = lfsr[3];
    cfg_addr = lfsr[9:4];
    cfg_wdata = ~lfsr;
    while (cycle < start + CONFIG_CYCLES) begin
      if (cfg_done !== 1'b0) begin
        fail($sformatf("cfg_done %b after %0d of six cycles", cfg_done, cycle - start));
      end
      @(negedge clk);
    end
    if (cfg_done !== 1'b1) begin
      fail($sformatf("cfg_done did not rise six cycles after the request of word %0d", word));
    end
    rdata = cfg_rdata;
    error = cfg_error;
    if (error === 1'bx || ^rdata === 1'bx) begin
      fail("cfg_error or cfg_rdata unknown");
    end
    if (error && rdata !== 32'd0) begin
      fail($sformatf("refused access returned data %h", rdata));
    end
    if (write && rdata !== 32'd0) begin
      fail($sformatf("write returned data %h", rdata));
    end
    if (write && !error && word[5:4] == 2'd0 && word[1:0] == 2'd0) begin
      enabled[word[3:2]] = wdata[0];
      drop_allowance[word[3:2]] += DROPS_PER_RESTART;
    end
    @(negedge clk);
    cfg_busy = 1'b0;
  endtask

  // Script addresses are the top's APB addresses; those of this slice's block become slice words
  function automatic int slice_word(input logic [11:0] address);
    if (address[11:6] == 6'(4 + slice_index)) begin
      return int'(address[5:2]);
    end
    return -1;
  endfunction

  function automatic int sof_drops_carrier(input logic [11:0] address);
    if (address[11:6] == 6'd1 && int'(address[5:4]) == slice_index && address[1:0] == 2'd0) begin
      return int'(address[3:2]);
    end
    return -1;
  endfunction

  task automatic script_write(input logic [11:0] address, input logic [31:0] data, input bit error_wanted);
    logic [31:0] rdata;
    bit error;
    if (slice_word(address) < 0) begin
      fail($sformatf("write of %h, which is not a register of slice %0d", address, slice_index));
    end
    cfg_access(1'b1, 6'(slice_word(address)), data, rdata, error);
    if (error != error_wanted) begin
      fail($sformatf("write %h <= %h: cfg_error %0d, expected %0d", address, data, error, error_wanted));
    end
  endtask

  task automatic script_read(input logic [11:0] address, input logic [31:0] wanted, input logic [31:0] mask,
                             input bit error_wanted);
    logic [31:0] data;
    bit error;
    if (sof_drops_carrier(address) >= 0) begin
      data = 32'(sof_drops[sof_drops_carrier(address)]);
      error = 1'b0;
    end else if (slice_word(address) >= 0) begin
      cfg_access(1'b0, 6'(slice_word(address)), '0, data, error);
    end else begin
      fail($sformatf("read of %h, which is not a register of slice %0d", address, slice_index));
    end
    if (error != error_wanted) begin
      fail($sformatf("read %h: cfg_error %0d, expected %0d", address, error, error_wanted));
    end
    if (!error && (data & mask) !== (wanted & mask)) begin
      fail($sformatf("read %h: got %h, expected %h (mask %h)", address, data, wanted, mask));
    end
  endtask

  // Every word of the block that is not CARRIER_CFG reads 0 at reset and ignores writes
  task automatic sweep_unmapped();
    logic [31:0] data;
    bit error;
    for (int word = 0; word < 64; word++) begin
      if (word < 16 && word[1:0] == 2'd0) begin
        continue;
      end
      cfg_access(1'b1, 6'(word), 32'hFFFF_FFFF, data, error);
      if (error) begin
        fail($sformatf("write of slice word %0d refused", word));
      end
      cfg_access(1'b0, 6'(word), '0, data, error);
      if (error || data !== 32'd0) begin
        fail($sformatf("slice word %0d: read %h, error %0d after a write, expected 0", word, data, error));
      end
    end
  endtask

  // Waits
  task automatic wait_reach(input int segment);
    int waited;
    waited = 0;
    while (ingress_pointer < ingress_count && entry_segment(ingress[ingress_pointer]) < segment) begin
      @(posedge clk);
      waited += 1;
      if (waited > WAIT_TIMEOUT) begin
        $display("ingress beat %0d of %0d, in_ready %b", ingress_pointer, ingress_count, in_ready);
        fail($sformatf("ingress stalled before segment %0d", segment));
      end
    end
  endtask

  task automatic wait_drain(input int phase, input logic [15:0] carriers);
    int waited;
    bit done;
    waited = 0;
    do begin
      done = 1'b1;
      for (int c = 0; c < 16; c++) begin
        int index;
        if (carriers[c]) begin
          index = first_required(c);
          if (index < egress_count[c] && int'(egress[egress_start[c] + index][87:80]) <= phase) begin
            done = 1'b0;
          end
        end
      end
      if (!done) begin
        @(posedge clk);
        waited += 1;
        if (waited > WAIT_TIMEOUT) begin
          for (int c = 0; c < 16; c++) begin
            if (carriers[c] && first_required(c) < egress_count[c]) begin
              $display("carrier %0d: waiting for beat %0d of %0d", c, first_required(c), egress_count[c]);
            end
          end
          fail($sformatf("egress of phase %0d never completed", phase));
        end
      end
    end while (!done);
  endtask

  // Slice reset, as the top's reset register drives it
  task automatic slice_reset(input int length_cycles);
    abandon_below = released + 1;
    @(posedge clk);
    rst_n <= 1'b0;
    repeat (length_cycles) @(posedge clk);
    enabled = '0;
    for (int c = 0; c < 4; c++) begin
      drop_allowance[c] = 0;
    end
    rst_n <= 1'b1;
  endtask

  // March C- on every bank through the BIST port, with the flag timing of the specification
  task automatic run_bist(input logic [7:0] flags, input logic [7:0] wanted);
    logic [7:0] flags_held;
    logic [31:0] data;
    bit error;
    int stuck_value;
    longint unsigned clear_cycle;
    longint unsigned fail_from;
    bit fail_known;
    bit downward [6];

    if (wanted != 8'd0 && !$value$plusargs("stuck_value=%d", stuck_value)) begin
      fail("the case expects a failing bank, but no stuck bit is given");
    end
    downward = '{1'b0, 1'b0, 1'b0, 1'b1, 1'b1, 1'b0};

    @(negedge clk);
    bist_mode = 1'b1;
    bist_running = 1'b1;
    bist_started = cycle;
    @(negedge clk);
    flags_held = bist_fail;
    bist_clear = 1'b1;
    clear_cycle = cycle;
    @(negedge clk);
    bist_clear = 1'b0;
    if (bist_fail !== flags_held) begin
      fail($sformatf("bist_fail changed to %b one cycle after bist_clear", bist_fail));
    end
    @(negedge clk);
    if (bist_fail !== 8'd0 || cycle != clear_cycle + 2) begin
      fail($sformatf("bist_fail is %b two cycles after bist_clear", bist_fail));
    end

    // Slice registers refuse every access while bist_mode is high
    if (flags[0]) begin
      cfg_access(1'b0, 6'd0, '0, data, error);
      if (!error) begin
        fail("register read accepted during BIST");
      end
      cfg_access(1'b1, 6'd4, 32'h0000_0031, data, error);
      if (!error) begin
        fail("CARRIER_CFG write accepted during BIST");
      end
      cfg_access(1'b0, 6'd15, '0, data, error);
      if (!error) begin
        fail("SLICE_DROPS read accepted during BIST");
      end
      @(negedge clk);
    end

    fail_known = 1'b0;
    fail_from = 0;
    for (int element = 0; element < 6; element++) begin
      for (int step = 0; step < 256; step++) begin
        int line;
        line = downward[element] ? 255 - step : step;
        // up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)
        for (int operation = 0; operation < 2; operation++) begin
          bit is_read;
          bit value;
          if (element == 0 && operation == 1) begin
            break;
          end
          if (element == 5 && operation == 1) begin
            break;
          end
          is_read = element != 0 && operation == 0;
          if (is_read) begin
            value = element == 2 || element == 4;
          end else begin
            value = element == 1 || element == 3;
          end
          bist_valid = 1'b1;
          bist_write = !is_read;
          bist_addr = 8'(line);
          bist_data = value;
          bist_check = is_read;
          if (is_read && wanted != 8'd0 && !fail_known && value != stuck_value[0]) begin
            fail_known = 1'b1;
            fail_from = cycle + 5;
          end
          if (bist_fail !== ((fail_known && cycle >= fail_from) ? wanted : 8'd0)) begin
            fail($sformatf("bist_fail %b in cycle %0d, expected %b from cycle %0d", bist_fail, cycle,
                           wanted, fail_from));
          end
          @(negedge clk);
        end
      end
    end
    bist_valid = 1'b0;
    bist_check = 1'b0;
    repeat (8) begin
      if (bist_fail !== ((fail_known && cycle >= fail_from) ? wanted : 8'd0)) begin
        fail($sformatf("bist_fail %b after the test, expected %b", bist_fail, wanted));
      end
      @(negedge clk);
    end
    if (bist_fail !== wanted) begin
      fail($sformatf("bist_fail %b, expected %b", bist_fail, wanted));
    end
    bist_mode = 1'b0;
    @(negedge clk);
    bist_running = 1'b0;
    $display("BIST: March C- on eight banks, bist_fail %b", bist_fail);
  endtask

  // Command interpreter
  task automatic run_script();
    logic [95:0] command;
    logic [7:0] op;
    logic [7:0] arg8;
    logic [15:0] arg16;
    logic [31:0] value;
    logic [31:0] mask;

    for (int i = 1; i < script_count; i++) begin
      command = script[i];
      op = command[95:88];
      arg8 = command[87:80];
      arg16 = command[79:64];
      value = command[63:32];
      mask = command[31:0];
      case (op)
        OP_END: begin
          return;
        end
        OP_WRITE: begin
          if (arg8[1]) begin
            fail("the slice bench has no access whose outcome is open");
          end
          script_write(arg16[11:0], value, arg8[0]);
        end
        OP_READ: begin
          if (arg8[1]) begin
            fail("the slice bench has no access whose outcome is open");
          end
          script_read(arg16[11:0], value, mask, arg8[0]);
        end
        OP_WAIT: begin
          repeat (int'(value)) @(posedge clk);
        end
        OP_RELEASE: begin
          if (arg8[slice_index]) begin
            released = int'(value);
          end
        end
        OP_REACH: begin
          if (arg8[slice_index]) begin
            wait_reach(int'(value));
          end
        end
        OP_DRAIN: begin
          wait_drain(int'(value), mask[15:0]);
        end
        OP_READY: begin
          strobe_mode = int'(arg16);
          strobe_threshold = int'(value);
        end
        OP_CORE_RESET: begin
          slice_reset((int'(value) + 999) / 1000);
        end
        OP_MARK: begin
          case (arg8)
            8'd0: begin
              window_cycles = 0;
              window_beats = 0;
              window_active = 1'b1;
            end
            8'd1: begin
              window_active = 1'b0;
              if (window_cycles == 0) begin
                fail("empty full-load window");
              end
              $display("full-load window: %0d beats in %0d cycles", window_beats, window_cycles);
            end
            8'd2: begin
              idle_active = 1'b1;
            end
            default: begin
              idle_active = 1'b0;
            end
          endcase
        end
        OP_MBIST: begin
          if (mask != 32'd0) begin
            fail("the slice bench has no descriptor memory to test");
          end
          run_bist(arg8, value[8*slice_index +: 8]);
        end
        OP_REPLY: begin
          if (value < REPLY_CYCLES) begin
            fail($sformatf("pop reply latency %0d below the top's three cycles", value));
          end
          reply_cycles = int'(value);
        end
        default: begin
          fail($sformatf("command %h at %0d is not one of the slice bench", op, i));
        end
      endcase
    end
    fail("script ended without its end command");
  endtask

  task automatic final_checks();
    if (ingress_pointer < ingress_count) begin
      fail($sformatf("%0d ingress beats never presented", ingress_count - ingress_pointer));
    end
    for (int c = 0; c < 16; c++) begin
      if (first_required(c) < egress_count[c]) begin
        fail($sformatf("carrier %0d: beat %0d of %0d never came out", c, first_required(c), egress_count[c]));
      end
    end
    $display("slice %0d: %0d ingress beats taken, %0d egress beats checked, %0d drop beats",
             slice_index, accepted, egress_checked, drops_seen);
  endtask

  // Main sequence
  initial begin
    load_case();
    slice_id = 2'(slice_index);
    east = slice_index >= 2;
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    repeat (10) @(posedge clk);
    sweep_unmapped();
    run_script();
    final_checks();
    repeat (10) @(posedge clk);
    $display("BENCH PASS");
    $finish;
  end

endmodule
