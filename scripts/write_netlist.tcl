# Usage: NETLIST_DB=X.odb NETLIST_OUT=X.v openroad -exit -no_init scripts/write_netlist.tcl
foreach name {NETLIST_DB NETLIST_OUT} {
  if {![info exists ::env($name)]} { puts stderr "write_netlist: $name not set"; exit 1 }
}
if {![file readable $::env(NETLIST_DB)]} { puts stderr "write_netlist: no readable $::env(NETLIST_DB)"; exit 1 }
read_db $::env(NETLIST_DB)
write_verilog $::env(NETLIST_OUT)
