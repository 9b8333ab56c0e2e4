# Loading a database as sign-off times it
#
# The SDC's port budgets count from each clock's mean arrival at its
# registers (at_mean_arrival), which picks its reference register when the
# SDC is read, so sign-off reads the parasitics first. mode_sdc_load reads
# the database with no constraints, and mode_sdc_read reads the mode's SDC
# from constraints/, with the tree taken as built, once the parasitics are
# in.

# The kit's SEQ Liberty conditions the clock-to-GCLK arc of its ICG cells on
# '(ENA) + (!ENA * SE)'. OpenSTA then passes no clock edge through a gate
# whose ENA or SE is held at 1, as SE is on scan_en in shift mode, and the
# registers behind it go untimed. As sign-off does, these sessions read
# copies of the SEQ files without that condition, written under the
# results folder.
proc mode_sdc_libraries {} {
  set folder $::env(RESULTS_DIR)/mode_sdc_lib
  file mkdir $folder
  foreach corner $::env(CORNERS) {
    set key "[string toupper $corner]_LIB_FILES"
    set files {}
    foreach lib $::env($key) {
      if {[string match *_SEQ_* [file tail $lib]]} {
        set copy $folder/[file tail $lib]
        set in [open $lib r]
        set text [read $in]
        close $in
        set count [regsub -all {(timing_type : combinational[a-z_]*;\n)[ \t]*when : "\(ENA\) \+ \(!ENA \* SE\)";\n} $text {\1} text]
        if {$count == 0} {
          error "mode_sdc: no ICG clock-arc condition found in $lib"
        }
        set out [open $copy w]
        puts -nonewline $out $text
        close $out
        set lib $copy
      }
      lappend files $lib
    }
    set ::env($key) $files
  }
}

proc mode_sdc_load {odb} {
  mode_sdc_libraries
  set empty $::env(RESULTS_DIR)/mode_sdc_empty.sdc
  set file [open $empty w]
  puts $file "# No constraints: flow/mode_sdc.tcl reads the mode's SDC after the parasitics"
  close $file
  load_design $odb [file tail $empty]
}

proc mode_sdc_read {mode} {
  if {$mode ni {func scan_shift}} {
    error "mode_sdc: mode '$mode' is not func or scan_shift"
  }
  set ::clock_tree_built 1
  read_sdc constraints/$mode.sdc
  set_propagated_clock [all_clocks]
}
