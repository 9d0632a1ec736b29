source [file dirname [info script]]/common.tcl
read_db $::env(ECO_ODB)
set out $::env(BUILD_DIR)/7_4_electrical
set block [ord::get_db_block]

# EXTRACTED WIRES
foreach corner $corners { read_spef -corner $corner $out.$corner.spef }
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
source [file dirname [info script]]/rc.tcl
set_layers
puts "before the electrical check:"
report_tns
report_worst_slack -max
report_worst_slack -min
utl::teeStringBegin
report_check_types -max_slew -max_capacitance -violators -digits 4
set limit_report [utl::teeStringEnd]
set report [open $out.before.rpt w]
puts $report $limit_report
close $report

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# CLOCK PINS AT THE TYPICAL CORNER
# Sign-off holds every register's clock pin to 150 ps at the typical corner. A tree net that also feeds a leaf buffer
# far away carries that branch's wire, and its near registers see the slow edge (G21: 156.9 ps at
# u_line_buffer.window_copy[23]_reg/CLK, whose net runs 970 um east to one leaf buffer). Such far branches get a
# buffer of their own beside the net's driver. SRAM clock pins are held to their Liberty limit by the electrical
# check instead, and their early branches stay as built.
proc typical_slew {pin} {
  utl::redirectStringBegin
  report_slews -scenes typ -digits 4 $pin
  set line [utl::redirectStringEnd]
  set values [regexp -all -inline {[0-9]+\.[0-9]+} $line]
  if {[llength $values] != 4} { error "unparsed slew report: $line" }
  return [tcl::mathfunc::max {*}$values]
}

set target $::env(CLOCK_SLEW_TARGET)
set slow_nets [dict create]
foreach pin [all_registers -clock_pins] {
  if {![string match sg13g2_* [get_property [get_cells -of_objects $pin] ref_name]]} { continue }
  if {[get_property $pin slew_max] <= $target} { continue }
  set slew [typical_slew $pin]
  if {$slew <= $target} { continue }
  set net [get_nets -of_objects $pin]
  dict lappend slow_nets [get_full_name $net] [list [get_full_name $pin] $slew]
}
puts "clock nets with register pins over $target ns at the typical corner: [dict size $slow_nets]"

set reach [ord::microns_to_dbu $::env(CLOCK_BRANCH_REACH)]
set branches [dict create]
set watched {}
dict for {name pins} $slow_nets {
  foreach entry $pins { puts "  $name: [lindex $entry 0] [format %.4f [lindex $entry 1]] ns"; lappend watched [lindex $entry 0] }
  set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  set driver [$net getFirstOutput]
  lassign [$driver getAvgXY] found driver_x driver_y
  set far {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set load [$iterm getInst]
    if {![regexp {^sg13g2_(buf|inv)_} [[$load getMaster] getName]]} { continue }
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
      lappend far [$load getName]/[[$iterm getMTerm] getName]
    }
  }
  if {![llength $far]} {
    puts "  $name has no repeater beyond $::env(CLOCK_BRANCH_REACH) um of its driver: left as built"
    continue
  }
  dict set branches $name [list $driver_x $driver_y $far]
}

# DRIVERS OVER THEIR LIMITS
# The antenna rounds reroute nets and add diodes after the closing stage's repair (G21: u_boxcar.sums[20]_reg/Q at
# 315 fF against 300 on a net whose diode came in the rounds). Each driver over its slew or capacitance limit at any
# corner is sized up within its family; new buffers would need more antenna rounds.
set drivers [dict create]
set table 0
foreach line [split $limit_report "\n"] {
  if {[regexp {^max (slew|capacitance)} $line]} { set table 1; continue }
  if {!$table || ![string match "*(VIOLATED)*" $line]} { continue }
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line match pin_name]} {
    error "unparsed line of the limit report: $line"
  }
  set pin [get_pins $pin_name]
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $driver] != 1} {
    puts "  $pin_name: no single cell drives its net"
    continue
  }
  dict set drivers [get_full_name [get_cells -of_objects $driver]] [get_full_name $driver]
}
set sizes [dict create]
dict for {inst_name pin_name} $drivers {
  set cell [get_cells $inst_name]
  set master [get_property $cell ref_name]
  if {![regexp {^(.*_)([0-9]+)$} $master match family drive]} {
    puts "  $pin_name: $master has no larger drive"
    continue
  }
  set larger {}
  foreach size {2 4 8 16} {
    if {$size > $drive && [[ord::get_db] findMaster $family$size] ne "NULL"} { set larger $family$size; break }
  }
  if {$larger eq ""} {
    puts "  $pin_name: $master has no larger drive"
    continue
  }
  dict set sizes $inst_name $larger
}
puts "[dict size $drivers] drivers over a slew or capacitance limit, [dict size $sizes] to be sized up"

# INCREMENTAL ROUTING
# Global routing follows every net that changes from here on, the useful skew's new nets as well. Those must come
# before the estimate, which cannot be made again once the extracted wires are read over it.
remove_fillers
global_route -start_incremental -allow_congestion

