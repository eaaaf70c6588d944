source checks/layout.tcl

read_layout $::env(LAYOUT)
write_verilog $::env(NETLIST)
