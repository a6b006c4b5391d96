// Register file and the slice configuration bus.
// Each access from the bridge is decoded in one cycle. Top registers answer
// at once. A slice register is passed to its slice as a one-cycle cfg_req and
// answered when the slice returns cfg_done, one access at a time. Refused
// accesses have no effect and answer with an error.
module tdi_top_regs (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_mode,
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [9:0]  access_addr,
  input  logic [15:0] access_wdata,
  output logic        access_done,
  output logic [31:0] access_rdata,
  output logic        access_error,
  output logic        engine_idle,
  output logic [15:0] port_map,
  output logic        mbist_start,
  input  logic        mbist_running,
  input  logic        mbist_done,
  input  logic [15:0] mbist_cycles,
  input  logic [31:0] fail_slice,
  input  logic [3:0]  fail_top,
  input  logic [7:0]  sof_drops [16],
  input  logic        traffic_idle,
  input  logic [3:0]  slice_enabled,
  output logic [3:0]  cfg_req,
  input  logic [3:0]  cfg_done,
  input  logic [3:0]  cfg_error,
  input  logic [31:0] cfg_rdata [4]
);

  localparam logic [31:0] IdValue      = 32'h5444_4901;
  localparam logic [15:0] PortMapReset = 16'hFF00;

  localparam logic [9:0] AddrId        = 10'h000;
  localparam logic [9:0] AddrControl   = 10'h001;
  localparam logic [9:0] AddrStatus    = 10'h002;
  localparam logic [9:0] AddrPortMap   = 10'h003;
  localparam logic [9:0] AddrFailSlice = 10'h004;
  localparam logic [9:0] AddrFailTop   = 10'h005;
  localparam logic [9:0] AddrCycles    = 10'h006;

  logic        engine_clk;
  logic        result_clk;
  logic        port_map_clk;

  logic        waiting_q;
  logic [1:0]  target;
  logic [3:0]  offset;
  logic        slice_space;
  logic        slice_register;
  logic        sof_space;
  logic        start_request;
  logic        start_allowed;
  logic        forward;
  logic        answer_now;
  logic        answer_slice;
  logic        result_load;
  logic        port_map_write;
  logic [31:0] read_value;
  logic        refused;
  logic [31:0] result_rdata;
  logic        result_error;

  // decode
  assign target         = access_addr[5:4];
  assign offset         = access_addr[3:0];
  assign slice_space    = access_addr[9:6] == 4'b0001;
  assign sof_space      = access_addr[9:4] == 6'b000001;
  // CARRIER_CFG and CARRIER_STATUS of each carrier, and SLICE_DROPS
  assign slice_register = slice_space & (~offset[1] | (offset == 4'd15));

  // MBIST may start only with every carrier disabled and no traffic left
  assign start_request = access_write & (access_addr == AddrControl) & access_wdata[0];
  assign start_allowed = ~mbist_running & traffic_idle & ~(|slice_enabled);

  always_comb begin
    read_value = '0;
    if (sof_space) begin
      read_value = {24'd0, sof_drops[offset]};
    end else begin
      case (access_addr)
        AddrId:        read_value = IdValue;
        AddrStatus:    read_value = {28'd0, traffic_idle, |{fail_slice, fail_top}, mbist_done, mbist_running};
        AddrPortMap:   read_value = {16'd0, port_map};
        AddrFailSlice: read_value = fail_slice;
        AddrFailTop:   read_value = {28'd0, fail_top};
        AddrCycles:    read_value = {16'd0, mbist_cycles};
        default:       read_value = '0;
      endcase
    end
  end

  assign refused        = (start_request & ~start_allowed) | (slice_register & mbist_running);
  assign forward        = access_valid & slice_register & ~mbist_running;
  assign answer_now     = access_valid & ~forward;
  assign answer_slice   = waiting_q & (|(cfg_done & (4'b0001 << target)));
  assign result_load    = answer_now | answer_slice;
  assign port_map_write = answer_now & access_write & (access_addr == AddrPortMap);

  always_comb begin
    if (answer_slice) begin
      result_rdata = access_write ? '0 : cfg_rdata[target];
      result_error = cfg_error[target];
    end else begin
      result_rdata = access_write ? '0 : read_value;
      result_error = refused;
    end
  end

  // access sequencing
  tdi_clock_gate u_gate_engine (
    .clk         (clk),
    .enable      (access_valid | waiting_q | access_done | mbist_start | (|cfg_req) | ~reset_n),
    .test_enable (scan_mode),
    .gated_clk   (engine_clk)
  );

  always_ff @(posedge engine_clk) begin
    if (!reset_n) begin
      waiting_q   <= 1'b0;
      cfg_req     <= '0;
      access_done <= 1'b0;
      mbist_start <= 1'b0;
    end else begin
      if (forward) begin
        waiting_q <= 1'b1;
      end else if (answer_slice) begin
        waiting_q <= 1'b0;
      end
      cfg_req     <= forward ? (4'b0001 << target) : 4'b0000;
      access_done <= result_load;
      mbist_start <= answer_now & start_request & start_allowed;
    end
  end

  assign engine_idle = ~waiting_q & ~access_valid;

  // Read data and error, held until the next access. The core reset leaves
  // them alone: the pclk side may still take them on the completion of an
  // access that was answered before the reset, and no new access is answered
  // until the reset has ended.
  tdi_clock_gate u_gate_result (
    .clk         (clk),
    .enable      (result_load),
    .test_enable (scan_mode),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    access_rdata <= result_rdata;
    access_error <= result_error;
  end

  // PORT_MAP
  tdi_clock_gate u_gate_port_map (
    .clk         (clk),
    .enable      (port_map_write | ~reset_n),
    .test_enable (scan_mode),
    .gated_clk   (port_map_clk)
  );

  always_ff @(posedge port_map_clk) begin
    if (!reset_n) begin
      port_map <= PortMapReset;
    end else begin
      port_map <= access_wdata;
    end
  end

endmodule
