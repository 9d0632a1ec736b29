# LIBRARIES
foreach lib [concat $::env(STD_LIB) $::env(MACRO_LIBS)] {
  read_liberty $lib
}

# DESIGN
if {[info exists ::env(ODB)]} {
  read_db $::env(ODB)
} else {
  read_verilog $::env(NETLIST)
  link_design klodzko
}

# FILL
# Fill cells carry no signal and are removed from the loaded database only, so that no power is booked to them.
if {[info exists ::env(ODB)]} {
  set fill 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} { incr fill }
  }
  remove_fillers
  puts "fill $fill"
}

read_sdc $::env(SDC)

# PARASITICS
# The routed database is timed with its clock tree. A placed one has none, so its clocks stay ideal.
if {$::env(PARASITICS) eq "placement"} {
  set corners typ ;# nominal RC
  source $::env(RC_SCRIPT)
  estimate_parasitics -placement
} elseif {$::env(PARASITICS) ne "none"} {
  set_propagated_clock [all_clocks]
  read_spef $::env(PARASITICS)

  # A driver without a load has no wire to extract (unused adder nodes, clock buffers whose loads moved to a
  # twin), so only drivers with loads count as missing. A pin that cannot be found again counts as missing too.
  utl::teeStringBegin
  report_parasitic_annotation -report_unannotated
  set report [utl::teeStringEnd]
  set loaded 0
  foreach line [split $report \n] {
    set name [string trim $line]
    if {![string match */* $name]} { continue }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      incr loaded
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter {direction == input}]]} { incr loaded }
  }
  puts "unannotated loaded drivers $loaded"
  puts "drivers [llength [get_pins -hierarchical * -filter {direction == output}]]"
}

# ACTIVITY
read_saif -scope idle_power_replay/dut $::env(SAIF)
report_activity_annotation
report_power -digits 6

# Pins whose activity did not come from the simulation. An ungated clock pin takes the clock's own rate.
set origins [dict create]
foreach pin [concat [get_pins -hierarchical *] [get_ports *]] {
  dict incr origins [lindex [get_property $pin activity] 2]
}
dict for {origin count} $origins {
  puts "origin $origin $count"
}

# POWER BY KIND OF CELL
# Clock tree buffers by the tree builder's names (delay chains, branch buffers, dummy loads, long-wire buffers), clock
# gates, registers, SRAMs and the rest, so that the record can say where the power of a window goes.
set kinds [dict create]
set scene [sta::cmd_scene]
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  if {[string match delaybuf_* $name]} {
    set kind delay_buffers
  } elseif {[string match clkload* $name]} {
    set kind clock_dummy_loads
  } elseif {[string match clkbuf_* $name]} {
    set kind clock_buffers
  } elseif {[string match *lgcp* $master]} {
    set kind clock_gates
  } elseif {[string match *dfrb* $master]} {
    set kind registers
  } elseif {[string match RM_* $master]} {
    set kind srams
  } else {
    set kind other
  }
  if {![dict exists $kinds $kind]} { dict set kinds $kind 0.0 }
  dict set kinds $kind [expr {[dict get $kinds $kind] + [lindex [sta::instance_power $cell $scene] 3]}]
  dict incr counts $kind
}
dict for {kind power} $kinds {
  puts [format "kind %-18s %7d cells %9.4f mW" $kind [dict get $counts $kind] [expr {$power * 1e3}]]
}
