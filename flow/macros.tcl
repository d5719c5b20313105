# Macro placement

# Find one macro by its master and its place in the hierarchy, whichever separator the netlist uses.
proc find_macro {block master path} {
  set pattern "^[string map {/ {[./]} [ {\[} ] {\]}} $path]$"
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macros: [llength $found] instances of $master at $path"
  }
  return [lindex $found 0]
}

# Put a macro on the site and row grid of the core, rounding down, with its orientation.
proc put_macro {inst x y orientation} {
  global core_box site_width row_height
  lassign $core_box core_x core_y
  set x [expr {$core_x + floor(($x - $core_x) / $site_width + 1e-6) * $site_width}]
  set y [expr {$core_y + floor(($y - $core_y) / $row_height + 1e-6) * $row_height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  puts [format "macros: %-44s %-3s at %9.3f %9.3f" [$inst getName] $orientation $x $y]
}

lassign $core_box core_left core_bottom core_right core_top
set edge_x [expr {ceil($halo / $site_width) * $site_width}]
set edge_y [expr {ceil($halo / $row_height) * $row_height}]

# columns: pyramid at the west, then engines 0 and 2, then engines 1 and 3
set free_width [expr {$core_right - $core_left - $edge_x - $pyramid_width - 2 * $bank_width}]
set column_gap [expr {$free_width / 3.0}]
set pyramid_x [expr {$core_left + $edge_x}]
set engine_x [list [expr {$pyramid_x + $pyramid_width + $column_gap}]]
lappend engine_x [expr {[lindex $engine_x 0] + $bank_width + $column_gap}]

# rows: two engine sandwiches around the corridor
set free_height [expr {$core_top - $core_bottom - 2 * $edge_y - 4 * $bank_height}]
set row_gap [expr {$free_height / 3.0}]
set lower_bank0_y [expr {$core_bottom + $edge_y}]
set lower_bank1_y [expr {$lower_bank0_y + $bank_height + $row_gap}]
set corridor_bottom [expr {$lower_bank1_y + $bank_height}]
set corridor_top [expr {$corridor_bottom + $row_gap}]
set upper_bank0_y $corridor_top
set upper_bank1_y [expr {$upper_bank0_y + $bank_height + $row_gap}]
puts [format "macros: channels %.1f um between columns, %.1f um between rows" $column_gap $row_gap]
if {$column_gap < $channel || $row_gap < $channel} {
  error "macros: a channel is narrower than $channel um"
}

# Macros below their logic are mirrored about x, so that the pins on their bottom edge face up into it.
set pyramid_master_name [$pyramid_master getName]
# The builder, the mapper, the ingest and the control need a channel far taller than the corridor,
# or they spill behind the pyramid macros and their wires cross them on the upper layers. So the
# macros stand at the top edge and just above a strip that carries the south pins' wires east, and
# the channel between them holds the corridor.
set pyramid_upper_y [expr {$core_top - $edge_y - $pyramid_height}]
set pyramid_lower_y [expr {$core_bottom + $::env(SOUTH_STRIP)}]
if {$pyramid_lower_y + $pyramid_height + $halo > $corridor_bottom || $pyramid_upper_y - $halo < $corridor_top} {
  error "macros: the pyramid channel does not hold the corridor"
}
put_macro [find_macro $block $pyramid_master_name u_pyramid/u_mem1/u_macro] $pyramid_x $pyramid_upper_y R0
put_macro [find_macro $block $pyramid_master_name u_pyramid/u_mem0/u_macro] $pyramid_x $pyramid_lower_y MX


set bank_master_name [$bank_master getName]
foreach engine {0 1 2 3} {
  set x [lindex $engine_x [expr {$engine % 2}]]
  if {$engine < 2} {
    set bank0_y $lower_bank0_y
    set bank1_y $lower_bank1_y
  } else {
    set bank0_y $upper_bank0_y
    set bank1_y $upper_bank1_y
  }
  put_macro [find_macro $block $bank_master_name g_engine\[$engine\]/u_engine/u_bank0/u_macro] $x $bank0_y MX
  put_macro [find_macro $block $bank_master_name g_engine\[$engine\]/u_engine/u_bank1/u_macro] $x $bank1_y R0
}

# rows under the macros and their halos
# Cut one more row above and below each macro: the first rail outside the macro grid's halo
# otherwise gets no via up to TopMetal1 beside the pyramid macros.
cut_rows -halo_width_x $halo -halo_width_y [expr {$halo + $row_height}]

# Keep the vertical channels beside the macros at half density, since the macros block Metal1 to
# Metal4 and every north-south wire between the rows of logic runs there.
set channel_density 50
set channel_edges [list [expr {$pyramid_x + $pyramid_width}] [lindex $engine_x 0] \
  [expr {[lindex $engine_x 0] + $bank_width}] [lindex $engine_x 1]]
foreach {left right} $channel_edges {
  foreach {bottom top} [list $lower_bank0_y $corridor_bottom $corridor_top [expr {$upper_bank1_y + $bank_height}]] {
    create_blockage -region [list [expr {$left + $halo}] $bottom [expr {$right - $halo}] $top] -max_density $channel_density
  }
}
