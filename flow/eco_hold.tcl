# Delay cells of the ECO hold plan, shared by flow/eco_judge.tcl and
# flow/eco.tcl
#
# results/5_4_eco_hold_plan.tcl is a list of 'eco_hold_cell ENDPOINT CELL'
# lines: a delay cell CELL in front of ENDPOINT, a register or macro pin or
# an output port. Each judge of the hold plan first replays the lines that
# the judges before it wrote, so that the plan holds each fix once.

set ::eco_hold_cells {}

# The pin in front of which a delay cell goes in: for an output port, the
# port's own pin.
proc eco_hold_endpoint {name} {
  set port [get_ports -quiet $name]
  if {[llength $port] == 1} {
    return [sta::get_port_pin $port]
  }
  return [get_pins $name]
}

proc eco_hold_cell {endpoint cell} {
  set inst [insert_buffer -buffer_cell [get_lib_cells */$cell] \
    -load_pins [eco_hold_endpoint $endpoint] -buffer_name eco_hold -net_name eco_hold_net]
  lappend ::eco_hold_cells $inst
  return $inst
}

proc eco_hold_replay {plan} {
  if {[file exists $plan]} {
    source $plan
  }
  puts "eco_hold: [llength $::eco_hold_cells] delay cells replayed from $plan"
}
