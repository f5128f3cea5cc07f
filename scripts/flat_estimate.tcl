# Netlist and estimated wire parasitics of a placed top, for flat timing before its final layout

set_thread_count $::env(FLAT_THREADS)
foreach library $::env(FLAT_LIBERTY) {
  read_liberty $library
}
read_db $::env(FLAT_DB)

# Wires as the top's flow estimates them
# The tree nets run on M7, so clock wires take its values.
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M7

write_verilog $::env(FLAT_NETLIST)
estimate_parasitics -placement -spef_file $::env(FLAT_SPEF)
puts "netlist and estimated parasitics of $::env(FLAT_DB) written"
