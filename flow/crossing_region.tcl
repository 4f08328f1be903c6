# ==============================================================================
# crossing_region.tcl
# Clock crossing registers held by the APB pins
# ==============================================================================

# The clk/pclk crossings are bounded to one core cycle. The placer spread
# their logic over the strip, where gates that also gather the slices'
# status drew the bounded wire out to the middle of the die and back. The
# registers of both ends and the logic between them are held in a region by
# the APB pins, so that the bounded wire stays short; the bound itself is
# unchanged.

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc cell_names {cells} {
  lsearch -all -inline -not -exact [lmap cell $cells {get_full_name $cell}] ""
}

proc between {from_cells to_cells} {
  set outputs [get_pins -of_objects $from_cells -filter "direction == output"]
  set inputs  [get_pins -of_objects $to_cells -filter "direction == input"]
  set ahead  [cell_names [get_fanout -from $outputs -only_cells -flat]]
  set behind [cell_names [get_fanin -to $inputs -only_cells -flat]]
  lmap name $ahead { expr {$name in $behind ? $name : [continue]} }
}

# The core registers taken are those that a crossing path reaches or
# leaves, so that the rest of the block stays by its own pins.
proc crossing_registers {registers from_cells to_cells} {
  set outputs [get_pins -of_objects $from_cells -filter "direction == output"]
  set inputs  [get_pins -of_objects $to_cells -filter "direction == input"]
  set reached [cell_names [get_fanout -from $outputs -only_cells -flat]]
  set feeding [cell_names [get_fanin -to $inputs -only_cells -flat]]
  lmap name [cell_names $registers] {
    expr {$name in $reached || $name in $feeding ? $name : [continue]}
  }
}

set apb_registers  [get_cells $crossing_apb_cells -filter "is_sequential == 1"]
set core_registers [get_cells [crossing_registers \
  [get_cells $crossing_core_cells -filter "is_sequential == 1"] $apb_registers $apb_registers]]
set members [lsort -unique [concat \
  [cell_names $apb_registers] [cell_names $core_registers] \
  [between $apb_registers $core_registers] [between $core_registers $apb_registers]]]
puts "crossing region: [llength $core_registers] core registers on crossing paths"

# ---- Region ----------------------------------------------------------------------

# The box starts at the core's west edge and spans the APB pins in y.
set ys {}
foreach port [get_ports $crossing_ports] {
  set bterm [$block findBTerm [get_full_name $port]]
  lassign [$bterm getFirstPinLocation] placed x y
  if {$placed} {
    lappend ys $y
  }
}
if {![llength $ys]} {
  error "crossing region: no placed APB pin"
}
set core   [$block getCoreArea]
set left   [$core xMin]
set right  [expr {$left + round($crossing_region_width * $units)}]
set bottom [expr {max([$core yMin], [tcl::mathfunc::min {*}$ys] - round($crossing_region_margin * $units))}]
set top    [expr {min([$core yMax], [tcl::mathfunc::max {*}$ys] + round($crossing_region_margin * $units))}]

set region [odb::dbRegion_create $block crossings]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $left $bottom $right $top
set group [odb::dbGroup_create $region crossings]
foreach name $members {
  $group addInst [$block findInst $name]
}
puts [format "crossing region: %d cells in %.1f x %.1f um at (%.1f, %.1f)" [llength $members] \
  [expr {($right - $left) / double($units)}] [expr {($top - $bottom) / double($units)}] \
  [expr {$left / double($units)}] [expr {$bottom / double($units)}]]
