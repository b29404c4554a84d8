module trg_top (clk);
 input clk;
 sky130_fd_sc_hd__buf_1 buffer (.A(clk));
endmodule
