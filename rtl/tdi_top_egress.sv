// Egress path of one LDPC port, the crossbar register and the 9-entry queue.
// The crossbar register takes the beat of the slice whose output carries this
// port. The queue is a head register, which drives the port, and eight entries
// behind it. The crossbar register and the eight entries hold the 4-bit codes
// rather than the expanded values: every expanded value maps back to its code
// exactly, and this keeps the queue inside the top's flop budget.
module tdi_top_egress #(
  parameter logic PORT = 1'b0
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        pin_reset_n,
  input  logic        scan_mode,
  input  logic [3:0]  out_valid,
  input  logic [3:0]  out_drop,
  input  logic [3:0]  out_port,
  input  logic [95:0] out_data [4],
  input  logic [15:0] out_tag [4],
  output logic        ldpc_valid,
  input  logic        ldpc_ready,
  output logic [95:0] ldpc_data,
  output logic [15:0] ldpc_tag,
  output logic        beat_left,
  output logic        beat_dropped
);

  localparam int Depth = 8;

  logic [3:0]  select;
  logic [63:0] slice_codes [4];
  logic [14:0] beat_tag;
  logic [63:0] beat_codes;

  logic        xbar_clk;
  logic        xbar_valid_q;
  logic [63:0] xbar_codes_q;
  logic [14:0] xbar_tag_q;

  logic [Depth-1:0] store_clk;
  logic [Depth-1:0] store_load;
  logic [78:0]      store_q [Depth];
  logic [2:0]       write_ptr_q;
  logic [2:0]       read_ptr_q;
  logic [3:0]       count_q;

  logic        head_clk;
  logic        head_valid_q;
  logic [95:0] head_data_q;
  logic [14:0] head_tag_q;

  logic        head_open;
  logic        store_empty;
  logic        take_store;
  logic        take_xbar;
  logic        push_store;
  logic        head_load;
  logic [78:0] head_entry;
  logic [95:0] head_values;

  // 6-bit value to 4-bit code
  function automatic logic [3:0] compand(input logic [5:0] value);
    logic [5:0] magnitude;
    logic [2:0] index;
    magnitude = value[5] ? (~value + 6'd1) : value;
    if (magnitude == 6'd0) begin
      index = 3'd0;
    end else if (magnitude == 6'd1) begin
      index = 3'd1;
    end else if (magnitude <= 6'd3) begin
      index = 3'd2;
    end else if (magnitude <= 6'd5) begin
      index = 3'd3;
    end else if (magnitude <= 6'd8) begin
      index = 3'd4;
    end else if (magnitude <= 6'd12) begin
      index = 3'd5;
    end else if (magnitude <= 6'd19) begin
      index = 3'd6;
    end else begin
      index = 3'd7;
    end
    return {value[5], index};
  endfunction

  // 4-bit code to 6-bit value
  function automatic logic [5:0] expand(input logic [3:0] code);
    logic [5:0] magnitude;
    case (code[2:0])
      3'd0: magnitude = 6'd0;
      3'd1: magnitude = 6'd1;
      3'd2: magnitude = 6'd2;
      3'd3: magnitude = 6'd4;
      3'd4: magnitude = 6'd7;
      3'd5: magnitude = 6'd10;
      3'd6: magnitude = 6'd16;
      default: magnitude = 6'd24;
    endcase
    return code[3] ? (~magnitude + 6'd1) : magnitude;
  endfunction

  // Each slice's values are companded ahead of the crossbar, so the select
  // (from out_valid, out_drop and out_port) reaches the register through the
  // 4:1 AND-OR mux alone. Companding after the mux put the select ahead of the
  // compander, and the slices' out_drop and out_valid missed setup into
  // xbar_codes_q by 52.9 ps at SS (top-final-4). Both ports' egresses compand
  // the same slice outputs, which synthesis merges after flattening.
  for (genvar s = 0; s < 4; s++) begin : g_slice_codes
    for (genvar i = 0; i < 16; i++) begin : g_compand
      assign slice_codes[s][4*i +: 4] = compand(out_data[s][6*i +: 6]);
    end
  end

  // crossbar, at most one slice carries this port in a cycle
  always_comb begin
    beat_codes = '0;
    beat_tag   = '0;
    for (int s = 0; s < 4; s++) begin
      select[s]  = out_valid[s] & ~out_drop[s] & (out_port[s] == PORT);
      beat_codes = beat_codes | (select[s] ? slice_codes[s] : '0);
      beat_tag   = beat_tag | (select[s] ? out_tag[s][14:0] : '0);
    end
  end

  assign beat_dropped = |(out_valid & out_drop & (PORT ? out_port : ~out_port));

  tdi_clock_gate u_gate_xbar (
    .clk         (clk),
    .enable      ((|select) | ~reset_n),
    .test_enable (scan_mode),
    .gated_clk   (xbar_clk)
  );

  always_ff @(posedge xbar_clk) begin
    if (!reset_n) begin
      xbar_codes_q <= '0;
      xbar_tag_q   <= '0;
    end else begin
      xbar_codes_q <= beat_codes;
      xbar_tag_q   <= beat_tag;
    end
  end

  // queue control
  assign ldpc_valid  = head_valid_q & pin_reset_n;
  assign beat_left   = ldpc_valid & ldpc_ready;
  assign head_open   = ~head_valid_q | beat_left;
  assign store_empty = (count_q == 4'd0);
  assign take_store  = head_open & ~store_empty;
  assign take_xbar   = head_open & store_empty & xbar_valid_q;
  assign push_store  = xbar_valid_q & ~take_xbar;
  assign head_load   = take_store | take_xbar;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      xbar_valid_q <= 1'b0;
      head_valid_q <= 1'b0;
      write_ptr_q  <= '0;
      read_ptr_q   <= '0;
      count_q      <= '0;
    end else begin
      xbar_valid_q <= |select;
      head_valid_q <= head_load | (head_valid_q & ~beat_left);
      write_ptr_q  <= write_ptr_q + {2'b00, push_store};
      read_ptr_q   <= read_ptr_q + {2'b00, take_store};
      count_q      <= count_q + {3'b000, push_store} - {3'b000, take_store};
    end
  end

  // Entries behind the head, each clocked only when written. The slot at the
  // write pointer is free, so its gate opens on every crossbar beat, also when
  // the beat goes straight to the head, which keeps ldpc_ready off the gates'
  // enables (it arrives 500 ps into the cycle and the gates clock early).
  for (genvar e = 0; e < Depth; e++) begin : g_entry
    assign store_load[e] = xbar_valid_q & (write_ptr_q == 3'(e));

    tdi_clock_gate u_gate (
      .clk         (clk),
      .enable      (store_load[e] | ~reset_n),
      .test_enable (scan_mode),
      .gated_clk   (store_clk[e])
    );

    logic [78:0] entry_q;

    always_ff @(posedge store_clk[e]) begin
      if (!reset_n) begin
        entry_q <= '0;
      end else begin
        entry_q <= {xbar_tag_q, xbar_codes_q};
      end
    end

    assign store_q[e] = entry_q;
  end

  // Head register, driving the port. The source depends only on the stored
  // count, so ldpc_ready reaches the clock gate and not the 79-bit select.
  assign head_entry = store_empty ? {xbar_tag_q, xbar_codes_q} : store_q[read_ptr_q];

  for (genvar i = 0; i < 16; i++) begin : g_expand
    assign head_values[6*i +: 6] = expand(head_entry[4*i +: 4]);
  end

  tdi_clock_gate u_gate_head (
    .clk         (clk),
    .enable      (head_load | ~reset_n),
    .test_enable (scan_mode),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (!reset_n) begin
      head_data_q <= '0;
      head_tag_q  <= '0;
    end else begin
      head_data_q <= head_values;
      head_tag_q  <= head_entry[78:64];
    end
  end

  assign ldpc_data = head_data_q;
  assign ldpc_tag  = {1'b0, head_tag_q};

  // credits keep the queue from overflowing
  a_no_overflow: assert property (@(posedge clk) disable iff (!reset_n)
    !(push_store && (count_q == 4'(Depth)) && !take_store));
  a_one_slice_per_port: assert property (@(posedge clk) disable iff (!reset_n)
    (select & (select - 4'd1)) == 4'd0);

endmodule
