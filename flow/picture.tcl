# =============================================================================
# picture.tcl : layout picture of a stage's DEF
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]

set def_file $::env(LAYOUT_DEF)
read_lef_views [netlist_macros $def_file]
read_def $def_file

save_image -resolution 2.0 $::env(LAYOUT_PICTURE)
