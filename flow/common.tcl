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
# scan_en changes only at the 40 ns shift clock, where the shift mode times it, so its setup is not repaired at the
# core period. Its hold check does not depend on the period and is repaired here.
proc read_flow_constraints {} {
  read_constraints $::env(FUNC_SDC)
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]

  # Fanout and wire repair inserts the weakest buffer it may use, and G8's reset and configuration read nets came
  # out as chains of sg13g2_buf_1 driving 0.2 pF each, 1.1 ns a stage. Repair starts at sg13g2_buf_2.
  set_dont_use [get_lib_cells [lmap cell $::env(REPAIR_DONT_USE) {string cat */ $cell}]]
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
    # Brackets in an instance name do not survive the trip through SPEF and back, so the bus index becomes a suffix.
    set name [string map {[ _ ] {}} [$bterm getName]]_buffer
    if {[$bterm getIoType] eq "OUTPUT"} {
      # A chain's last flop also drives its own logic, so the buffer takes the port alone and the flop and its
      # loads move to a net of their own, as buffer_ports does. Buffering the whole net put those loads behind a
      # buffer at the die edge.
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(PORT_BUFFER)] $name]
      set inner [odb::dbNet_create $block "${name}_net"]
      foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $inner
      }
      [$buffer findITerm A] connect $inner
      [$buffer findITerm X] connect $net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
    } else {
      insert_buffer -buffer_cell $::env(PORT_BUFFER) -net [$net getName] -buffer_name $name \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
    puts "buffered port [$bterm getName]"
  }
}

# BUFFER FOR SOME LOADS
# Moves the given loads of a net behind a new buffer at x, y (database units). Legalization places it later.
proc buffer_loads {net loads name x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(PORT_BUFFER)] $name]
  set output [odb::dbNet_create $block "${name}_net"]
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# CHANNEL NETS
# A net with pins in two channels has no way across the macro rows between them, since the SRAMs block Metal2 and
# Metal4, and the global router does not look outside the net's box for a detour. Such a net gets a buffer at the
# east mouth of each channel that its loads sit in, apart from the driver's own, so that every net stays in one
# channel or reaches it from the logic region. Clock nets are left to the tree builder.
proc channel_spans {} {
  set block [ord::get_db_block]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
  }
  set rows {}
  foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $macros] {
    set box [$inst getBBox]
    if {[llength $rows] && [$box yMin] < [lindex $rows end 1]} {
      lset rows end 1 [expr {max([lindex $rows end 1], [$box yMax])}]
      lset rows end 2 [expr {min([lindex $rows end 2], [$box xMin])}]
      lset rows end 3 [expr {max([lindex $rows end 3], [$box xMax])}]
    } else {
      lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
    }
  }
  set halo [ord::microns_to_dbu $::env(MACRO_HALO)]
  set ::channel_macros {}
  foreach inst $macros {
    set box [$inst getBBox]
    lappend ::channel_macros [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
  set spans {}
  foreach below [lrange $rows 0 end-1] above [lrange $rows 1 end] {
    if {[lindex $above 0] - [lindex $below 1] <= 4 * $halo} { continue }
    lappend spans [list [expr {min([lindex $below 2], [lindex $above 2])}] [expr {[lindex $below 1] - $halo}] \
      [expr {max([lindex $below 3], [lindex $above 3]) + $halo}] [expr {[lindex $above 0] + $halo}]]
  }
  return $spans
}

# A cell that repair left over a macro is counted in the channel nearest to it, where legalization will put it.
proc channel_of {spans x y} {
  set index 0
  foreach span $spans {
    lassign $span left bottom right top
    if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} { return $index }
    incr index
  }
  foreach macro $::channel_macros {
    lassign $macro left bottom right top
    if {$x < $left || $x > $right || $y < $bottom || $y > $top} { continue }
    set nearest -1
    set best {}
    set index 0
    foreach span $spans {
      lassign $span left bottom right top
      set distance [expr {$y < $bottom ? $bottom - $y : $y - $top}]
      if {$x >= $left && $x <= $right && ($best eq {} || $distance < $best)} {
        set best $distance
        set nearest $index
      }
      incr index
    }
    return $nearest
  }
  return -1
}

