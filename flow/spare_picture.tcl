# ==============================================================================
# spare_picture.tcl
# Final layout with the spare groups marked
# ==============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [split $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# ---- Groups ------------------------------------------------------------------

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_g(\d+)_} [$inst getName] -> number]} {
    set box [$inst getBBox]
    dict lappend groups $number [expr {([$box xMin] + [$box xMax]) / 2 / $units}] [expr {[$box yMax] / $units}]
  }
}
if {![dict size $groups]} {
  puts "SPARE PICTURE FAILED: no spare group in $::env(DEF_FILE)"
  exit 1
}

# ---- Marks -------------------------------------------------------------------

# The highlight colours repeat every eight groups, so each group also gets its
# number, just above its highest cell to leave the cells in view.
set colour 0
foreach number [lsort -dictionary [dict keys $groups]] {
  set cells [expr {[llength [dict get $groups $number]] / 2}]
  if {[select -type Inst -name "spare_g${number}_*" -highlight [expr {$colour % 8}]] != $cells} {
    puts "SPARE PICTURE FAILED: group $number not highlighted"
    exit 1
  }
  set x 0.0
  set top 0.0
  foreach {centre_x cell_top} [dict get $groups $number] {
    set x [expr {$x + $centre_x}]
    set top [expr {max($top, $cell_top)}]
  }
  set x [expr {$x / $cells}]
  add_label -position [list $x [expr {$top + 0.5}]] -anchor "bottom center" -color white -size 12 "g$number"
  incr colour
}
puts "spare groups marked: [dict size $groups]"

# ---- What shows --------------------------------------------------------------

# Wires, supply straps and fill cover the whole core, so only cells and macros
# are drawn under the marks.
set options {}
foreach control {
  Nets/Power Nets/Ground Nets/Signal Nets/Clock Nets/Reset
  "Instances/Physical/Fill cell" "Misc/Instances/Names"
} {
  lappend options -display_option [list $control false]
}
# The picture is drawn by the layout viewer, since highlights and labels
# exist only there, and the viewer needs the area given to draw offscreen.
set die [$block getDieArea]
set area [list [expr {[$die xMin] / double($units)}] [expr {[$die yMin] / double($units)}] \
  [expr {[$die xMax] / double($units)}] [expr {[$die yMax] / double($units)}]]
save_image -area $area -width $::env(IMAGE_WIDTH) {*}$options $::env(IMAGE_FILE)
