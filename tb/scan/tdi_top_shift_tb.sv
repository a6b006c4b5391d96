`timescale 1ns/1ps

// Scan shift of the top netlist with the slice netlists inside, clk and pclk in phase at 100 MHz
module tdi_top_shift_tb;

  logic        clk = 1'b0;
  logic [35:0] scan_in;
  logic [35:0] scan_out;

  always #5 clk = ~clk;

  tdi_top dut (
    .clk         (clk),
    .pclk        (clk),
    .rst_n       (1'b1),
    .presetn     (1'b1),
    .in0_valid   (1'b0),
    .in0_ready   (),
    .in0_data    (48'd0),
    .in0_tag     (16'd0),
    .in1_valid   (1'b0),
    .in1_ready   (),
    .in1_data    (48'd0),
    .in1_tag     (16'd0),
    .in2_valid   (1'b0),
    .in2_ready   (),
    .in2_data    (48'd0),
    .in2_tag     (16'd0),
    .in3_valid   (1'b0),
    .in3_ready   (),
    .in3_data    (48'd0),
    .in3_tag     (16'd0),
    .ldpc0_valid (),
    .ldpc0_ready (1'b0),
    .ldpc0_data  (),
    .ldpc0_tag   (),
    .ldpc1_valid (),
    .ldpc1_ready (1'b0),
    .ldpc1_data  (),
    .ldpc1_tag   (),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_pstrb   (4'd0),
    .apb_pprot   (3'd0),
    .apb_prdata  (),
    .apb_pready  (),
    .apb_pslverr (),
    .scan_en     (1'b1),
    .scan_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  scan_shift_source #(
    .CHAINS (36)
  ) u_source (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
