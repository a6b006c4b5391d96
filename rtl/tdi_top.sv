// Cheongju-TDI top, four slices around the spine logic.
// The spine holds the ingress stations, the descriptor memories and their
// rings, the port arbiter, the crossbar and egress queues of both LDPC ports,
// the APB bridge and register file, the MBIST controller and the reset tree.
module tdi_top (
  input  logic        clk,
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        presetn,

  input  logic        in0_valid,
  output logic        in0_ready,
  input  logic [47:0] in0_data,
  input  logic [15:0] in0_tag,
  input  logic        in1_valid,
  output logic        in1_ready,
  input  logic [47:0] in1_data,
  input  logic [15:0] in1_tag,
  input  logic        in2_valid,
  output logic        in2_ready,
  input  logic [47:0] in2_data,
  input  logic [15:0] in2_tag,
  input  logic        in3_valid,
  output logic        in3_ready,
  input  logic [47:0] in3_data,
  input  logic [15:0] in3_tag,

  output logic        ldpc0_valid,
  input  logic        ldpc0_ready,
  output logic [95:0] ldpc0_data,
  output logic [15:0] ldpc0_tag,
  output logic        ldpc1_valid,
  input  logic        ldpc1_ready,
  output logic [95:0] ldpc1_data,
  output logic [15:0] ldpc1_tag,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  // byte address, word accesses only
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] apb_pwdata,
  // full-word writes only, and no protection levels
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  apb_pstrb,
  input  logic [2:0]  apb_pprot,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        scan_en,
  input  logic        scan_mode,
  // the top's own chains are stitched in the flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [35:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [35:0] scan_out
);

  // resets
  logic        core_pin_reset_n;
  logic        core_reset_n;
  logic        apb_reset_clk_n;
  logic        apb_reset_n;
  logic        core_reset_pclk_n;

  // ingress
  logic [3:0]  pin_valid;
  logic [3:0]  pin_ready;
  logic [47:0] pin_data [4];
  logic [15:0] pin_tag [4];
  logic [3:0]  slice_in_valid;
  logic [3:0]  slice_in_ready;
  logic [47:0] slice_in_data [4];
  logic [15:0] slice_in_tag [4];

  // descriptor memories
  logic [3:0]  desc_req;
  logic [1:0]  desc_op [4];
  logic [1:0]  desc_carrier [4];
  logic [33:0] desc_wdata [4];
  logic [3:0]  desc_rsp_valid;
  logic [3:0]  desc_rsp_empty;
  logic [33:0] desc_rsp_data [4];
  logic [3:0]  desc_drop;
  logic [3:0]  desc_purge;
  logic [3:0]  desc_busy;
  logic [7:0]  desc_event_carrier;
  logic [7:0]  sof_drops [16];

  // read side
  logic [11:0] rd_avail [4];
  logic [3:0]  rd_strobe;
  logic [1:0]  rd_carrier [4];
  logic [3:0]  rd_port;
  logic [1:0]  lone_strobe;
  logic        arbiter_idle;
  logic [3:0]  out_valid;
  logic [3:0]  out_drop;
  logic [3:0]  out_port;
  logic [95:0] out_data [4];
  logic [15:0] out_tag [4];
  logic [1:0]  ldpc_valid;
  logic [1:0]  ldpc_ready;
  logic [95:0] ldpc_data [2];
  logic [15:0] ldpc_tag [2];
  logic [1:0]  beat_left;
  logic [1:0]  beat_dropped;

  // registers and configuration bus
  logic        access_valid;
  logic        access_write;
  logic [9:0]  access_addr;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [31:0] access_rdata;
  logic        access_error;
  logic        engine_idle;
  logic [15:0] port_map;
  logic        traffic_idle;
  logic [3:0]  cfg_req;
  logic [3:0]  cfg_done;
  logic [3:0]  cfg_error;
  logic [31:0] cfg_rdata [4];
  logic [3:0]  status_enabled;
  logic [3:0]  status_busy;

  // MBIST
  logic        mbist_start;
  logic        mbist_running;
  logic        mbist_done;
  logic [15:0] mbist_cycles;
  logic        bist_mode;
  logic        bist_valid;
  logic        bist_write;
  logic [7:0]  bist_addr;
  logic        bist_data;
  logic        bist_check;
  logic        bist_clear;
  logic [3:0]  bist_slice_mode;
  logic        bist_slice_valid;
  logic        bist_slice_write;
  logic [7:0]  bist_slice_addr;
  logic        bist_slice_data;
  logic        bist_slice_check;
  logic        bist_slice_clear;
  logic [7:0]  bist_fail [4];
  logic [3:0]  desc_fail;

  // ------------------------------------------------------------------ resets

  tdi_top_reset u_reset (
    .clk               (clk),
    .pclk              (pclk),
    .rst_n             (rst_n),
    .presetn           (presetn),
    .scan_mode         (scan_mode),
    .core_pin_reset_n  (core_pin_reset_n),
    .core_reset_n      (core_reset_n),
    .apb_reset_clk_n   (apb_reset_clk_n),
    .apb_reset_n       (apb_reset_n),
    .core_reset_pclk_n (core_reset_pclk_n)
  );

  // ----------------------------------------------------------------- ingress

  assign pin_valid   = {in3_valid, in2_valid, in1_valid, in0_valid};
  assign pin_data[0] = in0_data;
  assign pin_data[1] = in1_data;
  assign pin_data[2] = in2_data;
  assign pin_data[3] = in3_data;
  assign pin_tag[0]  = in0_tag;
  assign pin_tag[1]  = in1_tag;
  assign pin_tag[2]  = in2_tag;
  assign pin_tag[3]  = in3_tag;
  assign in0_ready   = pin_ready[0];
  assign in1_ready   = pin_ready[1];
  assign in2_ready   = pin_ready[2];
  assign in3_ready   = pin_ready[3];

  // the east slices sit one station further from the west pins
  for (genvar s = 0; s < 4; s++) begin : g_ingress
    tdi_top_ingress #(
      .STAGES (s < 2 ? 1 : 2)
    ) u_station (
      .clk         (clk),
      .reset_n     (core_reset_n),
      .pin_reset_n (core_pin_reset_n),
      .scan_mode   (scan_mode),
      .block       (mbist_running),
      .in_valid    (pin_valid[s]),
      .in_ready    (pin_ready[s]),
      .in_data     (pin_data[s]),
      .in_tag      (pin_tag[s][14:0]),
      .slice_valid (slice_in_valid[s]),
      .slice_ready (slice_in_ready[s]),
      .slice_data  (slice_in_data[s]),
      .slice_tag   (slice_in_tag[s])
    );
  end

  // ------------------------------------------------------ descriptor memories

  for (genvar s = 0; s < 4; s++) begin : g_desc
    logic       func_ce;
    logic       func_we;
    logic [7:0] func_addr;

    tdi_top_desc_ring u_ring (
      .clk          (clk),
      .reset_n      (core_reset_n),
      .scan_mode    (scan_mode),
      .desc_req     (desc_req[s]),
      .desc_op      (desc_op[s]),
      .desc_carrier (desc_carrier[s]),
      .func_ce      (func_ce),
      .func_we      (func_we),
      .func_addr    (func_addr),
      .rsp_valid    (desc_rsp_valid[s]),
      .rsp_empty    (desc_rsp_empty[s]),
      .drop_valid   (desc_drop[s]),
      .purge_valid  (desc_purge[s]),
      .busy         (desc_busy[s])
    );

    tdi_top_desc_collar u_collar (
      .clk        (clk),
      .reset_n    (core_reset_n),
      .scan_mode  (scan_mode),
      .func_ce    (func_ce),
      .func_we    (func_we),
      .func_addr  (func_addr),
      .func_wdata (desc_wdata[s]),
      .bist_mode  (bist_mode),
      .bist_valid (bist_valid),
      .bist_write (bist_write),
      .bist_addr  (bist_addr),
      .bist_data  (bist_data),
      .bist_check (bist_check),
      .bist_clear (bist_clear),
      .read_data  (desc_rsp_data[s]),
      .bist_fail  (desc_fail[s])
    );

    assign desc_event_carrier[2*s +: 2] = desc_carrier[s];
  end

  tdi_top_sof_drops u_sof_drops (
    .clk           (clk),
    .reset_n       (core_reset_n),
    .scan_mode     (scan_mode),
    .drop_valid    (desc_drop),
    .purge_valid   (desc_purge),
    .event_carrier (desc_event_carrier),
    .count         (sof_drops)
  );

  // --------------------------------------------------------------- read side

  tdi_top_arbiter u_arbiter (
    .clk          (clk),
    .reset_n      (core_reset_n),
    .pin_reset_n  (core_pin_reset_n),
    .scan_mode    (scan_mode),
    .rd_avail     (rd_avail),
    .port_map     (port_map),
    .beat_left    (beat_left),
    .beat_dropped (beat_dropped),
    .rd_strobe    (rd_strobe),
    .rd_carrier   (rd_carrier),
    .rd_port      (rd_port),
    .lone_strobe  (lone_strobe),
    .idle         (arbiter_idle)
  );

  for (genvar p = 0; p < 2; p++) begin : g_egress
    tdi_top_egress #(
      .PORT (1'(p))
    ) u_egress (
      .clk          (clk),
      .reset_n      (core_reset_n),
      .pin_reset_n  (core_pin_reset_n),
      .scan_mode    (scan_mode),
      .out_valid    (out_valid),
      .out_drop     (out_drop),
      .out_port     (out_port),
      .out_data     (out_data),
      .out_tag      (out_tag),
      .ldpc_valid   (ldpc_valid[p]),
      .ldpc_ready   (ldpc_ready[p]),
      .ldpc_data    (ldpc_data[p]),
      .ldpc_tag     (ldpc_tag[p]),
      .beat_left    (beat_left[p]),
      .beat_dropped (beat_dropped[p])
    );
  end

  assign ldpc_ready  = {ldpc1_ready, ldpc0_ready};
  assign ldpc0_valid = ldpc_valid[0];
  assign ldpc0_data  = ldpc_data[0];
  assign ldpc0_tag   = ldpc_tag[0];
  assign ldpc1_valid = ldpc_valid[1];
  assign ldpc1_data  = ldpc_data[1];
  assign ldpc1_tag   = ldpc_tag[1];

  // ------------------------------------------------------ APB and registers

  tdi_top_apb u_apb (
    .pclk              (pclk),
    .apb_reset_n       (apb_reset_n),
    .core_reset_pclk_n (core_reset_pclk_n),
    .psel              (apb_psel),
    .penable           (apb_penable),
    .pwrite            (apb_pwrite),
    .paddr             (apb_paddr[11:2]),
    .pwdata            (apb_pwdata),
    .prdata            (apb_prdata),
    .pready            (apb_pready),
    .pslverr           (apb_pslverr),
    .clk               (clk),
    .core_reset_n      (core_reset_n),
    .apb_reset_clk_n   (apb_reset_clk_n),
    .scan_mode         (scan_mode),
    .engine_idle       (engine_idle),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_addr       (access_addr),
    .access_wdata      (access_wdata),
    .access_done       (access_done),
    .access_rdata      (access_rdata),
    .access_error      (access_error)
  );

  // beats in the ingress stations do not count: with every carrier disabled the slices drop them
  assign traffic_idle = ~(|status_busy) & arbiter_idle & ~(|desc_busy);

  tdi_top_regs u_regs (
    .clk           (clk),
    .reset_n       (core_reset_n),
    .scan_mode     (scan_mode),
    .access_valid  (access_valid),
    .access_write  (access_write),
    .access_addr   (access_addr),
    .access_wdata  (access_wdata[15:0]),
    .access_done   (access_done),
    .access_rdata  (access_rdata),
    .access_error  (access_error),
    .engine_idle   (engine_idle),
    .port_map      (port_map),
    .mbist_start   (mbist_start),
    .mbist_running (mbist_running),
    .mbist_done    (mbist_done),
    .mbist_cycles  (mbist_cycles),
    .fail_slice    ({bist_fail[3], bist_fail[2], bist_fail[1], bist_fail[0]}),
    .fail_top      (desc_fail),
    .sof_drops     (sof_drops),
    .traffic_idle  (traffic_idle),
    .slice_enabled (status_enabled),
    .cfg_req       (cfg_req),
    .cfg_done      (cfg_done),
    .cfg_error     (cfg_error),
    .cfg_rdata     (cfg_rdata)
  );

  // ------------------------------------------------------------------- MBIST

  tdi_top_mbist u_mbist (
    .clk         (clk),
    .reset_n     (core_reset_n),
    .scan_mode   (scan_mode),
    .start       (mbist_start),
    .running     (mbist_running),
    .done        (mbist_done),
    .cycles      (mbist_cycles),
    .bus_mode    (bist_mode),
    .bus_valid   (bist_valid),
    .bus_write   (bist_write),
    .bus_addr    (bist_addr),
    .bus_data    (bist_data),
    .bus_check   (bist_check),
    .bus_clear   (bist_clear),
    .slice_mode  (bist_slice_mode),
    .slice_valid (bist_slice_valid),
    .slice_write (bist_slice_write),
    .slice_addr  (bist_slice_addr),
    .slice_data  (bist_slice_data),
    .slice_check (bist_slice_check),
    .slice_clear (bist_slice_clear)
  );

  // ------------------------------------------------------------------ slices

  tdi_slice u_slice_0 (
    .clk            (clk),
    .rst_n          (core_pin_reset_n),
    .slice_id       (2'd0),
    .in_valid       (slice_in_valid[0]),
    .in_ready       (slice_in_ready[0]),
    .in_data        (slice_in_data[0]),
    .in_tag         (slice_in_tag[0]),
    .desc_req       (desc_req[0]),
    .desc_op        (desc_op[0]),
    .desc_carrier   (desc_carrier[0]),
    .desc_wdata     (desc_wdata[0]),
    .desc_rsp_valid (desc_rsp_valid[0]),
    .desc_rsp_empty (desc_rsp_empty[0]),
    .desc_rsp_data  (desc_rsp_data[0]),
    .rd_avail       (rd_avail[0]),
    .rd_strobe      (rd_strobe[0]),
    .rd_carrier     (rd_carrier[0]),
    .rd_port        (rd_port[0]),
    .out_valid      (out_valid[0]),
    .out_drop       (out_drop[0]),
    .out_port       (out_port[0]),
    .out_data       (out_data[0]),
    .out_tag        (out_tag[0]),
    .cfg_req        (cfg_req[0]),
    .cfg_write      (access_write),
    .cfg_addr       ({2'b00, access_addr[3:0]}),
    .cfg_wdata      (access_wdata),
    .cfg_done       (cfg_done[0]),
    .cfg_error      (cfg_error[0]),
    .cfg_rdata      (cfg_rdata[0]),
    .bist_mode      (bist_slice_mode[0]),
    .bist_valid     (bist_slice_valid),
    .bist_write     (bist_slice_write),
    .bist_addr      (bist_slice_addr),
    .bist_data      (bist_slice_data),
    .bist_check     (bist_slice_check),
    .bist_clear     (bist_slice_clear),
    .bist_fail      (bist_fail[0]),
    .status_enabled (status_enabled[0]),
    .status_busy    (status_busy[0]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[7:0]),
    .scan_out       (scan_out[7:0])
  );

  tdi_slice u_slice_1 (
    .clk            (clk),
    .rst_n          (core_pin_reset_n),
    .slice_id       (2'd1),
    .in_valid       (slice_in_valid[1]),
    .in_ready       (slice_in_ready[1]),
    .in_data        (slice_in_data[1]),
    .in_tag         (slice_in_tag[1]),
    .desc_req       (desc_req[1]),
    .desc_op        (desc_op[1]),
    .desc_carrier   (desc_carrier[1]),
    .desc_wdata     (desc_wdata[1]),
    .desc_rsp_valid (desc_rsp_valid[1]),
    .desc_rsp_empty (desc_rsp_empty[1]),
    .desc_rsp_data  (desc_rsp_data[1]),
    .rd_avail       (rd_avail[1]),
    .rd_strobe      (rd_strobe[1]),
    .rd_carrier     (rd_carrier[1]),
    .rd_port        (rd_port[1]),
    .out_valid      (out_valid[1]),
    .out_drop       (out_drop[1]),
    .out_port       (out_port[1]),
    .out_data       (out_data[1]),
    .out_tag        (out_tag[1]),
    .cfg_req        (cfg_req[1]),
    .cfg_write      (access_write),
    .cfg_addr       ({2'b00, access_addr[3:0]}),
    .cfg_wdata      (access_wdata),
    .cfg_done       (cfg_done[1]),
    .cfg_error      (cfg_error[1]),
    .cfg_rdata      (cfg_rdata[1]),
    .bist_mode      (bist_slice_mode[1]),
    .bist_valid     (bist_slice_valid),
    .bist_write     (bist_slice_write),
    .bist_addr      (bist_slice_addr),
    .bist_data      (bist_slice_data),
    .bist_check     (bist_slice_check),
    .bist_clear     (bist_slice_clear),
    .bist_fail      (bist_fail[1]),
    .status_enabled (status_enabled[1]),
    .status_busy    (status_busy[1]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[15:8]),
    .scan_out       (scan_out[15:8])
  );

  tdi_slice u_slice_2 (
    .clk            (clk),
    .rst_n          (core_pin_reset_n),
    .slice_id       (2'd2),
    .in_valid       (slice_in_valid[2]),
    .in_ready       (slice_in_ready[2]),
    .in_data        (slice_in_data[2]),
    .in_tag         (slice_in_tag[2]),
    .desc_req       (desc_req[2]),
    .desc_op        (desc_op[2]),
    .desc_carrier   (desc_carrier[2]),
    .desc_wdata     (desc_wdata[2]),
    .desc_rsp_valid (desc_rsp_valid[2]),
    .desc_rsp_empty (desc_rsp_empty[2]),
    .desc_rsp_data  (desc_rsp_data[2]),
    .rd_avail       (rd_avail[2]),
    .rd_strobe      (rd_strobe[2]),
    .rd_carrier     (rd_carrier[2]),
    .rd_port        (rd_port[2]),
    .out_valid      (out_valid[2]),
    .out_drop       (out_drop[2]),
    .out_port       (out_port[2]),
    .out_data       (out_data[2]),
    .out_tag        (out_tag[2]),
    .cfg_req        (cfg_req[2]),
    .cfg_write      (access_write),
    .cfg_addr       ({2'b00, access_addr[3:0]}),
    .cfg_wdata      (access_wdata),
    .cfg_done       (cfg_done[2]),
    .cfg_error      (cfg_error[2]),
    .cfg_rdata      (cfg_rdata[2]),
    .bist_mode      (bist_slice_mode[2]),
    .bist_valid     (bist_slice_valid),
    .bist_write     (bist_slice_write),
    .bist_addr      (bist_slice_addr),
    .bist_data      (bist_slice_data),
    .bist_check     (bist_slice_check),
    .bist_clear     (bist_slice_clear),
    .bist_fail      (bist_fail[2]),
    .status_enabled (status_enabled[2]),
    .status_busy    (status_busy[2]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[23:16]),
    .scan_out       (scan_out[23:16])
  );

  tdi_slice u_slice_3 (
    .clk            (clk),
    .rst_n          (core_pin_reset_n),
    .slice_id       (2'd3),
    .in_valid       (slice_in_valid[3]),
    .in_ready       (slice_in_ready[3]),
    .in_data        (slice_in_data[3]),
    .in_tag         (slice_in_tag[3]),
    .desc_req       (desc_req[3]),
    .desc_op        (desc_op[3]),
    .desc_carrier   (desc_carrier[3]),
    .desc_wdata     (desc_wdata[3]),
    .desc_rsp_valid (desc_rsp_valid[3]),
    .desc_rsp_empty (desc_rsp_empty[3]),
    .desc_rsp_data  (desc_rsp_data[3]),
    .rd_avail       (rd_avail[3]),
    .rd_strobe      (rd_strobe[3]),
    .rd_carrier     (rd_carrier[3]),
    .rd_port        (rd_port[3]),
    .out_valid      (out_valid[3]),
    .out_drop       (out_drop[3]),
    .out_port       (out_port[3]),
    .out_data       (out_data[3]),
    .out_tag        (out_tag[3]),
    .cfg_req        (cfg_req[3]),
    .cfg_write      (access_write),
    .cfg_addr       ({2'b00, access_addr[3:0]}),
    .cfg_wdata      (access_wdata),
    .cfg_done       (cfg_done[3]),
    .cfg_error      (cfg_error[3]),
    .cfg_rdata      (cfg_rdata[3]),
    .bist_mode      (bist_slice_mode[3]),
    .bist_valid     (bist_slice_valid),
    .bist_write     (bist_slice_write),
    .bist_addr      (bist_slice_addr),
    .bist_data      (bist_slice_data),
    .bist_check     (bist_slice_check),
    .bist_clear     (bist_slice_clear),
    .bist_fail      (bist_fail[3]),
    .status_enabled (status_enabled[3]),
    .status_busy    (status_busy[3]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[31:24]),
    .scan_out       (scan_out[31:24])
  );

  // top chains are stitched in the flow
  assign scan_out[35:32] = 4'b0000;

  // ------------------------------------------------------------- assertions

  // A strobe with nothing else outstanding on its port reaches the head of
  // the egress queue seven cycles later, unless the slice drops it. The port's
  // valid is gated by the pin synchronizer's output, which falls ahead of
  // core_reset_n, so the check is off while either is low.
  for (genvar p = 0; p < 2; p++) begin : g_latency
    logic dropped;
    assign dropped = |(out_valid & out_drop & (p == 0 ? ~out_port : out_port));

    a_readout_latency: assert property (@(posedge clk) disable iff (!core_reset_n || !core_pin_reset_n)
      !($past(lone_strobe[p], 7) && !$past(dropped, 2) && $past(core_reset_n, 1) && $past(core_reset_n, 2)
        && $past(core_reset_n, 3) && $past(core_reset_n, 4) && $past(core_reset_n, 5) && $past(core_reset_n, 6)
        && $past(core_reset_n, 7)) || ldpc_valid[p]);
  end

  // a pop is answered exactly three cycles after the request, and nothing else is
  for (genvar s = 0; s < 4; s++) begin : g_pop_reply
    a_pop_reply: assert property (@(posedge clk) disable iff (!core_reset_n)
      !($past(core_reset_n, 3) && $past(core_reset_n, 2) && $past(core_reset_n, 1))
      || (desc_rsp_valid[s] == $past(desc_req[s] && (desc_op[s] == 2'd1), 3)));
  end

endmodule
