# Layout picture

source [file join [file dirname [info script]] setup.tcl]
read_lef $tech_lef
read_lef $cell_lef
foreach memory $memories { read_lef [kit_view lef $memory.lef] }
read_def $::env(PICTURE_DEF)
save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_FILE)
