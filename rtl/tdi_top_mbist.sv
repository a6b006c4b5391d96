// MBIST controller running March C- on all 36 SRAMs at once.
// After a start the controller raises the BIST mode and clears the fail flags
// for a few setup cycles, then issues one operation per cycle, 10 x 256 in all:
// up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0). The command
// register feeds the descriptor collars, and one station register after it
// feeds all four slices, so every slice sees the bus with the same latency.
// The mode bit of that station has a copy per slice (slice_mode), each in a
// tdi_top_mode_station, so every slice's bist_mode pin has its own driver.
// The drain cycles cover the slices' compare pipelines before done is set.
module tdi_top_mbist (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       scan_mode,
  input  logic       start,
  output logic       running,
  output logic       done,
  output logic [15:0] cycles,
  output logic       bus_mode,
  output logic       bus_valid,
  output logic       bus_write,
  output logic [7:0] bus_addr,
  output logic       bus_data,
  output logic       bus_check,
  output logic       bus_clear,
  output logic [3:0] slice_mode,
  output logic       slice_valid,
  output logic       slice_write,
  output logic [7:0] slice_addr,
  output logic       slice_data,
  output logic       slice_check,
  output logic       slice_clear
);

  localparam logic [4:0] SetupCycles = 5'd4;
  localparam logic [4:0] DrainCycles = 5'd16;

  typedef enum logic [1:0] {
    StateIdle,
    StateSetup,
    StateRun,
    StateDrain
  } state_t;

  state_t      state_q;
  logic        bist_clk;
  logic [4:0]  wait_q;
  logic [2:0]  element_q;
  logic [7:0]  address_q;
  logic        phase_q;

  logic        single;
  logic        read_op;
  logic        read_value;
  logic        down;
  logic        address_done;
  logic        last_op;
  logic        issuing;
  logic        station_mode;

  // operation of the current element
  assign single       = (element_q == 3'd0) | (element_q == 3'd5);
  assign read_op      = (element_q == 3'd5) | (~single & ~phase_q);
  assign read_value   = (element_q == 3'd2) | (element_q == 3'd4);
  assign down         = (element_q == 3'd3) | (element_q == 3'd4);
  assign address_done = single | phase_q;
  assign last_op      = (element_q == 3'd5) & (address_q == 8'hFF);
  assign issuing      = state_q == StateRun;

  tdi_clock_gate u_gate (
    .clk         (clk),
    .enable      (start | running | bus_mode | station_mode | ~reset_n),
    .test_enable (scan_mode),
    .gated_clk   (bist_clk)
  );

  // sequencer
  always_ff @(posedge bist_clk) begin
    if (!reset_n) begin
      state_q   <= StateIdle;
      wait_q    <= '0;
      element_q <= '0;
      address_q <= '0;
      phase_q   <= 1'b0;
      cycles    <= '0;
      done      <= 1'b0;
    end else begin
      case (state_q)
        StateIdle: begin
          if (start) begin
            state_q   <= StateSetup;
            wait_q    <= SetupCycles - 5'd1;
            element_q <= '0;
            address_q <= '0;
            phase_q   <= 1'b0;
            cycles    <= '0;
            done      <= 1'b0;
          end
        end
        StateSetup: begin
          cycles <= cycles + 16'd1;
          wait_q <= wait_q - 5'd1;
          if (wait_q == 5'd0) begin
            state_q <= StateRun;
          end
        end
        StateRun: begin
          cycles <= cycles + 16'd1;
          if (last_op) begin
            state_q <= StateDrain;
            wait_q  <= DrainCycles - 5'd1;
          end else if (address_done) begin
            phase_q   <= 1'b0;
            address_q <= address_q + 8'd1;
            if (address_q == 8'hFF) begin
              element_q <= element_q + 3'd1;
            end
          end else begin
            phase_q <= 1'b1;
          end
        end
        default: begin
          cycles <= cycles + 16'd1;
          wait_q <= wait_q - 5'd1;
          if (wait_q == 5'd0) begin
            state_q <= StateIdle;
            done    <= 1'b1;
          end
        end
      endcase
    end
  end

  assign running = state_q != StateIdle;

  // command register, then the station to the slices
  always_ff @(posedge bist_clk) begin
    if (!reset_n) begin
      bus_mode  <= 1'b0;
      bus_valid <= 1'b0;
      bus_write <= 1'b0;
      bus_addr  <= '0;
      bus_data  <= 1'b0;
      bus_check <= 1'b0;
      bus_clear <= 1'b0;
    end else begin
      bus_mode  <= running;
      bus_valid <= issuing;
      bus_write <= issuing & ~read_op;
      bus_addr  <= down ? ~address_q : address_q;
      bus_data  <= read_op ? read_value : ~read_value & ~single;
      bus_check <= issuing & read_op;
      bus_clear <= state_q == StateSetup;
    end
  end

  always_ff @(posedge bist_clk) begin
    if (!reset_n) begin
      station_mode <= 1'b0;
      slice_valid <= 1'b0;
      slice_write <= 1'b0;
      slice_addr  <= '0;
      slice_data  <= 1'b0;
      slice_check <= 1'b0;
      slice_clear <= 1'b0;
    end else begin
      station_mode <= bus_mode;
      slice_valid <= bus_valid;
      slice_write <= bus_write;
      slice_addr  <= bus_addr;
      slice_data  <= bus_data;
      slice_check <= bus_check;
      slice_clear <= bus_clear;
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_mode
    tdi_top_mode_station u_station (
      .clk     (bist_clk),
      .reset_n (reset_n),
      .mode_d  (bus_mode),
      .mode_q  (slice_mode[s])
    );
  end

endmodule
