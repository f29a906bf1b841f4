set tolerance 5.0 ;# ps between a model figure and the flat one

if {[llength $argv] == 0 || [llength $argv] % 2 != 0} {
  puts "FAIL give flat and model result files in pairs"
  exit 1
}
set figures [dict create]
set corners {}
foreach {flat model} $argv {
  foreach {file source} [list $flat flat $model model] {
    if {![file readable $file]} {
      puts "FAIL input missing: $file"
      exit 1
    }
    set handle [open $file]
    while {[gets $handle line] >= 0} {
      if {![regexp {^(\S+) (\S+) (\S+) (-?[0-9.]+) (\S+) (-?[0-9.]+)$} $line -> port corner first first_value second second_value]} {
        puts "FAIL unparsed line in $file: $line"
        exit 1
      }
      if {$corner ni $corners} {
        lappend corners $corner
      }
      dict set figures $port $first $corner $source $first_value
      dict set figures $port $second $corner $source $second_value
    }
    close $handle
  }
}

set failures 0
set worst 0.0
puts [format "%-16s %-20s %s" port figure [join [lmap corner $corners {format "%9s %9s" "$corner flat" "$corner model"}] " "]]
dict for {port list} $figures {
  dict for {figure values} $list {
    set row [format "%-16s %-20s" $port $figure]
    foreach corner $corners {
      if {![dict exists $values $corner flat] || ![dict exists $values $corner model]} {
        puts "FAIL $port $figure has no flat or model figure at $corner"
        exit 1
      }
      set flat [dict get $values $corner flat]
      set model [dict get $values $corner model]
      append row [format " %9.1f %9.1f" $flat $model]
      set difference [expr {abs($model - $flat)}]
      set worst [expr {max($worst, $difference)}]
      if {$difference > $tolerance} {
        append row " <"
        incr failures
      }
    }
    puts $row
  }
}
puts [format "largest difference %.1f ps, tolerance %.1f ps" $worst $tolerance]
if {$failures > 0} {
  puts "FAIL $failures figures of the model differ from flat timing by more than $tolerance ps"
  exit 1
}
puts "model-compare: pass"
