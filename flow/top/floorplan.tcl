source flow/top/setup.tcl
source flow/top/rows.tcl

# NETLIST
load_design $build/synth/ftb_top.v
set block [ord::get_db_block]
read_mode func
check_top_constraints

# DIE
# The die is built around the bank outline that the abstract gives.
set bank_master [[ord::get_db] findMaster ftb_bank]
set outline [plan_outline [$bank_master getWidth] [$bank_master getHeight]]
set die_width [expr {[dict get $outline die_width] / 1000.0}]
set die_height [expr {[dict get $outline die_height] / 1000.0}]
set core_low [expr {[dict get $outline core_low] / 1000.0}]
set core_high [expr {[dict get $outline core_high] / 1000.0}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $core_low $die_width $core_high]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
puts [format "top: die %.3f x %.3f um, column gap %.3f um, center channel %.3f um" $die_width $die_height \
  [expr {[dict get $outline column_gap] / 1000.0}] \
  [expr {([dict get $outline center_high] - [dict get $outline center_low]) / 1000.0}]]

# BANKS
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $bank_master} continue
  if {![regexp {^u_bank(\d)$} [$inst getName] -> bank]} {
    error "bank [$inst getName] has no place in the plan"
  }
  lassign [lindex [dict get $outline origins] $bank] x y
  place_macro -macro_name [$inst getName] -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -orientation R0 -exact
}
check_macros
check_bank_plan

# ROWS AND TAPS
# Rows stop 1.08 um beside a bank and two rows above and below it. Every row
# segment, the channel rows included, gets a tap at each end, and taps stand
# 50 um apart in between, offset by 25 um in alternate rows.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.08 -halo_width_y 0.54

# PINS
source flow/top/pins.tcl

# SYNTHESIS BUFFERS
# Repair buffers each net again for its placed loads.
remove_buffers

# SCAN FLOPS
# The reset synchronizers keep their asynchronous flops and stay out of the
# chains.
set swapped [swap_scan_flops [$block findNet scan_en]]
set plain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master] && ![string match DFFASR* $master]} { incr plain }
}
puts "top: $swapped scan flops swapped, $plain plain flops left"
if {$plain} {
  error "$plain flops have no scan twin"
}

# PORT BUFFERS
# Each port gets a buffer on the free site nearest its pin, so the outside
# driver and load see a short wire, and the buffer is fixed for global
# placement.
# scan_en is held in the functional mode that buffer_ports works in, which
# then leaves it out, so its buffer is inserted by name.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net scan_en -buffer_name scan_en_input -net_name scan_enable

rows_init
set buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] ne "SIGNAL"} continue
  set pin [$bterm getBBox]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend buffers [list [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}] $inst]
    }
  }
}
set displacement 0
foreach buffer [lsort -integer -index 0 $buffers] {
  lassign $buffer x y inst
  set displacement [expr {max($displacement, [place_near $inst $x $y])}]
}
puts "top: [llength $buffers] port buffers placed, farthest [expr {$displacement / 1000.0}] um from its pin"

# NORTH WRITE DATA DRIVERS
# Write lanes 4 to 7 cross the south bank of their column to the retiming
# flops in the center channel. Each bit gets a BUFx12f beside its port
# buffer, whose wire stays out of repair, as the north read data drivers'
# do. Hold repair then delays the bit on the short net between the two
# buffers, in the south strip. In top-r10 the ECO's slew buffer, a BUFx4,
# drove 58 fF of such a wire, and wr_data[549] missed setup by 124.1 ps with
# 457 ps of slew. With the BUFx12f as the port buffer itself (top-r12), hold
# had nowhere to go and global routing read -61 ps into those flops at SS.
set drivers 0
for {set bit 512} {$bit < 1024} {incr bit} {
  set port_net [[$block findBTerm "wr_data\[$bit\]"] getNet]
  set port_buffer [lindex [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}] 0]
  set loads [lmap iterm [[[$port_buffer findITerm Y] getNet] getITerms] {
    expr {[$iterm isInputSignal] ? [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] : [continue]}
  }]
  set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins $loads \
    -buffer_name wr_data_driver -net_name wr_data_driven]
  set driver [sta::sta_to_db_inst $buffer]
  lassign [$port_buffer getLocation] x y
  place_near $driver $x [expr {$y + 270}]
  [[$driver findITerm Y] getNet] setDoNotTouch 1
  incr drivers
}
puts "top: $drivers north write data drivers placed"

