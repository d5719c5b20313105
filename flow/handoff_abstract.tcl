# Pin clearances of the abstract

# read the macro of an abstract: its size, signal pins and obstructions, in database units
proc abstract_read {path dbu} {
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  set size {}
  set pins {}
  set obstructions {}
  set obs_first -1
  set obs_last -1
  set section macro
  set pin ""
  set layer ""
  set number 0
  foreach line $lines {
    set words [regexp -all -inline {[^\s;]+} $line]
    set word [lindex $words 0]
    switch -- $section {
      macro {
        if {$word eq "SIZE"} {
          set size [list [expr {round([lindex $words 1] * $dbu)}] [expr {round([lindex $words 3] * $dbu)}]]
        } elseif {$word eq "PIN"} {
          set section pin
          set pin [lindex $words 1]
          set use SIGNAL
          set shapes {}
        } elseif {$word eq "OBS"} {
          set section obs
          set obs_first $number
        }
      }
      pin {
        if {$word eq "USE"} {
          set use [lindex $words 1]
        } elseif {$word eq "LAYER"} {
          set layer [lindex $words 1]
        } elseif {$word eq "RECT"} {
          lappend shapes [list $layer {*}[lmap value [lrange $words 1 4] {expr {round($value * $dbu)}}]]
        } elseif {$word in {POLYGON VIA}} {
          error "abstract: pin $pin has a $word, which the cut does not handle"
        } elseif {$word eq "END" && [lindex $words 1] eq $pin} {
          if {$use ni {POWER GROUND}} {
            foreach shape $shapes {
              lappend pins [list $pin {*}$shape]
            }
          }
          set section macro
        }
      }
      obs {
        if {$word eq "LAYER"} {
          set layer [lindex $words 1]
        } elseif {$word eq "RECT"} {
          dict lappend obstructions $layer [lmap value [lrange $words 1 4] {expr {round($value * $dbu)}}]
        } elseif {$word eq "END" && [llength $words] == 1} {
          set obs_last $number
          set section macro
        } elseif {$word ne ""} {
          error "abstract: $word in the obstructions, which the cut does not handle"
        }
      }
    }
    incr number
  }
  if {$size eq "" || $obs_last < 0} {
    error "abstract: $path has no SIZE or no complete OBS"
  }
  return [dict create lines $lines size $size pins $pins obstructions $obstructions \
    obs_first $obs_first obs_last $obs_last]
}

# merge intervals {lo hi} into a sorted list without overlaps
proc spans_merge {spans} {
  set merged {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span lo hi
    if {[llength $merged] && $lo <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], $hi)}]
    } else {
      lappend merged $span
    }
  }
  return $merged
}

# x intervals of the boxes that span the slab from y0 to y1
proc spans_across {boxes y0 y1} {
  set spans {}
  foreach box $boxes {
    lassign $box x0 b0 x1 b1
    if {$b0 <= $y0 && $b1 >= $y1 && $x1 > $x0} {
      lappend spans [list $x0 $x1]
    }
  }
  return [spans_merge $spans]
}

proc spans_minus {spans cuts} {
  set left {}
  foreach span $spans {
    lassign $span lo hi
    foreach cut $cuts {
      lassign $cut cut_lo cut_hi
      if {$cut_hi <= $lo || $cut_lo >= $hi} continue
      if {$cut_lo > $lo} {
        lappend left [list $lo $cut_lo]
      }
      set lo [expr {max($lo, $cut_hi)}]
      if {$lo >= $hi} break
    }
    if {$lo < $hi} {
      lappend left [list $lo $hi]
    }
  }
  return $left
}