proc split_channel_nets {} {
  set block [ord::get_db_block]
  set spans [channel_spans]
  set mouth [ord::microns_to_dbu 20]
  set added 0
  set clock_nets [dict create]
  foreach clock [all_clocks] {
    foreach net [sta::find_clk_nets $clock] { dict set clock_nets $net 1 }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] || [dict exists $clock_nets $net]} { continue }
    set driver -1
    set loads [dict create]
    set clock 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] in {CLK A_CLK}} { set clock 1 }
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      set channel [channel_of $spans $x $y]
      if {[$iterm isOutputSignal]} {
        set driver $channel
      } elseif {$channel >= 0} {
        dict lappend loads $channel $iterm
      }
    }
    set channels [dict keys $loads]
    if {$driver >= 0} { lappend channels $driver }
    if {$clock || [llength [lsort -unique $channels]] < 2} { continue }
    dict for {channel iterms} $loads {
      if {$channel == $driver} { continue }
      lassign [lindex $spans $channel] left bottom right top
      set index 0
      while {[$block findInst "channel_buffer_$index"] ne "NULL"} { incr index }
      buffer_loads $net $iterms "channel_buffer_$index" [expr {$right + $mouth}] [expr {($bottom + $top) / 2}]
      incr added
    }
  }
  puts "added $added channel buffers"
}

# ROOT CLOCK GATES
proc place_root_gates {} {
  set block [ord::get_db_block]
  set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [ord::microns_to_dbu 20]}]
  set y [expr {[$core yMin] + 2 * $row_height}]
  set found {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x && [$box xMax] > $x} {
      set found $row
      break
    }
  }
  if {$found eq {}} { error "no row at the root clock gates' place" }
  set row $found
  set site_width [[$row getSite] getWidth]
  set x [expr {[$box xMin] + ($x - [$box xMin]) / $site_width * $site_width}]
  set root_gates [lsort [get_cells u_clock_reset.*u_cell]]
  if {[llength $root_gates] < 3} { error "found [llength $root_gates] root clock gates, expected one for each unit" }
  set root_insts [lmap gate $root_gates {sta::sta_to_db_inst $gate}]
  set start $x
  foreach inst $root_insts {
    $inst setPlacementStatus PLACED
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set x [expr {$x + [[$inst getMaster] getWidth] + 4 * $site_width}]
  }

  # Each gate's enable comes from a flop of its own, which stands in the row above, so that only a short wire is
  # timed against the gates' early clock.
  set y [expr {$y + $row_height}]
  set above [lsearch -inline -all -index 0 [lmap candidate [$block getRows] {
    set box [$candidate getBBox]
    list [expr {[$box yMin] == $y && [$box xMin] <= $start && [$box xMax] > $start}] $candidate
  }] 1]
  if {![llength $above]} { error "no row above the root clock gates" }
  set orient [[lindex $above 0 1] getOrient]
  set x $start
  set enable_insts {}
  foreach inst $root_insts {
    set driver [[[$inst findITerm GATE] getNet] getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] findITerm CLK] eq "NULL"} {
      error "root clock gate [$inst getName] has no enable flop"
    }
    set flop [$driver getInst]
    $flop setPlacementStatus PLACED
    $flop setOrient $orient
    $flop setLocation $x $y
    $flop setPlacementStatus FIRM
    lappend enable_insts $flop
    set x [expr {$x + [[$flop getMaster] getWidth] + 4 * $site_width}]
  }
  puts "placed [llength $root_gates] root clock gates and their enable flops beside core_clk"
  return [concat $root_insts $enable_insts]
}

