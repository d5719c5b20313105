# Hold buffers by the pins they lead to

source flow/load.tcl
read_db $::env(HOLD_DB)
set block [ord::get_db_block]
puts "hold_buffers: $::env(HOLD_DB)"

# follow one buffer's output through further buffers to the pins that end its paths
proc end_kinds {inst} {
  set kinds {}
  set frontier [list [[$inst findITerm X] getNet]]
  set visited 0
  while {[llength $frontier] && $visited < 64} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    incr visited
    if {[llength [$net getBTerms]]} {
      lappend kinds "output port"
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      set output [$load findITerm X]
      if {$output ne "NULL" && [$output getNet] ne "NULL" && [regexp {_(buf|dlygate)} $master]} {
        lappend frontier [$output getNet]
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {[string match RM_IHPSG13_* $master]} {
        lappend kinds "SRAM input"
      } elseif {$pin eq "SCD"} {
        lappend kinds "scan input"
      } elseif {[$load findITerm CLK] ne "NULL" && $pin eq "D"} {
        lappend kinds "register data"
      } else {
        lappend kinds "logic"
      }
    }
  }
  return [lsort -unique $kinds]
}

# count the buffers that repair inserted for hold, by where they lead
set counts [dict create]
set total 0
foreach inst [$block getInsts] {
  if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
  incr total
  dict incr counts [join [end_kinds $inst] " and "]
}
puts "hold_buffers: $total in all"
foreach key [lsort [dict keys $counts]] {
  puts [format "hold_buffers: %5d to %s" [dict get $counts $key] $key]
}
