source [file dirname [info script]]/common.tcl
read_db $::env(CTS_ODB)
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
source [file dirname [info script]]/rc.tcl
set_layers
set out $::env(BUILD_DIR)/7_route

# GLOBAL ROUTE
global_route -congestion_iterations $::env(CONGESTION_ITERATIONS) -congestion_report_file $out.congestion.rpt \
  -guide_file $out.guide -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# ANTENNAS
# Diodes go in before the fill, while the rows still have room beside each gate.
repair_antennas -iterations 5 -ratio_margin $::env(ANTENNA_MARGIN)
join_channel_group
detailed_placement
check_placement

# TIMING REPAIR ON ROUTED ESTIMATES
if {$::env(ROUTE_REPAIR_TIMING)} {
  global_route -start_incremental
  repair_timing -setup -sequence $::env(REPAIR_SETUP_SEQUENCE) -max_passes 1 -setup_margin $::env(SETUP_MARGIN)
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 5
  join_channel_group
  detailed_placement
  global_route -end_incremental -congestion_report_file $out.incremental.rpt
  estimate_parasitics -global_routing
  report_worst_slack -max
  report_worst_slack -min
}

# FILL
# The kit's decoupling cells are left out of the fill, and the fill goes in before detailed routing, which then
# routes around it.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# DETAILED ROUTE
set_thread_count $::env(THREADS)
detailed_route -output_drc $out.drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
  -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1
write_db $::env(ROUTE_ODB)
