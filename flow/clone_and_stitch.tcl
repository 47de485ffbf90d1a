source [file join [file dirname [file normalize [info script]]] .. scripts register_loads.tcl]
set block [ord::get_db_block]
set limit $::env(CLONE_REGISTER_LOADS)
set ::stages $::env(SYNCHRONIZER_STAGES)

proc location {pin} {
  if {[$pin getTypeName] eq "dbBTerm"} {
    lassign [$pin getFirstPinLocation] found x y
    if {$found} { return [list $x $y] }
    return {}
  }
  [$pin getInst] getLocation
}

# Groups of at most limit pins, as few as that allows, by recursive cuts across the longer side
# at the share of pins that each side's groups will hold.
proc split_by_place {leaves limit {groups 0}} {
  if {$groups == 0} { set groups [expr {([llength $leaves] + $limit - 1) / $limit}] }
  if {$groups <= 1} { return [list $leaves] }
  set placed {}
  foreach leaf $leaves {
    set xy [location [lindex $leaf 0]]
    if {$xy eq ""} { set xy {0 0} }
    lappend placed [list {*}$xy $leaf]
  }
  set xs [lmap item $placed { lindex $item 0 }]
  set ys [lmap item $placed { lindex $item 1 }]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide ? 0 : 1}] $placed]
  set first [expr {$groups / 2}]
  set cut [expr {round([llength $sorted] * double($first) / $groups)}]
  concat [split_by_place [lmap item [lrange $sorted 0 [expr {$cut - 1}]] { lindex $item 2 }] $limit $first] \
         [split_by_place [lmap item [lrange $sorted $cut end] { lindex $item 2 }] $limit [expr {$groups - $first}]]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_[string tolower $pin]"]
    $iterm connect $net
  }
  return $net
}

proc move_leaf {leaf register} {
  lassign $leaf pin inverted
  set net [output_net $register [expr {$inverted ? "Q_N" : "Q"}]]
  $pin disconnect
  $pin connect $net
}

# Buffers and inverters left without loads are removed, back to their drivers.
proc sweep_repeaters {} {
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![is_repeater $inst]} continue
      set net [[output_iterm $inst] getNet]
      set idle [expr {$net eq "NULL"}]
      if {!$idle} {
        set directions [lmap iterm [$net getITerms] { $iterm getIoType }]
        set idle [expr {![llength [$net getBTerms]] && "INPUT" ni $directions}]
      }
      if {$idle} {
        odb::dbInst_destroy $inst
        incr removed
        set again 1
      }
    }
  }
  return $removed
}

# SCAN CHAINS
# The flops are cut into equal bands by height, one chain each. A chain runs east along the lower
# half of its band and back west along the upper half, so it starts and ends at the west edge.
set chains $::env(SCAN_CHAINS)
set flops {}
foreach inst [$block getInsts] {
  if {[is_register $inst]} { lappend flops [list {*}[$inst getLocation] $inst] }
}
set flops [lsort -integer -index 1 $flops]
set count [llength $flops]
for {set chain 0} {$chain < $chains} {incr chain} {
  set band [lrange $flops [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
  set half [expr {[llength $band] / 2}]
  set order [concat \
    [lsort -integer -index 0 [lrange $band 0 [expr {$half - 1}]]] \
    [lsort -integer -decreasing -index 0 [lrange $band $half end]]]
  set order [lmap item $order { lindex $item 2 }]

  # A chain must not end on a synchronizer stage, so such a flop moves back from the end.
  set last [expr {[llength $order] - 1}]
  while {$last > 0 && [string match $::stages [[lindex $order $last] getName]]} {
    set order [lreplace $order $last-1 $last [lindex $order $last] [lindex $order $last-1]]
    incr last -1
  }
  if {[string match $::stages [[lindex $order end] getName]]} { error "chain $chain ends on a synchronizer stage" }

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} { error "no scan port for chain $chain" }
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  foreach flop $order {
    [$flop findITerm SCD] connect $net
    set net [output_net $flop Q]
  }
  # The RTL ties scan_out low; the chain's last flop replaces the tie.
  set tie [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  if {$tie ne "NULL"} {
    foreach iterm [$tie getITerms] {
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_tie} [[$inst getMaster] getName]] && [llength [$tie getITerms]] == 1 && [llength [$tie getBTerms]] == 0} {
        odb::dbInst_destroy $inst
      }
    }
    if {[llength [$tie getITerms]] == 0 && [llength [$tie getBTerms]] == 0} { odb::dbNet_destroy $tie }
  }
  set ::chain_flops($chain) $order
  set ::band_top($chain) [lindex $band end 1]
  puts "scan: chain $chain has [llength $order] flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
}

