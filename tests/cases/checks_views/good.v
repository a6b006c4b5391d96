module views_case (clk,
    rst_n,
    valid,
    ready,
    data,
    result);
 input clk;
 input rst_n;
 input valid;
 output ready;
 input [7:0] data;
 output [3:0] result;

 DFFHQNx1_ASAP7_75t_R ready_q (.CLK(clk), .D(valid), .QN(ready));
endmodule
