# Picture of a layout from its DEF (LAYOUT_DEF in, PICTURE out, PICTURE_WIDTH pixels wide, 1600 by default)

source [file join [file dirname [info script]] .. flow setup.tcl]

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(LAYOUT_DEF)
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1600}]
save_image -width $width $::env(PICTURE)