# USEFUL SKEW
# The rotation loop's worst paths start at the one-hot cycle index registers, whose own inputs have over 2 ns to spare
# (E27: phase_iteration[23] launches -0.90 ns with 2.8 ns at its inputs). A register whose outputs miss the margin
# moves to a buffer on a higher net of its own branch, never above a clock gate, as far as its inputs allow. A
# register whose inputs miss the margin, with room at its outputs, gets one delay buffer on its clock pin a round.
# Port registers keep their clocks, since the port budgets are timed against the tree. The moves are decided on the
# extracted wires, before the new nets are estimated. SKEW_ROUNDS sets the rounds, and none is run while
# hold on the advanced registers' outputs is left to hold repair.
proc worst_pin_slack {inst_name direction} {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells $inst_name] -filter "direction == $direction"] {
    if {[get_property $pin is_clock]} { continue }
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} { set worst $slack }
  }
  return $worst
}
proc buffer_driver {net} {
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {$driver eq "" || ![string match sg13g2_buf_* [get_property [get_cells -of_objects $driver] ref_name]]} { return "" }
  return $driver
}

proc clock_loads {net} {
  set loads 0
  foreach iterm [[sta::sta_to_db_net $net] getITerms] {
    if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} { incr loads }
  }
  return $loads
}

set margin $::env(SKEW_MARGIN)
set port_registers [dict create]
set data_inputs [get_ports {pix_* prod_ready reg_req reg_write reg_addr* reg_wdata* scan_in*}]
foreach cell [concat [get_fanout -from $data_inputs -endpoints_only -only_cells -flat] \
  [get_fanin -to [all_outputs] -startpoints_only -only_cells -flat]] {
  dict set port_registers [get_full_name $cell] 1
}
set registers {}
foreach cell [all_registers -edge_triggered] {
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  if {[string match sg13g2_* $master] && ![string match *lgcp* $master] && ![dict exists $port_registers $name]} {
    lappend registers $name
  }
}
# Sign-off holds every scan flop to 1.2 ns of the mean register clock arrival in the shift mode, so no register is
# moved farther than SKEW_SPREAD from that mean at the slow corner.
set arrivals {}
foreach cell [all_registers -edge_triggered] {
  if {![string match sg13g2_* [get_property $cell ref_name]]} { continue }
  lappend arrivals [get_property [get_pins -of_objects $cell -filter "is_clock == 1"] arrival_max_rise]
}
set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$arrivals]] / [llength $arrivals]}]
set earliest [expr {$mean - $::env(SKEW_SPREAD)}]
set latest [expr {$mean + $::env(SKEW_SPREAD)}]
puts [format "mean register clock arrival %.3f ns, skew kept between %.3f and %.3f ns" $mean $earliest $latest]
set skew_nets {}
set advanced 0
set delayed 0
for {set round 1} {$round <= $::env(SKEW_ROUNDS)} {incr round} {
  set moves [dict create]
  set delays {}
  set new_loads [dict create]
  foreach name $registers {
    set output_slack [worst_pin_slack $name output]
    set input_slack [worst_pin_slack $name input]
    set clock_pin [get_pins -of_objects [get_cells $name] -filter "is_clock == 1"]
    set arrival [get_property $clock_pin arrival_max_rise]
    if {$input_slack < $margin && $output_slack - $margin >= $::env(SKEW_DELAY_STEP)
        && $arrival + $::env(SKEW_DELAY_STEP) <= $latest} {
      lappend delays [get_full_name $clock_pin]
      continue
    }
    if {$output_slack >= $margin} { continue }
    set need [expr {$margin - $output_slack}]
    set room [expr {min($input_slack - $margin, $arrival - $earliest)}]
    set net [get_nets -of_objects $clock_pin]
    set tap ""
    while {[set driver [buffer_driver $net]] ne ""} {
      set net [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]]
      set parent [buffer_driver $net]
      if {$parent eq ""} { break }
      set gain [expr {$arrival - [get_property $parent arrival_max_rise] - $::env(SKEW_ADVANCE_DELAY)}]
      if {$gain > $room} { break }
      set key [list [get_full_name $net] [get_full_name [get_nets -of_objects $clock_pin]]]
      set added [expr {[dict exists $new_loads [lindex $key 0]] ? [dict get $new_loads [lindex $key 0]] : 0}]
      set full [expr {![dict exists $moves $key] && [clock_loads $net] + $added >= $::env(SKEW_FANOUT)}]
      if {$gain > 0.05 && !$full} { set tap $key }
      if {$gain >= $need && !$full} { break }
    }
    if {$tap eq ""} { continue }
    if {![dict exists $moves $tap]} { dict incr new_loads [lindex $tap 0] }
    dict lappend moves $tap [get_full_name $clock_pin]
  }
  if {![dict size $moves] && ![llength $delays]} { break }

  foreach pin_name $delays {
    set pin [get_pins $pin_name]
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    insert_buffer -buffer_cell $::env(SKEW_DELAY_BUFFER) -load_pins [list $pin] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name clock_delay_buffer -net_name clock_delay
    [sta::sta_to_db_net [get_nets -of_objects $pin]] setSigType CLOCK
  }
  dict for {nets pins} $moves {
    lassign $nets tap_name leaf_name
    set tap [sta::sta_to_db_net [get_nets $tap_name]]
    set leaf [sta::sta_to_db_net [get_nets $leaf_name]]
    set xs {}
    set ys {}
    foreach pin_name $pins {
      set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
      $iterm disconnect
      $iterm connect $tap
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    # A register moved a second time leaves this stage's earlier buffer without a load.
    if {![string match launch_advance* $leaf_name]} {
      lappend skew_nets [$leaf getName]
    } elseif {[llength [$leaf getITerms]] == 1} {
      odb::dbInst_destroy [[lindex [$leaf getITerms] 0] getInst]
      odb::dbNet_destroy $leaf
    }
    set x [ord::dbu_to_microns [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]]
    set y [ord::dbu_to_microns [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
    set loads [lmap pin $pins { get_pins $pin }]
    insert_buffer -buffer_cell $::env(SKEW_ADVANCE_BUFFER) -load_pins $loads -location [list $x $y] \
      -buffer_name launch_advance_buffer -net_name launch_advance
    [sta::sta_to_db_net [get_nets -of_objects [lindex $loads 0]]] setSigType CLOCK
  }
  incr advanced [dict size $moves]
  incr delayed [llength $delays]
  puts "useful skew round $round: [dict size $moves] clock nets advanced, [llength $delays] clock pins delayed"
  report_worst_slack -max
  report_tns
}

# A tree buffer whose every load moved away is removed, and so is each buffer above it that is left with none, since
# the router stops on a net that has only its driver.
set removed 0
set emptied [lsort -unique $skew_nets]
set skew_nets {}
while {[llength $emptied]} {
  set name [lindex $emptied 0]
  set emptied [lrange $emptied 1 end]
  set net [$block findNet $name]
  if {$net eq "NULL"} { continue }
  if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]]} {
    if {$name ni $skew_nets} { lappend skew_nets $name }
    continue
  }
  set driver [[lindex [$net getITerms] 0] getInst]
  if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} { error "clock net $name has no load left" }
  set parent [[[$driver findITerm A] getNet] getName]
  set skew_nets [lsearch -all -inline -not -exact $skew_nets $name]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr removed
  lappend emptied $parent
}
puts "useful skew: $advanced advance buffers and $delayed delay buffers, $removed tree buffers left without a load removed"

