# Parts of the clock network, by where each cell sits in the tree:
#   trunk    buffers that carry the clock to over an eighth of the registers
#   branch   buffers with more than one load, below the trunk
#   single   buffers with one load, below the trunk: repeaters and balancing pads
#   leaf     buffers that drive register clock pins
#   gate     clock gates
#   sram     buffers whose loads are SRAM clock pins alone, and the repeaters that feed them
# clock_parts returns a dict of instance name -> {part master}.

namespace eval clock_parts {
  variable cells {}
  variable loads {}
}

proc clock_parts::walk {} {
  variable cells
  variable loads
  set block [ord::get_db_block]
  set cells {}
  set nets [list [[$block findBTerm clk] getNet] ""]
  while {[llength $nets]} {
    set nets [lassign $nets net parent]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set name [$inst getName]
      if {[$inst isBlock]} {
        dict lappend loads $parent sram
        continue
      }
      if {[string match *lgcp* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set output GCLK
      } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
        set output [expr {[string match *_inv_* $master] ? "Y" : "X"}]
      } else {
        dict lappend loads $parent register
        continue
      }
      dict lappend loads $parent cell
      dict set cells $name [list $parent $master]
      set out [[$inst findITerm $output] getNet]
      if {$out ne "NULL"} { lappend nets $out $name }
    }
  }
}

proc clock_parts {} {
  set clock_parts::cells {}
  set clock_parts::loads {}
  clock_parts::walk
  set cells $clock_parts::cells
  set loads $clock_parts::loads
  set children {}
  dict for {name item} $cells { dict lappend children [lindex $item 0] $name }
  set registers_below {}
  set srams_below {}
  # from the leaves up, until every count is known
  set pending [dict keys $cells]
  while {[llength $pending]} {
    set next {}
    foreach name $pending {
      set ready 1
      set registers 0
      set srams 0
      if {[dict exists $children $name]} {
        foreach child [dict get $children $name] {
          if {![dict exists $registers_below $child]} { set ready 0; break }
          incr registers [dict get $registers_below $child]
          incr srams [dict get $srams_below $child]
        }
      }
      if {!$ready} { lappend next $name; continue }
      foreach load [expr {[dict exists $loads $name] ? [dict get $loads $name] : {}}] {
        if {$load eq "register"} { incr registers }
        if {$load eq "sram"} { incr srams }
      }
      dict set registers_below $name $registers
      dict set srams_below $name $srams
    }
    if {[llength $next] == [llength $pending]} { error "clock_parts: a loop in the clock network" }
    set pending $next
  }
  set total 0
  foreach load [dict values $loads] { foreach kind $load { if {$kind eq "register"} { incr total } } }
  set parts {}
  dict for {name item} $cells {
    lassign $item parent master
    set own [expr {[dict exists $loads $name] ? [dict get $loads $name] : {}}]
    if {[string match *lgcp* $master]} {
      set part gate
    } elseif {[dict get $registers_below $name] == 0 && [dict get $srams_below $name] > 0} {
      set part sram
    } elseif {"register" in $own} {
      set part leaf
    } elseif {[dict get $registers_below $name] * 8 > $total} {
      set part trunk
    } elseif {[llength $own] == 1} {
      set part single
    } else {
      set part branch
    }
    dict set parts $name [list $part $master]
  }
  return $parts
}
