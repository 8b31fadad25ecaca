// Bad input of the flat clock check (hand-written): eight cores on one clk net.
module ncc_cluster (clk, d, q);
  input clk;
  input d;
  output [7:0] q;
  ncc_core u_core_l0 (.clk(clk), .ev_in_valid(d), .ev_out_valid(q[0]));
  ncc_core u_core_l1 (.clk(clk), .ev_in_valid(d), .ev_out_valid(q[1]));
  ncc_core u_core_l2 (.clk(clk), .ev_in_valid(d), .ev_out_valid(q[2]));
  ncc_core u_core_l3 (.clk(clk), .ev_in_valid(d), .ev_out_valid(q[3]));
  ncc_core u_core_r0 (.clk(clk), .ev_in_valid(d), .ev_out_valid(q[4]));
  ncc_core u_core_r1 (.clk(clk), .ev_in_valid(d), .ev_out_valid(q[5]));
  ncc_core u_core_r2 (.clk(clk), .ev_in_valid(d), .ev_out_valid(q[6]));
  ncc_core u_core_r3 (.clk(clk), .ev_in_valid(d), .ev_out_valid(q[7]));
endmodule
