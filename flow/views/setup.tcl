set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl

# Reads the kit's views of one corner (SS, TT or FF) in all three flavors,
# then the macros' views of that corner.
proc read_corner_liberty {corner macros} {
  global platform
  foreach flavor {RVT LVT SLVT} {
    foreach group [list AO_${flavor}_${corner}_nldm_211120.lib.gz INVBUF_${flavor}_${corner}_nldm_220122.lib.gz \
                        OA_${flavor}_${corner}_nldm_211120.lib.gz SIMPLE_${flavor}_${corner}_nldm_211120.lib.gz \
                        SEQ_${flavor}_${corner}_nldm_220123.lib] {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_$group
    }
  }
  foreach lib $macros {
    read_liberty $lib
  }
}

# The level's macros at a corner: the memory's one typical view in the
# bank, and the bank's own derated view of the corner at the top.
proc macro_views {level corner} {
  global platform
  if {$level eq "ftb_bank"} {
    return [list $platform/lib/NLDM/fakeram_256x128.lib]
  }
  set name [dict get {SS slow TT typical FF fast} $corner]
  return [list $::env(BANK_VIEWS)/derated/ftb_bank_$name.lib]
}

# Reads the constraints of a mode as the level's sign-off configuration
# lists them, in their order.
proc read_mode_constraints {level mode} {
  set file [open signoff/$level.toml]
  set text [read $file]
  close $file
  set files {}
  foreach table [regexp -all -inline {\[\[mode\]\][^\[]*(?:\[[^\[\]]*\][^\[]*)*} $text] {
    if {[regexp {(?n)^name\s*=\s*"([^"]*)"} $table -> name] && $name eq $mode
        && [regexp {(?n)^sdc\s*=\s*\[([^\]]*)\]} $table -> list]} {
      set files [regexp -all -inline {[^",\s]+} $list]
    }
  }
  if {![llength $files]} {
    error "signoff/$level.toml lists no constraints for the mode $mode"
  }
  set ::clock_tree_built 1
  set ::env(SIGNOFF_MODE) $mode
  foreach sdc $files {
    read_constraints $sdc
  }
  return $files
}
