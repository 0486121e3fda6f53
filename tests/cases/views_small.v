module views_small (clk,
    data_out,
    data_in);
 input clk;
 output data_out;
 input [3:0] data_in;
endmodule