# READ READY FANOUT
# Each rdN_ready must reach all eight banks in the cycle. The south banks'
# pins face the south strip and the north banks' pins the center channel, so
# the port buffer drives a strong buffer under each south bank's pin and a
# trunk buffer where the central vertical channel meets the center channel,
# which drives a strong buffer under each north bank's pin. Every leg then
# runs where repeaters can stand. In top-r5 one buffer a column drove both
# banks, straight up over the south bank, and flat timing read 260 ps from
# that buffer to the north bank's input buffer.
set center_y [expr {([dict get $outline center_low] + [dict get $outline center_high]) / 2}]
foreach port {rd0_ready rd1_ready} {
  set north_buffers {}
  for {set c 0} {$c < 4} {incr c} {
    foreach bank [list $c [expr {$c + 4}]] leg {column north} {
      set pin [[[$block findInst u_bank$bank] findITerm $port] getBBox]
      set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins [list u_bank$bank/$port] \
        -buffer_name ${port}_${leg}$c -net_name ${port}_${leg}$c]
      place_near [sta::sta_to_db_inst $buffer] [$pin xMin] [$pin yMin]
      if {$leg eq "north"} {
        lappend north_buffers [get_pins [get_full_name $buffer]/A]
      }
    }
  }
  set trunk [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins $north_buffers \
    -buffer_name ${port}_trunk -net_name ${port}_trunk]
  place_near [sta::sta_to_db_inst $trunk] [dict get $outline middle_x] $center_y
}

# COMMAND BROADCAST
# Every bank takes the same commands, reset and BIST start, from the request
# registers and the BIST controller at the west end of the center channel.
# Each such net gets two chains of strong repeaters, one along the center
# channel to the north banks and one down the west strip and along the south
# strip to the south banks. A chain's repeater stands under its bank's
# command pins, at the west end of the bank, and drives them and a repeater
# halfway to the next bank. With a whole column step (130 um) between
# repeaters, top-r10 read up to 168 ps a step, mostly on M2, and the
# commands into u_bank3 missed setup by 121 ps. In top-r5 repair strung weak buffers with slews up to 250 ps on
# these nets, and the farthest command pin was reached 798 ps after its
# register's clock, where the budget gives the top 410 ps.
set south_y [expr {[lindex [dict get $outline origins] 0 1] / 2}]
set strip_x [expr {$plan_west_strip / 2}]
set commands {}
foreach mterm [$bank_master getMTerms] {
  if {[$mterm getIoType] eq "INPUT" && [regexp {^(rst|bist_start|wr_valid|wr_subbank|wr_entry|rq[01]_)} [$mterm getName]]} {
    lappend commands [$mterm getName]
  }
}
foreach port [lsort $commands] {
  set net [[[$block findInst u_bank0] findITerm $port] getNet]
  for {set bank 1} {$bank < 8} {incr bank} {
    if {[[[$block findInst u_bank$bank] findITerm $port] getNet] ne $net} {
      error "$port of u_bank$bank is not on the net of u_bank0's"
    }
  }
  foreach chain {south center} first {0 4} {
    set next {}
    set next_x ""
    for {set bank [expr {$first + 3}]} {$bank >= $first} {incr bank -1} {
      set pin [[[$block findInst u_bank$bank] findITerm $port] getBBox]
      if {[llength $next]} {
        set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins $next \
          -buffer_name command_${chain}_half -net_name command_${chain}_half]
        place_near [sta::sta_to_db_inst $buffer] [expr {([$pin xMin] + $next_x) / 2}] [$pin yMin] 16
        set next [get_pins [get_full_name $buffer]/A]
      }
      set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R \
        -load_pins [concat [get_pins u_bank$bank/$port] $next] \
        -buffer_name command_$chain -net_name command_$chain]
      place_near [sta::sta_to_db_inst $buffer] [$pin xMin] [$pin yMin] 16
      set next [get_pins [get_full_name $buffer]/A]
      set next_x [$pin xMin]
    }
    if {$chain eq "south"} {
      foreach y [list $south_y [expr {($south_y + $center_y) / 2}]] {
        set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins $next \
          -buffer_name command_west -net_name command_west]
        place_near [sta::sta_to_db_inst $buffer] $strip_x $y 16
        set next [get_pins [get_full_name $buffer]/A]
      }
    }
  }
}
puts "top: [llength $commands] bank command nets given repeater chains"

