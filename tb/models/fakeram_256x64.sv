// Simulation model of the kit's fakeram_256x64 with a plain write (the kit's model ORs
// the new word into the old one) and an optional stuck read bit.
// +stuck_macro=TEXT picks every instance whose hierarchical name contains TEXT, where '*'
// stands for any text (a flattened netlist renames the banks);
// +stuck_bit=N and +stuck_value=V then force bit N of its read data to V.
module fakeram_256x64 (
  output reg  [63:0] rd_out,
  input       [7:0]  addr_in,
  input              we_in,
  input       [63:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [63:0] mem [0:255];
  bit        stuck;
  int        stuck_bit;
  bit        stuck_value;

  // Pieces of the pattern between '*' must appear in order
  function automatic bit contains(string text, string pattern);
    int start = 0;
    int from = 0;
    for (int i = 0; i <= pattern.len(); i++) begin
      if (i == pattern.len() || pattern[i] == "*") begin
        if (i > start) begin
          string part = pattern.substr(start, i - 1);
          bit found = 1'b0;
          for (int j = from; j + part.len() <= text.len(); j++) begin
            if (text.substr(j, j + part.len() - 1) == part) begin
              found = 1'b1;
              from = j + part.len();
              break;
            end
          end
          if (!found) begin
            return 1'b0;
          end
        end
        start = i + 1;
      end
    end
    return 1'b1;
  endfunction

  initial begin
    string wanted;
    int    value;
    stuck = 1'b0;
    stuck_bit = 0;
    stuck_value = 1'b0;
    if ($value$plusargs("stuck_macro=%s", wanted)) begin
      stuck = contains($sformatf("%m"), wanted);
      if (!$value$plusargs("stuck_bit=%d", stuck_bit)) begin
        stuck_bit = 0;
      end
      if ($value$plusargs("stuck_value=%d", value)) begin
        stuck_value = value[0];
      end
    end
  end

  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (stuck) begin
        rd_out[stuck_bit] <= stuck_value;
      end
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
