# Layout picture from a DEF, drawn by OpenROAD on an offscreen display

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
save_image -resolution $::env(PICTURE_SCALE) $::env(PICTURE_PNG)
