// Reconverging test mode branches

module sba_slice (clk, rst_n, scan_en, test_mode, scan_in, scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input test_mode;
 input scan_in;
 output scan_out;

 wire mode_trunk;
 wire mode_left;
 wire mode_right;
 wire both_low;

 sg13g2_buf_1 trunk (.A(test_mode),
    .X(mode_trunk));
 sg13g2_buf_1 left (.A(mode_trunk),
    .X(mode_left));
 sg13g2_buf_1 right (.A(mode_trunk),
    .X(mode_right));
 sg13g2_nor2_1 join_low (.A(mode_left),
    .B(mode_right),
    .Y(both_low));
 sg13g2_sdfrbpq_1 capture (.CLK(clk),
    .D(both_low),
    .RESET_B(rst_n),
    .SCD(scan_in),
    .SCE(scan_en),
    .Q(scan_out));
endmodule
