set block [ord::get_db_block]

# CLOCK NETS
# Every net from the clock port through repeaters and clock gates down to the flops and SRAMs.
proc is_sink {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || ([$master isSequential] && [$inst findITerm GCLK] eq "NULL")}
}
set found {}
set queue [list [$block findNet clk]]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $found [$net getName]]} continue
  dict set found [$net getName] $net
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    if {[is_sink $inst]} continue
    foreach out [$inst getITerms] {
      if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
    }
  }
}

# RULES
# CLOCK_WIDE has twice the width and twice the spacing, CLOCK_SPACED twice the spacing. The rule of
# each level is set in the flow's configuration.
create_ndr -name CLOCK_WIDE -width *2 -spacing *2
create_ndr -name CLOCK_SPACED -spacing *2
set counts {}
dict for {name net} $found {
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [is_sink [$iterm getInst]] && ![[[$iterm getInst] getMaster] isBlock]} { set leaf 1; break }
  }
  if {$name eq "clk" || [string match clknet_trunk_* $name]} {
    set rule $::env(CLOCK_TRUNK_RULE)
  } elseif {[string match sram_clknet_* $name]} {
    set rule $::env(CLOCK_SPINE_RULE)
  } elseif {$leaf} {
    set rule $::env(CLOCK_LEAF_RULE)
  } else {
    set rule $::env(CLOCK_BRANCH_RULE)
  }
  if {$rule eq "none"} {
    $net setNonDefaultRule NULL
  } else {
    assign_ndr -ndr $rule -net $name
  }
  dict incr counts $rule
}
puts "clock_rules: [dict size $found] clock nets, $counts"
