// Ingress port with an input register, the compander and a skid FIFO behind a registered
// in_ready. Each beat is stored with its tag fields above the carrier ({mark, MODCOD, size,
// sof}), its slice match and its one-hot local carrier, decoded on the way in.
//
// In an east slice seven clock edges lie between the cycle that decides in_ready and the FIFO
// write it governs (the slice's ready register, two ready stations in the top, the pin
// handshake with the first data station, the second data station, the input register and the
// FIFO write). in_ready therefore stays high only while at most DEPTH - 7 entries are held, and
// at full rate one entry stands in the FIFO between its write and the packer's read, so DEPTH
// is 8. West slices have two edges fewer.
module tdi_slice_ingress #(
  parameter int DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  slice_id,
  input  logic        bist_mode,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [47:0] in_data,
  input  logic [14:0] in_tag,
  input  logic        beat_pop,
  output logic        beat_valid,
  output logic [31:0] beat_codes,
  output logic [10:0] beat_fields,
  output logic        beat_local,
  output logic [3:0]  beat_select,
  output logic        busy
);

  localparam int COUNT_BITS = $clog2(DEPTH) + 1;
  localparam int IN_FLIGHT = 7;
  localparam logic [COUNT_BITS-1:0] READY_LIMIT = COUNT_BITS'(DEPTH - IN_FLIGHT);

  logic                    stage_valid;
  logic [47:0]             stage_data;
  logic [14:0]             stage_tag;
  logic [31:0]             stage_codes;
  logic [31:0]             fifo_codes [DEPTH];
  logic [10:0]             fifo_fields [DEPTH];
  logic [DEPTH-1:0]        fifo_local;
  logic [3:0]              fifo_select [DEPTH];
  logic [DEPTH-1:0]        write_pointer;
  logic [DEPTH-1:0]        read_pointer;
  logic [COUNT_BITS-1:0]   count;

  // input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_data <= '0;
      stage_tag <= '0;
    end else begin
      stage_valid <= in_valid;
      if (in_valid) begin
        stage_data <= in_data;
        stage_tag <= in_tag;
      end
    end
  end

  tdi_slice_compander u_compander (
    .values (stage_data),
    .codes  (stage_codes)
  );

  // skid FIFO with one-hot pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        fifo_codes[i] <= '0;
        fifo_fields[i] <= '0;
        fifo_select[i] <= '0;
      end
      fifo_local <= '0;
      write_pointer <= DEPTH'(1);
      read_pointer <= DEPTH'(1);
      count <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (stage_valid && write_pointer[i]) begin
          fifo_codes[i] <= stage_codes;
          fifo_fields[i] <= stage_tag[14:4];
          fifo_local[i] <= stage_tag[3:2] == slice_id;
          fifo_select[i] <= 4'b0001 << stage_tag[1:0];
        end
      end
      if (stage_valid) begin
        write_pointer <= {write_pointer[DEPTH-2:0], write_pointer[DEPTH-1]};
      end
      if (beat_pop) begin
        read_pointer <= {read_pointer[DEPTH-2:0], read_pointer[DEPTH-1]};
      end
      count <= count + COUNT_BITS'(stage_valid) - COUNT_BITS'(beat_pop);
    end
  end

  assign beat_valid = count != '0;

  always_comb begin
    beat_codes = '0;
    beat_fields = '0;
    beat_local = 1'b0;
    beat_select = '0;
    for (int i = 0; i < DEPTH; i++) begin
      beat_codes = beat_codes | (fifo_codes[i] & {32{read_pointer[i]}});
      beat_fields = beat_fields | (fifo_fields[i] & {11{read_pointer[i]}});
      beat_local = beat_local | (fifo_local[i] & read_pointer[i]);
      beat_select = beat_select | (fifo_select[i] & {4{read_pointer[i]}});
    end
  end

  // ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= !bist_mode && count <= READY_LIMIT;
    end
  end

  // in_ready must also follow bist_mode when nothing else runs
  assign busy = in_valid || stage_valid || beat_valid || in_ready == bist_mode;

  a_no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    !(stage_valid && !beat_pop && count == COUNT_BITS'(DEPTH)));

endmodule
