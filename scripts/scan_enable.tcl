source [file dirname [info script]]/../flow/common.tcl
read_db $::env(SCAN_ENABLE_ODB)

# WIRES
# The final database is timed on each corner's extraction with its tree, a placed one on estimates with ideal clocks.
set stem $::env(SCAN_ENABLE_SPEF_STEM)
if {$stem ne ""} {
  foreach corner $corners { read_spef -corner $corner $stem.$corner.spef }
  set ::clock_tree_built 1
} else {
  source [file dirname [info script]]/../flow/rc.tcl
  estimate_parasitics -placement
}
read_constraints $::env(SCAN_ENABLE_SDC)
if {$stem ne ""} { set_propagated_clock [all_clocks] }

# ENABLE PINS
set enables [get_pins */SCE]
if {[llength $enables] == 0} { error "no scan enable pin (SCE) in the design" }
set names [lmap pin $enables {get_full_name $pin}]

# TIMED PATHS
# Every enable pin needs a setup and a hold path from scan_en. The insertion delay is the path's delay after the
# port, at the slow corner for setup and the fast one for hold when both are loaded.
set failed 0
foreach {check side} {setup max hold min} {
  set paths [find_timing_paths -from [get_ports scan_en] -to $enables -path_delay $side \
    -group_path_count [llength $enables] -endpoint_path_count 1 -unique_paths_to_endpoint]
  set reached [dict create]
  set worst ""
  set shortest ""
  set longest ""
  foreach path $paths {
    dict set reached [get_full_name [get_property $path endpoint]] 1
    set points [get_property $path points]
    set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
    if {$shortest eq "" || $delay < $shortest} { set shortest $delay }
    if {$longest eq "" || $delay > $longest} { set longest $delay }
  }
  set missing {}
  foreach name $names {
    if {![dict exists $reached $name]} { lappend missing $name }
  }
  if {[llength $missing]} {
    puts "FAIL scan_enable: [llength $missing] of [llength $names] scan enable pins have no $check path from scan_en,\
      the first: [lrange $missing 0 2]"
    set failed 1
    continue
  }
  puts [format "%s: %d scan enable pins, insertion delay %.3f to %.3f ns, worst slack %.3f ns" $check \
    [llength $names] $shortest $longest $worst]
  if {$worst < 0} {
    puts "FAIL scan_enable: $check slack of scan_en is [format %.3f $worst] ns"
    set failed 1
  }
}
if {$failed} { error "scan_en is not timed to every scan enable pin" }
puts "PASS scan_enable"
