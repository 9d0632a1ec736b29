# TIMING PROBE
# Writes the figures behind the run records' timing analysis, for one database at the slow corner in func mode:
#   PROBE_OUT.clock.tsv  clock arrival (late) at every CLK pin, with its cell and the first clock gate above it
#   PROBE_OUT.paths.tsv  the worst path to each failing setup endpoint: slack, launch and capture clock latency, the
#                        tool's clock skew, data delay and the delay of stages that drive over 80 fF
#   PROBE_OUT.caps.tsv   wire capacitance of every 20th signal net from placement estimates and, with PROBE_SPEF,
#                        from extraction
# With PROBE_SPEF (a SPEF of the slow corner) the wires are the extracted ones; without it, placement estimates.
# Run with CORNERS=slow from the make target timing-probe.
source flow/common.tcl
read_db $::env(PROBE_ODB)
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source flow/rc.tcl
set_layers
file mkdir [file dirname $::env(PROBE_OUT)]
set spef $::env(PROBE_SPEF)
set block [ord::get_db_block]
set scene [sta::cmd_scene]

# Sampled nets: estimate first, extraction over it.
set sample {}
set count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getITermCount] < 2} { continue }
  if {[incr count] % 20 == 0} { lappend sample [$net getName] }
}
estimate_parasitics -placement
set estimated [lmap name $sample { expr {[[get_nets $name] wire_capacitance $scene max] * 1e15} }]
if {$spef ne ""} {
  read_spef $spef
  set extracted [lmap name $sample { expr {[[get_nets $name] wire_capacitance $scene max] * 1e15} }]
} else {
  set extracted [lmap name $sample { string cat "" }]
}
set file [open $::env(PROBE_OUT).caps.tsv w]
puts $file "net\testimated_fF\textracted_fF"
foreach name $sample est $estimated ext $extracted { puts $file "$name\t[format %.3f $est]\t$ext" }
close $file

# First clock gate above a pin: walk up through buffers.
proc gate_above {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "port" }
    set inst [$driver getInst]
    if {[string match *lgcp* [[$inst getMaster] getName]]} { return [$inst getName] }
    set input [$inst findITerm A]
    if {$input eq "NULL"} { return "other" }
    set net [$input getNet]
  }
  return "none"
}

set clock_arrival [dict create]
set file [open $::env(PROBE_OUT).clock.tsv w]
puts $file "pin\tarrival_ns\tcell\tgate"
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} { continue }
  set pin [get_pins [$inst getName]/CLK]
  set arrival [get_property $pin arrival_max_rise]
  dict set clock_arrival [string map {\\ {}} [$inst getName]] $arrival
  puts $file "[$inst getName]/CLK\t$arrival\t[[$inst getMaster] getName]\t[gate_above $clock]"
}
close $file

set file [open $::env(PROBE_OUT).paths.tsv w]
puts $file "endpoint\tstartpoint\tslack_ns\tlaunch_latency_ns\tcapture_latency_ns\tskew_ns\tdata_ns\theavy_ns"
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  # Path points start at the startpoint's output and their arrivals are in ns. The launch latency is the clock
  # arrival at the startpoint register's clock pin, zero for a port.
  set start [get_full_name [get_property $path_end startpoint]]
  set start_inst [string map {\\ {}} [file dirname $start]]
  set launch [expr {[dict exists $clock_arrival $start_inst] ? [dict get $clock_arrival $start_inst] : 0.0}]
  set heavy 0.0
  set previous $launch
  set arrival $launch
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[get_property $pin direction] eq "output"} {
      set load [expr {[[get_nets -of_objects $pin] capacitance $scene max] * 1e15}]
      if {$load > 80} { set heavy [expr {$heavy + $arrival - $previous}] }
    }
    set previous $arrival
  }
  puts $file [join [list [get_full_name [$path_end pin]] $start \
    [format %.3f [expr {[$path_end slack] * 1e9}]] [format %.3f $launch] \
    [format %.3f [expr {[$path_end target_clk_delay] * 1e9}]] [format %.3f [expr {[$path_end clk_skew] * 1e9}]] \
    [format %.3f [expr {$arrival - $launch}]] [format %.3f $heavy]] \t]
}
close $file
