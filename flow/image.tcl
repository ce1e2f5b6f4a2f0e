read_db $::env(STAGE_DIR)/$::env(IMAGE_STAGE).odb

# layout pictures
# standard cells are drawn only from about 4 pixels per um, so the small picture shows their density instead
set picture_options {}
foreach control {Nets/Power Nets/Ground Instances/Physical/Welltap Instances/Physical/Endcap Misc/Instances/Names Misc/Instances/Pins Blockages/Placement} {
  lappend picture_options -display_option [list $control false]
}
save_image -width 640 {*}$picture_options -display_option {{Heat Maps/Placement Density} true} \
  $::env(STAGE_DIR)/$::env(IMAGE_STAGE).png
save_image -width 1000 {*}$picture_options $::env(STAGE_DIR)/$::env(IMAGE_STAGE)_cells.png
