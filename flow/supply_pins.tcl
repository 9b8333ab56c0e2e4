# Every supply pin on its net

set block [ord::get_db_block]
set open_pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open_pins]} {
  error "[llength $open_pins] unconnected supply pins: [join [lrange $open_pins 0 9] {, }]"
}
foreach net {VDD VSS} {
  if {[$block findNet $net] eq "NULL"} {
    error "no supply net $net"
  }
}
puts "supply_pins: every supply pin connected"
