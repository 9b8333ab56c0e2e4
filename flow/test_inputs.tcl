# Electrical repair of the scan enable
#
# The flow times the functional mode, whose SDC holds scan_en at 0 by case
# analysis. A constant net gets no buffer from buffer_ports or
# repair_design, and scan_en reaches every scan flop's SE pin (14,364 of
# them in run r09, whose routed net had a slew of 1.2 us at sign-off).
# These procs free the input around a repair_design call and hold it again
# after, so that its net gets a buffer tree like any other. test_mode,
# which reaches only the two divider gates, stays held.
#
# Until the clock tree is built, the floorplan keeps every clock gate
# do-not-touch, and repair_design cannot put a buffer in front of a
# do-not-touch load. The functional clock gates, whose SE pins are on
# scan_en, are therefore released for the call and marked again after; the
# divider gates stay marked throughout.

proc test_inputs_free {} {
  set ::test_inputs_gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [$inst isDoNotTouch]
        && ![string match *u_d?_gate* [$inst getName]]} {
      $inst setDoNotTouch 0
      lappend ::test_inputs_gates $inst
    }
  }
  unset_case_analysis [get_ports scan_en]
}

proc test_inputs_hold {} {
  set_case_analysis 0 [get_ports scan_en]
  foreach inst $::test_inputs_gates {
    $inst setDoNotTouch 1
  }
}
