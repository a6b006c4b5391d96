// APB4 bridge between pclk and the register file in clk.
// An access launches a request toggle from pclk. The core side captures the
// held address and data, runs the access and returns an acknowledge toggle,
// and the APB side then ends the access with the held read data. After a
// reset on either side, that side keeps its toggle detector off and raises a
// clear request, and the other side forces its own toggles to zero and
// acknowledges one cycle later, so a stale toggle is never taken for a new
// access. An access that the core cannot finish because of a core reset ends
// with pslverr; one that the core answered before the reset may end with its
// read data.
module tdi_top_apb (
  input  logic        pclk,
  input  logic        apb_reset_n,
  input  logic        core_reset_pclk_n,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [9:0]  paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  input  logic        clk,
  input  logic        core_reset_n,
  input  logic        apb_reset_clk_n,
  input  logic        scan_mode,
  input  logic        engine_idle,
  output logic        access_valid,
  output logic        access_write,
  output logic [9:0]  access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata,
  input  logic        access_error
);

  // pclk side
  logic        apb_link_reset_n;
  logic        ack_sync;
  logic        core_clear_req_sync;
  logic        core_clear_ack_sync;
  logic        apb_clear_req_q;
  logic        apb_clear_arm_q;
  logic        apb_clear_ack_q;
  logic        apb_linked;
  logic        req_toggle_q;
  logic        pending_q;
  logic        launched_q;
  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;
  logic        hold_write_q;
  logic [9:0]  hold_addr_q;
  logic [31:0] hold_wdata_q;
  logic        apb_access;
  logic        launch;
  logic        complete;
  logic        abort;

  // clk side
  logic        core_link_reset_n;
  logic        req_sync;
  logic        apb_clear_req_sync;
  logic        apb_clear_ack_sync;
  logic        core_clear_req_q;
  logic        core_clear_arm_q;
  logic        core_clear_ack_q;
  logic        core_linked;
  logic        ack_toggle_q;
  logic        owed_q;
  logic        accept;
  logic        capture_clk;

  // --------------------------------------------------------------- pclk side

  tdi_sync #(
    .WIDTH (3)
  ) u_sync_pclk (
    .clk (pclk),
    .d   ({ack_toggle_q, core_clear_req_q, core_clear_ack_q}),
    .q   ({ack_sync, core_clear_req_sync, core_clear_ack_sync})
  );

  assign apb_link_reset_n = apb_reset_n & core_reset_pclk_n;

  // clear handshake
  always_ff @(posedge pclk) begin
    if (!apb_link_reset_n) begin
      apb_clear_req_q <= 1'b1;
      apb_clear_arm_q <= 1'b0;
      apb_clear_ack_q <= 1'b0;
    end else begin
      if (core_clear_ack_sync) begin
        apb_clear_req_q <= 1'b0;
      end
      apb_clear_arm_q <= core_clear_req_sync;
      apb_clear_ack_q <= core_clear_req_sync & apb_clear_arm_q;
    end
  end

  assign apb_linked = ~apb_clear_req_q & ~apb_clear_ack_q & ~core_clear_req_sync;

  // request toggle
  always_ff @(posedge pclk) begin
    if (!apb_link_reset_n || core_clear_req_sync) begin
      req_toggle_q <= 1'b0;
      pending_q    <= 1'b0;
    end else if (launch) begin
      req_toggle_q <= ~req_toggle_q;
      pending_q    <= 1'b1;
    end else if (complete) begin
      pending_q <= 1'b0;
    end
  end

  // APB slave
  assign apb_access = psel & penable & ~pready_q;
  assign launch     = apb_access & ~launched_q & apb_linked & core_reset_pclk_n;
  assign complete   = apb_access & launched_q & pending_q & (ack_sync == req_toggle_q);
  assign abort      = apb_access & (~core_reset_pclk_n | (launched_q & ~pending_q));

  always_ff @(posedge pclk) begin
    if (!apb_reset_n) begin
      launched_q   <= 1'b0;
      pready_q     <= 1'b0;
      pslverr_q    <= 1'b0;
      prdata_q     <= '0;
      hold_write_q <= 1'b0;
      hold_addr_q  <= '0;
      hold_wdata_q <= '0;
    end else begin
      if (launch) begin
        launched_q <= 1'b1;
      end else if (complete || abort) begin
        launched_q <= 1'b0;
      end
      pready_q  <= complete | abort;
      pslverr_q <= abort | (complete & access_error);
      if (abort) begin
        prdata_q <= '0;
      end else if (complete) begin
        prdata_q <= access_rdata;
      end
      if (launch) begin
        hold_write_q <= pwrite;
        hold_addr_q  <= paddr;
        hold_wdata_q <= pwdata;
      end
    end
  end

  assign pready  = pready_q;
  assign pslverr = pslverr_q;
  assign prdata  = prdata_q;

  // ---------------------------------------------------------------- clk side

  tdi_sync #(
    .WIDTH (3)
  ) u_sync_clk (
    .clk (clk),
    .d   ({req_toggle_q, apb_clear_req_q, apb_clear_ack_q}),
    .q   ({req_sync, apb_clear_req_sync, apb_clear_ack_sync})
  );

  assign core_link_reset_n = core_reset_n & apb_reset_clk_n;

  // clear handshake
  always_ff @(posedge clk) begin
    if (!core_link_reset_n) begin
      core_clear_req_q <= 1'b1;
      core_clear_arm_q <= 1'b0;
      core_clear_ack_q <= 1'b0;
    end else begin
      if (apb_clear_ack_sync) begin
        core_clear_req_q <= 1'b0;
      end
      core_clear_arm_q <= apb_clear_req_sync;
      core_clear_ack_q <= apb_clear_req_sync & core_clear_arm_q;
    end
  end

  assign core_linked = ~core_clear_req_q & ~core_clear_ack_q & ~apb_clear_req_sync;

  // An access cut off by a clear runs to its end but is not acknowledged.
  assign accept = core_linked & (req_sync != ack_toggle_q) & ~owed_q & engine_idle;

  always_ff @(posedge clk) begin
    if (!core_link_reset_n || apb_clear_req_sync) begin
      owed_q <= 1'b0;
    end else if (accept) begin
      owed_q <= 1'b1;
    end else if (access_done) begin
      owed_q <= 1'b0;
    end
  end

  // A core reset keeps the acknowledge toggle until the pclk side acknowledges the
  // core's clear request, by when that side has dropped its access; a toggle that
  // fell at the reset would end a pending access as if it had been answered.
  always_ff @(posedge clk) begin
    if (!apb_reset_clk_n || apb_clear_req_sync || (core_clear_req_q && apb_clear_ack_sync)) begin
      ack_toggle_q <= 1'b0;
    end else if (access_done && owed_q) begin
      ack_toggle_q <= ~ack_toggle_q;
    end
  end

  // held address and data, taken once the request toggle is through the synchronizer
  tdi_clock_gate u_gate_capture (
    .clk         (clk),
    .enable      (accept | ~core_reset_n),
    .test_enable (scan_mode),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (!core_reset_n) begin
      access_write <= 1'b0;
      access_addr  <= '0;
      access_wdata <= '0;
    end else begin
      access_write <= hold_write_q;
      access_addr  <= hold_addr_q;
      access_wdata <= hold_wdata_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= accept;
    end
  end

endmodule
