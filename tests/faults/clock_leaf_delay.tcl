source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] flow config.tcl]
source [file join $flow(root) flow clock_nets.tcl]

set final $flow(build)/final
read_db $final/wou.odb
foreach lib $kit(libs,SS) {
  read_liberty $lib
}
set db [ord::get_db]
set block [ord::get_db_block]

# SLOW LEAF DRIVER
# The clk leaf net of the tree builder with the most registers gets the
# weakest delay cell as its driver, which delays every register on it. The
# trunk's own cells are held and left alone.
set widest NULL
set widest_sinks 0
foreach pair [clock_nets $block clk] {
  lassign $pair net kind
  if {$kind ne "leaf"} {
    continue
  }
  set sinks 0
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver [$iterm getInst]
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      incr sinks
    }
  }
  if {$driver ne "NULL" && ![$driver isDoNotTouch] && $sinks > $widest_sinks && [string match BUF* [[$driver getMaster] getName]]} {
    set widest $driver
    set widest_sinks $sinks
  }
}
if {$widest eq "NULL"} {
  error "no clk leaf net driven by a buffer"
}
set slow [$db findMaster HB1xp67_ASAP7_75t_R]
set old [[$widest getMaster] getName]
if {$slow eq "NULL" || ![$widest swapMaster $slow]} {
  error "[$widest getName]: no swap to HB1xp67_ASAP7_75t_R"
}
puts "fault: [$widest getName] ($old, $widest_sinks registers) swapped to HB1xp67_ASAP7_75t_R"

# Only the DEF is written. The new driver's pins miss the routed wires, so
# extraction from a database with it stops on an open net, while the wires'
# parasitics from the unchanged database still hold for the new driver.
write_def $final/wou.def
