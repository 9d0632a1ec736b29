# REPAIRS ON THE EXTRACTED WIRES
# Each proc reads timing with the routed database's extraction loaded and returns the nets whose loads it changed,
# which the caller routes again. Nets that a proc changes are timed without wires until the next estimate.

proc clock_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { return $iterm }
  }
  return "NULL"
}

proc net_driver_inst {net} {
  set driver [$net getFirstOutput]
  return [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
}

proc pin_arrival {inst pin} {
  return [get_property [get_pins [$inst getName]/$pin] arrival_max_rise]
}

# Registers below a clock tree cell, through buffers, inverters and clock gates.
proc registers_below {inst} {
  set found {}
  set pending [list $inst]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} { continue }
      foreach load [[$iterm getNet] getITerms] {
        if {![$load isInputSignal]} { continue }
        set next [$load getInst]
        if {[[$next getMaster] isBlock]} { continue }
        if {[$load getMTerm] ne "NULL" && [[$load getMTerm] getName] eq "CLK" && [$next findITerm GCLK] eq "NULL"} {
          lappend found [$next getName]
        } elseif {[[$load getMTerm] getName] in {A CLK}} {
          lappend pending $next
        }
      }
    }
  }
  return $found
}

# PORT REGISTER SKEW
# Sign-off holds every register on a port path within 0.5 ns of the mean clock arrival of all registers, at every
# corner. The tree builder balances a clock gate's subtree as one sink with delay buffers ahead of the gate, and after
# routing such a gate can come out late: on G16 the 131 registers behind the pixel input's second entry gate were
# 0.61 ns after the mean at the slow corner. Here the delay buffer nearest the latest port register is taken out,
# provided that no port register below it then comes earlier than the mean by more than the target, until every
# port register is within the target or no delay buffer qualifies. Arrivals are the slow corner's late ones; the
# derate of 1.05 is taken off to compare them with the midway arrivals that sign-off reads.
proc is_register {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL" && [$inst findITerm GCLK] eq "NULL"}]
}

# Registers that a port reaches, or that reach a port, through logic alone.
proc port_registers {clock skip} {
  set block [ord::get_db_block]
  set found [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getName] in $skip || [$bterm getNet] eq "NULL"} { continue }
    set output [expr {[$bterm getIoType] eq "OUTPUT"}]
    set pending [list [$bterm getNet]]
    set seen [dict create]
    while {[llength $pending]} {
      set pending [lassign $pending net]
      if {[dict exists $seen [$net getName]]} { continue }
      dict set seen [$net getName] 1
      set insts [expr {$output ? [list [net_driver_inst $net]] : [lmap iterm [$net getITerms] {
        expr {[$iterm isInputSignal] ? [$iterm getInst] : "NULL"}}]}]
      foreach inst $insts {
        if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [$inst findITerm GCLK] ne "NULL"} { continue }
        if {[is_register $inst]} {
          dict set found [$inst getName] $inst
          continue
        }
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} { continue }
          if {$output ? [$iterm isInputSignal] : [$iterm isOutputSignal]} { lappend pending [$iterm getNet] }
        }
      }
    }
  }
  set clocked [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    dict set clocked [[[sta::sta_to_db_pin $pin] getInst] getName] 1
  }
  return [lmap {name inst} $found { expr {[dict exists $clocked $name] ? $inst : [continue]} }]
}

proc mean_register_arrival {clock} {
  set times [lmap pin [all_registers -clock $clock -clock_pins] {
    expr {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock] ? [continue] : [get_property $pin arrival_max_rise]}
  }]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# A delay buffer whose input comes from inside a channel and whose loads lie outside that channel stays: taking it out
# would join a net across the macro rows. On G19 and E20 the trim took out the buffer that fed the channel twin of
# channel 2 from a delay buffer in the channel below, and the rerouted net crossed an SRAM on Metal4 (304 and 456
# shorts with its supply pins).
proc keeps_channel {inst spans} {
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  if {$driver eq "NULL"} { return 1 }
  lassign [$driver getAvgXY] found x y
  set home [channel_of $spans $x $y]
  if {$home < 0} { return 1 }
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {![$iterm isInputSignal]} { continue }
    lassign [$iterm getAvgXY] found x y
    if {[channel_of $spans $x $y] != $home} { return 0 }
  }
  return 1
}

