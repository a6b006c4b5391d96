// Descriptor memory collar with registered inputs, BIST mux, capture and compare.
// Functional and BIST accesses are registered separately, and a 2:1 mux with a
// registered select is the last gate before every SRAM input. Read data is
// captured only in the cycle after a read, and BIST compares the captured word
// against the expected bit two cycles after the command register.
module tdi_top_desc_collar (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_mode,
  input  logic        func_ce,
  input  logic        func_we,
  input  logic [7:0]  func_addr,
  input  logic [33:0] func_wdata,
  input  logic        bist_mode,
  input  logic        bist_valid,
  input  logic        bist_write,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_check,
  input  logic        bist_clear,
  output logic [33:0] read_data,
  output logic        bist_fail
);

  logic        func_clk;
  logic        bist_clk;
  logic        capture_clk;

  logic        func_ce_q;
  logic        func_we_q;
  logic [7:0]  func_addr_q;
  logic [33:0] func_wdata_q;

  logic        select_q;
  logic        bist_ce_q;
  logic        bist_we_q;
  logic [7:0]  bist_addr_q;
  logic        bist_data_q;
  logic        check_stage1_q;
  logic        check_stage2_q;
  logic        check_stage3_q;
  logic        expect_stage2_q;
  logic        expect_stage3_q;

  logic        sram_ce;
  logic        sram_we;
  logic [7:0]  sram_addr;
  logic [33:0] sram_wdata;
  logic [33:0] sram_rdata;
  logic        read_issued_q;
  logic [33:0] capture_q;
  logic        mismatch;

  // functional access registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      func_ce_q <= 1'b0;
      func_we_q <= 1'b0;
    end else begin
      func_ce_q <= func_ce;
      func_we_q <= func_we;
    end
  end

  tdi_clock_gate u_gate_func (
    .clk         (clk),
    .enable      (func_ce | ~reset_n),
    .test_enable (scan_mode),
    .gated_clk   (func_clk)
  );

  always_ff @(posedge func_clk) begin
    if (!reset_n) begin
      func_addr_q  <= '0;
      func_wdata_q <= '0;
    end else begin
      func_addr_q  <= func_addr;
      func_wdata_q <= func_wdata;
    end
  end

  // BIST command registers and compare pipeline
  tdi_clock_gate u_gate_bist (
    .clk         (clk),
    .enable      (bist_mode | select_q | ~reset_n),
    .test_enable (scan_mode),
    .gated_clk   (bist_clk)
  );

  always_ff @(posedge bist_clk) begin
    if (!reset_n) begin
      select_q        <= 1'b0;
      bist_ce_q       <= 1'b0;
      bist_we_q       <= 1'b0;
      bist_addr_q     <= '0;
      bist_data_q     <= 1'b0;
      check_stage1_q  <= 1'b0;
      check_stage2_q  <= 1'b0;
      check_stage3_q  <= 1'b0;
      expect_stage2_q <= 1'b0;
      expect_stage3_q <= 1'b0;
      bist_fail       <= 1'b0;
    end else begin
      select_q        <= bist_mode;
      bist_ce_q       <= bist_valid;
      bist_we_q       <= bist_valid & bist_write;
      bist_addr_q     <= bist_addr;
      bist_data_q     <= bist_data;
      check_stage1_q  <= bist_valid & ~bist_write & bist_check;
      check_stage2_q  <= check_stage1_q;
      check_stage3_q  <= check_stage2_q;
      expect_stage2_q <= bist_data_q;
      expect_stage3_q <= expect_stage2_q;
      if (bist_clear) begin
        bist_fail <= 1'b0;
      end else if (mismatch) begin
        bist_fail <= 1'b1;
      end
    end
  end

  // BIST mux, last gate before the SRAM pins
  assign sram_ce    = select_q ? bist_ce_q : func_ce_q;
  assign sram_we    = select_q ? bist_we_q : func_we_q;
  assign sram_addr  = select_q ? bist_addr_q : func_addr_q;
  assign sram_wdata = select_q ? {34{bist_data_q}} : func_wdata_q;

  tdi_sram_256x34 u_sram (
    .clk          (clk),
    .chip_enable  (sram_ce),
    .write_enable (sram_we),
    .address      (sram_addr),
    .write_data   (sram_wdata),
    .read_data    (sram_rdata)
  );

  // capture register, loaded only after a read
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_issued_q <= 1'b0;
    end else begin
      read_issued_q <= sram_ce & ~sram_we;
    end
  end

  tdi_clock_gate u_gate_capture (
    .clk         (clk),
    .enable      (read_issued_q | ~reset_n),
    .test_enable (scan_mode),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (!reset_n) begin
      capture_q <= '0;
    end else begin
      capture_q <= sram_rdata;
    end
  end

  assign read_data = capture_q;
  assign mismatch  = check_stage3_q & (capture_q != {34{expect_stage3_q}});

endmodule