# The tree builder leaves the first buffer of some small gated trees with 16 loads, and repair_design does not touch
# clock nets. Each such buffer gets a twin on the same input, which takes the eastern half of its loads, so that
# both halves keep the same number of stages.
proc split_wide_clock_buffers {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} { continue }
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} { continue }
    set net [$output getNet]
    set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {
      expr {[$iterm isOutputSignal] ? "" : $iterm}}] {}]
    if {[llength $loads] <= 8} { continue }
    set input [[$inst findITerm A] getNet]
    if {[llength [$input getITerms]] > 8} {
      puts "clock buffer [$inst getName] keeps [llength $loads] loads: its input net has no room for a twin"
      continue
    }
    set loads [lsort -command {apply {{a b} {
      expr {[lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0]}}}} $loads]
    # A buffer split in an earlier stage already has a twin of that name.
    set name "[$inst getName]_twin"
    for {set index 2} {[$block findInst $name] ne "NULL" || [$block findNet "${name}_net"] ne "NULL"} {incr index} {
      set name "[$inst getName]_twin$index"
    }
    set twin [odb::dbInst_create $block [$inst getMaster] $name]
    set twin_net [odb::dbNet_create $block "${name}_net"]
    $twin_net setSigType CLOCK
    foreach load [lrange $loads [expr {[llength $loads] / 2}] end] {
      $load disconnect
      $load connect $twin_net
    }
    [$twin findITerm A] connect $input
    [$twin findITerm X] connect $twin_net
    $twin setLocation {*}[$inst getLocation]
    $twin setPlacementStatus PLACED
    puts "clock buffer [$inst getName]: [llength $loads] loads split with $name"
  }
}

# Repair leaves some buffers above the kit's fanout limit of 8 (G8e: 54, most of them long-wire buffers that drive
# 16 pins of one SRAM). Each such buffer gets twins on the same input, one for each further eight of its loads in
# order of x, so that every load keeps the same number of stages.
proc split_wide_buffers {} {
  set block [ord::get_db_block]
  set split 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} { continue }
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
    set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {
      expr {[$iterm isOutputSignal] ? "" : $iterm}}] {}]
    if {[llength $loads] + [llength [$net getBTerms]] <= 8} { continue }
    set input [[$inst findITerm A] getNet]
    set groups [expr {([llength $loads] + 7) / 8}]
    set loads [lsort -command {apply {{a b} {
      expr {[lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0]}}}} $loads]
    # Where the input net is full, the last loads move behind one more buffer on the output instead.
    if {[llength [$input getITerms]] + [llength [$input getBTerms]] + $groups - 1 > 9} {
      if {[llength $loads] > 15} {
        puts "buffer [$inst getName] keeps [llength $loads] loads: neither net has room"
        continue
      }
      buffer_loads $net [lrange $loads 7 end] "[$inst getName]_tail" {*}[$inst getLocation]
      incr split
      continue
    }
    for {set group 1} {$group < $groups} {incr group} {
      set name "[$inst getName]_twin$group"
      while {[$block findInst $name] ne "NULL" || [$block findNet "${name}_net"] ne "NULL"} { append name _next }
      set twin [odb::dbInst_create $block [$inst getMaster] $name]
      set twin_net [odb::dbNet_create $block "${name}_net"]
      foreach load [lrange $loads [expr {8 * $group}] [expr {8 * $group + 7}]] {
        $load disconnect
        $load connect $twin_net
      }
      [$twin findITerm A] connect $input
      [$twin findITerm X] connect $twin_net
      $twin setLocation {*}[$inst getLocation]
      $twin setPlacementStatus PLACED
    }
    incr split
  }
  puts "$split buffers over the fanout limit split with twins"
}

# REPAIR BUFFER SIZES
# repair_design inserts the smallest buffer, and its fanout buffers land on functional paths: after the clock tree of
# run G7 they took setup from -1.51 to -4.58 ns before any setup repair. Each new buffer on a path with less setup
# slack than the margin gets a size that suits its fanout.
proc instance_names {} {
  set names [dict create]
  foreach inst [[ord::get_db_block] getInsts] { dict set names [$inst getName] 1 }
  return $names
}

proc size_repair_buffers {before margin} {
  set resized 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} { continue }
    set master [[$inst getMaster] getName]
    if {$master ni {sg13g2_buf_1 sg13g2_buf_2}} { continue }
    set pin [get_pins $name/X]
    if {[get_property $pin slack_max] > $margin} { continue }
    set fanout [llength [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]]
    replace_cell $name [expr {$fanout > 4 ? "sg13g2_buf_8" : "sg13g2_buf_4"}]
    incr resized
  }
  puts "$resized repair buffers sized up on paths with less than $margin ns of setup slack"
}