proc trim_port_register_skew {clock skip target derate} {
  set registers [port_registers $clock $skip]
  set block [ord::get_db_block]
  set spans [channel_spans]
  # Arrivals are read once. A bypassed buffer's loads join a net that has no parasitics until the next extraction,
  # and timing them again read the branch with no wire at all: G17's trim read its port registers within 0.342 ns of
  # the mean, and sign-off found 0.604 ns on the routed result. Each bypass takes the buffer's own delay off every
  # register below it, and off the mean in proportion.
  set arrival [dict create]
  foreach inst $registers { dict set arrival [$inst getName] [pin_arrival $inst CLK] }
  set count [llength [all_registers -clock $clock -clock_pins]]
  set mean [mean_register_arrival $clock]
  set rewired {}
  set removed 0
  set refused [dict create]
  while {$removed < 40} {
    set latest ""
    set worst $target
    dict for {name time} $arrival {
      set offset [expr {($time - $mean) / $derate}]
      if {$offset > $worst && ![dict exists $refused $name]} {
        set latest $name
        set worst $offset
      }
    }
    if {$latest eq ""} { break }
    set chosen "NULL"
    set net [[[$block findInst $latest] findITerm CLK] getNet]
    while {$net ne "NULL" && [set driver [net_driver_inst $net]] ne "NULL"} {
      if {[string match delaybuf_* [$driver getName]] && [keeps_channel $driver $spans]} {
        set delay [expr {[pin_arrival $driver X] - [pin_arrival $driver A]}]
        set below [registers_below $driver]
        set fits 1
        foreach name $below {
          if {[dict exists $arrival $name] && ([dict get $arrival $name] - $delay - $mean) / $derate < -$target} {
            set fits 0
            break
          }
        }
        if {$fits} {
          set chosen $driver
          break
        }
      }
      set input [clock_input $driver]
      set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    }
    if {$chosen eq "NULL"} {
      dict set refused $latest 1
      continue
    }
    puts "port register skew: $latest [format %.3f $worst] ns after the mean, [$chosen getName] taken out"
    foreach name $below {
      if {[dict exists $arrival $name]} { dict set arrival $name [expr {[dict get $arrival $name] - $delay}] }
    }
    set mean [expr {$mean - $delay * [llength $below] / $count}]
    # The delay chains' inner buffers were made small above, so the one ahead of a chain's last buffer takes that
    # buffer's cell with its load. On E19 a trimmed chain left sg13g2_buf_2 driving the pixel input's entry gates 400 um
    # away, and sign-off read those registers 0.25 ns later than the trim expected.
    set input [[$chosen findITerm A] getNet]
    set previous [net_driver_inst $input]
    set cell [[$chosen getMaster] getName]
    lappend rewired $input
    bypass_buffer $chosen
    if {$previous ne "NULL" && [string match delaybuf_* [$previous getName]] && [[$previous getMaster] getName] ne $cell} {
      replace_cell [$previous getName] $cell
    }
    incr removed
  }
  set offsets [lmap time [dict values $arrival] { expr {($time - $mean) / $derate} }]
  puts "port register skew: [llength $registers] registers of $clock, $removed delay buffers taken out, offsets\
    expected from [format %.3f [tcl::mathfunc::min {*}$offsets]] to [format %.3f [tcl::mathfunc::max {*}$offsets]] ns"
  return $rewired
}

# REBUFFER CHAINS
# Setup repair with buffering strings buffers of single fanout on a path and can leave them there when the path still
# fails: G17's worst path, the boxcar's sums into the dispatcher's shift, ran through ten sg13g2_buf_2 in a row from
# the tree stage (1.1 ns). Every such chain of at least MIN buffers is listed for removal.
proc rebuffer_chains {min} {
  set block [ord::get_db_block]
  set names {}
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} { continue }
    set driver [net_driver_inst [[$inst findITerm A] getNet]]
    if {$driver ne "NULL" && [string match rebuffer* [$driver getName]]
        && [llength [[[$driver findITerm X] getNet] getITerms]] == 2} { continue }
    set chain [list $inst]
    while {1} {
      set output [[[lindex $chain end] findITerm X] getNet]
      set loads [lmap iterm [$output getITerms] { expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]} }]
      if {[llength $loads] != 1 || [llength [$output getBTerms]] || ![string match rebuffer* [[lindex $loads 0] getName]]} {
        break
      }
      lappend chain [lindex $loads 0]
    }
    if {[llength $chain] >= $min} { lappend names {*}[lmap member $chain { $member getName }] }
  }
  return $names
}

