# Scan flop replacement on the synthesized database
# OpenROAD's scan_replace crashes on this kit, so every DFFHQN is rebuilt as
# the SDFH of the same drive and Vt under the same name. SI stays open until
# the chains are stitched after global placement.

set results build/flow/results/asap7/gmundena_rra/base
read_db $results/1_synth.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net in the synthesized netlist"
}

set replaced 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive vt]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  incr replaced
}

# Full scan: no other flop type may remain
set left {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master]} {
    lappend left "[$inst getName] ($master)"
  }
}
if {[llength $left]} {
  error "flops without a scan twin: [join [lrange $left 0 9] {, }]"
}

# Rewritten only when something changed, so that make sees no new input
puts "scan_replace: $replaced flops replaced by SDFH"
if {$replaced} {
  write_db $results/1_synth.odb
}
