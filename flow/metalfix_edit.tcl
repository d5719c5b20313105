# Metal-only change: pin edits on existing cells

source flow/eco_common.tcl
eco_start edit
read_db $::env(METALFIX_START_DB)
set block [ord::get_db_block]

# record the start's cells
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc metalfix_new_net {name} {
  if {[eco_net $name] ne "NULL"} {
    error "edit: the net $name exists already"
  }
  odb::dbNet_create [ord::get_db_block] $name
}

# Move one pin to a net. Only pins change: a cell that loses its loads keeps its inputs.
proc metalfix_connect {inst_name pin net_name} {
  set inst [eco_inst $inst_name]
  set net [eco_net $net_name]
  if {$inst eq "NULL" || $net eq "NULL"} {
    error "edit: no cell $inst_name or net $net_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "edit: $inst_name has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  incr ::edits
}

# apply the change list
set edits 0
source $layout_dir/changes.tcl
eco_figure pin_edits $edits

# no cell may come, go, move or change its master
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name] ||
      [dict get $start_cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    incr moved
  }
}
if {$moved || [llength [$block getInsts]] != [dict size $start_cells]} {
  error "edit: $moved cells differ from the start, which a metal-only change forbids"
}
eco_figure cells [dict size $start_cells]

# the wires stay as they are; the wire step trims and routes them
write_def $layout_dir/1_edit.def
eco_figure seconds [format %.1f [expr {([clock milliseconds] - $::stage_start) / 1000.0}]]