# The stitched netlist before cloning, for the equivalence proof of the copies.
write_verilog $::env(RESULTS_DIR)/3_1_uncloned.v

# CLONING
# A register whose loads, counted through buffers and inverters, are over the limit gets copies,
# each driving one group of its loads by place; inverted loads move to Q_N. The scan load stays
# with the source. Copies can overload the registers that feed them, so the pass repeats. The
# registers that sample the reset's assertion are never copied.
proc scan_successor {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} { return $iterm }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { return $bterm }
  }
  error "[$net getName] leads to no scan input"
}

# A copy joins the chain of the band that it lies in, behind that chain's nearest flop, so that
# the chains stay even.
proc join_chain {copy} {
  lassign [$copy getLocation] x y
  set chain 0
  while {$chain < $::env(SCAN_CHAINS) - 1 && $y > $::band_top($chain)} { incr chain }
  set best 0
  set nearest -1
  set index 0
  foreach flop $::chain_flops($chain) {
    lassign [$flop getLocation] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$nearest < 0 || $distance < $nearest} {
      set nearest $distance
      set best $index
    }
    incr index
  }
  set before [lindex $::chain_flops($chain) $best]
  set chain_net [output_net $before Q]
  set successor [scan_successor $chain_net]
  $successor disconnect
  [$copy findITerm SCD] connect $chain_net
  $successor connect [output_net $copy Q]
  set ::chain_flops($chain) [linsert $::chain_flops($chain) [expr {$best + 1}] $copy]
}

proc is_scan_leaf {leaf} {
  set pin [lindex $leaf 0]
  if {[$pin getTypeName] eq "dbBTerm"} { return [string match scan_out* [$pin getName]] }
  expr {[[$pin getMTerm] getName] eq "SCD"}
}

proc never_cloned {inst} {
  foreach pattern $::env(NEVER_CLONED) {
    if {[string match $pattern [$inst getName]]} { return 1 }
  }
  return 0
}

set copies 0
for {set pass 1} {$pass <= 4} {incr pass} {
  set cloned 0
  foreach inst [$block getInsts] {
    if {![is_register $inst] || [never_cloned $inst]} continue
    set leaves [register_loads $inst]
    if {[llength $leaves] <= $limit} continue
    set functional [lmap leaf $leaves { if {[is_scan_leaf $leaf]} continue else { set leaf } }]
    set groups [split_by_place $functional [expr {$limit - 1}]]
    set index 0
    foreach group $groups {
      if {$index == 0} {
        set register $inst
      } else {
        set register [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_copy$index"]
        foreach pin {CLK D RESET_B SCE} {
          set net [[$inst findITerm $pin] getNet]
          if {$net ne "NULL"} { [$register findITerm $pin] connect $net }
        }
        set places [lsearch -all -inline -not [lmap leaf $group { location [lindex $leaf 0] }] {}]
        if {[llength $places]} {
          set x [expr {round([tcl::mathop::+ {*}[lmap xy $places { lindex $xy 0 }]] / [llength $places])}]
          set y [expr {round([tcl::mathop::+ {*}[lmap xy $places { lindex $xy 1 }]] / [llength $places])}]
          $register setLocation $x $y
          $register setPlacementStatus PLACED
        }
        join_chain $register
        incr copies
      }
      foreach leaf $group { move_leaf $leaf $register }
      incr index
    }
    puts "clone: [$inst getName] drove [llength $leaves] loads, now [llength $groups] registers"
    incr cloned
  }
  puts "clone: pass $pass cloned $cloned registers"
  if {$cloned == 0} break
}
puts "clone: $copies copies, [sweep_repeaters] idle buffers and inverters removed"
foreach inst [$block getInsts] {
  if {[is_register $inst] && [never_cloned $inst]} {
    puts "clone: [$inst getName] kept single with [llength [register_loads $inst]] loads"
  }
}
puts "scan: chains of [join [lmap chain [lsort -integer [array names ::chain_flops]] { llength $::chain_flops($chain) }] {, }] flops"
global_connect
