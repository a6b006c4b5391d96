// Carrier configuration registers, status counters and the slice's register block. An access
// takes five steps of one registered computation each (field decode, window width, region size,
// refusal checks, and commit with cfg_done). An accepted CARRIER_CFG write stores its fields
// with the values the datapath derives from them, and restarts the carrier.
module tdi_slice_config #(
  parameter int BRANCHES = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             cfg_req,
  input  logic             cfg_write,
  input  logic [5:0]       cfg_addr,
  input  logic [31:0]      cfg_wdata,
  output logic             cfg_done,
  output logic             cfg_error,
  output logic [31:0]      cfg_rdata,
  input  logic             bist_mode,
  input  logic             slice_drop,
  input  logic [3:0]       carrier_drop,
  input  logic [3:0]       carrier_mark,
  input  logic [3:0]       aligned,
  output logic [3:0]       enable,
  output logic [3:0][2:0]  shift,
  output logic [3:0][4:0]  mask,
  output logic [3:0][4:0]  delay,
  output logic [3:0][5:0]  context_base,
  output logic [3:0][10:0] address_base,
  output logic [3:0][10:0] address_last,
  output logic [3:0][9:0]  column_last,
  output logic [3:0][10:0] start_offset,
  output logic [3:0][4:0]  slack_init,
  output logic [3:0]       restart,
  output logic             status_enabled,
  output logic             busy
);

  localparam logic [6:0] CONTEXT_LIMIT = 7'(BRANCHES);

  logic [2:0]  step;

  // request
  logic        request_write;
  logic [5:0]  request_address;
  /* verilator lint_off UNUSEDSIGNAL */
  // bits 31:27 and 9 of CARRIER_CFG are not implemented
  logic [31:0] request_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        request_refused;
  logic [1:0]  carrier;
  logic        is_config;
  logic        is_status;
  logic        is_slice_drops;
  logic        field_enable;
  logic [2:0]  field_shift;
  logic [4:0]  field_delay;
  logic [5:0]  field_context;
  logic [10:0] field_address;

  // derived values, one step each
  logic [4:0]  new_mask;
  logic [9:0]  spread;
  logic [4:0]  spare;
  logic        fields_ok;
  logic [9:0]  new_column_last;
  logic [10:0] width;
  logic [6:0]  context_end;
  logic [16:0] region_end;
  logic [10:0] new_offset;
  logic [4:0]  new_slack;
  logic        refused;

  logic [6:0]  new_context_last;
  logic [16:0] new_address_last;
  logic [3:0]  overlap;
  logic        commit;
  logic [3:0][5:0] context_last;

  // counters
  logic [3:0][15:0] drops;
  logic [3:0][7:0]  marks;
  logic [15:0]      slice_drops;
  logic [3:0]       clear_counters;
  logic             slice_drop_q;
  logic [3:0]       carrier_drop_q;
  logic [3:0]       carrier_mark_q;
  logic [31:0]      read_value;

  // request fields
  assign carrier = request_address[3:2];
  assign is_config = request_address[5:4] == 2'd0 && request_address[1:0] == 2'd0;
  assign is_status = request_address[5:4] == 2'd0 && request_address[1:0] == 2'd1;
  assign is_slice_drops = request_address == 6'd15;
  assign field_enable = request_data[0];
  assign field_shift = request_data[3:1];
  assign field_delay = request_data[8:4];
  assign field_context = request_data[15:10];
  assign field_address = request_data[26:16];

  // refusal on overlap with another enabled carrier's contexts or region
  assign new_context_last = context_end - 7'd1;
  assign new_address_last = region_end - 17'd1;

  for (genvar k = 0; k < 4; k++) begin : g_overlap
    logic contexts_meet;
    logic regions_meet;

    assign contexts_meet = {1'b0, field_context} <= {1'b0, context_last[k]}
                           && {1'b0, context_base[k]} <= new_context_last;
    assign regions_meet = field_address <= address_last[k] && {6'd0, address_base[k]} <= new_address_last;
    assign overlap[k] = carrier != 2'(k) && enable[k] && (contexts_meet || regions_meet);
  end

  assign commit = step == 3'd5 && request_write && is_config && !refused;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= '0;
      request_write <= 1'b0;
      request_address <= '0;
      request_data <= '0;
      request_refused <= 1'b0;
      new_mask <= '0;
      spread <= '0;
      spare <= '0;
      fields_ok <= 1'b0;
      new_column_last <= '0;
      width <= '0;
      context_end <= '0;
      region_end <= '0;
      new_offset <= '0;
      new_slack <= '0;
      refused <= 1'b0;
    end else begin
      case (step)
        3'd0: begin
          if (cfg_req) begin
            request_write <= cfg_write;
            request_address <= cfg_addr;
            request_data <= cfg_wdata;
            request_refused <= bist_mode;
            step <= 3'd1;
          end
        end

        // decode: B - 1, (B - 1) * D and the spare columns S
        3'd1: begin
          new_mask <= ~(5'b11111 << field_shift);
          spread <= (10'(field_delay) << field_shift) - 10'(field_delay);
          case (field_shift)
            3'd0: spare <= 5'd17;
            3'd1: spare <= 5'd8;
            3'd2: spare <= 5'd4;
            3'd3: spare <= 5'd2;
            default: spare <= 5'd1;
          endcase
          fields_ok <= field_shift <= 3'd5 && field_delay != 5'd0 && field_delay <= 5'd16;
          step <= 3'd2;
        end

        // window width W = (B - 1) * D + 1 + S and the context range
        3'd2: begin
          new_column_last <= spread + 10'(spare);
          width <= 11'(spread) + 11'(spare) + 11'd1;
          context_end <= 7'(field_context) + 7'(new_mask) + 7'd1;
          step <= 3'd3;
        end

        // region W * B words, frame start offset (B - 1) * D * B, initial slack 1 + S
        3'd3: begin
          region_end <= 17'(field_address) + (17'(width) << field_shift);
          new_offset <= 11'(spread << field_shift);
          new_slack <= spare + 5'd1;
          step <= 3'd4;
        end

        3'd4: begin
          refused <= request_refused || (request_write && is_config && field_enable
                     && (enable[carrier] || !fields_ok || context_end > CONTEXT_LIMIT
                         || region_end > 17'd2048 || overlap != 4'd0));
          step <= 3'd5;
        end

        default: begin
          step <= 3'd0;
        end
      endcase
    end
  end

  // carrier registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= '0;
      shift <= '0;
      mask <= '0;
      delay <= '0;
      context_base <= '0;
      context_last <= '0;
      address_base <= '0;
      address_last <= '0;
      column_last <= '0;
      start_offset <= '0;
      slack_init <= '0;
      restart <= '0;
      clear_counters <= '0;
    end else begin
      restart <= commit ? 4'b0001 << carrier : 4'b0000;
      clear_counters <= (commit && field_enable) ? 4'b0001 << carrier : 4'b0000;
      if (commit) begin
        enable[carrier] <= field_enable;
        shift[carrier] <= field_shift;
        mask[carrier] <= new_mask;
        delay[carrier] <= field_delay;
        context_base[carrier] <= field_context;
        context_last[carrier] <= new_context_last[5:0];
        address_base[carrier] <= field_address;
        address_last[carrier] <= new_address_last[10:0];
        column_last[carrier] <= new_column_last;
        start_offset[carrier] <= new_offset;
        slack_init[carrier] <= new_slack;
      end
    end
  end

  // saturating counters, cleared when the carrier is enabled, fed by registered events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_drop_q <= 1'b0;
      carrier_drop_q <= '0;
      carrier_mark_q <= '0;
      drops <= '0;
      marks <= '0;
      slice_drops <= '0;
    end else begin
      slice_drop_q <= slice_drop;
      carrier_drop_q <= carrier_drop;
      carrier_mark_q <= carrier_mark;
      for (int c = 0; c < 4; c++) begin
        if (clear_counters[c]) begin
          drops[c] <= '0;
          marks[c] <= '0;
        end else begin
          if (carrier_drop_q[c] && drops[c] != 16'hffff) begin
            drops[c] <= drops[c] + 16'd1;
          end
          if (carrier_mark_q[c] && marks[c] != 8'hff) begin
            marks[c] <= marks[c] + 8'd1;
          end
        end
      end
      if (slice_drop_q && slice_drops != 16'hffff) begin
        slice_drops <= slice_drops + 16'd1;
      end
    end
  end

  // read data
  always_comb begin
    read_value = 32'd0;
    if (is_config) begin
      read_value = {5'd0, address_base[carrier], context_base[carrier], 1'b0, delay[carrier],
                    shift[carrier], enable[carrier]};
    end else if (is_status) begin
      read_value = {drops[carrier], marks[carrier], 7'd0, aligned[carrier]};
    end else if (is_slice_drops) begin
      read_value = {16'd0, slice_drops};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_done <= 1'b0;
      cfg_error <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_done <= step == 3'd5;
      cfg_error <= step == 3'd5 && refused;
      cfg_rdata <= (step == 3'd5 && !request_write && !refused) ? read_value : 32'd0;
    end
  end

  assign status_enabled = enable != 4'd0;
  assign busy = cfg_req || step != 3'd0 || cfg_done || restart != 4'd0 || clear_counters != 4'd0
                || slice_drop_q || carrier_drop_q != 4'd0 || carrier_mark_q != 4'd0;

endmodule
