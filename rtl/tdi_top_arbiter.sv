// Port arbiter issuing the read strobes to the slices for both LDPC ports.
// Stage A registers, per carrier, whether one or two words are left once the
// strobes of the last two cycles, which rd_avail does not show yet, are taken
// off. Stage B removes the strobe now at the slice, picks a carrier per port in
// round robin among those with words and a credit, and keeps the two ports on
// different slices. The port that picks second, alternating every cycle, uses a
// pick that was made without the slice the first port took.
module tdi_top_arbiter (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        pin_reset_n,
  input  logic        scan_mode,
  input  logic [11:0] rd_avail [4],
  input  logic [15:0] port_map,
  input  logic [1:0]  beat_left,
  input  logic [1:0]  beat_dropped,
  output logic [3:0]  rd_strobe,
  output logic [1:0]  rd_carrier [4],
  output logic [3:0]  rd_port,
  output logic [1:0]  lone_strobe,
  output logic        idle
);

  localparam logic [3:0] Credits = 4'd9;

  logic        arbiter_clk;

  logic [3:0]  strobe_q;
  logic [1:0]  carrier_q [4];
  logic [3:0]  port_q;
  logic [15:0] strobe_hit_q;
  logic [15:0] history_hit_q;
  logic [1:0]  issued_q;
  logic [15:0] two_left_q;
  logic [15:0] one_left_q;
  logic [1:0][3:0] credit_q;
  logic [1:0][3:0] last_q;
  logic        first_port_q;

  logic [15:0] two_left;
  logic [15:0] one_left;
  logic [15:0] eligible;
  logic [1:0]  credit_ok;
  logic [15:0] request [2];
  logic [15:0] above [2];
  logic [15:0] alone [2];
  logic [3:0][15:0] excluded [2];
  logic [3:0]  alone_slice [2];
  logic [15:0] grant [2];
  logic [3:0]  grant_slice [2];
  logic [3:0]  strobe_d;
  logic [1:0]  carrier_d [4];
  logic [3:0]  port_d;
  logic [3:0]  issued_position [2];

  // lowest set bit, one-hot
  function automatic logic [15:0] lowest(input logic [15:0] bits);
    logic [15:0] below;
    below[0] = 1'b0;
    for (int i = 1; i < 16; i++) begin
      below[i] = below[i-1] | bits[i-1];
    end
    return bits & ~below;
  endfunction

  // first request above the last grant, else the lowest
  function automatic logic [15:0] pick(input logic [15:0] bits, input logic [15:0] mask);
    logic [15:0] upper;
    upper = bits & mask;
    if (|upper) begin
      return lowest(upper);
    end
    return lowest(bits);
  endfunction

  // local carrier of a one-hot slice group, bit 0 implied
  function automatic logic [1:0] encode(input logic [3:1] onehot);
    return {onehot[3] | onehot[2], onehot[3] | onehot[1]};
  endfunction

  // one-of-four select of the second port's pick by the first port's slice
  function automatic logic [15:0] second_pick(
    input logic [3:0]       first_slice,
    input logic [3:0][15:0] without,
    input logic [15:0]      fallback
  );
    logic [15:0] result;
    result = (|first_slice) ? '0 : fallback;
    for (int x = 0; x < 4; x++) begin
      result = result | (first_slice[x] ? without[x] : '0);
    end
    return result;
  endfunction

  // stage A: words left after the last two cycles' strobes
  for (genvar k = 0; k < 16; k++) begin : g_left
    logic [3:0] avail;
    logic [3:0] taken;
    assign avail       = {1'b0, rd_avail[k/4][3*(k%4) +: 3]};
    assign taken       = {3'b000, strobe_hit_q[k]} + {3'b000, history_hit_q[k]};
    assign one_left[k] = avail >= taken + 4'd1;
    assign two_left[k] = avail >= taken + 4'd2;
  end

  // stage B: take off the strobe at the slice now
  assign eligible = (strobe_hit_q & two_left_q) | (~strobe_hit_q & one_left_q);

  // The credit counters and round-robin pointers follow the strobe register,
  // a cycle behind the pick, so a pick allows for the strobe now at the slice.
  // A carrier with words can therefore win two cycles in a row.
  for (genvar p = 0; p < 2; p++) begin : g_port
    assign credit_ok[p] = (credit_q[p] >= 4'd2) | ((credit_q[p] == 4'd1) & ~issued_q[p]);
    assign request[p]   = eligible & (p == 0 ? ~port_map : port_map) & {16{credit_ok[p]}};

    assign above[p] = 16'hFFFE << last_q[p];

    assign alone[p] = pick(request[p], above[p]);

    for (genvar x = 0; x < 4; x++) begin : g_excluded
      assign excluded[p][x]    = pick(request[p] & ~(16'h000F << (4 * x)), above[p]);
      assign alone_slice[p][x] = |alone[p][4*x +: 4];
    end

    assign lone_strobe[p] = issued_q[p] & (credit_q[p] == Credits);
  end

  assign grant[0] = first_port_q ? second_pick(alone_slice[1], excluded[0], alone[0]) : alone[0];
  assign grant[1] = first_port_q ? alone[1] : second_pick(alone_slice[0], excluded[1], alone[1]);

  // strobe register inputs
  for (genvar s = 0; s < 4; s++) begin : g_strobe
    assign grant_slice[0][s] = |grant[0][4*s +: 4];
    assign grant_slice[1][s] = |grant[1][4*s +: 4];
    assign strobe_d[s]       = grant_slice[0][s] | grant_slice[1][s];
    assign port_d[s]         = grant_slice[1][s];
    assign carrier_d[s]      = encode(grant[0][4*s+1 +: 3] | grant[1][4*s+1 +: 3]);
  end

  // position of the strobe now at the slice, per port
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      issued_position[p] = '0;
      for (int s = 0; s < 4; s++) begin
        if (strobe_q[s] && (port_q[s] == 1'(p))) begin
          issued_position[p] = {2'(s), carrier_q[s]};
        end
      end
    end
  end

  // clocked while anything is readable, in flight or owed
  tdi_clock_gate u_gate (
    .clk         (clk),
    .enable      (~idle | (|rd_avail[0]) | (|rd_avail[1]) | (|rd_avail[2]) | (|rd_avail[3]) | (|one_left_q) | ~reset_n),
    .test_enable (scan_mode),
    .gated_clk   (arbiter_clk)
  );

  // The strobe register is kept once more as one bit per carrier and per
  // port, so the pick does not wait for the strobe register to be decoded.
  always_ff @(posedge arbiter_clk) begin
    if (!reset_n) begin
      strobe_q      <= '0;
      port_q        <= '0;
      strobe_hit_q  <= '0;
      history_hit_q <= '0;
      issued_q      <= '0;
      two_left_q    <= '0;
      one_left_q    <= '0;
      first_port_q  <= 1'b0;
      for (int s = 0; s < 4; s++) begin
        carrier_q[s] <= '0;
      end
      for (int p = 0; p < 2; p++) begin
        credit_q[p] <= Credits;
        last_q[p]   <= 4'd15;
      end
    end else begin
      strobe_q      <= strobe_d;
      port_q        <= port_d;
      strobe_hit_q  <= grant[0] | grant[1];
      history_hit_q <= strobe_hit_q;
      issued_q      <= {|grant[1], |grant[0]};
      two_left_q    <= two_left;
      one_left_q    <= one_left;
      first_port_q  <= ~first_port_q;
      for (int s = 0; s < 4; s++) begin
        carrier_q[s] <= carrier_d[s];
      end
      for (int p = 0; p < 2; p++) begin
        credit_q[p] <= credit_q[p] - {3'b000, issued_q[p]} + {3'b000, beat_left[p]} + {3'b000, beat_dropped[p]};
        if (issued_q[p]) begin
          last_q[p] <= issued_position[p];
        end
      end
    end
  end

  assign rd_strobe  = strobe_q;
  assign rd_carrier = carrier_q;
  assign rd_port    = port_q;

  assign idle = ~(|issued_q) & (credit_q[0] == Credits) & (credit_q[1] == Credits);

  // rules of the pick
  // The checks also wait on the synchronizer's own output, which falls with the pin: from a
  // power-up state the registered reset_n can read high for an edge before the reset reaches it.
  a_one_port_per_slice: assert property (@(posedge clk) disable iff (!reset_n || !pin_reset_n)
    (grant_slice[0] & grant_slice[1]) == 4'b0000);
  a_credit_bound: assert property (@(posedge clk) disable iff (!reset_n || !pin_reset_n)
    (credit_q[0] <= Credits) && (credit_q[1] <= Credits));

endmodule
