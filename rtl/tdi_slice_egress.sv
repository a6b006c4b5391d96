// Read unpacker and expander with the slice's output register
module tdi_slice_egress (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [1:0]      slice_id,
  input  logic            egress_valid,
  input  logic            egress_drop,
  input  logic            egress_port,
  input  logic [1:0]      egress_carrier,
  input  logic            egress_sof,
  input  logic            egress_eof,
  input  logic [6:0]      egress_modcod,
  input  logic [1:0]      egress_size,
  input  logic [7:0]      egress_select,
  input  logic [7:0][63:0] capture,
  output logic            out_valid,
  output logic            out_drop,
  output logic            out_port,
  output logic [95:0]     out_data,
  output logic [15:0]     out_tag,
  output logic            busy
);

  logic [63:0] word;
  logic [95:0] values;

  always_comb begin
    word = '0;
    for (int b = 0; b < 8; b++) begin
      word = word | (capture[b] & {64{egress_select[b]}});
    end
  end

  // expander: index to magnitude 0, 1, 2, 4, 7, 10, 16, 24
  for (genvar i = 0; i < 16; i++) begin : g_value
    logic [5:0] magnitude;

    always_comb begin
      case (word[4*i +: 3])
        3'd0: magnitude = 6'd0;
        3'd1: magnitude = 6'd1;
        3'd2: magnitude = 6'd2;
        3'd3: magnitude = 6'd4;
        3'd4: magnitude = 6'd7;
        3'd5: magnitude = 6'd10;
        3'd6: magnitude = 6'd16;
        default: magnitude = 6'd24;
      endcase
    end

    assign values[6*i +: 6] = word[4*i+3] ? 6'd0 - magnitude : magnitude;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_drop <= 1'b0;
      out_port <= 1'b0;
      out_data <= '0;
      out_tag <= '0;
    end else begin
      out_valid <= egress_valid;
      if (egress_valid) begin
        out_drop <= egress_drop;
        out_port <= egress_port;
        if (egress_drop) begin
          out_tag <= {12'd0, slice_id, egress_carrier};
        end else begin
          out_data <= values;
          out_tag <= {1'b0, egress_eof, egress_modcod, egress_size, egress_sof, slice_id, egress_carrier};
        end
      end
    end
  end

  assign busy = out_valid;

endmodule
