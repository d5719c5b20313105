# Path exceptions and scan enable paths

set mode $::env(EXCEPTIONS_MODE)
set corner $::env(EXCEPTIONS_CORNER)
set sdc_file $::env(EXCEPTIONS_SDC)
set routed $::env(ROUTED)
set spef $::env(SPEF)
set report_file $::env(EXCEPTIONS_REPORT)
set platform $::env(PLATFORM_DIR)
set sram_views $::env(SRAM_DIR)/lib
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
set session "$mode $corner"
set path_limit 100000000

file mkdir [file dirname $report_file]
set report [open $report_file w]

proc progress {text} {
  puts "report_exceptions: $text"
}

proc emit {text} {
  puts $text
  puts $::report $text
}

proc fail {text} {
  emit "report_exceptions: FAIL $::session: $text"
  close $::report
  exit 1
}

# read the views of one corner
switch $corner {
  slow {
    set cell_view sg13g2_stdcell_slow_1p08V_125C
    set macro_view slow_1p08V_125C
  }
  fast {
    set cell_view sg13g2_stdcell_fast_1p32V_m40C
    set macro_view fast_1p32V_m55C
  }
  default {
    fail "no corner $corner, only slow or fast"
  }
}
foreach input [list $routed.odb $spef $sdc_file] {
  if {![file readable $input]} {
    fail "$input can't be read"
  }
}
progress "$session: reading $routed.odb and $spef"
read_liberty $platform/lib/$cell_view.lib
foreach macro $macros {
  read_liberty $sram_views/${macro}_$macro_view.lib
}
read_db $routed.odb
read_spef $spef
# Silence the warning that the two periods share no multiple, since path delays bound the crossings.
suppress_message STA 1010

# check the parasitics
# Count only drivers with loads, because the unused SRAM read outputs have no parasitics.
set bare 0
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set pin [sta::find_pin [string map {\\ {}} $name]]
  if {$pin eq "" || $pin eq "NULL"} {
    fail "the unannotated driver $name can't be found"
  }
  set net [$pin net]
  if {$net ne "" && $net ne "NULL" && [llength [get_pins -of_objects $net -filter "direction == input"]]} {
    incr bare
  }
}
if {$bare} {
  fail "$bare drivers with loads have no parasitics in $spef"
}

# parse the SDC, following the SDC files that it sources
set exception_commands {set_max_delay set_min_delay set_false_path set_multicycle_path}
set case_commands {set_case_analysis unset_case_analysis}
set unsupported_commands {set_clock_groups set_disable_timing unset_path_exceptions set_data_check}

