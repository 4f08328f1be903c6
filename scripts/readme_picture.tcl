# =============================================================================
# readme_picture.tcl
# Routed level with supply grid and fill hidden
# =============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [split $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# ---- What shows ---------------------------------------------------------------

# Supply straps, fill and the signal wires cover the whole core, so only
# cells, macros, slices and the clock wires are drawn.
set options {}
foreach control {
  Nets/Power Nets/Ground Nets/Signal Nets/Reset
  "Instances/Physical/Fill cell" "Misc/Instances/Names"
} {
  lappend options -display_option [list $control false]
}
save_image -width $::env(IMAGE_WIDTH) {*}$options $::env(IMAGE_FILE)
