`timescale 1ns/1ps

// Self-checking top-level testbench of tdi_top, driven by the case files of model/gen_cases.py
module tdi_tb;

  localparam int INGRESS_DEPTH = 16384;
  localparam int EGRESS_DEPTH = 32768;
  localparam int SCRIPT_DEPTH = 2048;
  localparam int COUNT_WORDS = 45;
  localparam logic [31:0] CASE_MAGIC = 32'h5444_4943;
  localparam int APB_TIMEOUT = 400;
  localparam int WAIT_TIMEOUT = 40000;
  localparam real WATCHDOG_NS = 100000.0;
  localparam int RESET_CYCLES = 40;

  // Registers
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_PORT_MAP = 12'h00C;
  localparam logic [11:0] REG_MBIST_FAIL_SLICE = 12'h010;
  localparam logic [11:0] REG_MBIST_FAIL_TOP = 12'h014;
  localparam logic [11:0] REG_MBIST_CYCLES = 12'h018;
  localparam logic [31:0] ID_VALUE = 32'h5444_4901;
  localparam logic [15:0] PORT_MAP_RESET = 16'hFF00;
  localparam int MBIST_LIMIT = 30000;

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
  localparam logic [7:0] OP_CORE_ASSERT = 8'h09;
  localparam logic [7:0] OP_CORE_RELEASE = 8'h0A;
  localparam logic [7:0] OP_APB_RESET = 8'h0B;
  localparam logic [7:0] OP_PCLK = 8'h0C;
  localparam logic [7:0] OP_MARK = 8'h0D;
  localparam logic [7:0] OP_MBIST = 8'h0E;
  localparam logic [7:0] OP_LATENCY = 8'h11;
  localparam logic [7:0] OP_POLL = 8'h12;
  localparam logic [7:0] OP_READ_EITHER = 8'h14;
  localparam logic [7:0] OP_READ_CUT = 8'h17;
  localparam logic [7:0] OP_CUT_COUNT = 8'h18;
  localparam int CUT_POLLS = 20;

  // Readout latency bound, in rising edges from the handshake of the ingress beat that completes a
  // column to the handshake of that column's first egress beat. Each stage takes the longest form
  // that the specification allows; the first ingress station captures at the handshake edge itself.
  //   second ingress station (east slices only)                       1
  //   W1 ingress register, skid FIFO output                           2
  //   W2 pack into the word FIFO, word FIFO output                    2
  //   W3 split into two registered stages                             2
  //   W4 collar write register, where the completion token is queued  1
  //   completion event from the token queue                           1
  //   claim: pop request register, reply 3 cycles later, claim
  //   decision register, rd_avail register                            6
  //   top strobe register (readout cycle 0)                           1
  //   readout cycles 1 to 7, egress queue head at the port            7
  //   handshake edge at the LDPC port                                 1
  localparam int LATENCY_WEST = 2 + 2 + 2 + 1 + 1 + 6 + 1 + 7 + 1;
  localparam int LATENCY_EAST = LATENCY_WEST + 1;

  // Clocks and resets
  real clk_period = 1.0;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  bit pclk_running = 1'b1;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  longint unsigned cycle = 0;

  // Both resets fall just after time zero, so that the synchronizers' asynchronous clear sees
  // an edge whatever state a netlist simulation starts from
  initial begin
    #0.1;
    rst_n = 1'b0;
    presetn = 1'b0;
  end

  // Each slice's rst_n comes from a register of the top, which keeps its start state until the
  // first clock edge, so in a netlist run from random or all-ones starts a slice's assertions
  // sampled that state at the first edge (a_latency failed there in every gate-level run of the
  // top). Assertions are off until just after the third edge, by which the resets have acted.
`ifdef VERILATOR
  initial begin
    $assertoff;
    repeat (3) @(posedge clk);
    #0.1;
    $asserton;
  end
