foreach lib $::env(HELD_LIBS) { read_liberty $lib }
read_verilog $::env(HELD_NETLIST)
link_design klodzko
read_sdc $::env(HELD_SDC)

# LONGEST DELAY ALLOWED
# For each held word, the largest delay from its launching register to a core register that the constraints allow:
# the path's own delay plus its slack.
foreach {word pattern} {write u_register_port.cfg_write* address u_register_port.cfg_addr* data u_register_port.cfg_wdata*} {
  set registers [get_cells $pattern]
  if {[llength $registers] == 0} { error "no register matches $pattern" }
  set paths [find_timing_paths -from $registers -to [get_clocks core_clk] -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1]
  if {[llength $paths] == 0} { error "no path from $pattern into core_clk" }
  set longest 0
  foreach path $paths {
    set arrival [get_property [lindex [get_property $path points] end] arrival]
    set longest [expr {max($longest, $arrival + [get_property $path slack])}]
  }
  puts [format "allowed %s %.3f ns over %d paths" $word $longest [llength $paths]]
}
