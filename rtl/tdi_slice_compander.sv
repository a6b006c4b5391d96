// Compander from eight 6-bit soft values to eight 4-bit codes {sign, magnitude index}
module tdi_slice_compander (
  input  logic [47:0] values,
  output logic [31:0] codes
);

  for (genvar i = 0; i < 8; i++) begin : g_value
    logic [5:0] value;
    logic [5:0] magnitude;
    logic [2:0] index;

    assign value = values[6*i +: 6];
    assign magnitude = value[5] ? 6'd0 - value : value;

    // steps at 1, 2, 4, 6, 9, 13 and 20
    always_comb begin
      if (magnitude >= 6'd20) begin
        index = 3'd7;
      end else if (magnitude >= 6'd13) begin
        index = 3'd6;
      end else if (magnitude >= 6'd9) begin
        index = 3'd5;
      end else if (magnitude >= 6'd6) begin
        index = 3'd4;
      end else if (magnitude >= 6'd4) begin
        index = 3'd3;
      end else if (magnitude >= 6'd2) begin
        index = 3'd2;
      end else begin
        index = {2'b00, magnitude[0]};
      end
    end

    assign codes[4*i +: 4] = {value[5], index};
  end

endmodule