# NORTH READ DATA DRIVERS
# A north bank's read data crosses the south bank of its column on M7, where
# no repeater can stand. Each bit gets a BUFx12f beside the bank's pin, so
# that the bank sees one small load and the unbuffered wire a strong driver,
# and its wire stays out of repair. In top-r5 repair left a
# BUFx2 on that wire, whose 337 ps slew put the read data outputs 192 ps
# late. Sized up in the ECO instead (top-r8, top-r10), the drivers' new pins
# left 187 and 327 M7 shorts in the ECO's route.
set drivers 0
for {set bank 4} {$bank < 8} {incr bank} {
  set inst [$block findInst u_bank$bank]
  foreach port {rd0_data rd1_data} {
    for {set bit 0} {$bit < 128} {incr bit} {
      set iterm [$inst findITerm "$port\[$bit\]"]
      set pin [$iterm getBBox]
      set loads [lmap load [[$iterm getNet] getITerms] {
        expr {[$load isInputSignal] ? [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"] : [continue]}
      }]
      set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins $loads \
        -buffer_name ${port}_driver -net_name ${port}_driven]
      set driver [sta::sta_to_db_inst $buffer]
      place_near $driver [$pin xMin] [$pin yMin]
      [[$driver findITerm Y] getNet] setDoNotTouch 1
      incr drivers
    }
  }
}
puts "top: $drivers north read data drivers placed"

# WRITE RETIMING FLOPS
# Each flop stands as close as the taps and its neighbours allow to the bank
# pin that it drives, and is fixed for global placement.
set lanes [dict create]
set gates [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_write_stage\.head_data\\?\[(\d+)\\?\]} [$inst getName] -> bit]} {
    dict lappend lanes [expr {$bit / 128}] [list $bit $inst]
  } elseif {[regexp {^u_write_stage\.g_lane\\?\[(\d)\\?\]\.u_gate} [$inst getName] -> lane]} {
    dict set gates $lane $inst
  }
}
for {set lane 0} {$lane < 8} {incr lane} {
  set bank [$block findInst u_bank$lane]
  set top [expr {[lindex [$bank getLocation] 1] - $plan_lane_halo - $plan_row_height}]
  set targets {}
  foreach flop [dict get $lanes $lane] {
    lassign $flop bit inst
    set pin [[$bank findITerm "wr_data\[[expr {$bit % 128}]\]"] getBBox]
    lappend targets [list [expr {([$pin xMin] + [$pin xMax]) / 2}] $inst]
  }
  foreach target [lsort -integer -index 0 $targets] {
    place_near [lindex $target 1] [lindex $target 0] $top
  }
  set middle [expr {[lindex [$bank getLocation] 0] + [[$bank getMaster] getWidth] / 2}]
  place_near [dict get $gates $lane] $middle [expr {$top - $plan_lane_rows * $plan_row_height}]
}
puts "top: [dict size $lanes] lanes of write retiming flops placed"

