source [file dirname [info script]]/common.tcl
read_db $::env(SCAN_ODB)
read_flow_constraints
source [file dirname [info script]]/rc.tcl
set_layers

# PORT BUFFERS
# Every port that switches gets a buffer of its own beside its pin. buffer_ports leaves out the clocks, whose tree
# begins with a buffer, and inputs under case analysis. The scan ports are connected only when the chains are
# stitched, so they get theirs with the clock tree.
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)
buffer_free_ports

# ROOT CLOCK GATES
# The unit gates of clock_reset stop whole units at idle, so they sit in a row just inside the core above the
# core_clk pin. They are fixed there before global placement, which then pulls their enable logic towards them.
set root_insts [place_root_gates]

# Timing-driven placement stops with RSZ-2008 inside its virtual repair on the one-engine netlist, so it is an option.
set timing_driven [expr {$::env(PLACE_TIMING_DRIVEN) ? "-timing_driven" : ""}]
# The fenced channels diverged (GPL-0307) at the default step limit, so the step is held a little smaller.
global_placement {*}$timing_driven -density $::env(PLACE_DENSITY) -max_phi_coef $::env(PLACE_MAX_PHI_COEF) \
  -pad_left $::env(CELL_PAD) -pad_right $::env(CELL_PAD)

split_channel_nets

# GATE ENABLES
# The root gates' CLK pins are some 5 ns earlier than the registers below them, so their enables have about 2.5 ns
# from the launching register. Every other load of a net into a gate's enable logic moves behind one buffer, so
# that the repair trees of wide nets such as the core reset do not lie on the enable paths.
set gate_drivers {}
foreach inst $root_insts {
  set driver [[[$inst findITerm GATE] getNet] getFirstOutput]
  if {$driver ne "NULL"} { lappend gate_drivers [$driver getInst] }
}
foreach driver $gate_drivers {
  foreach iterm [$driver getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} { continue }
    set net [$iterm getNet]
    set others {}
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [$load getInst] ni $gate_drivers} { lappend others $load }
    }
    if {[llength $others] < 8} { continue }
    set name [string map {[ _ ] _ . _} [$driver getName]]_split
    buffer_loads $net $others $name {*}[[[$net getFirstOutput] getInst] getLocation]
    puts "moved [llength $others] loads of [$net getName] behind $name"
  }
}

# ELECTRICAL REPAIR
# ABC's buffers were removed in synthesis, so high-fanout nets are buffered here against the placed wires.
estimate_parasitics -placement
repair_design
# The repair buffer trees come out of repair_design with the smallest buffer, so sizing recovers most of what they
# lose, and rebuffering some more.
if {$::env(PLACE_REPAIR_TIMING)} {
  repair_timing -setup -sequence $::env(PLACE_REPAIR_SEQUENCE) -max_passes $::env(REPAIR_SETUP_PASSES)
}

# CHANNEL BUFFERS
# Repair buffers on wires across the macro block can only stand in the channels, which are fenced.
split_channel_nets
join_channel_group

# Legalization puts every repair buffer on a row inside the core.
detailed_placement

# Repair buffers come without supply connections.
global_connect

# KEEP-OUTS
# Global placement leaves a few cells across a halo, mostly the tie cells of SRAM inputs, which pull towards the
# macro's pins. Each is moved straight out over the nearest halo edge, as legalization would move it.
set block [ord::get_db_block]
set halo [ord::microns_to_dbu $::env(MACRO_HALO)]
set core [$block getCoreArea]
set zones {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  lappend zones [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] left bottom right top
  foreach zone $zones {
    lassign $zone zone_left zone_bottom zone_right zone_top
    if {$right <= $zone_left || $left >= $zone_right || $top <= $zone_bottom || $bottom >= $zone_top} { continue }
    set moves [list \
      [list [expr {$right - $zone_left}] [expr {$zone_left - ($right - $left)}] $bottom] \
      [list [expr {$zone_right - $left}] $zone_right $bottom] \
      [list [expr {$top - $zone_bottom}] $left [expr {$zone_bottom - ($top - $bottom)}]] \
      [list [expr {$zone_top - $bottom}] $left $zone_top]]
    set free {}
    foreach move $moves {
      lassign $move distance x y
      set x_end [expr {$x + $right - $left}]
      set y_end [expr {$y + $top - $bottom}]
      if {$x < [$core xMin] || $y < [$core yMin] || $x_end > [$core xMax] || $y_end > [$core yMax]} { continue }
      set clear 1
      foreach other $zones {
        lassign $other other_left other_bottom other_right other_top
        if {$x_end > $other_left && $x < $other_right && $y_end > $other_bottom && $y < $other_top} { set clear 0 }
      }
      if {$clear} { lappend free $move }
    }
    if {![llength $free]} { error "no place outside the keep-outs for [$inst getName]" }
    lassign [lindex [lsort -integer -index 0 $free] 0] distance x y
    $inst setLocation $x $y
    incr moved
    break
  }
}
puts "moved $moved cells out of the macro keep-outs"

write_db $::env(GPL_ODB)
