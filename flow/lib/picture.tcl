# Layout picture of a level, without the supply nets

source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr { [info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "3_place" }]
load_design $stage.odb $stage.sdc

save_image -width 512 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} $::env(PICTURE)
