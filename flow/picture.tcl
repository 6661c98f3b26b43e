source flow/settings.tcl

set stage $::env(STAGE)
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $build/$stage/$stage.def

# The supply mesh covers the whole core, so it stays out of the picture.
save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build/$stage/$stage.png
