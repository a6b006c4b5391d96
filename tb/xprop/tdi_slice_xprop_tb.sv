`timescale 1ns/1ps

// Four-state run of the slice: every control output must be known once reset has acted
module tdi_slice_xprop_tb;

  localparam int RESET_CYCLES = 20;
  localparam int WATCH_AFTER = 4;
  localparam int BEATS = 160;
  localparam int CYCLE_LIMIT = 2000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_ready;
  logic [47:0] in_data = '0;
  logic [15:0] in_tag = '0;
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
  logic        bist_clear = 1'b0;
  logic [7:0]  bist_fail;
  logic        status_enabled;
  logic        status_busy;
  logic [7:0]  scan_out;

  always #0.5 clk = ~clk;

  tdi_slice dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .slice_id       (2'd0),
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
    .bist_mode      (1'b0),
    .bist_valid     (1'b0),
    .bist_write     (1'b0),
    .bist_addr      (8'd0),
    .bist_data      (1'b0),
    .bist_check     (1'b0),
    .bist_clear     (bist_clear),
    .bist_fail      (bist_fail),
    .status_enabled (status_enabled),
    .status_busy    (status_busy),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // Checks
  int cycle = 0;
  int accepted = 0;
  int delivered = 0;
  int pushed = 0;
  int watched = 0;
  int unknown = 0;
  bit watching = 1'b0;

  task automatic expect_known(input string name, input logic [127:0] value);
    if ($isunknown(value)) begin
      unknown += 1;
      if (unknown <= 10) begin
        $display("XPROP unknown %s = %0h at cycle %0d", name, value, cycle);
      end
    end
  endtask

  always @(negedge clk) begin
    cycle += 1;
    if (watching) begin
      watched += 1;
      expect_known("in_ready", in_ready);
      expect_known("desc_req", desc_req);
      expect_known("rd_avail", rd_avail);
      expect_known("out_valid", out_valid);
      expect_known("out_drop", out_drop);
      expect_known("cfg_done", cfg_done);
      expect_known("cfg_error", cfg_error);
      expect_known("bist_fail", bist_fail);
      expect_known("status_enabled", status_enabled);
      expect_known("status_busy", status_busy);
      if (desc_req === 1'b1) begin
        expect_known("desc_op", desc_op);
        expect_known("desc_carrier", desc_carrier);
      end
      if (out_valid === 1'b1) begin
        expect_known("out_port", out_port);
        if (out_drop === 1'b0) begin
          expect_known("out_tag", out_tag);
        end
      end
      if (cfg_done === 1'b1) begin
        expect_known("cfg_rdata", cfg_rdata);
      end
    end
    accepted += in_valid && in_ready === 1'b1;
    delivered += out_valid === 1'b1 && out_drop === 1'b0;
    pushed += desc_req === 1'b1 && desc_op == 2'd0;
    if (cycle > CYCLE_LIMIT) begin
      $display("XPROP FAIL tdi_slice: the run passed %0d cycles", CYCLE_LIMIT);
      $finish;
    end
  end

  // Descriptor rings of the top, 64 entries a carrier, pop replies three cycles later
  logic [33:0] ring [4][64];
  int          ring_write [4] = '{0, 0, 0, 0};
  int          ring_read [4] = '{0, 0, 0, 0};
  logic [2:0]  reply_pipe = '0;
  logic [1:0]  reply_carrier [3];

  always @(posedge clk) begin
    desc_rsp_valid <= 1'b0;
    desc_rsp_empty <= 1'b0;
    if (reply_pipe[2]) begin
      desc_rsp_valid <= 1'b1;
      if (ring_read[reply_carrier[2]] == ring_write[reply_carrier[2]]) begin
        desc_rsp_empty <= 1'b1;
      end else begin
        desc_rsp_data <= ring[reply_carrier[2]][ring_read[reply_carrier[2]] % 64];
        ring_read[reply_carrier[2]] += 1;
      end
    end
    reply_pipe <= {reply_pipe[1:0], desc_req === 1'b1 && desc_op == 2'd1};
    reply_carrier[2] <= reply_carrier[1];
    reply_carrier[1] <= reply_carrier[0];
    reply_carrier[0] <= desc_carrier;
    if (desc_req === 1'b1 && desc_op == 2'd0) begin
      ring[desc_carrier][ring_write[desc_carrier] % 64] <= desc_wdata;
      ring_write[desc_carrier] += 1;
    end
    if (desc_req === 1'b1 && desc_op == 2'd2) begin
      ring_read[desc_carrier] = ring_write[desc_carrier];
    end
  end

  // Read strobes for carrier 0, counting the strobes of the last two cycles as taken
  logic [1:0] recent = '0;

  always @(posedge clk) begin
    rd_strobe <= 1'b0;
    if (watching && rd_avail[2:0] > 3'(recent[0] + recent[1])) begin
      rd_strobe <= 1'b1;
      rd_port <= ~rd_port;
    end
    recent <= {recent[0], rd_strobe};
  end

  // Configuration bus
  task automatic configure(input bit write, input logic [5:0] address, input logic [31:0] data);
    @(posedge clk);
    cfg_req <= 1'b1;
    cfg_write <= write;
    cfg_addr <= address;
    cfg_wdata <= data;
    @(posedge clk);
    cfg_req <= 1'b0;
    while (cfg_done !== 1'b1) begin
      @(posedge clk);
    end
  endtask

  // Ingress beats of carrier 0 at B = 1: the mark on every first half, sof on word 0
  task automatic send(input int beats);
    for (int beat = 0; beat < beats; beat++) begin
      in_valid <= 1'b1;
      in_data <= {8{6'(beat)}};
      in_tag <= {1'b0, beat % 2 == 0, 7'd12, 2'd2, beat == 0, 4'd0};
      do begin
        @(posedge clk);
      end while (in_ready !== 1'b1);
    end
    in_valid <= 1'b0;
  endtask

  initial begin
    repeat (WATCH_AFTER) @(posedge clk);
    watching = 1'b1;
    repeat (RESET_CYCLES - WATCH_AFTER) @(posedge clk);
    rst_n <= 1'b1;

    repeat (40) @(posedge clk);
    configure(1'b0, 6'd1, 32'd0);
    configure(1'b1, 6'd0, 32'h0000_0011);
    configure(1'b0, 6'd0, 32'd0);
    bist_clear <= 1'b1;
    @(posedge clk);
    bist_clear <= 1'b0;

    send(BEATS);
    repeat (100) @(posedge clk);
    configure(1'b1, 6'd0, 32'h0000_0010);
    repeat (40) @(posedge clk);

    // The run must carry traffic both ways, or it has shown little.
    if (unknown == 0 && accepted == BEATS && delivered > 0) begin
      $display("XPROP PASS tdi_slice: %0d cycles watched, %0d beats in, %0d out, %0d descriptors, no unknown control output",
               watched, accepted, delivered, pushed);
    end else begin
      $display("XPROP FAIL tdi_slice: %0d unknown samples in %0d cycles watched, %0d beats in, %0d out, %0d descriptors",
               unknown, watched, accepted, delivered, pushed);
    end
    $finish;
  end

endmodule
