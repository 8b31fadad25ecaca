# Bad input of the flat clock check (hand-written): six lines of the form
# that the session moves into each core, as the core constraints have them
set sram_cells [get_lib_cells {*/fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
set core_launch [get_cells {u_flop}]
set_max_delay 1176 -ignore_clock_latency -from $core_launch -to [get_clocks clk]
set_false_path -hold -from $core_launch -to [get_clocks clk]