`endif

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) begin
      clk_period = 1.0;
    end
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  // pclk runs at 10 ns with a phase offset that is no multiple of the clk period
  initial begin
    #3.7;
    forever begin
      if (pclk_running) begin
        pclk = 1'b1;
      end
      #5.0;
      pclk = 1'b0;
      #5.0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Design
  logic        in_valid [4];
  logic        in_ready [4];
  logic [47:0] in_data [4];
  logic [15:0] in_tag [4];
  logic        ldpc_valid [2];
  logic        ldpc_ready [2];
  logic [95:0] ldpc_data [2];
  logic [15:0] ldpc_tag [2];
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0]  apb_pstrb = 4'hF;
  logic [2:0]  apb_pprot = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [35:0] scan_out;

  initial begin
    for (int s = 0; s < 4; s++) begin
      in_valid[s] = 1'b0;
      in_data[s] = '0;
      in_tag[s] = '0;
    end
    ldpc_ready[0] = 1'b1;
    ldpc_ready[1] = 1'b1;
  end

  tdi_top dut (
    .clk          (clk),
    .pclk         (pclk),
    .rst_n        (rst_n),
    .presetn      (presetn),
    .in0_valid    (in_valid[0]),
    .in0_ready    (in_ready[0]),
    .in0_data     (in_data[0]),
    .in0_tag      (in_tag[0]),
    .in1_valid    (in_valid[1]),
    .in1_ready    (in_ready[1]),
    .in1_data     (in_data[1]),
    .in1_tag      (in_tag[1]),
    .in2_valid    (in_valid[2]),
    .in2_ready    (in_ready[2]),
    .in2_data     (in_data[2]),
    .in2_tag      (in_tag[2]),
    .in3_valid    (in_valid[3]),
    .in3_ready    (in_ready[3]),
    .in3_data     (in_data[3]),
    .in3_tag      (in_tag[3]),
    .ldpc0_valid  (ldpc_valid[0]),
    .ldpc0_ready  (ldpc_ready[0]),
    .ldpc0_data   (ldpc_data[0]),
    .ldpc0_tag    (ldpc_tag[0]),
    .ldpc1_valid  (ldpc_valid[1]),
    .ldpc1_ready  (ldpc_ready[1]),
    .ldpc1_data   (ldpc_data[1]),
    .ldpc1_tag    (ldpc_tag[1]),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_pstrb    (apb_pstrb),
    .apb_pprot    (apb_pprot),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      (36'd0),
    .scan_out     (scan_out)
  );

  // Failure
  bit failed = 1'b0;

  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s (at %0.1f ns, cycle %0d)", reason, $realtime, cycle);
      $fatal(1, "tdi_tb: %s", reason);
    end
  endtask

  initial begin
    #(WATCHDOG_NS);
    fail($sformatf("watchdog: the run passed %0.0f ns", WATCHDOG_NS));
  end

  // Case files
  string test_name = "";
  logic [31:0] counts [0:COUNT_WORDS-1];
  logic [95:0] script [0:SCRIPT_DEPTH-1];
  logic [87:0] ingress [0:4*INGRESS_DEPTH-1];
  logic [103:0] egress [0:EGRESS_DEPTH-1];
  int script_count = 0;
  int ingress_count [4];
  int egress_start [16];
  int egress_count [16];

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
    for (int s = 0; s < 4; s++) begin
      require_file({folder, $sformatf("ingress%0d.hex", s)});
    end
    for (int i = 0; i < COUNT_WORDS; i++) begin
      counts[i] = '0;
    end
    $readmemh({folder, "counts.hex"}, counts);
    if (counts[0] !== CASE_MAGIC) begin
      fail("counts.hex is not a case file of this bench");
    end
    script_count = int'(counts[1]);
    for (int s = 0; s < 4; s++) begin
      ingress_count[s] = int'(counts[2 + s]);
    end
    for (int c = 0; c < 16; c++) begin
      egress_start[c] = int'(counts[6 + c]);
      egress_count[c] = int'(counts[22 + c]);
    end
    if (script_count > SCRIPT_DEPTH || counts[38] > EGRESS_DEPTH) begin
      fail("case too large for the bench arrays");
    end
    for (int s = 0; s < 4; s++) begin
      if (ingress_count[s] > INGRESS_DEPTH) begin
        fail("case too large for the bench arrays");
      end
    end

    $readmemh({folder, "script.hex"}, script);
    sum = '0;
    for (int i = 0; i < script_count; i++) begin
      sum += sum_pieces({32'd0, script[i]});
    end
    if (sum !== counts[39]) begin
      fail("script.hex does not match its checksum");
    end
    for (int s = 0; s < 4; s++) begin
      if (ingress_count[s] > 0) begin
        $readmemh({folder, $sformatf("ingress%0d.hex", s)}, ingress, s * INGRESS_DEPTH, s * INGRESS_DEPTH + ingress_count[s] - 1);
      end
      sum = '0;
      for (int i = 0; i < ingress_count[s]; i++) begin
        sum += sum_pieces({40'd0, ingress[s * INGRESS_DEPTH + i]});
      end
      if (sum !== counts[40 + s]) begin
        fail($sformatf("ingress%0d.hex does not match its checksum", s));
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
  function automatic logic [7:0] entry_segment(input logic [87:0] entry);
    return entry[79:72];
  endfunction

  // Egress entry: flags, epoch, phase, tag, 16 codes (expanded here with the format table)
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

  // Stimulus and checking state
  int released [4];
  int abandon_below [4];
  int ingress_pointer [4];
  int idle_cycles [4];
  bit presenting [4];
  longint unsigned accepted [4];
  int egress_pointer [16];
  longint unsigned egress_checked = 0;
  logic [15:0] port_map = PORT_MAP_RESET;
  int ready_mode [2];
  int ready_threshold [2];
  logic [31:0] lfsr = 32'h1D2C_3B4A;
  int reset_edges = 0;
  bit first_reset = 1'b1;
  bit window_active = 1'b0;
  bit idle_active = 1'b0;
  logic [3:0] paced_slices = 4'd0;
  longint unsigned pace_cycles = 0;
  longint unsigned window_cycles = 0;
  longint unsigned window_ingress = 0;
  longint unsigned window_egress = 0;
  longint unsigned bist_ready_high [4];
  bit bist_watch = 1'b0;
  logic prev_valid [2];
  logic prev_ready [2];
  logic [95:0] prev_data [2];
  logic [15:0] prev_tag [2];
  longint unsigned latency_start [$];
  int latency_max = 0;
  int latency_min = 0;
  int latency_samples = 0;

  task automatic clear_state();
    for (int s = 0; s < 4; s++) begin
      released[s] = 0;
      abandon_below[s] = 0;
      ingress_pointer[s] = 0;
      idle_cycles[s] = 0;
      presenting[s] = 1'b0;
      accepted[s] = 0;
      bist_ready_high[s] = 0;
      ingress_count[s] = 0;
    end
    for (int c = 0; c < 16; c++) begin
      egress_pointer[c] = 0;
      egress_start[c] = 0;
      egress_count[c] = 0;
    end
    for (int p = 0; p < 2; p++) begin
      ready_mode[p] = 1;
      ready_threshold[p] = 128;
      prev_valid[p] = 1'b0;
      prev_ready[p] = 1'b0;
      prev_data[p] = '0;
      prev_tag[p] = '0;
    end
  endtask

  // Ingress drivers
  always @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      logic [87:0] entry;
      if (presenting[s] && in_valid[s] && in_ready[s]) begin
        entry = ingress[s * INGRESS_DEPTH + ingress_pointer[s]];
        if (entry[80]) begin
          latency_start.push_back(cycle);
        end
        accepted[s] += 1;
        if (window_active) begin
          window_ingress += 1;
        end
        ingress_pointer[s] += 1;
        presenting[s] = 1'b0;
        idle_cycles[s] = 0;
      end
      while (ingress_pointer[s] < ingress_count[s]
             && int'(entry_segment(ingress[s * INGRESS_DEPTH + ingress_pointer[s]])) < abandon_below[s]) begin
        ingress_pointer[s] += 1;
        presenting[s] = 1'b0;
      end
      if (!presenting[s] && ingress_pointer[s] < ingress_count[s]
          && int'(entry_segment(ingress[s * INGRESS_DEPTH + ingress_pointer[s]])) <= released[s]) begin
        entry = ingress[s * INGRESS_DEPTH + ingress_pointer[s]];
        if (idle_cycles[s] >= int'(entry[71:64])) begin
          presenting[s] = 1'b1;
        end else begin
          idle_cycles[s] += 1;
        end
      end
      if (presenting[s]) begin
        entry = ingress[s * INGRESS_DEPTH + ingress_pointer[s]];
        in_valid[s] <= 1'b1;
        in_data[s] <= entry[47:0];
        in_tag[s] <= entry[63:48];
      end else begin
        in_valid[s] <= 1'b0;
        in_data[s] <= {lfsr[15:0], lfsr};
        in_tag[s] <= lfsr[31:16];
      end
    end
  end

  // LDPC ready
  always @(posedge clk) begin
    lfsr <= {lfsr[30:0], 1'b0} ^ (lfsr[31] ? 32'h0400_0007 : 32'h0);
    for (int p = 0; p < 2; p++) begin
      case (ready_mode[p])
        0: ldpc_ready[p] <= 1'b0;
        1: ldpc_ready[p] <= 1'b1;
        default: ldpc_ready[p] <= int'(p == 0 ? lfsr[7:0] : lfsr[23:16]) < ready_threshold[p];
      endcase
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

  task automatic check_beat(input int port, input logic [95:0] data, input logic [15:0] tag);
    int carrier;
    int index;
    int epoch_start;
    logic [103:0] entry;
    bit found;
    carrier = int'(tag[3:0]);
    if (port_map[carrier] != port[0]) begin
      fail($sformatf("carrier %0d left on LDPC port %0d, PORT_MAP maps it to port %0d", carrier, port, port_map[carrier]));
    end
    index = egress_pointer[carrier];
    if (index >= egress_count[carrier]) begin
      fail($sformatf("carrier %0d: unexpected beat tag %h data %h on port %0d after all %0d expected beats",
                     carrier, tag, data, port, egress_count[carrier]));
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
      fail($sformatf("carrier %0d beat %0d on port %0d: got tag %h data %h, expected tag %h data %h%s",
                     carrier, index, port, tag, data, entry[79:64], expand_codes(entry[63:0]),
                     entry_optional(entry) ? ", or a later epoch" : ", no other"));
    end
    egress_pointer[carrier] = index + 1;
    egress_checked += 1;
    if (entry[97]) begin
      int latency;
      if (latency_start.size() == 0) begin
        fail($sformatf("carrier %0d: column left before its last ingress beat was taken", carrier));
      end
      latency = int'(cycle - latency_start.pop_front());
      latency_max = (latency_samples == 0 || latency > latency_max) ? latency : latency_max;
      latency_min = (latency_samples == 0 || latency < latency_min) ? latency : latency_min;
      latency_samples += 1;
    end
  endtask

  // A beat may still leave at the first two edges of a core reset, so PORT_MAP takes its reset value after them
  int map_reset_edges = 0;

  always @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (rst_n && reset_edges == 0 && prev_valid[p] && !prev_ready[p]) begin
        if (!ldpc_valid[p] || ldpc_data[p] != prev_data[p] || ldpc_tag[p] != prev_tag[p]) begin
          fail($sformatf("LDPC port %0d changed its beat while ready was low", p));
        end
      end
      if (!first_reset && ldpc_valid[p] && ldpc_ready[p]) begin
        check_beat(p, ldpc_data[p], ldpc_tag[p]);
        if (window_active) begin
          window_egress += 1;
        end
      end
      prev_valid[p] <= ldpc_valid[p] === 1'b1 && rst_n;
      prev_ready[p] <= ldpc_ready[p];
      prev_data[p] <= ldpc_data[p];
      prev_tag[p] <= ldpc_tag[p];
    end
    if (!rst_n) begin
      map_reset_edges += 1;
      if (map_reset_edges == 2) begin
        port_map = PORT_MAP_RESET;
      end
    end else begin
      map_reset_edges = 0;
    end
  end

  // Ports during core reset, from the third edge on (the first after the initial reset has acted)
  always @(posedge clk) begin
    if (!rst_n) begin
      reset_edges <= reset_edges + 1;
      if (reset_edges >= (first_reset ? 8 : 2)) begin
        for (int s = 0; s < 4; s++) begin
          if (in_ready[s] !== 1'b0) begin
            fail($sformatf("in%0d_ready is high during core reset", s));
          end
        end
        for (int p = 0; p < 2; p++) begin
          if (ldpc_valid[p] !== 1'b0) begin
            fail($sformatf("ldpc%0d_valid is high during core reset", p));
          end
        end
      end
    end else begin
      reset_edges <= 0;
    end
  end

  // Full-load, full-rate and idle windows, MBIST ready watch
  always @(posedge clk) begin
    if (window_active) begin
      window_cycles += 1;
      for (int s = 0; s < 4; s++) begin
        if (in_ready[s] !== 1'b1) begin
          fail($sformatf("in%0d_ready fell during the full-load window", s));
        end
        if (in_valid[s] !== 1'b1) begin
          fail($sformatf("slice %0d stimulus ran out during the full-load window", s));
        end
      end
      for (int p = 0; p < 2; p++) begin
        if (ldpc_valid[p] !== 1'b1) begin
          fail($sformatf("ldpc%0d_valid fell during the full-load window", p));
        end
      end
    end
    if (idle_active) begin
      for (int s = 0; s < 4; s++) begin
        if (in_ready[s] !== 1'b1) begin
          fail($sformatf("in%0d_ready is low while idle", s));
        end
      end
      for (int p = 0; p < 2; p++) begin
        if (ldpc_valid[p] !== 1'b0) begin
          fail($sformatf("ldpc%0d_valid is high while idle", p));
        end
      end
    end
    if (paced_slices != 4'd0) begin
      pace_cycles += 1;
      for (int s = 0; s < 4; s++) begin
        if (paced_slices[s] && in_ready[s] !== 1'b1) begin
          fail($sformatf("in%0d_ready fell while the slice was fed at the full rate", s));
        end
        if (paced_slices[s] && in_valid[s] !== 1'b1) begin
          fail($sformatf("slice %0d stimulus ran out during its full-rate window", s));
        end
      end
    end
    if (bist_watch) begin
      for (int s = 0; s < 4; s++) begin
        if (in_ready[s] !== 1'b0) begin
          bist_ready_high[s] += 1;
        end
      end
    end
  end

  // APB master
  bit either_written = 1'b0;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error);
    int waited;
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= write ? wdata : lfsr;
    apb_pstrb <= lfsr[3:0];
    apb_pprot <= lfsr[6:4];
    @(posedge pclk);
    apb_penable <= 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited += 1;
      if (waited > APB_TIMEOUT) begin
        fail($sformatf("APB %s of %h never completed", write ? "write" : "read", address));
      end
    end while (apb_pready !== 1'b1);
    rdata = apb_prdata;
    error = apb_pslverr;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    if (error === 1'bx) begin
      fail($sformatf("APB %s of %h: pslverr unknown", write ? "write" : "read", address));
    end
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input bit error_wanted);
    logic [31:0] rdata;
    bit error;
    apb_access(1'b1, address, data, rdata, error);
    if (error != error_wanted) begin
      fail($sformatf("APB write %h <= %h: pslverr %0d, expected %0d", address, data, error, error_wanted));
    end
    if (!error && address == REG_PORT_MAP) begin
      port_map = data[15:0];
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, input bit error_wanted);
    bit error;
    apb_access(1'b0, address, '0, data, error);
    if (error != error_wanted) begin
      fail($sformatf("APB read %h: pslverr %0d, expected %0d", address, error, error_wanted));
    end
  endtask

  task automatic apb_check(input logic [11:0] address, input logic [31:0] wanted, input logic [31:0] mask);
    logic [31:0] data;
    apb_read(address, data, 1'b0);
    if ((data & mask) !== (wanted & mask)) begin
      fail($sformatf("APB read %h: got %h, expected %h (mask %h)", address, data, wanted, mask));
    end
  endtask

  // Reads cut by a core reset
  int cut_refused = 0;
  int cut_answered = 0;
  real cut_last_refused = -1.0;
  real cut_first_answered = -1.0;

  // rst_n falls delay_ns after the pclk edge that starts the access phase and is held for
  // RESET_CYCLES; the read may end either way, and the next read waits until the bridge answers again
  task automatic read_cut(input logic [11:0] address, input logic [31:0] wanted, input real delay_ns);
    logic [31:0] data;
    bit error;
    int polls;

    for (int s = 0; s < 4; s++) begin
      abandon_below[s] = released[s] + 1;
    end
    fork
      apb_access(1'b0, address, '0, data, error);
      begin
        @(posedge apb_penable);
        #(delay_ns);
        rst_n = 1'b0;
        repeat (RESET_CYCLES) @(posedge clk);
        #(clk_period * 0.3);
        rst_n = 1'b1;
      end
    join

    if (error && data === '0) begin
      cut_refused += 1;
      cut_last_refused = delay_ns;
    end else if (!error && data === wanted) begin
      cut_answered += 1;
      if (cut_first_answered < 0.0) begin
        cut_first_answered = delay_ns;
      end
    end else begin
      fail($sformatf("APB read %h with rst_n asserted %0.2f ns into its access phase: pslverr %0d, prdata %h; expected pslverr with 0 or prdata %h",
                     address, delay_ns, error, data, wanted));
    end

    polls = 0;
    do begin
      apb_access(1'b0, address, '0, data, error);
      polls += 1;
      if (!error && data !== wanted) begin
        fail($sformatf("APB read %h after the core reset: got %h, expected %h", address, data, wanted));
      end
      if (polls > CUT_POLLS) begin
        fail($sformatf("APB read %h still refused %0d reads after the core reset", address, polls));
      end
    end while (error);
  endtask

  // Waits
  task automatic wait_reach(input logic [3:0] slices, input int segment);
    int waited;
    bit done;
    waited = 0;
    do begin
      done = 1'b1;
      for (int s = 0; s < 4; s++) begin
        if (slices[s] && ingress_pointer[s] < ingress_count[s]
            && int'(entry_segment(ingress[s * INGRESS_DEPTH + ingress_pointer[s]])) < segment) begin
          done = 1'b0;
        end
      end
      if (!done) begin
        @(posedge clk);
        waited += 1;
        if (waited > WAIT_TIMEOUT) begin
          for (int s = 0; s < 4; s++) begin
            $display("slice %0d: ingress beat %0d of %0d, ready %b", s, ingress_pointer[s], ingress_count[s], in_ready[s]);
          end
          fail($sformatf("ingress stalled before segment %0d", segment));
        end
      end
    end while (!done);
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

  // MBIST run with its checks
  task automatic run_mbist(input logic [7:0] flags, input logic [31:0] wanted_slice, input logic [31:0] wanted_top);
    logic [31:0] data;
    longint unsigned write_start;
    longint unsigned write_end;
    longint unsigned last_busy_start;
    longint unsigned done_end;
    longint unsigned poll_start;
    longint unsigned bench_cycles;
    int polls;
    bit probed;
    int register_cycles;

    for (int s = 0; s < 4; s++) begin
      bist_ready_high[s] = 0;
    end
    write_start = cycle;
    apb_write(REG_CONTROL, 32'h1, 1'b0);
    write_end = cycle;
    bist_watch = 1'b1;
    last_busy_start = write_end;
    polls = 0;
    probed = 1'b0;
    forever begin
      poll_start = cycle;
      apb_read(REG_STATUS, data, 1'b0);
      polls += 1;
      if (data[1] && !data[0]) begin
        break;
      end
      if (!data[0]) begin
        fail($sformatf("MBIST neither running nor done after its start (STATUS %h)", data));
      end
      last_busy_start = poll_start;
      if (flags[0] && !probed) begin
        // Slice accesses are refused while the test runs; top registers still answer
        probed = 1'b1;
        apb_write(12'h150, 32'h0000_0049, 1'b1);
        apb_read(12'h13C, data, 1'b1);
        apb_check(REG_ID, ID_VALUE, 32'hFFFF_FFFF);
        apb_check(REG_PORT_MAP, {16'd0, port_map}, 32'h0000_FFFF);
      end
      if (polls > 2000) begin
        fail("MBIST never finished");
      end
    end
    done_end = cycle;
    bist_watch = 1'b0;
    bench_cycles = done_end - write_start;

    apb_read(REG_MBIST_CYCLES, data, 1'b0);
    register_cycles = int'(data[15:0]);
    $display("MBIST: MBIST_CYCLES %0d, bench count %0d, %0d polls", register_cycles, bench_cycles, polls);
    if (flags[1]) begin
      $display("FIGURE mbist_cycles %0d", register_cycles);
    end
    if (register_cycles > MBIST_LIMIT) begin
      fail($sformatf("MBIST took %0d cycles, above %0d", register_cycles, MBIST_LIMIT));
    end
    if (longint'(register_cycles) > bench_cycles + 4 || longint'(register_cycles) + 4 < longint'(last_busy_start - write_end)) begin
      fail($sformatf("MBIST_CYCLES %0d disagrees with the bench's window of %0d to %0d cycles",
                     register_cycles, last_busy_start - write_end, bench_cycles));
    end
    for (int s = 0; s < 4; s++) begin
      if (bist_ready_high[s] + longint'(register_cycles) > bench_cycles + 8) begin
        fail($sformatf("in%0d_ready was high for %0d cycles of a %0d-cycle MBIST run", s, bist_ready_high[s], register_cycles));
      end
    end
    apb_check(REG_MBIST_FAIL_SLICE, wanted_slice, 32'hFFFF_FFFF);
    apb_check(REG_MBIST_FAIL_TOP, wanted_top, 32'hFFFF_FFFF);
    apb_check(REG_STATUS, {29'd0, (wanted_slice != 0 || wanted_top != 0), 2'b10}, 32'h7);
  endtask

  // Command interpreter
  task automatic run_script();
    logic [95:0] command;
    logic [7:0] op;
    logic [7:0] arg8;
    logic [15:0] arg16;
    logic [31:0] value;
    logic [31:0] mask;
    logic [31:0] data;
    bit error;
    real start_ns;
    real idle_ns;
    longint unsigned window_start;
    bit trace;

    trace = $test$plusargs("trace");

    for (int i = 0; i < script_count; i++) begin
      command = script[i];
      op = command[95:88];
      arg8 = command[87:80];
      arg16 = command[79:64];
      value = command[63:32];
      mask = command[31:0];
      if (trace) begin
        $display("command %0d: %h %h %h %h %h at cycle %0d", i, op, arg8, arg16, value, mask, cycle);
      end
      case (op)
        OP_END: begin
          return;
        end
        OP_WRITE: begin
          if (arg8[1]) begin
            apb_access(1'b1, arg16[11:0], value, data, error);
            either_written = !error;
            if (error) begin
              $display("APB write %h right after the reset: refused", arg16[11:0]);
            end else begin
              $display("APB write %h right after the reset: taken", arg16[11:0]);
            end
            if (!error && arg16[11:0] == REG_PORT_MAP) begin
              port_map = value[15:0];
            end
          end else begin
            apb_write(arg16[11:0], value, arg8[0]);
          end
        end
        OP_READ: begin
          if (arg8[0]) begin
            apb_read(arg16[11:0], data, 1'b1);
          end else if (arg8[1]) begin
            // Right after a core reset the access may still be refused; if taken, its data must be right
            apb_access(1'b0, arg16[11:0], '0, data, error);
            if (!error && (data & mask) !== (value & mask)) begin
              fail($sformatf("APB read %h right after the reset: got %h, expected %h", arg16[11:0], data, value));
            end
            if (error) begin
              $display("APB read %h right after the reset: refused", arg16[11:0]);
            end else begin
              $display("APB read %h right after the reset: taken", arg16[11:0]);
            end
          end else begin
            apb_check(arg16[11:0], value, mask);
          end
        end
        OP_READ_EITHER: begin
          apb_check(arg16[11:0], either_written ? value : mask, 32'hFFFF_FFFF);
        end
        OP_READ_CUT: begin
          read_cut(arg16[11:0], mask, real'(value) / 1000.0);
        end
        OP_CUT_COUNT: begin
          $display("%0d reads cut by a core reset: %0d ended with pslverr and 0 (the last at %0.2f ns), %0d with their data (the first at %0.2f ns)",
                   cut_refused + cut_answered, cut_refused, cut_last_refused, cut_answered, cut_first_answered);
          if (cut_refused == 0 || cut_answered == 0) begin
            fail("the reset sweep never reached one of the two outcomes");
          end
          cut_refused = 0;
          cut_answered = 0;
          cut_last_refused = -1.0;
          cut_first_answered = -1.0;
        end
        OP_POLL: begin
          int polls;
          polls = 0;
          do begin
            apb_read(arg16[11:0], data, 1'b0);
            polls += 1;
            if (polls > 1000) begin
              fail($sformatf("register %h never reached %h under mask %h (last %h)", arg16[11:0], value, mask, data));
            end
          end while ((data & mask) !== (value & mask));
        end
        OP_WAIT: begin
          repeat (int'(value)) @(posedge clk);
        end
        OP_RELEASE: begin
          for (int s = 0; s < 4; s++) begin
            if (arg8[s]) begin
              released[s] = int'(value);
            end
          end
        end
        OP_REACH: begin
          wait_reach(arg8[3:0], int'(value));
        end
        OP_DRAIN: begin
          wait_drain(int'(value), mask[15:0]);
        end
        OP_READY: begin
          for (int p = 0; p < 2; p++) begin
            if (arg8[p]) begin
              ready_mode[p] = int'(arg16);
              ready_threshold[p] = int'(value);
            end
          end
        end
        OP_CORE_RESET, OP_CORE_ASSERT: begin
          for (int s = 0; s < 4; s++) begin
            abandon_below[s] = released[s] + 1;
          end
          if (op == OP_CORE_RESET && arg8[0]) begin
            // the previous command was an APB access, so a pclk edge is now
            #3.0;
          end else begin
            @(posedge clk);
            #(clk_period * 0.3);
          end
          rst_n = 1'b0;
          if (op == OP_CORE_RESET) begin
            #(real'(value) / 1000.0);
            rst_n = 1'b1;
          end
        end
        OP_CORE_RELEASE: begin
          @(posedge clk);
          #(clk_period * 0.3);
          rst_n = 1'b1;
        end
        OP_APB_RESET: begin
          @(posedge pclk);
          #2.0;
          presetn = 1'b0;
          #(real'(value) / 1000.0);
          @(posedge pclk);
          #2.0;
          presetn = 1'b1;
        end
        OP_PCLK: begin
          pclk_running = value[0];
        end
        OP_MARK: begin
          case (arg8)
            8'd0: begin
              start_ns = $realtime;
              window_start = cycle;
              window_cycles = 0;
              window_ingress = 0;
              window_egress = 0;
              window_active = 1'b1;
            end
            8'd1: begin
              window_active = 1'b0;
              if (window_cycles == 0) begin
                fail("empty full-load window");
              end
              $display("FIGURE ingress_values_per_cycle %0.3f", 8.0 * real'(window_ingress) / real'(window_cycles));
              $display("FIGURE egress_values_per_cycle %0.3f", 16.0 * real'(window_egress) / real'(window_cycles));
              $display("FIGURE full_start_ns %0.1f", start_ns);
              $display("FIGURE full_end_ns %0.1f", $realtime);
            end
            8'd2: begin
              idle_ns = $realtime;
              idle_active = 1'b1;
            end
            8'd3: begin
              idle_active = 1'b0;
              $display("FIGURE idle_start_ns %0.1f", idle_ns);
              $display("FIGURE idle_end_ns %0.1f", $realtime);
            end
            8'd4: begin
              pace_cycles = 0;
              paced_slices = arg16[3:0];
            end
            8'd5: begin
              if (pace_cycles == 0) begin
                fail("empty full-rate window");
              end
              $display("full-rate window of slices %b: %0d cycles with in_ready high", paced_slices, pace_cycles);
              paced_slices = 4'd0;
            end
            default: begin
              fail($sformatf("unknown mark %0d at command %0d", arg8, i));
            end
          endcase
        end
        OP_MBIST: begin
          run_mbist(arg8, value, mask);
        end
        OP_LATENCY: begin
          int bound;
          bound = arg8[0] ? LATENCY_EAST : LATENCY_WEST;
          if (latency_samples == 0) begin
            fail($sformatf("no readout latency measured on carrier %0d", arg16));
          end
          $display("readout latency of carrier %0d (%s slice): %0d to %0d cycles over %0d columns, bound %0d",
                   arg16, arg8[0] ? "east" : "west", latency_min, latency_max, latency_samples, bound);
          if (arg8[0]) begin
            $display("FIGURE readout_latency_cycles %0d", latency_max);
          end
          if (latency_max > bound) begin
            fail($sformatf("readout latency %0d above the bound of %0d cycles", latency_max, bound));
          end
          latency_samples = 0;
        end
        default: begin
          fail($sformatf("unknown command %h at %0d", op, i));
        end
      endcase
    end
    fail("script ended without its end command");
  endtask

  task automatic final_checks();
    longint unsigned beats;
    beats = 0;
    for (int s = 0; s < 4; s++) begin
      if (ingress_pointer[s] < ingress_count[s]) begin
        fail($sformatf("slice %0d: %0d ingress beats never presented", s, ingress_count[s] - ingress_pointer[s]));
      end
      beats += accepted[s];
    end
    for (int c = 0; c < 16; c++) begin
      if (first_required(c) < egress_count[c]) begin
        fail($sformatf("carrier %0d: beat %0d of %0d never came out", c, first_required(c), egress_count[c]));
      end
    end
    if (latency_start.size() != 0) begin
      fail("a measured column never came out");
    end
    $display("%0d ingress beats taken, %0d egress beats checked", beats, egress_checked);
  endtask

  // Main sequence
  initial begin
    clear_state();
    load_case();
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (RESET_CYCLES / 2) @(posedge clk);
    #1.3;
    presetn = 1'b1;
    repeat (RESET_CYCLES / 2) @(posedge clk);
    #(clk_period * 0.3);
    rst_n = 1'b1;
    first_reset = 1'b0;
    repeat (200) @(posedge clk);
    run_script();
    final_checks();
    repeat (10) @(posedge clk);
    $display("BENCH PASS");
    $finish;
  end

endmodule
