// A two-instance excerpt in the form of sign-off's netlist of ncc_core
module ncc_core (clk);
 fakeram_256x64 \g_engine[3].u_engine.u_bank.u_macro  (.clk(clk));
 SDFHx1_ASAP7_75t_R \u_regs.sat_accumulate[3]$_DFFE_PP_  (.CLK(clk));
endmodule
