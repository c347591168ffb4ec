// Registers on a few ports of tme_top, for timing its Liberty view
module tme_top_wrapper (clk, data_in, data_out);
  input clk;
  input [1:0] data_in;
  output [1:0] data_out;
  wire nh_valid;
  wire hp_valid;
  wire nh_ready;
  wire cpl_valid;

  DFFHQNx1_ASAP7_75t_R launch_nh_valid (.CLK(clk), .D(data_in[0]), .QN(nh_valid));
  DFFHQNx1_ASAP7_75t_R launch_hp_valid (.CLK(clk), .D(data_in[1]), .QN(hp_valid));

  tme_top u_top (.clk(clk), .nh_valid(nh_valid), .hp_valid(hp_valid), .nh_ready(nh_ready), .cpl_valid(cpl_valid));

  DFFHQNx1_ASAP7_75t_R capture_nh_ready (.CLK(clk), .D(nh_ready), .QN(data_out[0]));
  DFFHQNx1_ASAP7_75t_R capture_cpl_valid (.CLK(clk), .D(cpl_valid), .QN(data_out[1]));
endmodule
