// ncc_core stand-in with eight short scan chains, of which chain 2 skips its second flop
module ncc_core (clk, ring_clk, rst_n, ring_rst_n, scan_en, scan_in, scan_out, ev_in_valid, ev_in_data, ev_in_ready,
    ev_out_valid, ev_out_data, ev_out_ready, mir_tx_valid, mir_tx_data, mir_tx_credit, mir_rx_valid, mir_rx_data,
    mir_rx_credit, ring_in_valid, ring_in_data, ring_in_ready, ring_out_valid, ring_out_data, ring_out_ready);
 input clk, ring_clk, rst_n, ring_rst_n, scan_en, ev_in_valid, ev_out_ready, mir_rx_valid, ring_in_valid, ring_out_ready;
 input [63:0] ev_in_data;
 input [4:0] mir_tx_credit;
 input [31:0] mir_rx_data;
 input [7:0] ring_in_data;
 input [7:0] scan_in;
 output ev_in_ready, ev_out_valid, mir_tx_valid, ring_in_ready, ring_out_valid;
 output [63:0] ev_out_data;
 output [31:0] mir_tx_data;
 output [4:0] mir_rx_credit;
 output [7:0] ring_out_data;
 output [7:0] scan_out;

 wire chain0_flop0_qn;
 wire chain0_flop1_qn;
 wire chain0_flop2_qn;
 SDFHx1_ASAP7_75t_R chain0_flop0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(chain0_flop0_qn));
 SDFHx1_ASAP7_75t_R chain0_flop1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain0_flop0_qn), .QN(chain0_flop1_qn));
 SDFHx1_ASAP7_75t_R chain0_flop2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain0_flop1_qn), .QN(chain0_flop2_qn));
 assign scan_out[0] = chain0_flop2_qn;

 wire chain1_flop0_qn;
 wire chain1_flop1_qn;
 wire chain1_flop2_qn;
 SDFHx1_ASAP7_75t_R chain1_flop0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(chain1_flop0_qn));
 SDFHx1_ASAP7_75t_R chain1_flop1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain1_flop0_qn), .QN(chain1_flop1_qn));
 SDFHx1_ASAP7_75t_R chain1_flop2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain1_flop1_qn), .QN(chain1_flop2_qn));
 assign scan_out[1] = chain1_flop2_qn;

 wire chain2_flop0_qn;
 wire chain2_flop1_qn;
 wire chain2_flop2_qn;
 SDFHx1_ASAP7_75t_R chain2_flop0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[2]), .QN(chain2_flop0_qn));
 SDFHx1_ASAP7_75t_R chain2_flop1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain2_flop0_qn), .QN(chain2_flop1_qn));
 SDFHx1_ASAP7_75t_R chain2_flop2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain2_flop0_qn), .QN(chain2_flop2_qn));
 assign scan_out[2] = chain2_flop2_qn;

 wire chain3_flop0_qn;
 wire chain3_flop1_qn;
 wire chain3_flop2_qn;
 SDFHx1_ASAP7_75t_R chain3_flop0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[3]), .QN(chain3_flop0_qn));
 SDFHx1_ASAP7_75t_R chain3_flop1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain3_flop0_qn), .QN(chain3_flop1_qn));
 SDFHx1_ASAP7_75t_R chain3_flop2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain3_flop1_qn), .QN(chain3_flop2_qn));
 assign scan_out[3] = chain3_flop2_qn;

 wire chain4_flop0_qn;
 wire chain4_flop1_qn;
 wire chain4_flop2_qn;
 SDFHx1_ASAP7_75t_R chain4_flop0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[4]), .QN(chain4_flop0_qn));
 SDFHx1_ASAP7_75t_R chain4_flop1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain4_flop0_qn), .QN(chain4_flop1_qn));
 SDFHx1_ASAP7_75t_R chain4_flop2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain4_flop1_qn), .QN(chain4_flop2_qn));
 assign scan_out[4] = chain4_flop2_qn;

 wire chain5_flop0_qn;
 wire chain5_flop1_qn;
 wire chain5_flop2_qn;
 SDFHx1_ASAP7_75t_R chain5_flop0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[5]), .QN(chain5_flop0_qn));
 SDFHx1_ASAP7_75t_R chain5_flop1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain5_flop0_qn), .QN(chain5_flop1_qn));
 SDFHx1_ASAP7_75t_R chain5_flop2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain5_flop1_qn), .QN(chain5_flop2_qn));
 assign scan_out[5] = chain5_flop2_qn;

 wire chain6_flop0_qn;
 wire chain6_flop1_qn;
 wire chain6_flop2_qn;
 SDFHx1_ASAP7_75t_R chain6_flop0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[6]), .QN(chain6_flop0_qn));
 SDFHx1_ASAP7_75t_R chain6_flop1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain6_flop0_qn), .QN(chain6_flop1_qn));
 SDFHx1_ASAP7_75t_R chain6_flop2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain6_flop1_qn), .QN(chain6_flop2_qn));
 assign scan_out[6] = chain6_flop2_qn;

 wire chain7_flop0_qn;
 wire chain7_flop1_qn;
 wire chain7_flop2_qn;
 SDFHx1_ASAP7_75t_R chain7_flop0 (.CLK(ring_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[7]), .QN(chain7_flop0_qn));
 SDFHx1_ASAP7_75t_R chain7_flop1 (.CLK(ring_clk), .D(1'b0), .SE(scan_en), .SI(chain7_flop0_qn), .QN(chain7_flop1_qn));
 SDFHx1_ASAP7_75t_R chain7_flop2 (.CLK(ring_clk), .D(1'b0), .SE(scan_en), .SI(chain7_flop1_qn), .QN(chain7_flop2_qn));
 assign scan_out[7] = chain7_flop2_qn;

 assign ev_in_ready = 1'd0;
 assign ev_out_valid = 1'd0;
 assign mir_tx_valid = 1'd0;
 assign ring_in_ready = 1'd0;
 assign ring_out_valid = 1'd0;
 assign ev_out_data = 64'd0;
 assign mir_tx_data = 32'd0;
 assign mir_rx_credit = 5'd0;
 assign ring_out_data = 8'd0;
endmodule
