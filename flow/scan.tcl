source [file join [file dirname [info script]] load.tcl]

load_stage 4_pins

# The kit's scan_replace does not work, and odb refuses to swap a master
# whose pins differ, so every flop is rebuilt as its scan twin under the
# same name, on the same nets and in the same group.
set db [ord::get_db]
set swapped 0
set inverted 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set base [lindex [split $name _] 0]
  if {![string match DFF* $base]} {
    continue
  }
  if {![dict exists $scan_twins $base]} {
    fail "flop [$inst getName] ($name) has no scan twin"
  }
  set twin [$db findMaster [string map [list $base [dict get $scan_twins $base]] $name]]
  set inst_name [$inst getName]
  set group [$inst getGroup]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend pins [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create [block] $twin $inst_name]
  if {$group ne "NULL"} {
    $group addInst $scan
  }
  dict for {pin net} $pins {
    if {$pin eq "Q"} {
      # the twin has only QN, so an inverter restores Q
      set inverter [odb::dbInst_create [block] [$db findMaster INVx2_ASAP7_75t_L] "${inst_name}_scan_inverter"]
      set complement [odb::dbNet_create [block] "${inst_name}_scan_qn"]
      [$scan findITerm QN] connect $complement
      [$inverter findITerm A] connect $complement
      [$inverter findITerm Y] connect $net
      if {$group ne "NULL"} {
        $group addInst $inverter
      }
      incr inverted
    } else {
      [$scan findITerm $pin] connect $net
    }
  }
  incr swapped
}
puts "flops swapped to scan twins: $swapped, with an output inverter: $inverted"
if {$swapped == 0} {
  fail "no flop found to swap"
}

global_connect
check_supply_pins

save_stage 5_scan