# HOLD PADS
# Hold repair leaves some endpoints under its margin that it cannot mend (RSZ-0064). On E21 one of them was the scan
# input into u_boxcar.sums[2], at +0.097 ns here and -0.120 ns at sign-off. Each such endpoint with setup slack to
# spare gets a delay cell of its own ahead of the pin, placed at the endpoint, so that the long wire keeps its driver.
proc pad_hold_endpoints {margin cell setup_spare} {
  # The paths go stale with the first insertion, so names and slacks are read first.
  set ends {}
  foreach path [find_timing_paths -path_delay min -corner fast -slack_max $margin -group_path_count 200 -endpoint_path_count 1] {
    lappend ends [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  set padded 0
  foreach {name slack} $ends {
    set pin [get_pins $name]
    if {[get_property $pin slack_max] < $setup_spare} {
      puts "hold pad: $name left, setup slack [format %.3f [get_property $pin slack_max]] ns"
      continue
    }
    set location [lmap value [[[sta::sta_to_db_pin $pin] getInst] getLocation] { ord::dbu_to_microns $value }]
    insert_buffer -buffer_cell $cell -net [get_full_name [get_nets -of_objects $pin]] -load_pins [list $name] \
      -location $location -buffer_name hold_pad_$padded -net_name hold_pad_${padded}_net
    puts "hold pad: $name at [format %.3f $slack] ns"
    incr padded
  }
  puts "hold pads: $padded delay cells"
}

# SRAM OUTPUTS
# Repair buffers a net by its own estimate of the wire, which on the SRAM output u_sram_2 A_DOUT[49] lay more than 40%
# under the extraction, so E21 left that output at 67.6 fF against its limit of 64 fF. A macro output whose extracted
# load at the slow corner is over the given limit gets a buffer a third of the way to its loads.
proc buffer_macro_outputs {limit cell} {
  set block [ord::get_db_block]
  set slow [sta::find_scene slow]
  set found {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} { continue }
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      set net [get_nets -of_objects $pin]
      # Farads from the parasitics, the limit in pF.
      set load [expr {[$net capacitance $slow max] * 1e12}]
      if {$load > $limit} { lappend found $pin $net $load }
    }
  }

  # Target points
  set targets {}
  foreach {pin net load} $found {
    set loads [get_pins -of_objects $net -filter "direction == input"]
    if {![llength $loads] || [llength [get_ports -quiet -of_objects $net]]} { continue }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] valid x0 y0
    set x 0
    set y 0
    foreach other $loads {
      lassign [[sta::sta_to_db_pin $other] getAvgXY] valid xl yl
      set x [expr {$x + $xl / double([llength $loads])}]
      set y [expr {$y + $yl / double([llength $loads])}]
    }
    lappend targets [list $pin $net $load $loads [expr {$x0 + ($x - $x0) / 3.0}] [expr {$y0 + ($y - $y0) / 3.0}]]
  }

  # The buffer goes to the origin of the standard cell nearest each target point. A point on or beside a macro sent
  # the legalizer in insert_buffer into a floating-point exception (pointOffMacro), as in E17.
  set nearest [lmap target $targets { list "" 1e12 }]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {PLACED LOCKED}} { continue }
    lassign [$inst getLocation] xi yi
    set index 0
    foreach target $targets {
      set distance [expr {abs($xi - [lindex $target 4]) + abs($yi - [lindex $target 5])}]
      if {$distance < [lindex $nearest $index 1]} { lset nearest $index [list [list $xi $yi] $distance] }
      incr index
    }
  }

  set count 0
  foreach target $targets closest $nearest {
    lassign $target pin net load loads
    set location [lmap value [lindex $closest 0] { ord::dbu_to_microns $value }]
    insert_buffer -buffer_cell $cell -net [get_full_name $net] -load_pins $loads -location $location \
      -buffer_name macro_output_$count -net_name macro_output_${count}_net
    puts "macro output: [get_full_name $pin] at [format %.1f [expr {$load * 1e3}]] fF, buffer at $location"
    incr count
  }
  puts "macro outputs: $count buffers"
}
