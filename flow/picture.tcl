# DEF of a saved stage for the layout picture
read_db $::env(RESULTS_DIR)/$::env(PICTURE_STAGE).odb
write_def $::env(PICTURE_DEF)
