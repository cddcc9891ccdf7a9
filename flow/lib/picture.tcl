# ============================================================================
# picture.tcl : small layout picture of a routed level
# ============================================================================
# Writes the picture that the README shows. The session reads the final DEF,
# since the picture comes from an open tool's session.

set platform $::env(PLATFORM_DIR)
set def      $::env(PICTURE_DEF)
set image    $::env(PICTURE_FILE)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
foreach lef [split $::env(PICTURE_LEFS)] {
  read_lef $lef
}
read_def $def

# Cells are drawn only where they span a few pixels, so the resolution
# follows the level: about 1,000 pixels across.
# Signal wires are shown, supplies and the bump layers are not
set resolution $::env(PICTURE_RESOLUTION)
save_image -resolution $resolution \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Layers/M8 false} -display_option {Layers/M9 false} -display_option {Layers/V8 false} \
  $image
