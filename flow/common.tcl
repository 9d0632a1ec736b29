# TECHNOLOGY AND LIBRARIES
foreach lef [concat $::env(TECH_LEF) $::env(STD_LEF) $::env(MACRO_LEFS)] { read_lef $lef }
foreach lib [concat $::env(SLOW_STD_LIB) $::env(SLOW_MACRO_LIBS)] { read_liberty $lib }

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