# CLOCK NETS ACROSS THE MACROS
# The tree builder clusters SRAM clock pins of several channels on one leaf net and strings delay buffers from one
# channel to another, and such nets would cross the macros between the channels, where no vertical track is free (run
# G8: 240 global-route overflows on five such nets, which the router could not detour). Each clock load in a channel
# other than its driver's moves to a twin of the driver on the same input, placed at the east mouth of the load's
# channel, so that the twin's input runs in the logic region and its output along the channel.
proc split_channel_clock_nets {} {
  set block [ord::get_db_block]
  set spans [channel_spans]
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} { continue }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { continue }
    set source [$driver getInst]
    if {[$source findITerm A] eq "NULL"} { continue }
    lassign [$driver getAvgXY] found source_x source_y
    set home [channel_of $spans $source_x $source_y]
    set groups [dict create]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      lassign [$iterm getAvgXY] found x y
      set channel [channel_of $spans $x $y]
      if {$channel < 0 || $channel == $home} { continue }
      dict lappend groups $channel $iterm
    }
    # A driver in the logic region keeps the loads of its nearest channel. Loads in a second channel move to twins
    # as well, since the router may take such a net across the macro rows between the channels, where it can only
    # short the SRAMs' supply pins on Metal4.
    if {$home < 0} {
      if {[dict size $groups] < 2} { continue }
      set nearest -1
      dict for {channel pins} $groups {
        lassign [lindex $spans $channel] left bottom right top
        set distance [expr {$source_y < $bottom ? $bottom - $source_y : max(0, $source_y - $top)}]
        if {$nearest < 0 || $distance < $best} {
          set nearest $channel
          set best $distance
        }
      }
      dict unset groups $nearest
    }
    set input [[$source findITerm A] getNet]
    dict for {channel pins} $groups {
      set name "[$source getName]_channel$channel"
      set twin [odb::dbInst_create $block [$source getMaster] $name]
      set twin_net [odb::dbNet_create $block "${name}_net"]
      $twin_net setSigType CLOCK
      foreach pin $pins {
        $pin disconnect
        $pin connect $twin_net
      }
      [$twin findITerm A] connect $input
      [$twin findITerm X] connect $twin_net
      lassign [lindex $spans $channel] left bottom right top
      lassign [[lindex $pins 0] getAvgXY] found x y
      $twin setLocation [expr {$right - [[$twin getMaster] getWidth]}] [expr {int($y)}]
      $twin setPlacementStatus PLACED
      incr split
      puts "[llength $pins] clock pins of [$net getName] moved to $name"
    }
  }
  puts "$split groups of clock pins moved to driver twins at their channels' mouths"
}

# CHANNEL BUFFERS AT THE MOUTHS
# Legalization can push a channel buffer out of its channel's band beside the macro block, and its wires into the
# pins then have to turn in a routing cell over the macro's corner, where no track is free (run G8: the only two
# global-route overflows that no iteration removed). Such a buffer goes back into its channel's band, beside the
# mouth.
proc pull_channel_buffers {} {
  set block [ord::get_db_block]
  set spans [channel_spans]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set pulled 0
  foreach inst [$block getInsts] {
    if {![string match channel_buffer_* [$inst getName]]} { continue }
    set net [[$inst findITerm X] getNet]
    set x_sum 0
    set y_sum 0
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      lassign [$iterm getAvgXY] found x y
      set x_sum [expr {$x_sum + $x}]
      set y_sum [expr {$y_sum + $y}]
      incr loads
    }
    if {!$loads} { continue }
    set channel [channel_of $spans [expr {$x_sum / $loads}] [expr {$y_sum / $loads}]]
    lassign [$inst getLocation] x y
    if {$channel < 0} { continue }
    lassign [lindex $spans $channel] left bottom right top
    set height [[$inst getMaster] getHeight]
    if {$y >= $bottom && $y + $height <= $top} { continue }
    set middle [expr {($bottom + $top) / 2 / $row_height * $row_height}]
    $inst setLocation $x $middle
    incr pulled
  }
  puts "$pulled channel buffers pulled back into their channels"
}
