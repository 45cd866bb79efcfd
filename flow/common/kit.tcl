set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count 4
source $platform/liberty_suppressions.tcl

# The kit's libraries of the three flavors for each corner named in views,
# a dictionary from corner (slow or fast) to the views of the level's macros.
proc read_kit_liberty {views} {
  global platform
  define_corners {*}[dict keys $views]
  dict for {corner macros} $views {
    set process [dict get {slow SS fast FF} $corner]
    foreach flavor {RVT LVT SLVT} {
      foreach group [list AO_${flavor}_${process}_nldm_211120.lib.gz \
                          INVBUF_${flavor}_${process}_nldm_220122.lib.gz \
                          OA_${flavor}_${process}_nldm_211120.lib.gz \
                          SIMPLE_${flavor}_${process}_nldm_211120.lib.gz \
                          SEQ_${flavor}_${process}_nldm_220123.lib] {
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_$group
      }
    }
    foreach lib $macros {
      read_liberty -corner $corner $lib
    }
  }
}

proc read_kit_lef {} {
  global platform
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
}

# Cell choice and wire models, once the design is loaded.
proc apply_kit_settings {} {
  global platform

  # The thin cells crowd the pins, DFFHQx4 has no scan twin, and plain
  # flops must not come back once the scan flops are in.
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFHQN* DFFLQ*}

  source $platform/setRC.tcl

  # Clock nets run on M5 and above, not at the platform's blended 51 ohm/um.
  set_wire_rc -clock -layer M5
}
