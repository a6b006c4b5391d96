// Descriptor requests to the top's rings and routing of the pop replies. One request leaves per
// cycle, purges first, then the sof push of the word issuing from W3b, then the carriers' pops
// in turn. A sof word waits in W3b while a purge is pending, so a push never waits here and
// always leaves before the completion of its column. Replies return in pop order and go to the
// carrier at the head of the order queue in the cycle they arrive.
module tdi_slice_desc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  slice_id,
  input  logic [3:0]  restart,
  input  logic        push,
  input  logic [1:0]  push_carrier,
  input  logic [10:0] push_start,
  input  logic [1:0]  push_size,
  input  logic [6:0]  push_modcod,
  input  logic [3:0]  pop_request,
  output logic [3:0]  pop_grant,
  output logic        purge_busy,
  output logic        desc_req,
  output logic [1:0]  desc_op,
  output logic [1:0]  desc_carrier,
  output logic [33:0] desc_wdata,
  input  logic        desc_rsp_valid,
  input  logic        desc_rsp_empty,
  input  logic [33:0] desc_rsp_data,
  output logic [3:0]  reply_valid,
  output logic        reply_empty,
  output logic [10:0] reply_start,
  output logic [11:0] reply_length,
  output logic [6:0]  reply_modcod,
  output logic        busy
);

  localparam logic [1:0] OP_PUSH = 2'd0;
  localparam logic [1:0] OP_POP = 2'd1;
  localparam logic [1:0] OP_PURGE = 2'd2;

  logic [3:0]  purge_pending;
  logic [3:0]  purge_grant;
  logic [1:0]  purge_carrier;
  logic [3:0]  pop_eligible;
  logic [1:0]  pop_carrier;
  logic        pop_found;
  logic [1:0]  pop_turn;
  logic [11:0] push_length;

  logic [3:0][1:0] order;
  logic [1:0]  order_write;
  logic [1:0]  order_read;

  // purge of the lowest pending carrier
  always_comb begin
    purge_carrier = 2'd0;
    for (int c = 3; c >= 0; c--) begin
      if (purge_pending[c]) begin
        purge_carrier = 2'(c);
      end
    end
  end

  assign purge_busy = purge_pending != 4'd0;
  assign purge_grant = purge_busy ? 4'b0001 << purge_carrier : 4'b0000;

  // pops in turn among carriers without a pending purge
  assign pop_eligible = pop_request & ~purge_pending & ~restart;

  always_comb begin
    pop_found = 1'b0;
    pop_carrier = pop_turn;
    for (int i = 0; i < 4; i++) begin
      if (!pop_found && pop_eligible[2'(pop_turn + 2'(i))]) begin
        pop_found = 1'b1;
        pop_carrier = 2'(pop_turn + 2'(i));
      end
    end
  end

  assign pop_grant = (pop_found && !purge_busy && !push) ? 4'b0001 << pop_carrier : 4'b0000;

  // frame size to length in words
  always_comb begin
    case (push_size)
      2'd1: push_length = 12'd2025;
      2'd2: push_length = 12'd1013;
      default: push_length = 12'd4050;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      purge_pending <= '0;
      pop_turn <= '0;
      desc_req <= 1'b0;
      desc_op <= '0;
      desc_carrier <= '0;
      desc_wdata <= '0;
    end else begin
      purge_pending <= (purge_pending & ~purge_grant) | restart;
      if (pop_grant != 4'd0) begin
        pop_turn <= pop_carrier + 2'd1;
      end
      desc_req <= purge_busy || push || pop_found;
      if (purge_busy) begin
        desc_op <= OP_PURGE;
        desc_carrier <= purge_carrier;
        desc_wdata <= '0;
      end else if (push) begin
        desc_op <= OP_PUSH;
        desc_carrier <= push_carrier;
        desc_wdata <= {slice_id, push_carrier, push_modcod, push_length, push_start};
      end else if (pop_found) begin
        desc_op <= OP_POP;
        desc_carrier <= pop_carrier;
        desc_wdata <= '0;
      end
    end
  end

  // pop order and replies
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order <= '0;
      order_write <= '0;
      order_read <= '0;
    end else begin
      if (pop_grant != 4'd0) begin
        order[order_write] <= pop_carrier;
        order_write <= order_write + 2'd1;
      end
      if (desc_rsp_valid) begin
        order_read <= order_read + 2'd1;
      end
    end
  end

  assign reply_valid = desc_rsp_valid ? 4'b0001 << order[order_read] : 4'b0000;
  assign reply_empty = desc_rsp_empty;
  assign reply_start = desc_rsp_data[10:0];
  assign reply_length = desc_rsp_data[22:11];
  assign reply_modcod = desc_rsp_data[29:23];

  assign busy = desc_req || purge_busy;

  a_reply_carrier: assert property (@(posedge clk) disable iff (!rst_n)
    !(desc_rsp_valid && !desc_rsp_empty) || desc_rsp_data[33:30] == {slice_id, order[order_read]});

  a_push_alone: assert property (@(posedge clk) disable iff (!rst_n) !(push && purge_busy));

endmodule
