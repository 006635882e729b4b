source [file join [file dirname [info script]] load.tcl]

# The grade's routed database of release 1.3, with the spares joined as
# the patch says. No cell is added, removed, moved or resized.
read_db $::env(ECO_BASE)
read_libraries

proc cell_places {} {
  set places {}
  foreach inst [[block] getInsts] {
    lassign [$inst getLocation] x y
    lappend places "[$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]"
  }
  return [lsort $places]
}

set places_before [cell_places]
source $::env(ECO_CHANGE)
if {[cell_places] ne $places_before} {
  fail "the patch changed a cell's master or place"
}

# The nets whose connections changed lose their wires, and are routed
# again in a session of their own. Every other wire stays.
set listing [open $::env(ECO_NETS)]
set patch_nets [split [string trim [read $listing]] \n]
close $listing
set destroyed 0
foreach name $patch_nets {
  set net [[block] findNet $name]
  if {$net eq "NULL"} {
    fail "patch net $name is not in the database"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
foreach net $::eco_touched_nets {
  if {[$net getName] ni $patch_nets} {
    fail "net [$net getName] changed its connections but is not a patch net"
  }
}
puts "FLOW eco patch nets: [llength $patch_nets], $destroyed of them had wires"

write_def $results_dir/eco_netlist.def
