source [file join [file dirname [file normalize [info script]]] read_layout.tcl]
source [file join [file dirname [file normalize [info script]]] register_loads.tcl]
set block [ord::get_db_block]
set failures {}
proc fail {text} { lappend ::failures $text; puts "FAIL $text" }

# CELL PINS
# The Liberty arcs give each register its set and clear pins and the pins that it samples
# against its clock. Scan data (SCD) only carries the chain, so it is not a sampled pin. The scan
# enable is, because it picks what the register takes at the edge.
proc lib_cell {master} {
  set cells [get_lib_cells -quiet */[$master getName]]
  if {![llength $cells]} { error "[$master getName] has no Liberty cell" }
  lindex $cells 0
}

proc pin_roles {master} {
  set name [$master getName]
  if {![info exists ::cell_roles($name)]} {
    set asynchronous {}
    set sampled {}
    set clock ""
    foreach arcs [[lib_cell $master] timing_arc_sets] {
      switch -- [$arcs role] {
        "Reg Set/Clr" { lappend asynchronous [[$arcs from] name] }
        setup {
          if {[[$arcs to] name] ne "SCD"} { lappend sampled [[$arcs to] name] }
          set clock [[$arcs from] name]
        }
      }
    }
    set sampled [lsort -unique $sampled]
    set data [lsearch -all -inline -exact -not $sampled SCE]
    set ::cell_roles($name) [dict create asynchronous [lsort -unique $asynchronous] sampled $sampled data $data clock $clock]
  }
  return $::cell_roles($name)
}

# FORWARD REACH
# Through combinational cells only, up to the register pins and macros
set hits {}
proc spread {net origin} {
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [info exists ::reached([$net getId],$origin)]} continue
    set ::reached([$net getId],$origin) 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      if {[$master isSequential]} {
        dict lappend ::hits $inst [list [[$iterm getMTerm] getName] $origin]
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT"} { lappend pending [$output getNet] }
      }
    }
  }
}

# ASYNCHRONOUS SOURCES
# The ports in ASYNC_INPUTS, then each register that a source sets or clears, until none is added.
if {![info exists ::env(ASYNC_INPUTS)] || ![llength $::env(ASYNC_INPUTS)]} {
  puts "FAIL ASYNC_INPUTS names no input port"
  puts "async_samplers: 1 failures"
  exit 1
}
foreach port $::env(ASYNC_INPUTS) {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT"} { fail "$port is not an input port"; continue }
  if {[$bterm getNet] eq "NULL"} { fail "$port is not connected"; continue }
  spread [$bterm getNet] $port
}
set cleared {}
set added 1
while {$added} {
  set added 0
  dict for {inst pins} $hits {
    if {[dict exists $cleared $inst]} continue
    set asynchronous [dict get [pin_roles [$inst getMaster]] asynchronous]
    foreach hit $pins {
      if {[lindex $hit 0] ni $asynchronous} continue
      dict set cleared $inst 1
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT"} { spread [$output getNet] [$inst getName] }
      }
      set added 1
      break
    }
  }
}

# SIGNATURES
# A net's function, traced through buffers and inverters to the port, register or gate that
# drives it, and from a gate through its inputs for a few levels. A copy whose pins were
# buffered apart, or whose gate was copied by repair, still matches. Inverters are passed too,
# because a register that samples the complement takes the same event.
proc signature {net {depth 4}} {
  if {$net eq "NULL"} { return open }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return "port [$bterm getName]" }
  }
  set driver [output_iterm_of $net]
  if {$driver eq "NULL"} { return "undriven [$net getName]" }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential]} { return "[$inst getName]/[[$driver getMTerm] getName]" }
  set cell [lib_cell $master]
  set inputs [lsort -command {apply {{a b} {string compare [[$a getMTerm] getName] [[$b getMTerm] getName]}}} \
    [lmap iterm [$inst getITerms] { if {[$iterm getIoType] eq "INPUT"} { set iterm } else continue }]]
  if {([$cell is_buffer] || [$cell is_inverter]) && [llength $inputs] == 1} { return [signature [[lindex $inputs 0] getNet] $depth] }
  if {$depth == 0} { return "net [$net getName]" }
  set function [get_property [get_lib_pins */[$master getName]/[[$driver getMTerm] getName]] function]
  set terms [lmap iterm $inputs { string cat [[$iterm getMTerm] getName] = [signature [$iterm getNet] [expr {$depth - 1}]] }]
  return "$function ([join $terms {, }])"
}

proc output_iterm_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { return $iterm }
  }
  return NULL
}

# REGISTERS THAT TAKE AN EVENT
# A register takes an asynchronous event where a source reaches a pin that it samples or its set
# or clear. Two such registers are copies when they share the clock and the function at D, and,
# where a source sets or clears them, at that pin as well. The scan enable is left out of the
# match, because it is held in function mode. Spares are never copies.
proc pin_function {inst pin} {
  if {$pin eq ""} { return none }
  signature [[$inst findITerm $pin] getNet]
}

set takers {}
set samplers 0
set copies {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict keys $hits]] {
  set roles [pin_roles [$inst getMaster]]
  set taken {}
  foreach hit [dict get $hits $inst] {
    lassign $hit pin origin
    if {$pin in [dict get $roles sampled] || $pin in [dict get $roles asynchronous]} { dict lappend taken $pin $origin }
  }
  if {![dict size $taken] || [string match spare_* [$inst getName]]} continue
  set text [join [lmap {pin origins} $taken { string cat $pin " from " [join [lsort -unique $origins] {, }] }] {; }]
  puts "  [$inst getName] ([[$inst getMaster] getName]): $text; [llength [register_loads $inst]] loads"

  set common [list [pin_function $inst [dict get $roles clock]]]
  foreach pin [dict get $roles data] { lappend common [pin_function $inst $pin] }
  if {[llength [lmap pin [dict keys $taken] { if {$pin in [dict get $roles sampled]} { set pin } else continue }]]} {
    incr samplers
    dict lappend copies [list sampled {*}$common] $inst
  }
  if {[llength [lmap pin [dict keys $taken] { if {$pin in [dict get $roles asynchronous]} { set pin } else continue }]]} {
    dict lappend copies [list cleared {*}$common {*}[lmap pin [dict get $roles asynchronous] { pin_function $inst $pin }]] $inst
  }
  lappend takers $inst
}

# COPIES
# Only the registers that a source reaches are matched, because a copy of one is reached as well.
set reported {}
dict for {key group} $copies {
  set names [lmap inst $group { $inst getName }]
  if {[llength $group] < 2 || $names in $reported} continue
  lappend reported $names
  fail "copies on one clock with the same inputs: [join $names {, }]"
}

if {!$samplers} { fail "no register samples $::env(ASYNC_INPUTS)" }
if {[llength $failures]} {
  puts "async_samplers: [llength $failures] failures"
  exit 1
}
puts "async_samplers: pass, [llength $takers] registers take events of $::env(ASYNC_INPUTS) ($samplers sample them), none has a copy"
