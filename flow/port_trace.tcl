# PORT REGISTERS
# The registers that take an interface's inputs or drive its outputs, found
# from the ports through at most three cells of logic (buffers, the scan
# mux of the flop itself, an enable mux, hold buffers and delay cells),
# never through a clock gate. Clock and reset ports are left out. Shared by
# the placement hook and the layout check.
proc port_is_register {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_*df* $master] || [string match {sg13g2_dl[hl]*} $master]}]
}

proc port_registers {bterm {depth 3}} {
  set found {}
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return $found
  }
  set frontier [list $net]
  set seen [dict create]
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  for {set level 0} {$level <= $depth && [llength $frontier]} {incr level} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || [string match sg13g2_slgcp* [[$inst getMaster] getName]]} continue
        if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
        set name [$inst getName]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        if {[port_is_register $inst]} {
          lappend found $inst
          continue
        }
        foreach other [$inst getITerms] {
          if {$input ? ![$other isOutputSignal] : ![$other isInputSignal]} continue
          set other_net [$other getNet]
          if {$other_net eq "NULL" || [$other_net getSigType] in {POWER GROUND CLOCK}} continue
          lappend next $other_net
        }
      }
    }
    set frontier $next
  }
  return $found
}

proc interface_registers {patterns} {
  set found [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    set match 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set match 1 }
    }
    if {!$match || [string match *_clk $name] || [string match *_rst_n $name]} continue
    foreach inst [port_registers $bterm] {
      dict set found [$inst getName] $inst
    }
  }
  return [dict values $found]
}
