`timescale 1ns/1ps

// Four-state run of the top: every control output must be known once both resets have acted
module tdi_top_xprop_tb;

  localparam int RESET_CYCLES = 80;
  localparam int WATCH_AFTER = 60;
  localparam int BEATS = 160;
  localparam int CYCLE_LIMIT = 6000;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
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
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [35:0] scan_out;

  // pclk at 10 ns, its edges clear of clk's
  always #0.5 clk = ~clk;

  initial begin
    #3.7;
    forever begin
      pclk = ~pclk;
      #5.0;
    end
  end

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
    .clk         (clk),
    .pclk        (pclk),
    .rst_n       (rst_n),
    .presetn     (presetn),
    .in0_valid   (in_valid[0]),
    .in0_ready   (in_ready[0]),
    .in0_data    (in_data[0]),
    .in0_tag     (in_tag[0]),
    .in1_valid   (in_valid[1]),
    .in1_ready   (in_ready[1]),
    .in1_data    (in_data[1]),
    .in1_tag     (in_tag[1]),
    .in2_valid   (in_valid[2]),
    .in2_ready   (in_ready[2]),
    .in2_data    (in_data[2]),
    .in2_tag     (in_tag[2]),
    .in3_valid   (in_valid[3]),
    .in3_ready   (in_ready[3]),
    .in3_data    (in_data[3]),
    .in3_tag     (in_tag[3]),
    .ldpc0_valid (ldpc_valid[0]),
    .ldpc0_ready (ldpc_ready[0]),
    .ldpc0_data  (ldpc_data[0]),
    .ldpc0_tag   (ldpc_tag[0]),
    .ldpc1_valid (ldpc_valid[1]),
    .ldpc1_ready (ldpc_ready[1]),
    .ldpc1_data  (ldpc_data[1]),
    .ldpc1_tag   (ldpc_tag[1]),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (4'hF),
    .apb_pprot   (3'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (36'd0),
    .scan_out    (scan_out)
  );

  // Checks
  int cycle = 0;
  int accepted = 0;
  int delivered = 0;
  int accesses = 0;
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
      for (int s = 0; s < 4; s++) begin
        expect_known($sformatf("in%0d_ready", s), in_ready[s]);
      end
      for (int p = 0; p < 2; p++) begin
        expect_known($sformatf("ldpc%0d_valid", p), ldpc_valid[p]);
        if (ldpc_valid[p] === 1'b1) begin
          expect_known($sformatf("ldpc%0d_tag", p), ldpc_tag[p]);
        end
      end
      expect_known("apb_pready", apb_pready);
      expect_known("apb_pslverr", apb_pslverr);
      if (apb_psel && apb_penable && apb_pready === 1'b1 && !apb_pwrite) begin
        expect_known("apb_prdata", apb_prdata);
      end
    end
    for (int s = 0; s < 4; s++) begin
      accepted += in_valid[s] && in_ready[s] === 1'b1;
    end
    for (int p = 0; p < 2; p++) begin
      delivered += ldpc_valid[p] === 1'b1 && ldpc_ready[p];
    end
    if (cycle > CYCLE_LIMIT) begin
      $display("XPROP FAIL tdi_top: the run passed %0d cycles", CYCLE_LIMIT);
      $finish;
    end
  end

  // LDPC ports back off now and then
  logic [15:0] lfsr = 16'hACE1;

  always @(posedge clk) begin
    lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    ldpc_ready[0] <= lfsr[3:0] != 4'd0;
    ldpc_ready[1] <= lfsr[7:4] != 4'd0;
  end

  // APB master
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data);
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(posedge pclk);
    apb_penable <= 1'b1;
    do begin
      @(posedge pclk);
    end while (apb_pready !== 1'b1 && cycle < CYCLE_LIMIT);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    accesses += 1;
  endtask

  // Ingress beats of one carrier at B = 1: the mark on every first half, sof on word 0
  task automatic send(input int slice, input logic [3:0] carrier, input int beats);
    for (int beat = 0; beat < beats; beat++) begin
      in_valid[slice] <= 1'b1;
      in_data[slice] <= {8{6'(beat + slice)}};
      in_tag[slice] <= {1'b0, beat % 2 == 0, 7'd12, 2'd2, beat == 0, carrier};
      do begin
        @(posedge clk);
      end while (in_ready[slice] !== 1'b1 && cycle < CYCLE_LIMIT);
    end
    in_valid[slice] <= 1'b0;
  endtask

  initial begin
    repeat (WATCH_AFTER) @(posedge clk);
    watching = 1'b1;
    repeat (RESET_CYCLES - WATCH_AFTER) @(posedge clk);
    rst_n <= 1'b1;
    presetn <= 1'b1;

    repeat (40) @(posedge clk);
    apb_access(1'b0, 12'h000, 32'd0);
    apb_access(1'b0, 12'h010, 32'd0);
    apb_access(1'b1, 12'h00C, 32'h0000_F000);
    apb_access(1'b1, 12'h100, 32'h0000_0011);
    apb_access(1'b1, 12'h1C0, 32'h0000_0011);

    fork
      send(0, 4'd0, BEATS);
      send(3, 4'd12, BEATS);
    join
    repeat (100) @(posedge clk);
    apb_access(1'b0, 12'h008, 32'd0);
    apb_access(1'b0, 12'h1C4, 32'd0);
    repeat (40) @(posedge clk);

    // The run must carry traffic both ways, or it has shown little.
    if (unknown == 0 && accepted == 2 * BEATS && delivered > 0) begin
      $display("XPROP PASS tdi_top: %0d cycles watched, %0d beats in, %0d out, %0d APB accesses, no unknown control output",
               watched, accepted, delivered, accesses);
    end else begin
      $display("XPROP FAIL tdi_top: %0d unknown samples in %0d cycles watched, %0d beats in, %0d out, %0d APB accesses",
               unknown, watched, accepted, delivered, accesses);
    end
    $finish;
  end

endmodule
