# Picture of a layout from its DEF (LAYOUT_DEF in, PICTURE out)

source [file join [file dirname [info script]] .. flow setup.tcl]

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(LAYOUT_DEF)
save_image -width 1600 $::env(PICTURE)
