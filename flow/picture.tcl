# Layout picture

source $::env(FLOW_DIR)/settings_$::env(LEVEL).tcl
source $::env(FLOW_DIR)/views.tcl

read_lefs
read_def $::env(PICTURE_DEF)
save_image -width 1600 $::env(PICTURE)
