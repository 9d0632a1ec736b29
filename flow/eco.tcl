source [file dirname [info script]]/common.tcl
read_db $::env(ROUTE_ODB)
set out $::env(BUILD_DIR)/7_3_eco
set block [ord::get_db_block]

# EXTRACTED WIRES
# The routed database was extracted in sessions of its own, one corner each with the kit's rules for it, so that its
# wires stay exactly as routed here. Nets that the repair below changes are timed on estimates until the next
# extraction.
foreach corner $corners { read_spef -corner $corner $out.$corner.spef }

# The port budgets count from the register nearest the mean clock arrival, which is chosen when the constraints are
# read, so they are read after the extraction. Read before it, the choice rests on the tree's cells alone and can
# move a port's budget by several tenths of a nanosecond from sign-off's.
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
source [file dirname [info script]]/rc.tcl
set_layers
puts "before the ECO:"
report_tns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out.before.rpt

# CELLS BEFORE THE ECO
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# DELAY CHAINS
# Smaller buffers in the tree's delay chains, which toggle at idle; the nets that change loads are routed again below.
# This edits the netlist directly, so it comes before the incremental route and the estimates, which would otherwise
# stop with EST-0104 (inconsistent parasitics state).
source [file dirname [info script]]/clock_chains.tcl
source [file dirname [info script]]/eco_fixes.tcl
set rewired [shrink_clock_delay_chains $::env(CHAIN_BUFFER)]
lappend rewired {*}[trim_port_register_skew core_clk $::env(PORT_SKEW_SKIP) $::env(PORT_SKEW_TARGET) 1.05]

# ELECTRICAL REPAIR
# Routed wires of some nets are far longer than placement estimated, so slew, capacitance and fanout are repaired on
# the extracted ones.
remove_fillers
# Buffers of setup and hold repair land in crowded rows, and the incremental route stops on any overflow there
# (GRT-0232); the detailed route below clears what is left.
global_route -start_incremental -allow_congestion
# Repair re-estimates the nets that it changes, from the global routes; without a source it times them with no wire
# at all (EST-0027), and buffering then fails (RSZ-0075). The estimate replaces every net's parasitics, so the
# extracted ones are read again over it, and only changed nets stay on estimates.
estimate_parasitics -global_routing
foreach corner $corners { read_spef -corner $corner $out.$corner.spef }
set chains [rebuffer_chains $::env(REBUFFER_CHAIN_MIN)]
puts "rebuffer chains: [llength $chains] buffers taken out"
# remove_buffers with no name strips every buffer of the design, the clock tree's too.
if {[llength $chains]} { remove_buffers {*}$chains }
set before_repair [instance_names]
# repair_design lays a repaired net's buffer tree along the net's route, and the global routes that the router
# rebuilds from the routed database's guides miss some pins (GRT-0304, EST-0026), where it stops with RSZ-0074. It
# therefore works on Steiner trees of the placed pins, and the nets that change after it are estimated from the
# global routes again.
est::set_parasitics_src placement
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
est::set_parasitics_src global_routing
# After repair_design, since insert_buffer ahead of it stops in the legalizer (pointOffMacro).
buffer_macro_outputs $::env(MACRO_OUTPUT_LOAD) $::env(MACRO_OUTPUT_BUFFER)
size_repair_buffers $before_repair $::env(REPAIR_SIZE_SLACK)
split_wide_clock_buffers

# SETUP AND HOLD
# The trim moved clock arrivals, so the port budgets' reference register is chosen again from the new tree. With the
# choice made before the trim, hold repair can pass a port path that sign-off fails.
read_flow_constraints
set_propagated_clock [all_clocks]
# Setup repair sizes, swaps pins and buffers on the extracted wires.
if {$::env(ECO_REPAIR_SETUP)} {
  repair_timing -setup -sequence $::env(ECO_SETUP_SEQUENCE) -max_passes $::env(REPAIR_SETUP_PASSES) \
    -setup_margin $::env(SETUP_MARGIN)
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 5
pad_hold_endpoints $::env(ECO_HOLD_MARGIN) $::env(HOLD_PAD_CELL) $::env(HOLD_PAD_SETUP)
split_channel_nets
split_wide_buffers

# LEGALIZATION
# Cells that were there before, unchanged, are locked through legalization, so that only new and resized cells move
# and the wires of every other net stay as routed.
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
# Every net with a new, resized or moved cell on it loses its wires and is routed again from its updated guide. The
# wires of every other net are kept.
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
foreach net $rewired {
  if {![catch {$net getName} name]} { dict set touched $name $net }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "$changed new, resized or moved cells on [dict size $touched] nets"
global_route -end_incremental -allow_congestion -congestion_report_file $out.congestion.rpt

# ROUTE
# Rerouted nets can break the antenna ratio again: repair them on the routed wires and route again, a few rounds at
# most.
set_thread_count $::env(DROUTE_THREADS)
detailed_route -output_drc $out.drc.rpt -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1
for {set round 1} {$round <= $::env(ECO_ANTENNA_ROUNDS)} {incr round} {
  set violations [check_antennas]
  puts "antenna round $round: $violations nets over the ratio"
  # Antenna repair routes its diodes' nets globally again and, unless told to allow overflow, marks their guides as
  # congested, which detailed routing then refuses (DRT-0352, also with the router's own flag set).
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
write_db $::env(ECO_ODB)
