module scan_bad (clk, scan_en, scan_in, scan_out);
 input clk;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire first_q;
 wire second_q;
 wire third_q;
 wire fourth_q;
 wire fourth_n;

 // chain 0 shifts; the middle flop of chain 1 has its scan enable tied low
 SDFHx1_ASAP7_75t_R first (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(first_q));
 SDFHx1_ASAP7_75t_R second (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(first_q), .QN(second_q));
 SDFHx1_ASAP7_75t_R third (.CLK(clk), .D(1'b1), .SE(scan_en), .SI(scan_in[1]), .QN(third_q));
 SDFHx1_ASAP7_75t_R fourth (.CLK(clk), .D(1'b1), .SE(1'b0), .SI(third_q), .QN(fourth_q));
 INVx1_ASAP7_75t_R fourth_inverter (.A(fourth_q), .Y(fourth_n));
 assign scan_out[0] = second_q;
 assign scan_out[1] = fourth_n;
endmodule
