// Word FIFO between the packer and the branch unit, whose entries a carrier restart voids
module tdi_slice_word_fifo #(
  parameter int DEPTH = 16,
  parameter int WIDTH = 85
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       kill,
  input  logic             write,
  input  logic [1:0]       write_carrier,
  input  logic [WIDTH-1:0] write_data,
  input  logic             read,
  output logic             head_present,
  output logic             head_live,
  output logic [1:0]       head_carrier,
  output logic [WIDTH-1:0] head_data,
  output logic             full,
  output logic             busy
);

  localparam int COUNT_BITS = $clog2(DEPTH) + 1;

  // one-hot pointers keep the select fan-out of the 16-way read and write short
  logic [WIDTH-1:0]      entry_data [DEPTH];
  logic [1:0]            entry_carrier [DEPTH];
  logic [DEPTH-1:0]      entry_live;
  logic [DEPTH-1:0]      write_pointer;
  logic [DEPTH-1:0]      read_pointer;
  logic [COUNT_BITS-1:0] count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        entry_data[i] <= '0;
        entry_carrier[i] <= '0;
      end
      entry_live <= '0;
      write_pointer <= DEPTH'(1);
      read_pointer <= DEPTH'(1);
      count <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (kill[entry_carrier[i]]) begin
          entry_live[i] <= 1'b0;
        end

        // The free slot takes the packer's output in every cycle and only a real write advances
        // the pointer, so the data registers need no enable from the packer's decision.
        if (write_pointer[i] && !full) begin
          entry_data[i] <= write_data;
        end
        if (write_pointer[i] && write) begin
          entry_carrier[i] <= write_carrier;
          entry_live[i] <= 1'b1;
        end
      end
      if (write) begin
        write_pointer <= {write_pointer[DEPTH-2:0], write_pointer[DEPTH-1]};
      end
      if (read) begin
        read_pointer <= {read_pointer[DEPTH-2:0], read_pointer[DEPTH-1]};
      end
      count <= count + COUNT_BITS'(write) - COUNT_BITS'(read);
    end
  end

  // head entry
  always_comb begin
    head_data = '0;
    head_carrier = '0;
    head_live = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      head_data = head_data | (entry_data[i] & {WIDTH{read_pointer[i]}});
      head_carrier = head_carrier | (entry_carrier[i] & {2{read_pointer[i]}});
      head_live = head_live | (entry_live[i] & read_pointer[i]);
    end
  end

  assign head_present = count != '0;
  assign full = count == COUNT_BITS'(DEPTH);
  assign busy = head_present;

  a_no_overflow: assert property (@(posedge clk) disable iff (!rst_n) !(write && full && !read));

endmodule
