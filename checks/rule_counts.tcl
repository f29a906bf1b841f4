if {[llength $argv] != 1} {
  puts stderr "usage: rule_counts.tcl RULES_REPORT"
  exit 2
}
set path [lindex $argv 0]
if {![file readable $path]} {
  puts stderr "rule_counts.tcl: report missing: $path"
  exit 1
}
set channel [open $path]
set text [read $channel]
close $channel

# Each of the three rules must have its count line, once.
set broken 0
foreach rule {1 2 3} {
  set lines [regexp -all -inline -line "^rule $rule: (\\d+) .*\$" $text]
  if {[llength $lines] != 2} {
    puts stderr "rule_counts.tcl: no single count line for rule $rule in $path"
    exit 1
  }
  set count [lindex $lines 1]
  puts "rule $rule: $count"
  if {$count > 0} {
    incr broken
  }
}
if {$broken > 0} {
  puts "FAIL $broken of 3 manufacturability rules broken"
  exit 1
}
puts "all three rule counts are zero"
