module trg_top (clk, VPWR, VGND);
 input clk;
 inout VPWR;
 inout VGND;
 sky130_fd_sc_hd__buf_1 buffer (.A(clk), .VPWR(VPWR), .VGND(VGND));
endmodule
