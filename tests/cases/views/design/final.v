module tiny (clk,
    a,
    y);
 input clk;
 input a;
 output y;
endmodule
