# =============================================================================
# readme_picture.tcl
# Small picture of the top for the README
# =============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $::env(SLICE_LEF)
read_def $::env(DEF_FILE)

save_image -width 800 $::env(IMAGE_FILE)
