// Bank collar with the registered bank requests, the write holding register, the BIST mux, the
// SRAM and its capture register. A read always gets the bank, and a write that meets a read
// waits in the holding register, which writes back in the next cycle without a read and may
// take a new write in that same cycle. A write that finds the register full and the bank read
// stays in its request register and stalls W3. The BIST mux is the last gate before every SRAM
// pin, with its select registered here, and BIST compares after the capture register.
module tdi_bank_collar (
  input  logic        clk_sram,
  input  logic        clk_write,
  input  logic        clk_read,
  input  logic        clk_bist,
  input  logic        rst_n,
  input  logic        write_load,
  input  logic [7:0]  write_line,
  input  logic [63:0] write_data,
  input  logic        read_load,
  input  logic [7:0]  read_line,
  output logic        stall,
  output logic        drain,
  output logic        hold_next,
  output logic        hold_load,
  output logic [63:0] capture,
  input  logic        bist_mode,
  input  logic        bist_valid,
  input  logic        bist_write,
  input  logic [7:0]  bist_address,
  input  logic        bist_data,
  input  logic        bist_check,
  input  logic        bist_clear,
  output logic        bist_fail,
  output logic        busy_write,
  output logic        busy_read,
  output logic        busy_bist
);

  // write side
  logic        pending_valid;
  logic [7:0]  pending_line;
  logic [63:0] pending_data;
  logic        hold_valid;
  logic [7:0]  hold_line;
  logic [63:0] hold_data;

  // read side
  logic        read_valid;
  logic [7:0]  read_line_q;
  logic        sram_read;

  // BIST side
  logic        bist_select;
  logic        bist_enable_q;
  logic        bist_write_q;
  logic [7:0]  bist_address_q;
  logic        bist_data_q;
  logic [2:0]  check_stage;
  logic [2:0]  expect_stage;
  logic        mismatch;

  // SRAM pins
  logic        function_enable;
  logic        function_write;
  logic [7:0]  function_address;
  logic [63:0] function_data;
  logic        chip_enable;
  logic        write_enable;
  logic [7:0]  address;
  logic [63:0] data_in;
  logic [63:0] data_out;

  // arbitration: read > held write > new write
  assign stall = pending_valid && read_valid && hold_valid;
  assign drain = hold_valid && !read_valid;
  assign hold_next = read_valid ? (hold_valid || pending_valid) : (hold_valid && pending_valid);
  assign hold_load = pending_valid && (read_valid ? !hold_valid : hold_valid);

  assign function_enable = read_valid || hold_valid || pending_valid;
  assign function_write = !read_valid && (hold_valid || pending_valid);
  assign function_address = read_valid ? read_line_q : (hold_valid ? hold_line : pending_line);
  assign function_data = hold_valid ? hold_data : pending_data;

  // BIST mux, last gate before the pins
  assign chip_enable = bist_select ? bist_enable_q : function_enable;
  assign write_enable = bist_select ? bist_write_q : function_write;
  assign address = bist_select ? bist_address_q : function_address;
  assign data_in = bist_select ? {64{bist_data_q}} : function_data;

  tdi_sram_256x64 u_sram (
    .clk          (clk_sram),
    .chip_enable  (chip_enable),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (data_in),
    .read_data    (data_out)
  );

  // write request and holding registers
  always_ff @(posedge clk_write) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      pending_line <= '0;
      pending_data <= '0;
      hold_valid <= 1'b0;
      hold_line <= '0;
      hold_data <= '0;
    end else begin
      pending_valid <= write_load || stall;
      if (write_load) begin
        pending_line <= write_line;
        pending_data <= write_data;
      end
      hold_valid <= hold_next;
      if (hold_load) begin
        hold_line <= pending_line;
        hold_data <= pending_data;
      end
    end
  end

  // read address and capture registers
  always_ff @(posedge clk_read) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_line_q <= '0;
      sram_read <= 1'b0;
      capture <= '0;
    end else begin
      read_valid <= read_load;
      if (read_load) begin
        read_line_q <= read_line;
      end
      sram_read <= chip_enable && !write_enable;
      if (sram_read) begin
        capture <= data_out;
      end
    end
  end

  // BIST command, compare and sticky fail flag
  assign mismatch = capture != {64{expect_stage[2]}};

  always_ff @(posedge clk_bist) begin
    if (!rst_n) begin
      bist_select <= 1'b0;
      bist_enable_q <= 1'b0;
      bist_write_q <= 1'b0;
      bist_address_q <= '0;
      bist_data_q <= 1'b0;
      check_stage <= '0;
      expect_stage <= '0;
      bist_fail <= 1'b0;
    end else begin
      bist_select <= bist_mode;
      bist_enable_q <= bist_valid;
      bist_write_q <= bist_valid && bist_write;
      bist_address_q <= bist_address;
      bist_data_q <= bist_data;
      check_stage <= {check_stage[1:0], bist_valid && bist_check && !bist_write};
      expect_stage <= {expect_stage[1:0], bist_data};
      if (bist_clear) begin
        bist_fail <= 1'b0;
      end else if (check_stage[2] && mismatch) begin
        bist_fail <= 1'b1;
      end
    end
  end

  assign busy_write = pending_valid || hold_valid;
  assign busy_read = read_valid || sram_read;
  assign busy_bist = bist_select || bist_enable_q || check_stage != 3'd0;

  // a reset at the previous edge clears what these hold
  a_hold_kept: assert property (@(posedge clk_write) disable iff (!rst_n)
    !($past(rst_n) && $past(hold_valid && read_valid))
    || (hold_valid && hold_line == $past(hold_line) && hold_data == $past(hold_data)));
  a_pending_kept: assert property (@(posedge clk_write) disable iff (!rst_n)
    !($past(rst_n) && $past(stall))
    || (pending_valid && pending_line == $past(pending_line) && pending_data == $past(pending_data)));

endmodule
