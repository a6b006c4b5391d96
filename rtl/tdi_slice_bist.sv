// BIST command register at the slice boundary, fanned out to the eight bank collars
module tdi_slice_bist (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       bist_mode,
  input  logic       bist_valid,
  input  logic       bist_write,
  input  logic [7:0] bist_addr,
  input  logic       bist_data,
  input  logic       bist_check,
  input  logic       bist_clear,
  output logic       mode,
  output logic       valid,
  output logic       write,
  output logic [7:0] address,
  output logic       data,
  output logic       check,
  output logic       clear,
  output logic       busy
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode <= 1'b0;
      valid <= 1'b0;
      write <= 1'b0;
      address <= '0;
      data <= 1'b0;
      check <= 1'b0;
      clear <= 1'b0;
    end else begin
      mode <= bist_mode;
      valid <= bist_valid;
      write <= bist_write;
      address <= bist_addr;
      data <= bist_data;
      check <= bist_check;
      clear <= bist_clear;
    end
  end

  assign busy = bist_mode || bist_valid || bist_clear || mode || valid || clear;

endmodule
