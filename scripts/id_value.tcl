set path [lindex $argv 0]
if {$path eq "" || ![file readable $path]} {
  puts stderr "id_value.tcl: register file source missing: '$path'"
  exit 1
}
set text [read [set handle [open $path]]]
close $handle

set value ""
foreach {name width} {ID_NAME 24 BASE_REVISION 4 METAL_REVISION 4} {
  if {![regexp "localparam logic \\\[[expr {$width - 1}]:0\\\] $name = ${width}'h(\[0-9A-Fa-f_\]+);" $text -> field]} {
    puts stderr "id_value.tcl: no $width-bit $name in $path"
    exit 1
  }
  append value [format %0*X [expr {$width / 4}] 0x[string map {_ {}} $field]]
}
puts $value
