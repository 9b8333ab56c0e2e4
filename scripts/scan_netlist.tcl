# Netlist of a flow database for the scan shift simulation

set database $::env(SCAN_ODB)
set netlist $::env(SCAN_NETLIST)

if {![file exists $database]} {
  puts "scan_netlist: no database $database"
  exit 1
}

read_db $database
write_verilog $netlist
puts "scan_netlist: $database written as $netlist"
