// Descriptor rings of one slice, four 64-entry rings in one descriptor memory.
// Requests arrive one per cycle at most and are served in arrival order. In
// the cycle a request arrives, its ring pointers move and its access is handed
// to the collar, which registers it. A pop reply leaves three cycles after the
// request (collar register, SRAM access, capture register).
module tdi_top_desc_ring (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       scan_mode,
  input  logic       desc_req,
  input  logic [1:0] desc_op,
  input  logic [1:0] desc_carrier,
  output logic       func_ce,
  output logic       func_we,
  output logic [7:0] func_addr,
  output logic       rsp_valid,
  output logic       rsp_empty,
  output logic       drop_valid,
  output logic       purge_valid,
  output logic       busy
);

  localparam logic [1:0] OpPush  = 2'd0;
  localparam logic [1:0] OpPop   = 2'd1;
  localparam logic [1:0] OpPurge = 2'd2;

  logic [3:0][5:0] write_ptr_q;
  logic [3:0][5:0] read_ptr_q;
  logic [3:0] full_q;
  logic       ring_clk;

  logic [5:0] write_ptr;
  logic [5:0] read_ptr;
  logic [5:0] write_next;
  logic [5:0] read_next;
  logic       full;
  logic       empty;
  logic       is_push;
  logic       is_pop;
  logic       is_purge;
  logic       push_ok;
  logic       pop_ok;

  logic       pop_stage1_q;
  logic       empty_stage1_q;
  logic       pop_stage2_q;
  logic       empty_stage2_q;

  // selected ring
  assign write_ptr  = write_ptr_q[desc_carrier];
  assign read_ptr   = read_ptr_q[desc_carrier];
  assign full       = full_q[desc_carrier];
  assign empty      = (write_ptr == read_ptr) & ~full;
  assign write_next = write_ptr + 6'd1;
  assign read_next  = read_ptr + 6'd1;

  // request decode
  assign is_push  = desc_req & (desc_op == OpPush);
  assign is_pop   = desc_req & (desc_op == OpPop);
  assign is_purge = desc_req & (desc_op == OpPurge);
  assign push_ok  = is_push & ~full;
  assign pop_ok   = is_pop & ~empty;

  // access for the collar
  assign func_ce   = push_ok | pop_ok;
  assign func_we   = push_ok;
  assign func_addr = {desc_carrier, push_ok ? write_ptr : read_ptr};

  // events for the SOF_DROPS counters
  assign drop_valid  = is_push & full;
  assign purge_valid = is_purge;

  // ring pointers, clocked only by a request
  tdi_clock_gate u_gate_ring (
    .clk         (clk),
    .enable      (desc_req | ~reset_n),
    .test_enable (scan_mode),
    .gated_clk   (ring_clk)
  );

  always_ff @(posedge ring_clk) begin
    if (!reset_n) begin
      for (int c = 0; c < 4; c++) begin
        write_ptr_q[c] <= '0;
        read_ptr_q[c]  <= '0;
      end
      full_q <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (desc_carrier == 2'(c)) begin
          if (is_purge) begin
            write_ptr_q[c] <= '0;
            read_ptr_q[c]  <= '0;
            full_q[c]      <= 1'b0;
          end else if (push_ok) begin
            write_ptr_q[c] <= write_next;
            full_q[c]      <= (write_next == read_ptr);
          end else if (pop_ok) begin
            read_ptr_q[c] <= read_next;
            full_q[c]     <= 1'b0;
          end
        end
      end
    end
  end

  // pop reply pipeline
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pop_stage1_q   <= 1'b0;
      empty_stage1_q <= 1'b0;
      pop_stage2_q   <= 1'b0;
      empty_stage2_q <= 1'b0;
      rsp_valid      <= 1'b0;
      rsp_empty      <= 1'b0;
    end else begin
      pop_stage1_q   <= is_pop;
      empty_stage1_q <= is_pop & empty;
      pop_stage2_q   <= pop_stage1_q;
      empty_stage2_q <= empty_stage1_q;
      rsp_valid      <= pop_stage2_q;
      rsp_empty      <= empty_stage2_q;
    end
  end

  assign busy = pop_stage1_q | pop_stage2_q | rsp_valid;

endmodule