# EDITS
# Made once the changed nets can be estimated: the routed database keeps no global routes, so they are estimated
# from placement, and every other net keeps its extracted wires.
estimate_parasitics -placement
foreach corner $corners { read_spef -corner $corner $out.$corner.spef }
set rewired {}
dict for {name far} $branches {
  set location [list [ord::dbu_to_microns [lindex $far 0]] [ord::dbu_to_microns [lindex $far 1]]]
  set loads [lmap pin [lindex $far 2] { get_pins $pin }]
  insert_buffer -buffer_cell $::env(CLOCK_BRANCH_BUFFER) -load_pins $loads -location $location \
    -buffer_name clock_branch_buffer -net_name clock_branch
  set branch [get_nets -of_objects [lindex $loads 0]]
  puts "  $name: [llength $loads] far repeaters moved to [get_full_name $branch]"
  lappend rewired [get_full_name $branch]
}
dict for {inst_name larger} $sizes {
  puts "  $inst_name: [get_property [get_cells $inst_name] ref_name] sized up to $larger"
  replace_cell [get_cells $inst_name] $larger
}
foreach pin $watched { puts "  $pin now [format %.4f [typical_slew [get_pins $pin]]] ns at the typical corner" }
report_check_types -max_slew -max_capacitance -violators -digits 4

# HOLD
# The split branches are clocked a buffer later, which takes hold slack from paths into their registers.
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 1

# LEGALIZATION
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement

# WIRES OF CHANGED NETS
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
    dict set touched [$net getName] $net
  }
}
foreach name $rewired {
  set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  dict set touched [$net getName] $net
}
foreach name $skew_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} { dict set touched $name $net }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "$changed new, resized or moved cells on [dict size $touched] nets"
global_route -end_incremental -allow_congestion -congestion_report_file $out.congestion.rpt

# ROUTE AND ANTENNAS
set_thread_count $::env(DROUTE_THREADS)
detailed_route -output_drc $out.drc.rpt -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1
for {set round 1} {$round <= $::env(ECO_ANTENNA_ROUNDS)} {incr round} {
  set violations [check_antennas]
  puts "antenna round $round: $violations nets over the ratio"
  if {$violations == 0 || ![repair_antennas -ratio_margin $::env(ANTENNA_MARGIN) -allow_congestion]} { break }
  check_placement
  detailed_route -output_drc $out.drc.rpt -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1
}
check_antennas -report_file $out.antenna.rpt

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
check_supply_pins
write_db $::env(ELECTRICAL_ODB)