proc parse_sdc {path} {
  set channel [open $path]
  set lines [split [read $channel] \n]
  close $channel
  set label [file tail $path]
  set entries {}
  set command ""
  set comment ""
  set fresh 1
  set number 0
  foreach line $lines {
    incr number
    if {$command eq ""} {
      if {[regexp {^\s*#\s?(.*)$} $line -> text]} {
        if {$fresh} {
          set comment $text
          set fresh 0
        }
        continue
      }
      if {[string trim $line] eq ""} {
        set comment ""
        set fresh 1
        continue
      }
      set start $number
    }
    append command $line \n
    if {[regexp {\\$} $line] || ![info complete $command]} continue
    set name [lindex [regexp -inline {^\s*(\S+)} $command] 1]
    set text [regsub -all {\\\n\s*} [string trim $command] { }]
    set site $label:$start
    set command ""
    set fresh 1
    if {$name eq "source"} {
      set target [string map [list {[info script]} [list $path]] [lindex [regexp -inline {^source\s+(.*)$} $text] 1]]
      if {[catch {subst $target} target] || [file extension $target] ne ".sdc"} continue
      lappend entries {*}[parse_sdc $target]
      continue
    }
    if {$name in $::exception_commands} {
      lappend entries [dict create kind exception name $name site $site text $text note $comment]
    } elseif {$name in $::case_commands} {
      lappend entries [dict create kind case name $name site $site text $text note $comment]
    } elseif {$name in $::unsupported_commands} {
      fail "$site: $name is not counted by this report"
    } elseif {[regexp "\\m([join [concat $::exception_commands $::case_commands] |])\\M" $text -> inner]} {
      fail "$site: $inner inside $name can't be matched to its line"
    }
  }
  if {[string trim $command] ne ""} {
    fail "$label:$start: command never ends"
  }
  return $entries
}

set parsed [parse_sdc $sdc_file]
set parsed_exceptions [lmap entry $parsed { if {[dict get $entry kind] ne "exception"} continue; set entry }]
set parsed_cases [lmap entry $parsed { if {[dict get $entry kind] ne "case"} continue; set entry }]
progress "$session: [llength $parsed_exceptions] path exceptions and [llength $parsed_cases] case analysis lines in [file tail $sdc_file]"

# read the SDC with the path exceptions held back
# Count each exception alone before any of them applies, so that one that cuts or bounds
# a path hides nothing from the others.
namespace eval ::held {}
set recorded {}
foreach command [concat $exception_commands $case_commands] {
  rename ::$command ::held::$command
  if {$command in $case_commands} {
    proc ::$command {args} "lappend ::recorded \[list $command \$args\]; ::held::$command {*}\$args"
  } else {
    proc ::$command {args} "lappend ::recorded \[list $command \$args\]"
  }
}
set ::clock_tree_built 1
set read_failed [catch {read_sdc $sdc_file} message]
foreach command [concat $exception_commands $case_commands] {
  rename ::$command {}
  rename ::held::$command ::$command
}
if {$read_failed} {
  fail "reading [file tail $sdc_file]: $message"
}

# match the commands that ran to the parsed lines
set ran_exceptions [lmap call $recorded { if {[lindex $call 0] ni $exception_commands} continue; set call }]
set ran_cases [lmap call $recorded { if {[lindex $call 0] ni $case_commands} continue; set call }]
foreach {kind ran lines} [list exception $ran_exceptions $parsed_exceptions case $ran_cases $parsed_cases] {
  if {[llength $ran] != [llength $lines]} {
    fail "the SDC ran [llength $ran] $kind commands and the parse found [llength $lines]"
  }
  foreach call $ran entry $lines {
    if {[lindex $call 0] ne [dict get $entry name]} {
      fail "[dict get $entry site] ran as [lindex $call 0], not [dict get $entry name]"
    }
  }
}

# collect the registers of each clock
# Stop at a register of two clocks, because a start register then no longer names its launching clock.
set clock_names [lsort [lmap clock [all_clocks] { get_name $clock }]]
set owner {}
foreach clock $clock_names {
  set registers($clock) [all_registers -clock $clock]
  foreach cell $registers($clock) {
    set name [get_full_name $cell]
    if {[dict exists $owner $name]} {
      fail "$name is clocked by both [dict get $owner $name] and $clock"
    }
    dict set owner $name $clock
  }
  progress "$session: [llength $registers($clock)] registers on $clock"
}

# group the starts by clock and input bus
# A path passes a register output only if it starts at that register, so a -through on the outputs
# picks the paths that start there and leaves the exception's own -from as it is.
set start_groups {}
foreach clock $clock_names {
  lappend start_groups "$clock registers" [get_pins -of_objects $registers($clock) -filter "direction == output"]
}
set buses {}
foreach port [all_inputs -no_clocks] {
  dict lappend buses [regsub {\[[0-9]+\]$} [get_full_name $port] {}] $port
}
foreach bus [lsort [dict keys $buses]] {
  lappend start_groups "port $bus" [dict get $buses $bus]
}

proc end_label {end} {
  set pin [$end pin]
  set clock [get_property $end endpoint_clock]
  set clock [expr {$clock eq "" ? "unclocked" : [get_name $clock]}]
  if {[$pin is_top_level_port]} {
    return "$clock outputs"
  }
  if {$clock eq "unclocked"} {
    return "unchecked pins"
  }
  return "$clock registers"
}

# list the endpoints under a filter
proc ends_of {side args} {
  set found {}
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count $::path_limit -endpoint_path_count 1 {*}$args] {
    dict set found [get_full_name [$end pin]] $end
  }
  return $found
}

proc exception_parts {command arguments} {
  set starts {}
  set rest {}
  set edges {}
  set setup 0
  set hold 0
  for {set at 0} {$at < [llength $arguments]} {incr at} {
    set word [lindex $arguments $at]
    if {[regexp {^-(rise_|fall_)?from$} $word]} {
      lappend starts $word [lindex $arguments [incr at]]
    } elseif {[regexp {^-(rise_|fall_)?(through|to)$} $word]} {
      lappend rest $word [lindex $arguments [incr at]]
    } elseif {$word in {-rise -fall}} {
      lappend edges $word
    } elseif {$word eq "-setup"} {
      set setup 1
    } elseif {$word eq "-hold"} {
      set hold 1
    } elseif {$word eq "-comment"} {
      incr at
    }
  }
  switch $command {
    set_max_delay { set sides max }
    set_min_delay { set sides min }
    default {
      set sides [expr {$setup == $hold ? {max min} : ($setup ? "max" : "min")}]
    }
  }
  return [list $starts $rest $edges $sides]
}

proc marker {side edges filter} {
  if {$side eq "max"} {
    set_max_delay -ignore_clock_latency 0.0 {*}$edges {*}$filter
  } else {
    set_min_delay -ignore_clock_latency 0.0 {*}$edges {*}$filter
  }
}

proc unmark {side edges filter} {
  unset_path_exceptions [expr {$side eq "max" ? "-setup" : "-hold"}] {*}$edges {*}$filter
}

set rows {}
if {$corner eq "slow"} {
  progress "$session: counting the endpoints of each exception"
  set index 0
  foreach call $ran_exceptions entry $parsed_exceptions {
    lassign $call command arguments
    lassign [exception_parts $command $arguments] starts rest edges sides
    set filter [concat $starts $rest]
    set site [dict get $entry site]
    if {![llength $filter]} {
      fail "$site: an exception without -from, -through or -to is a blanket"
    }
    set counts {max - min -}
    set classes {}
    foreach side $sides {

      # count the endpoints of the filter alone
      set plain [ends_of $side -unconstrained {*}$filter]

      # count them again under a marking path delay
      # A path delay also ends where its path stops at a pin without a check (a mux input that case
      # analysis turns off), so this count may be larger, by such pins only.
      marker $side $edges $filter
      set marked [ends_of $side {*}$filter]
      set extra {}
      dict for {name end} $marked {
        if {![$end is_path_delay]} {
          unmark $side $edges $filter
          fail "$site $side: the marking path delay misses $name"
        }
        if {[dict exists $plain $name]} continue
        if {[end_label $end] ne "unchecked pins"} {
          unmark $side $edges $filter
          fail "$site $side: $name is reached under a marking path delay but not by the filter alone"
        }
        lappend extra $name
      }
      set missing [lmap name [dict keys $plain] { if {[dict exists $marked $name]} continue; set name }]
      if {[llength $missing]} {
        unmark $side $edges $filter
        fail "$site $side: [llength $missing] endpoints reached by the filter are lost under a marking path delay, such as [lindex $missing 0]"
      }
      if {[llength $extra]} {
        progress "$session: $site $side: [llength $extra] pins without a check end paths only under the exception: [join [lrange $extra 0 3] {, }]"
      }
      dict set counts $side [dict size $marked]

      # split the endpoints by where the paths start
      set placed {}
      foreach {group objects} $start_groups {
        if {![llength $objects]} continue
        dict for {name end} [ends_of $side {*}$starts -through $objects {*}$rest] {
          if {![dict exists $marked $name]} {
            unmark $side $edges $filter
            fail "$site $side: $name reached from $group but not in the total"
          }
          dict set classes "$group -> [end_label $end]" $side $name 1
          dict set placed $name 1
        }
      }
      dict for {name end} $marked {
        if {[dict exists $placed $name]} continue
        set clock [get_property $end startpoint_clock]
        set clock [expr {$clock eq "" ? "unclocked" : [get_name $clock]}]
        dict set classes "$clock other starts -> [end_label $end]" $side $name 1
      }
      unmark $side $edges $filter
    }
    progress "$session: $site $command: setup [dict get $counts max], hold [dict get $counts min] endpoints"
    lappend rows [list $index $command $site $filter $sides $counts $classes [dict get $entry text]]
    incr index
  }

  # check that no marker is left
  foreach side {max min} {
    foreach end [sta::find_timing_paths -path_delay $side -group_path_count $path_limit -endpoint_path_count 1] {
      if {[$end is_path_delay]} {
        fail "a marking path delay is left on the $side side at [get_full_name [$end pin]]"
      }
    }
  }
}

# apply the exceptions as the SDC wrote them
foreach call $ran_exceptions {
  [lindex $call 0] {*}[lindex $call 1]
}

# check the applied exceptions
# A false path must leave none of its paths timed. A path delay that bounds fewer endpoints than
# counted shares them with another exception.
foreach row $rows {
  lassign $row index command site filter sides counts
  foreach side $sides {
    set ends [ends_of $side {*}$filter]
    if {$command eq "set_false_path" && [dict size $ends]} {
      fail "$site: [dict size $ends] endpoints still timed on the $side side under the false path"
    }
    if {$command in {set_max_delay set_min_delay}} {
      set bounded [llength [lmap end [dict values $ends] { if {![$end is_path_delay]} continue; set end }]]
      if {$bounded != [dict get $counts $side]} {
        progress "$session: note $site bounds $bounded of its [dict get $counts $side] endpoints, another exception takes the rest"
      }
    }
  }
}

# count the timed endpoints
set timed {}
foreach end [sta::find_timing_paths -path_delay max -group_path_count $path_limit -endpoint_path_count 1] {
  dict set timed [get_full_name [$end pin]] 1
}

# write the exception table
set inside 0
set union_setup {}
set union_hold {}
set sum 0
if {$corner eq "slow"} {
  set listing_file [file rootname $report_file].endpoints
  set listing [open $listing_file w]
  puts $listing [join {line check class endpoint} \t]
  emit ""
  emit "Exceptions, $mode mode ([file tail $sdc_file]), $corner corner"
  emit [format "%-3s %-20s %-16s %6s %6s  %s" # exception line setup hold classes]
  foreach row $rows {
    lassign $row index command site filter sides counts classes text
    set first 1
    set names [lsort [dict keys $classes]]
    if {![llength $names]} {
      set names {none}
    }
    foreach class $names {
      if {$class eq "none"} {
        set note "no path"
      } else {
        set note "$class:"
        foreach side {max min} {
          if {[dict exists $classes $class $side]} {
            append note " [dict size [dict get $classes $class $side]] [expr {$side eq "max" ? "setup" : "hold"}]"
          }
        }
        if {[regexp {^(\S+) (registers|other starts) -> (\S+) registers$} $class -> from kind to] && $from eq $to} {
          append note "  INSIDE ONE CLOCK"
          incr inside
        }
      }
      if {$first} {
        emit [format "%-3d %-20s %-16s %6s %6s  %s" [expr {$index + 1}] $command $site \
          [dict get $counts max] [dict get $counts min] $note]
        set first 0
      } else {
        emit [format "%-3s %-20s %-16s %6s %6s  %s" "" "" "" "" "" $note]
      }
    }
    emit "    [string range $text 0 150]"
    foreach side {max min} {
      if {[dict get $counts $side] eq "-"} continue
      incr sum [dict get $counts $side]
    }
    dict for {class sides} $classes {
      if {[dict exists $sides max]} { set union_setup [dict merge $union_setup [dict get $sides max]] }
      if {[dict exists $sides min]} { set union_hold [dict merge $union_hold [dict get $sides min]] }
      dict for {side names} $sides {
        foreach name [lsort [dict keys $names]] {
          puts $listing [join [list $site [expr {$side eq "max" ? "setup" : "hold"}] $class $name] \t]
        }
      }
    }
  }
  close $listing
  progress "$session: endpoints of each exception in $listing_file"
}

# list the case analysis
emit ""
emit "Case analysis, $mode mode"
if {![llength $parsed_cases]} {
  emit "  none"
}
foreach call $ran_cases entry $parsed_cases {
  emit [format "  %-16s %-44s %s" [dict get $entry site] [dict get $entry text] [dict get $entry note]]
}

# report the scan_en paths
# Ask for each launching clock alone, since scan_en has an input delay against both.
emit ""
set scan_pin [sta::find_pin scan_en]
set held [sta::pin_sim_logic_value $scan_pin]
if {$held in {0 1}} {
  emit "scan_en, $mode mode, $corner corner: held at $held, no path timed"
} else {
  emit "scan_en, $mode mode, $corner corner"
  emit [format "  %-5s %-20s %-30s %9s %9s  %s" check start end endpoints slack "worst endpoint"]
  foreach side {max min} {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    set found 0
    foreach clock $clock_names {
      set worst {}
      set count {}
      foreach end [sta::find_timing_paths -from [get_clocks $clock] -through [get_ports scan_en] -path_delay $side \
          -group_path_count $path_limit -endpoint_path_count 1 -sort_by_slack] {
        set label [end_label $end]
        if {[$end is_path_delay]} {
          append label " (bounded)"
        }
        dict incr count $label
        if {![dict exists $worst $label]} {
          dict set worst $label $end
        }
      }
      foreach label [lsort [dict keys $worst]] {
        set end [dict get $worst $label]
        emit [format "  %-5s %-20s %-30s %9d %9.3f  %s (%s)" $check "scan_en ($clock)" $label [dict get $count $label] \
          [expr {[$end slack] * 1e9}] [get_full_name [$end pin]] [$end check_role]]
        incr found
      }
    }
    if {!$found} {
      emit "  $check: none"
    }
  }
}

# write the summary
emit ""
if {$corner eq "slow"} {
  emit [format "summary %s: %d exceptions, %d setup and %d hold endpoints excepted of %d timed (%d summed over exceptions), %d classes inside one clock" \
    $session [llength $rows] [dict size $union_setup] [dict size $union_hold] [dict size $timed] $sum $inside]
} else {
  emit [format "summary %s: %d timed endpoints, exceptions counted at the slow corner" $session [dict size $timed]]
}
if {$inside && $mode eq "func"} {
  fail "$inside exception classes start and end at registers of one clock"
}
close $report
progress "$session: PASS"
