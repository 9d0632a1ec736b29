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

# EDITS
# Made once the changed nets can be estimated: the routed database keeps no global routes, so they are estimated
# from placement, and every other net keeps its extracted wires.
remove_fillers
global_route -start_incremental -allow_congestion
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
