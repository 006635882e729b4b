source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $tech_lef
foreach lef $lef_files {
  read_lef $lef
}
read_def $::env(CHECKS_DEF)
write_verilog $::env(CHECKS_VERILOG)
