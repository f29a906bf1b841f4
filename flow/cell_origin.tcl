source [file join [file dirname [info script]] config.tcl]

# One stage's database, given by the caller with the stage's name
foreach name {CELL_STAGE CELL_DB} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
set stage $::env(CELL_STAGE)
if {![file readable $::env(CELL_DB)]} {
  error "database of stage $stage missing: $::env(CELL_DB)"
}

# ORIGIN BY NAME
# The layout stages name the cells they add by their purpose. Everything
# else comes from synthesis.
proc origin {name master} {
  switch -regexp -- $name {
    {^(input|output)[0-9]+$} { return "port buffers" }
    {^(rebuffer|load_slew|split|wire|fanout|max_cap|max_length|remap)[0-9]+$} { return "buffering and repair" }
    {^clkbuf_} { return "clock tree" }
    {^scan_} { return "scan stitching" }
    {^hold[0-9]+$} { return "hold repair" }
    {^spare_} { return "spare cells" }
  }
  if {[string match TIE* $master]} {
    return "tie cells"
  }
  return "synthesis"
}

# Hold cells by the kind of path: from an input port (through its buffer),
# else by the kind of endpoint that the chain of hold cells feeds
proc from_input {inst} {
  set net [[$inst findITerm A] getNet]
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver [$iterm getInst]
      if {[string match hold* [$driver getName]]} {
        return [from_input $driver]
      }
      return [regexp {^input[0-9]+$} [$driver getName]]
    }
  }
  return 0
}
proc hold_endpoint {inst} {
  if {[from_input $inst]} {
    return "input port"
  }
  set kinds {}
  set queue [list [[$inst findITerm Y] getNet]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[llength [$net getBTerms]] > 0} {
      lappend kinds "output port"
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set load [$iterm getInst]
      if {[string match hold* [$load getName]]} {
        lappend queue [[$load findITerm Y] getNet]
      } elseif {[[$load getMaster] isBlock]} {
        lappend kinds "register-file input"
      } elseif {[[$iterm getMTerm] getName] eq "SI"} {
        lappend kinds "scan input"
      } else {
        lappend kinds other
      }
    }
  }
  set kinds [lsort -unique $kinds]
  foreach kind {"register-file input" "scan input" "output port"} {
    if {$kind in $kinds} {
      return $kind
    }
  }
  return other
}

set origins {synthesis "port buffers" "buffering and repair" "tie cells" "scan stitching" "clock tree" "hold repair" "spare cells"}
set hold_kinds {"register-file input" "scan input" "input port" "output port" other}
foreach key [concat $origins $hold_kinds total] {
  set count($key) 0
  set count(hold:$key) 0
}
read_db $::env(CELL_DB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match FILL* $master] || [string match TAP* $master]} {
    continue
  }
  set kind [origin [$inst getName] $master]
  incr count($kind)
  incr count(total)
  if {$kind eq "hold repair"} {
    incr count(hold:[hold_endpoint $inst])
  }
}

# One line a stage: the counts by origin, the total and the hold cells by
# endpoint, in the order of the header line.
puts [format "%-10s %s" stage [join [lmap key [concat $origins total $hold_kinds] {string map {" " _} $key}] " "]]
puts [format "%-10s %s %s" $stage [join [lmap key [concat $origins total] {set count($key)}] " "] [join [lmap key $hold_kinds {set count(hold:$key)}] " "]]
