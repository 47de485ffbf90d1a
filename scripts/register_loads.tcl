proc is_register {inst} {
  regexp {^sg13g2_s?df} [[$inst getMaster] getName]
}

proc is_repeater {inst} {
  regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { return $iterm }
  }
  return NULL
}

# {pin inverted} for every leaf that the net reaches through buffers and inverters; a pin is an
# ITerm or an output BTerm.
proc leaf_loads {net {inverted 0}} {
  set leaves {}
  if {$net eq "NULL"} { return $leaves }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      set flip [string match *inv* [[$inst getMaster] getName]]
      lappend leaves {*}[leaf_loads [[output_iterm $inst] getNet] [expr {$inverted ^ $flip}]]
    } else {
      lappend leaves [list $iterm $inverted]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { lappend leaves [list $bterm $inverted] }
  }
  return $leaves
}

# Leaves of a register, as {pin inverted} with inverted counted from Q.
proc register_loads {inst} {
  set leaves {}
  foreach {pin flip} {Q 0 Q_N 1} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} { lappend leaves {*}[leaf_loads [$iterm getNet] $flip] }
  }
  return $leaves
}