# Split the boxes less the cuts into rectangles, slab by slab along y, and join each rectangle
# with the one below while their x intervals agree.
proc boxes_minus {boxes cuts} {
  set ys {}
  foreach box [concat $boxes $cuts] {
    lappend ys [lindex $box 1] [lindex $box 3]
  }
  set ys [lsort -integer -unique $ys]
  set open {}
  set result {}
  foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
    set spans [spans_minus [spans_across $boxes $y0 $y1] [spans_across $cuts $y0 $y1]]
    set still {}
    dict for {span start} $open {
      if {$span in $spans} {
        dict set still $span $start
      } else {
        lappend result [list [lindex $span 0] $start [lindex $span 1] $y0]
      }
    }
    foreach span $spans {
      if {![dict exists $still $span]} {
        dict set still $span $y0
      }
    }
    set open $still
  }
  dict for {span start} $open {
    lappend result [list [lindex $span 0] $start [lindex $span 1] [lindex $ys end]]
  }
  return $result
}

proc boxes_turned {boxes} {
  lmap box $boxes {list [lindex $box 1] [lindex $box 0] [lindex $box 3] [lindex $box 2]}
}

# Cut each signal pin's own obstruction from the pin out to the die's edge, by the layer's minimum
# spacing all round. No other wire of the block comes closer to the pin than that, so the cut uncovers
# none, while a wire no wider than the pin keeps the same distance from the obstruction. A cut by the
# wider spacing of wide metal (0.24 um) uncovered the edges of two wires beside pins.
proc abstract_cut_pins {source target} {
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set abstract [abstract_read $source $dbu]
  lassign [dict get $abstract size] width height
  set cuts {}
  set clearances {}
  set counts {}
  foreach pin [dict get $abstract pins] {
    lassign $pin name layer x0 y0 x1 y1
    set edges {}
    foreach edge {west east south north} touched [list [expr {$x0 == 0}] [expr {$x1 == $width}] \
        [expr {$y0 == 0}] [expr {$y1 == $height}]] {
      if {$touched} {
        lappend edges $edge
      }
    }
    if {[llength $edges] != 1} {
      error "abstract: pin $name touches [llength $edges] edges of the block, not one"
    }
    set tech_layer [$tech findLayer $layer]
    if {$tech_layer eq "NULL"} {
      error "abstract: pin $name is on $layer, which the technology lacks"
    }
    set spacing [$tech_layer getSpacing]
    dict set clearances $layer $spacing
    dict incr counts $layer
    set cut [list [expr {max(0, $x0 - $spacing)}] [expr {max(0, $y0 - $spacing)}] \
      [expr {min($width, $x1 + $spacing)}] [expr {min($height, $y1 + $spacing)}]]
    switch $edges {
      west {lset cut 0 0}
      east {lset cut 2 $width}
      south {lset cut 1 0}
      north {lset cut 3 $height}
    }
    dict lappend cuts $layer $cut
  }

  # write the obstructions, the pins' layers cut in whichever direction gives fewer rectangles
  set lines [dict get $abstract lines]
  set obs [list "  OBS"]
  dict for {layer boxes} [dict get $abstract obstructions] {
    if {[dict exists $cuts $layer]} {
      set along [boxes_minus $boxes [dict get $cuts $layer]]
      set across [boxes_turned [boxes_minus [boxes_turned $boxes] [boxes_turned [dict get $cuts $layer]]]]
      if {[llength $across] < [llength $along]} {
        set boxes $across
      } else {
        set boxes $along
      }
      puts [format "handoff: %s obstruction cut around %d pins at %.3f um, %d rectangles" $layer \
        [dict get $counts $layer] [expr {double([dict get $clearances $layer]) / $dbu}] [llength $boxes]]
    }
    lappend obs "    LAYER $layer ;"
    foreach box [lsort -integer -index 1 [lsort -integer -index 0 $boxes]] {
      lappend obs "     RECT  [join [lmap value $box {format %.10g [expr {double($value) / $dbu}]}]] ;"
    }
  }
  lappend obs "  END"
  foreach layer [dict keys $cuts] {
    if {![dict exists [dict get $abstract obstructions] $layer]} {
      puts "handoff: $layer carries pins and no obstruction"
    }
  }
  set lines [lreplace $lines [dict get $abstract obs_first] [dict get $abstract obs_last] {*}$obs]
  set file [open $target w]
  puts -nonewline $file [join $lines "\n"]
  close $file
}
