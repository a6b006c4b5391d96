`timescale 1ns/1ps

// Scan shift of the slice netlist at 100 MHz, functional inputs idle
module tdi_slice_shift_tb;

  logic       clk = 1'b0;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  always #5 clk = ~clk;

  tdi_slice dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .slice_id       (2'd0),
    .in_valid       (1'b0),
    .in_ready       (),
    .in_data        (48'd0),
    .in_tag         (16'd0),
    .desc_req       (),
    .desc_op        (),
    .desc_carrier   (),
    .desc_wdata     (),
    .desc_rsp_valid (1'b0),
    .desc_rsp_empty (1'b0),
    .desc_rsp_data  (34'd0),
    .rd_avail       (),
    .rd_strobe      (1'b0),
    .rd_carrier     (2'd0),
    .rd_port        (1'b0),
    .out_valid      (),
    .out_drop       (),
    .out_port       (),
    .out_data       (),
    .out_tag        (),
    .cfg_req        (1'b0),
    .cfg_write      (1'b0),
    .cfg_addr       (6'd0),
    .cfg_wdata      (32'd0),
    .cfg_done       (),
    .cfg_error      (),
    .cfg_rdata      (),
    .bist_mode      (1'b0),
    .bist_valid     (1'b0),
    .bist_write     (1'b0),
    .bist_addr      (8'd0),
    .bist_data      (1'b0),
    .bist_check     (1'b0),
    .bist_clear     (1'b0),
    .bist_fail      (),
    .status_enabled (),
    .status_busy    (),
    .scan_en        (1'b1),
    .scan_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  scan_shift_source #(
    .CHAINS (8)
  ) u_source (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
