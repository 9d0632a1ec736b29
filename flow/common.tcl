# TECHNOLOGY AND LIBRARIES
# Stages up to placement time the slow corner alone. From the clock tree on, CORNERS names slow and fast, so that
# setup is repaired at the one and hold at the other.
foreach lef [concat $::env(TECH_LEF) $::env(STD_LEF) $::env(MACRO_LEFS)] { read_lef $lef }
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow"}]
if {[llength $corners] > 1} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $::env([string toupper $corner]_LIBS) { read_liberty -corner $corner $lib }
  }
} else {
  foreach lib $::env([string toupper $corners]_LIBS) { read_liberty $lib }
}

# CONSTRAINTS
# A name in the SDC that matches nothing is an error here, not a warning.
proc read_constraints {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
  set messages [utl::teeStringEnd]
  set unmatched [regexp -all -inline {\[WARNING STA-(?:0349|0350|0351|0352|0353|0354|0355|0356|0357|0358|0359|0360|0361|0362|0363|0364|0365|0366|0471|0472|0473|1551)\][^\n]*} $messages]
  if {[llength $unmatched]} {
    error "$sdc names objects that do not exist:\n[join $unmatched \n]"
  }
}

# ROUTING LAYERS
proc set_layers {} {
  set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)
  foreach {layer adjustment} $::env(ROUTING_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# SUPPLY PINS
proc check_supply_pins {} {
  set loose {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} { continue }
      if {[$iterm getNet] eq "NULL"} { lappend loose "[$inst getName]/[[$iterm getMTerm] getName]" }
    }
  }
  if {[llength $loose]} {
    error "[llength $loose] supply pins are on no net, the first: [lrange $loose 0 4]"
  }
}

# FLOW CONSTRAINTS
# The flow times the functional mode with scan_en left free, so that the scan chains' shift paths get hold repair.
# The shift mode times scan_en itself at the shift clock, so here its paths are not timed.
proc read_flow_constraints {} {
  read_constraints $::env(FUNC_SDC)
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
}

# CHANNEL GROUP
# Every cell that stands over a macro, its halo or a channel joins the channels' group, so that legalization may
# put it in a channel. Repair and clock buffers join no group of their own accord.
proc join_channel_group {} {
  set block [ord::get_db_block]
  set group [$block findGroup sram_neighbours]
  set halo [ord::microns_to_dbu $::env(MACRO_HALO)]
  set areas {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set box [$inst getBBox]
    lappend areas [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
  foreach box [[$block findRegion channels] getBoundaries] {
    lappend areas [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set joined 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL"} { continue }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach area $areas {
      lassign $area left bottom right top
      if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
        $group addInst $inst
        incr joined
        break
      }
    }
  }
  puts "$joined cells joined the channel group"
}

# PORT BUFFERS
# Gives each connected signal port without a buffer of its own one beside its pin, clocks aside.
proc buffer_free_ports {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] in {core_clk reg_clk} || [$net getSigType] in {POWER GROUND}} { continue }
    set iterms [$net getITerms]
    if {[llength $iterms] == 0} { continue }
    if {[llength $iterms] == 1 && [string match sg13g2_buf_* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
      continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 20000)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 20000)}]
    insert_buffer -buffer_cell $::env(PORT_BUFFER) -net [$net getName] -buffer_name [$bterm getName]_buffer \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    puts "buffered port [$bterm getName]"
  }
}
