# DELAY CHAINS OF THE CLOCK TREE
# The tree builder balances the early branches against the deep, gated ones with chains of its largest buffer. Most
# chains stand above the root clock gates and toggle at idle: on G10 the 343 delay buffers drew 4.96 of the 13.60 mW
# measured in the idle window, more than the registers (2.70 mW). Each buffer of a chain that drives only the next
# one is replaced by CHAIN_BUFFER, and the last one keeps its size, since it drives the branch. A smaller buffer
# delays a little more, so each chain then loses buffers from its end until the arrival at its last buffer is back
# within half a stage of what it was; that keeps every branch's latency and so the skew. Call with timing set up.

proc chain_arrival {inst} {
  return [get_property [get_pins [$inst getName]/A] arrival_max_rise]
}

proc clock_delay_chains {} {
  set block [ord::get_db_block]
  set chains {}
  foreach inst [$block getInsts] {
    if {![string match delaybuf_* [$inst getName]]} { continue }
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver ne "NULL" && [chain_next [$driver getInst]] eq $inst} { continue }
    set chain [list $inst]
    while {[set next [chain_next [lindex $chain end]]] ne ""} { lappend chain $next }
    if {[llength $chain] > 1} { lappend chains $chain }
  }
  return $chains
}

# The delay buffer that is the only load of this one's output, or nothing.
proc chain_next {inst} {
  if {![string match delaybuf_* [$inst getName]]} { return "" }
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} { return "" }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
  }
  if {[llength $loads] == 1 && [string match delaybuf_* [[lindex $loads 0] getName]]} { return [lindex $loads 0] }
  return ""
}

# Takes a buffer out of its chain: its load moves to its input net.
proc bypass_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} { continue }
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Returns the nets whose loads changed, which the caller routes again.
proc shrink_clock_delay_chains {cell} {
  set chains [clock_delay_chains]
  set before [dict create]
  foreach chain $chains {
    dict set before [[lindex $chain end] getName] [chain_arrival [lindex $chain end]]
  }
  set resized 0
  foreach chain $chains {
    foreach inst [lrange $chain 0 end-1] {
      replace_cell [$inst getName] $cell
      incr resized
    }
  }
  # Timing here keeps the wires that it has: a resized buffer stands where the old one stood.
  set removed 0
  set rewired {}
  set residual {}
  foreach chain $chains {
    set last [lindex $chain end]
    set body [lrange $chain 0 end-1]
    set late [expr {[chain_arrival $last] - [dict get $before [$last getName]]}]
    set stage [expr {([chain_arrival $last] - [chain_arrival [lindex $chain 0]]) / [llength $body]}]
    set count [expr {min([llength $body], max(0, int(round($late / $stage))))}]
    foreach inst [lrange $body [expr {[llength $body] - $count}] end] {
      if {$count == 0} { break }
      lappend rewired [[$inst findITerm A] getNet]
      bypass_buffer $inst
      incr removed
    }
    lappend residual [expr {[chain_arrival $last] - [dict get $before [$last getName]]}]
  }
  set residual [lsort -real $residual]
  puts "delay chains: [llength $chains], $resized buffers resized to $cell, $removed taken out; change of the\
    arrival at a chain's last buffer from [format %.3f [lindex $residual 0]] to [format %.3f [lindex $residual end]] ns"
  return $rewired
}
