module rimd_corr (clk,
    rst_n,
    scan_en,
    test_mode,
    scan_in,
    scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input test_mode;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire first_qn;
 wire second_qn;

 SDFHx1_ASAP7_75t_R \first$_DFF_P_  (.CLK(clk),
    .QN(first_qn),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_R \second$_DFF_P_  (.CLK(clk),
    .QN(second_qn),
    .D(rst_n),
