// Ingress station, plain registers between an ingress port and its slice
module tdi_top_ingress #(
  parameter int STAGES = 1
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        pin_reset_n,
  input  logic        scan_mode,
  input  logic        block,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [47:0] in_data,
  input  logic [14:0] in_tag,
  output logic        slice_valid,
  input  logic        slice_ready,
  output logic [47:0] slice_data,
  output logic [15:0] slice_tag
);

  logic [STAGES-1:0] valid_q;
  logic [STAGES-1:0] ready_q;
  logic [STAGES-1:0] ready_next;
  logic [STAGES-1:0] load;
  logic [STAGES-1:0] stage_clk;
  logic [47:0]       data_q [STAGES];
  logic [14:0]       tag_q [STAGES];

  // The slice's skid FIFO takes every beat presented here, so a beat only
  // needs the pin handshake to enter.
  assign in_ready = ready_q[0] & pin_reset_n & ~block;
  assign load[0]  = in_valid & in_ready;

  for (genvar i = 1; i < STAGES; i++) begin : g_load
    assign load[i] = valid_q[i-1];
  end

  // valid and ready
  if (STAGES == 1) begin : g_ready_one
    assign ready_next = slice_ready;
  end else begin : g_ready_chain
    assign ready_next = {slice_ready, ready_q[STAGES-1:1]};
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_q <= '0;
      ready_q <= '0;
    end else begin
      valid_q <= load;
      ready_q <= ready_next;
    end
  end

  // beat registers, clocked only when a beat moves
  for (genvar i = 0; i < STAGES; i++) begin : g_stage
    logic [47:0] stage_data;
    logic [14:0] stage_tag;
    logic [47:0] stage_data_q;
    logic [14:0] stage_tag_q;

    if (i == 0) begin : g_first
      assign stage_data = in_data;
      assign stage_tag  = in_tag;
    end else begin : g_next
      assign stage_data = data_q[i-1];
      assign stage_tag  = tag_q[i-1];
    end

    tdi_clock_gate u_gate (
      .clk         (clk),
      .enable      (load[i] | ~reset_n),
      .test_enable (scan_mode),
      .gated_clk   (stage_clk[i])
    );

    always_ff @(posedge stage_clk[i]) begin
      if (!reset_n) begin
        stage_data_q <= '0;
        stage_tag_q  <= '0;
      end else begin
        stage_data_q <= stage_data;
        stage_tag_q  <= stage_tag;
      end
    end

    assign data_q[i] = stage_data_q;
    assign tag_q[i]  = stage_tag_q;
  end

  // tag bit 15 is reserved and not carried
  assign slice_valid = valid_q[STAGES-1];
  assign slice_data  = data_q[STAGES-1];
  assign slice_tag   = {1'b0, tag_q[STAGES-1]};

endmodule
