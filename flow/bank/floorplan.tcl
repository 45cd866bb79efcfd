source flow/common/kit.tcl
set_thread_count 8
source flow/common/scan.tcl
source flow/common/checks.tcl
source flow/bank/grid.tcl
suppress_message PPL 70

# DESIGN
set memory_view $platform/lib/NLDM/fakeram_256x128.lib
read_kit_liberty [dict create slow $memory_view fast $memory_view]
read_kit_lef
read_lef $platform/lef/fakeram_256x128.lef
read_verilog build/ftb_bank/synth/ftb_bank.v
link_design ftb_bank
apply_kit_settings
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# OUTLINE
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $bank_width $bank_height] \
  -core_area [list 0 $core_bottom $bank_width $core_top]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M6 -clock M4-M6

# SYNTHESIS BUFFERS
# They are removed so that repair buffers each net for its placed loads.
remove_buffers

# SCAN FLOPS
set swapped [swap_scan_flops [$block findNet scan_en]]
set plain [count_plain_flops]
puts "scan flops: $swapped swapped, $plain plain flops left"
if {$plain} {
  error "$plain flops have no scan twin"
}

# UTILIZATION
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {$bank_width * ($core_top - $core_bottom)}]
puts [format "outline %.2f x %.2f um, cells %.1f um2, macros %.1f um2, utilization %.1f%%" \
  $bank_width $bank_height $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]

# MACROS
# Memories 0 and 1 face each other across the west channel, 2 and 3 across
# the east one. Each pair turns its pin edges to the channel between them.
set memories {}
foreach memory [get_cells -filter "ref_name == fakeram_256x128" *] {
  lappend memories [get_full_name $memory]
}
set memories [lsort -dictionary $memories]
if {[llength $memories] != 4} {
  error "expected four memories, found [llength $memories]"
}
set macro_width 16.72
set macro_y [expr {$bank_height - 84.0}]
set macro_x [list 0 [expr {$bank_width / 2 - $macro_width}] [expr {$bank_width / 2}] [expr {$bank_width - $macro_width}]]
foreach memory $memories x $macro_x orient {MY R0 MY R0} {
  set inst [$block findInst $memory]
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $macro_y]
  $inst setPlacementStatus FIRM
}
check_macros

# ROWS AND TAPS
# Rows keep the halo from every macro, and each row segment, the short ones
# in the channels too, gets taps at both ends and every 25 um.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# M6 BANDS
set m6 [$tech findLayer M6]
for {set k 0} {$k < $band_count} {incr k} {
  set bottom [expr {$band_first + $k * $band_period}]
  odb::dbObstruction_create $block $m6 0 [ord::microns_to_dbu $bottom] \
    [ord::microns_to_dbu $bank_width] [ord::microns_to_dbu [expr {$bottom + $band_height}]]
}

# PIN TRACKS
# Pins sit on M5 tracks (0.012 um plus multiples of 0.048 um) that keep the
# wide-metal spacing of 0.072 um from the strap pairs.
proc free_m5_tracks {from to} {
  global m5_width m5_spacing m5_pitch m5_offset
  set pair [expr {2 * $m5_width + $m5_spacing}]
  set clearance [expr {0.072 + 0.012}]
  set tracks {}
  for {set x [expr {0.012 + 0.048 * ceil(($from - 0.012) / 0.048)}]} {$x <= $to} {set x [expr {$x + 0.048}]} {
    set phase [expr {fmod($x - $m5_offset + $m5_pitch, $m5_pitch)}]
    if {$phase < $pair + $clearance || $phase > $m5_pitch - $clearance} {
      continue
    }
    lappend tracks [expr {round($x * 1000) / 1000.0}]
  }
  return $tracks
}

# Places names in order along an edge from the first free track at or
# after from, each at or after its even share of the span up to to and at
# least min_step after the one before. Returns the last position.
proc spread_pins {names edge from to min_step} {
  set tracks [free_m5_tracks $from [expr {$::bank_width - 0.5}]]
  set step [expr {[llength $names] > 1 ? ($to - $from) / ([llength $names] - 1) : 0}]
  set y [expr {$edge eq "south" ? 0 : $::bank_height}]
  set last -1
  set index 0
  foreach name $names {
    set want [expr {max($from + $index * $step, $last + $min_step)}]
    set at [lsearch -sorted -real -bisect $tracks $want]
    if {$at < 0 || [lindex $tracks $at] < $want} {
      incr at
    }
    if {$at >= [llength $tracks]} {
      error "no free M5 track left on the $edge edge for $name"
    }
    set last [lindex $tracks $at]
    place_pin -pin_name $name -layer M5 -location [list $last $y] -pin_size {0.024 0.24} -force_to_die_boundary
    incr index
  }
  return $last
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach port [get_ports $pattern] {
      lappend matched [get_full_name $port]
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# SOUTH PINS
# Commands from the top's request registers enter at the west end, the
# data bits follow in lane order with the write and both read bits of one
# position side by side, and the two readies sit in the middle.
set control [port_names {rst bist_start bist_busy bist_pass bist_fail* wr_valid wr_subbank* wr_entry* rq0_* rq1_*}]
set control_end [spread_pins $control south 1.0 [expr {1.0 + 0.192 * [llength $control]}] 0.192]

set data {}
for {set i 0} {$i < 128} {incr i} {
  if {$i == 64} {
    lappend data rd0_ready rd1_ready
  }
  lappend data "wr_data\[$i\]" "rd0_data\[$i\]" "rd1_data\[$i\]"
}
spread_pins $data south [expr {$control_end + 2.0}] [expr {$bank_width - 1.0}] 0.096

# NORTH PINS
# Test pins stand above the two channels, clear of the macros.
set channel_west [expr {$bank_width / 4}]
set channel_east [expr {3 * $bank_width / 4}]
set west_test {scan_en}
set east_test {test_mode}
for {set i 0} {$i < 5} {incr i} {
  lappend west_test "scan_in\[$i\]" "scan_out\[$i\]"
  lappend east_test "scan_in\[[expr {$i + 5}]\]" "scan_out\[[expr {$i + 5}]\]"
}
spread_pins $west_test north [expr {$channel_west - 5.0}] [expr {$channel_west + 5.0}] 0.48
spread_pins $east_test north [expr {$channel_east - 5.0}] [expr {$channel_east + 5.0}] 0.48

# CLOCK PIN
# The clock enters on M6 near the middle of the west edge, over memory 0,
# between an M6 strap pair and the band above it. The middle itself lies in
# a band, and in bank-s13 the pin and its wire there took 13 of the band's
# tracks from the top.
set clock_y [expr {$bank_height / 2}]
for {set k 0} {$k < $band_count} {incr k} {
  set bottom [expr {$band_first + $k * $band_period}]
  if {$clock_y > $bottom - 0.1 && $clock_y < $bottom + $band_height + 0.1} {
    set clock_y [expr {$bottom + ($band_period + $band_height) / 2}]
  }
}
place_pin -pin_name clk -layer M6 -location [list 0 $clock_y] -pin_size {0.24 0.032} -force_to_die_boundary

foreach port [$block getBTerms] {
  set pins [$port getBPins]
  if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] ni {PLACED FIRM LOCKED}} {
    error "port [$port getName] has no pin"
  }
}

write_db build/ftb_bank/2_floorplan.odb
