source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef $lef_files {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cells, macros and pins, with the supply grid above M2 left out
set options {}
foreach layer {M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -resolution 0.1 {*}$options $::env(PICTURE_PNG)
