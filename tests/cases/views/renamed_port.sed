# ------------------------------------------------------------------
# renamed_port.sed    constraints on a port the netlist lacks
# ------------------------------------------------------------------
s/\[get_ports {smp_strobe}\]/[get_ports {smp_strob}]/