# REQUEST REGISTERS
# The request registers, the arbiter copy and the write pointers stand
# around one point at the west end of the center channel, between the
# sequencer pins and the write controls, and are fixed for global placement,
# so that the logic of the request-to-ready paths gathers around them. Each
# keeps twice its width free beside it. Packed without that room (top-r3),
# the 108 registers left 3,608 of the 3,891 router violations in the 40 um
# square around them. The BIST controller stays free, because its status
# inputs come from every bank.
set anchor_x [expr {$plan_west_strip / 2}]
set anchor_y [expr {([dict get $outline center_low] + [dict get $outline center_high]) / 2}]
set requests 0
foreach inst [$block getInsts] {
  if {[regexp {^u_(read_port[01]|arbiter)\.|^u_write_stage\.(g_layer|head_(?!data))} [$inst getName]]} {
    place_near $inst $anchor_x $anchor_y 12 2
    incr requests
  }
}
puts "top: $requests request and pointer registers placed"

# SCOREBOARD
# The 256 slots stand as an array of 8 columns and 32 slot rows in the
# west strip, slot s in column s mod 8 and slot row s div 8. A row index
# decodes into 16 high lines, each of which reaches two slot rows, and 16
# low lines, each of which runs up one column, so the decoders and lookup
# trees follow the array. Packed at the anchor and spilling into the
# center channel (top-r1), the scoreboard and its logic left 37,914 of
# global route overflow around the strip's middle. Over the strip's middle
# 140 um (top-r2) it left 335, all around the request registers, so the
# array's two halves stand apart and leave the anchor's rows to the request
# logic. In probes of placement and five global route passes, a gap of
# 24 um left 700 of overflow around the anchor, 36 um left 219 at a placed
# WNS of -13 ps, and 48 um left 53 but stretched the scoreboard's and the
# BIST controller's paths to -113 ps.
set columns 8
set slot_rows 32
set array_height 140000
set anchor_gap 36000
set column_pitch [expr {($plan_west_strip - 3000) / $columns}]
set row_pitch [expr {$array_height / $slot_rows}]
set array_low [expr {$anchor_y - ($array_height + $anchor_gap) / 2}]
set slots {}
foreach inst [$block getInsts] {
  if {[regexp {^u_scoreboard\.g_slot\\?\[(\d+)\\?\]} [$inst getName] -> slot]} {
    lappend slots [list $slot $inst]
  }
}
foreach slot [lsort -integer -index 0 $slots] {
  lassign $slot index inst
  set x [expr {1500 + ($index % $columns) * $column_pitch + $column_pitch / 2}]
  set slot_row [expr {$index / $columns}]
  set y [expr {$array_low + $slot_row * $row_pitch + $row_pitch / 2 + ($slot_row >= $slot_rows / 2 ? $anchor_gap : 0)}]
  place_near $inst $x $y 4
}
puts "top: [llength $slots] scoreboard flops placed"

# RESET SYNCHRONIZERS
# Each synchronizer stands at its reset pin, since the pin's input delay and
# the bound on the release leave about 400 ps for the wire to it.
foreach inst [$block getInsts] {
  if {[regexp {^u_(core|apb)_reset\.} [$inst getName] -> domain]} {
    set pin [[$block findBTerm [dict get {core rst_n apb presetn} $domain]] getBBox]
    place_near $inst [$pin xMin] [$pin yMin]
  }
}

# RETURN COUNTS
# Each return tracker's buffer count and valid register stand at the port's
# handshake pins, because rdN_ready enters the count in the cycle.
set counts 0
foreach inst [$block getInsts] {
  if {[regexp {^u_tracker([01])\.(count|word_valid)} [$inst getName] -> port]} {
    set pin [[$block findBTerm rd${port}_ready] getBBox]
    place_near $inst [$pin xMin] [$pin yMin]
    incr counts
  }
}
puts "top: $counts return count registers placed"

write_db $build/floorplan/ftb_top.odb
report_stage floorplan
