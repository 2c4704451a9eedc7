# Bad case of make constraint-check: an exception that matches no path. A scan input reaches only the first flop of
# its chain, never a register read port.
set_false_path -from [get_ports {scan_in[3]}] -to [get_ports {reg_rdata[0]}]
