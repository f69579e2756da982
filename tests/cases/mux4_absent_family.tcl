# mux4_4 is not in the netlist, as no mux4 is after the kit update: the report must fail, not pass with nothing to judge.
set mux4_pattern {sky130_fd_sc_hd__mux4_4}
