// Pseudo-random shift data for every chain, with both scan buses logged once a cycle
module scan_shift_source #(
  parameter int CHAINS = 8
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  // x^32 + x^22 + x^2 + x + 1, one phase per chain
  localparam logic [31:0] TAPS = 32'h8020_0003;

  logic [31:0] state [CHAINS];
  int          cycles;
  string       log_name;
  int          log_file;

  function automatic logic [31:0] advance(logic [31:0] value);
    return value[0] ? (value >> 1) ^ TAPS : value >> 1;
  endfunction

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "scan_shift_source: +cycles is missing");
    end
    if (!$value$plusargs("log=%s", log_name)) begin
      $fatal(1, "scan_shift_source: +log is missing");
    end
    log_file = $fopen(log_name, "w");
    if (log_file == 0) begin
      $fatal(1, "scan_shift_source: cannot write %s", log_name);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h1234_5678 ^ (chain * 32'h9e37_79b9) | 32'h1;
      scan_in[chain] = state[chain][0];
    end

    // Each line holds the bits taken at one rising edge and the scan outputs after it.
    repeat (cycles) begin
      @(negedge clk);
      $fdisplay(log_file, "%b %b", scan_in, scan_out);
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = advance(state[chain]);
        scan_in[chain] = state[chain][0];
      end
    end

    $fclose(log_file);
    $finish;
  end

endmodule
