# ============================================================================
# image.tcl : layout picture of a saved top stage
# ============================================================================
# Reads the stage's DEF, since the picture comes from another session.

set build $::env(FLOW_BUILD)
set stage $::env(FLOW_STAGE)
set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $build/views/pie_tile.lef
read_def $build/$stage.def

# Supply wires would hide the cells, and before routing they are all the
# wires there are. The session takes a single display option.
save_image -resolution 0.2 -display_option {Nets/* false} $build/$stage.png
