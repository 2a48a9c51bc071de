module top (din, dout);
  input din;
  output dout;
  wire clk_out, tree_clk, data_in, data_out;
  forwarding_block u_block (.clk_out(clk_out), .data_in(data_in), .data_out(data_out));
  BUFx2_ASAP7_75t_R u_tree (.A(clk_out), .Y(tree_clk));
  DFFHQNx1_ASAP7_75t_R u_launch (.CLK(tree_clk), .D(din), .QN(data_in));
  DFFHQNx1_ASAP7_75t_R u_capture (.CLK(tree_clk), .D(data_out), .QN(dout));
endmodule
