source [file join [file dirname [file dirname [file normalize [info script]]]] flow config.tcl]

foreach name {CHECK_DEF CHECK_SLVT_LIMIT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
if {![file readable $::env(CHECK_DEF)]} {
  error "input missing: $::env(CHECK_DEF)"
}

read_lef $kit(tech_lef)
foreach lef [concat $kit(cell_lefs) $kit(macro_lefs)] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

# COUNT BY THRESHOLD VOLTAGE
# Fill, decap and tap cells carry no logic and are left out.
foreach flavour {L R SL} {
  set count($flavour) 0
}
set physical 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    incr physical
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    error "[$inst getName]: no threshold flavour in master [$master getName]"
  }
  incr count($flavour)
}
set cells [expr {$count(L) + $count(R) + $count(SL)}]
if {$cells == 0} {
  error "no standard cell in $::env(CHECK_DEF)"
}
puts "standard cells $cells, macros $macros, fill, decap and tap cells left out $physical"
foreach flavour {L R SL} {
  puts [format "  %-4s %7d  %5.1f%%" ${flavour}VT $count($flavour) [expr {100.0 * $count($flavour) / $cells}]]
}
set share [expr {100.0 * $count(SL) / $cells}]
if {$share > $::env(CHECK_SLVT_LIMIT)} {
  puts [format "FAIL SLVT share %.1f%% over %s%%" $share $::env(CHECK_SLVT_LIMIT)]
  error "SLVT share over the limit"
}
puts [format "SLVT share %.1f%%, limit %s%%" $share $::env(CHECK_SLVT_LIMIT)]
