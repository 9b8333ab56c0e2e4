# Timing database for the report scripts: one corner's Liberty, the layout,
# the constraints and its parasitics
#
# TIMING_ODB (default the final database), TIMING_CORNER (slow or fast),
# TIMING_SDC (default the functional constraints), TIMING_SPEF (default the
# database's own .spef, else placement estimates), TIMING_CASE (a test case
# that spoils the loaded design)

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set results build/flow/results/asap7/gmundena_rra/base
set timing_odb [setting TIMING_ODB $results/6_final.odb]
set timing_corner [setting TIMING_CORNER slow]
set timing_sdc [setting TIMING_SDC constraints/func.sdc]
if {![dict exists {slow SS fast FF} $timing_corner]} {
  error "TIMING_CORNER is $timing_corner, not slow or fast"
}
if {![file exists $timing_odb]} {
  error "no database at $timing_odb"
}

# Liberty of all three Vts at the corner, SRAMs by their typical views
set tag [dict get {slow SS fast FF} $timing_corner]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach group {AO INVBUF OA SIMPLE SEQ} {
  foreach vt {L R SL} {
    # The kit ships a second fast RVT SIMPLE file. The earliest release is
    # the one the platform reads.
    set files [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_*.lib*]]
    if {![llength $files]} {
      error "no $group ${vt}VT $tag library in $lib_dir"
    }
    read_liberty [lindex $files 0]
  }
}
foreach macro {fakeram_256x128 fakeram7_256x32 fakeram7_64x256 fakeram7_128x64} {
  read_liberty $lib_dir/$macro.lib
}

read_db $timing_odb

# Extracted parasitics before the constraints: the port budgets count from
# each clock's mean arrival at its registers (at_mean_arrival), which picks
# its reference register when the SDC is read, as sign-off does once its
# parasitics are in (flow/mode_sdc.tcl). Placement estimates follow the
# constraints, which name the clock nets that their wire setting needs.
set timing_spef [setting TIMING_SPEF "[file rootname $timing_odb].spef"]
if {[file exists $timing_spef]} {
  read_spef $timing_spef
  set timing_parasitics [file tail $timing_spef]
}

# The port budgets count from the tree once it is built
set ::clock_tree_built 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    set ::clock_tree_built 1
    break
  }
}
read_sdc $timing_sdc
set_propagated_clock [all_clocks]

if {![file exists $timing_spef]} {
  if {![info exists ::env(PLATFORM_DIR)]} {
    set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
  }
  source flow/parasitics.tcl
  estimate_parasitics -placement
  set timing_parasitics "placement estimate"
}

puts "timing: [file tail $timing_odb], $timing_corner corner, [file tail $timing_sdc], $timing_parasitics, tree [expr {$::clock_tree_built ? {built} : {not built}}]"

# A test case from tests/cases may spoil the loaded design
set timing_case [setting TIMING_CASE ""]
if {$timing_case ne ""} {
  puts "timing: test case [file tail $timing_case]"
  source $timing_case
}
