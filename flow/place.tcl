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
# core_clk pin, with their enable flops in the row above. Both are fixed there before global placement.
set root_insts [place_root_gates]

# CHANNEL ROWS
# Scan replacement rebuilt the flops outside the channels' group, so the floorplan's lists of the cells of each
# channel row put them back.
set channel_logic [expr {$::env(VARIANT) in $::env(CHANNEL_LOGIC_VARIANTS)}]
if {$channel_logic} {
  set block [ord::get_db_block]
  set group [$block findGroup sram_neighbours]
  set channel_boxes [lsort -integer -index 1 [lmap box [[$block findRegion channels] getBoundaries] {
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]]
  set row_cells {}
  for {set row 0} {[set listed [odb::dbStringProperty_find $block channel_row_$row]] ne "NULL"} {incr row} {
    set cells {}
    foreach name [split [$listed getValue] " "] {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} { error "channel row $row lists $name, which is not in the netlist" }
      if {[$inst getGroup] eq "NULL"} { $group addInst $inst }
      lappend cells $inst
    }
    lappend row_cells $cells
  }
  if {[llength $row_cells] != 4} { error "the floorplan lists cells for [llength $row_cells] channel rows" }
}

# Timing-driven placement stops with RSZ-2008 inside its virtual repair on the one-engine netlist, so it is an option.
set timing_driven [expr {$::env(PLACE_TIMING_DRIVEN) ? "-timing_driven" : ""}]
# The fenced channels diverged (GPL-0307) at the default step limit, so the step is held a little smaller.
set routability [expr {$::env(PLACE_ROUTABILITY) ? "-routability_driven" : ""}]
global_placement {*}$timing_driven {*}$routability -density $::env(PLACE_DENSITY) -max_phi_coef $::env(PLACE_MAX_PHI_COEF) \
  -overflow $::env(PLACE_OVERFLOW) -pad_left $::env(CELL_PAD) -pad_right $::env(CELL_PAD)

# PARTIAL BLOCKAGES
# Legalization reads a partial blockage as a hard one, so in base the channel mouths stay empty. The logic region
# of narrow cannot spare them, nor the root area, so there the blockages serve global placement only.
if {$::env(VARIANT) in $::env(PLACEMENT_ONLY_BLOCKAGES)} {
  foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
      odb::dbBlockage_destroy $blockage
    }
  }
}

# CELLS IN ANOTHER ROW'S CHANNEL
# Global placement puts a cell in whichever channel of the fence its wires pull it to, and a row's logic
# placed in the next channel would cross the macros on every net. Each such cell moves to the same place in its
# own row's channel, and legalization then spreads them. The fence's fifth box, the pocket beside the 512x32 macro,
# is left empty in this way.
if {$channel_logic} {
  set moved 0
  foreach cells $row_cells own [lrange $channel_boxes 0 3] {
    lassign $own left bottom right top
    foreach inst $cells {
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} { continue }
      set offset [expr {min(max($y, $bottom), $top) - $bottom}]
      foreach other $channel_boxes {
        if {$y >= [lindex $other 1] && $y <= [lindex $other 3]} { set offset [expr {$y - [lindex $other 1]}] }
      }
      set new_x [expr {min(max($x, $left), $right - [$box getDX]) - [$box getDX] / 2}]
      set new_y [expr {min($bottom + $offset, $top - [$box getDY]) - [$box getDY] / 2}]
      $inst setLocation [expr {max($new_x, $left)}] [expr {max($new_y, $bottom)}]
      incr moved
    }
  }
  puts "moved $moved cells into their own channel row"
}

split_channel_nets

# ELECTRICAL REPAIR
# ABC's buffers were removed in synthesis, so high-fanout nets are buffered here against the placed wires.
estimate_parasitics -placement
repair_design
# The repair buffer trees come out of repair_design with the smallest buffer, so sizing recovers most of what they
# lose, and rebuffering some more.
if {$::env(PLACE_REPAIR_TIMING)} {
  repair_timing -setup -sequence $::env(PLACE_REPAIR_SEQUENCE) -max_passes $::env(REPAIR_SETUP_PASSES)
}

# REPAIR BUFFERS AND THE CHANNEL MOUTHS
# With the channel logic the mouths of the middle channels carry about as many nets as they have horizontal tracks. Repair puts
# its buffers on the straight line between driver and loads, so a buffer often lands inside a channel although every
# load is outside it, and its net then crosses the mouth twice. Such a buffer moves just outside the mouth. A pixel
# input repeater on that line can also land in the channel below its pin, and its net then crosses a macro row, so
# it moves back into its pin's channel.
if {$channel_logic} {
  set spans [channel_spans]
  set halo [ord::microns_to_dbu $::env(MACRO_HALO)]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

  set repeaters 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || ![string match pix_* [$bterm getName]]} { continue }
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set home [channel_of $spans [[$block getCoreArea] xMin] $pin_y]
    set net [$bterm getNet]
    while {$home >= 0 && $net ne "NULL"} {
      set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {
        expr {[$iterm isInputSignal] ? $iterm : ""}}] {}]
      if {[llength $loads] != 1} { break }
      set inst [[lindex $loads 0] getInst]
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} { break }
      set box [$inst getBBox]
      set channel [channel_of $spans [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      if {$channel < 0} { break }
      if {$channel != $home} {
        $inst setLocation [$box xMin] [expr {$pin_y / $row_height * $row_height}]
        incr repeaters
      }
      set net [[$inst findITerm X] getNet]
    }
  }
  puts "moved $repeaters pixel input repeaters into the channel of their pin"

  set outside 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} { continue }
    set box [$inst getBBox]
    set channel [channel_of $spans [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$channel < 0} { continue }
    set output [[$inst findITerm X] getNet]
    if {$output eq "NULL" || [llength [$output getBTerms]]} { continue }
    set inner 0
    foreach iterm [$output getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set load [[$iterm getInst] getBBox]
      if {[channel_of $spans [expr {([$load xMin] + [$load xMax]) / 2}] [expr {([$load yMin] + [$load yMax]) / 2}]] >= 0} {
        set inner 1
        break
      }
    }
    if {$inner} { continue }
    lassign [lindex $spans $channel] left bottom right top
    set y [expr {min(max([$box yMin], $bottom + 2 * $halo), $top - 2 * $halo - [$box getDY])}]
    $inst setLocation [expr {$right + $halo}] [expr {$y / $row_height * $row_height}]
    incr outside
  }
  puts "moved $outside repair buffers with no load in their channel out of its mouth"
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
