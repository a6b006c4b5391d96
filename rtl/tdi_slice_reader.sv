// Read side from the word strobe to the capture stage, with the read address generators. R1
// registers the strobe and takes the carrier's next claimed word and its address, or marks a
// drop beat when the carrier has none. R2 is the bank read address in the collars and returns
// the column free as the SRAM is accessed, and R3 and R4 follow the SRAM output and the capture
// register. A restart turns every stage of that carrier into a drop beat.
module tdi_slice_reader (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             rd_strobe,
  input  logic [1:0]       rd_carrier,
  input  logic             rd_port,
  input  logic [3:0]       restart,
  input  logic [3:0][10:0] address_base,
  input  logic [3:0][10:0] address_last,
  input  logic [3:0]       claimed_present,
  input  logic [3:0]       skip,
  input  logic [3:0]       head_sof,
  input  logic [3:0]       head_eof,
  input  logic [3:0]       head_free,
  input  logic [3:0][6:0]  head_modcod,
  input  logic [3:0][1:0]  head_size,
  output logic [3:0]       consume,
  output logic             read_valid,
  output logic [2:0]       read_bank,
  output logic [7:0]       read_line,
  output logic [3:0]       free,
  output logic [3:0]       in_flight,
  output logic             egress_valid,
  output logic             egress_drop,
  output logic             egress_port,
  output logic [1:0]       egress_carrier,
  output logic             egress_sof,
  output logic             egress_eof,
  output logic [6:0]       egress_modcod,
  output logic [1:0]       egress_size,
  output logic [7:0]       egress_select,
  output logic             busy
);

  logic [3:0][10:0] read_address;

  // R1
  logic        strobe_valid;
  logic [1:0]  strobe_carrier;
  logic [3:0]  strobe_select;
  logic        strobe_port;
  logic        present;
  logic [10:0] address;
  logic        head_sof_selected;
  logic        head_eof_selected;
  logic        head_free_selected;
  logic [6:0]  head_modcod_selected;
  logic [1:0]  head_size_selected;

  // R2 to R4: valid, drop, port, carrier, sof, eof, free, modcod, size, bank
  logic [2:0]  stage_valid;
  logic [2:0]  stage_drop;
  logic [2:0]  stage_port;
  logic [1:0]  stage_carrier [3];
  logic [2:0]  stage_sof;
  logic [2:0]  stage_eof;
  logic [2:0]  stage_free;
  logic [6:0]  stage_modcod [3];
  logic [1:0]  stage_size [3];
  logic [2:0]  stage_bank [2];
  logic [7:0]  capture_select;

  // R1: claimed word and its address, selected by the one-hot carrier
  assign present = (strobe_select & claimed_present & ~restart) != 4'd0;
  assign consume = strobe_valid ? strobe_select & claimed_present & ~restart : 4'b0000;
  assign read_valid = strobe_valid && present;

  always_comb begin
    address = '0;
    head_sof_selected = 1'b0;
    head_eof_selected = 1'b0;
    head_free_selected = 1'b0;
    head_modcod_selected = '0;
    head_size_selected = '0;
    for (int c = 0; c < 4; c++) begin
      address = address | (read_address[c] & {11{strobe_select[c]}});
      head_sof_selected = head_sof_selected | (head_sof[c] & strobe_select[c]);
      head_eof_selected = head_eof_selected | (head_eof[c] & strobe_select[c]);
      head_free_selected = head_free_selected | (head_free[c] & strobe_select[c]);
      head_modcod_selected = head_modcod_selected | (head_modcod[c] & {7{strobe_select[c]}});
      head_size_selected = head_size_selected | (head_size[c] & {2{strobe_select[c]}});
    end
  end

  assign read_bank = address[2:0];
  assign read_line = address[10:3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strobe_valid <= 1'b0;
      strobe_carrier <= '0;
      strobe_select <= '0;
      strobe_port <= 1'b0;
    end else begin
      strobe_valid <= rd_strobe;
      strobe_carrier <= rd_carrier;
      strobe_select <= 4'b0001 << rd_carrier;
      strobe_port <= rd_port;
    end
  end

  // read address generators
  // The region is read as one linear ring of W * B words. A skipped word advances the address
  // like a read, which is safe because skips only happen with no claimed word queued.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_address <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (restart[c]) begin
          read_address[c] <= address_base[c];
        end else if (consume[c] || skip[c]) begin
          read_address[c] <= (read_address[c] == address_last[c]) ? address_base[c] : read_address[c] + 11'd1;
        end
      end
    end
  end

  // R2 to R4
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_drop <= '0;
      stage_port <= '0;
      stage_sof <= '0;
      stage_eof <= '0;
      stage_free <= '0;
      for (int i = 0; i < 3; i++) begin
        stage_carrier[i] <= '0;
        stage_modcod[i] <= '0;
        stage_size[i] <= '0;
      end
      stage_bank[0] <= '0;
      stage_bank[1] <= '0;
      capture_select <= '0;
    end else begin
      stage_valid[0] <= strobe_valid;
      stage_drop[0] <= !present;
      stage_port[0] <= strobe_port;
      stage_carrier[0] <= strobe_carrier;
      stage_sof[0] <= head_sof_selected;
      stage_eof[0] <= head_eof_selected;
      stage_free[0] <= head_free_selected;
      stage_modcod[0] <= head_modcod_selected;
      stage_size[0] <= head_size_selected;
      stage_bank[0] <= address[2:0];
      for (int i = 1; i < 3; i++) begin
        stage_valid[i] <= stage_valid[i-1];
        stage_drop[i] <= stage_drop[i-1] || restart[stage_carrier[i-1]];
        stage_port[i] <= stage_port[i-1];
        stage_carrier[i] <= stage_carrier[i-1];
        stage_sof[i] <= stage_sof[i-1];
        stage_eof[i] <= stage_eof[i-1];
        stage_free[i] <= stage_free[i-1];
        stage_modcod[i] <= stage_modcod[i-1];
        stage_size[i] <= stage_size[i-1];
      end
      stage_bank[1] <= stage_bank[0];

      // R4 selects its bank's capture register one-hot
      capture_select <= 8'b0000_0001 << stage_bank[1];
    end
  end

  // R2 frees the column, for the interlock from the cycle after the SRAM access
  for (genvar c = 0; c < 4; c++) begin : g_carrier
    assign free[c] = stage_valid[0] && !stage_drop[0] && stage_free[0] && stage_carrier[0] == 2'(c)
                     && !restart[c];
    assign in_flight[c] = stage_valid[0] && !stage_drop[0] && stage_carrier[0] == 2'(c);
  end

  assign egress_valid = stage_valid[2];
  assign egress_drop = stage_drop[2] || restart[stage_carrier[2]];
  assign egress_port = stage_port[2];
  assign egress_carrier = stage_carrier[2];
  assign egress_sof = stage_sof[2];
  assign egress_eof = stage_eof[2];
  assign egress_modcod = stage_modcod[2];
  assign egress_size = stage_size[2];
  assign egress_select = capture_select;

  assign busy = rd_strobe || strobe_valid || stage_valid != 3'd0;

endmodule
