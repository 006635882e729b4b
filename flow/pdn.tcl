source [file join [file dirname [info script]] load.tcl]

load_stage 2_macros

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails, M5 and M6 straps, sparse M7, and an M8 and M9 mesh whose
# M9 straps are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.2

# Each M6 strap lies under the M8 strap of its net, so an M7 strap joins
# the two by stacked vias and no current runs along M7 between them.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 2.912 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 5.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default via arrays between M6 and M7 and between M8 and M9 break the cut
# spacing rules, so their cut pitch is set.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macro grid: M5 straps across each macro's M4 supply pins
# The macro's current runs up to 9 um along these straps to the nearest M6
# strap of its net, so they are wider than the core's.
define_pdn_grid -name macros -macro -cells $macro_masters -grid_over_boundary \
  -voltage_domains CORE -halo $macro_grid_halo
add_pdn_stripe -grid macros -layer M5 -width 0.216 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

# Each macro's current climbs from M6 to M7 at the few core straps above it,
# and those vias carried the highest current of the grid, so the macros get
# M7 straps of their own, two for each net between its M5 straps.
# A strap that reaches into the halo of an abutting macro is dropped, which
# left each snoop bank with one VDD strap, so all of them stay 1.1 um inside
# the outline.
add_pdn_stripe -grid macros -layer M7 -width 0.544 -spacing 0.296 -pitch 4.32 -offset 1.4
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid macros -layers {M7 M8}

pdngen

# every macro's supply pins must meet M4 to M5 vias of the macro grid
set open 0
foreach net_name {VDD VSS} {
  set net [[block] findNet $net_name]
  set vias {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      if {[[$via getBottomLayer] getName] eq "M4"} {
        lappend vias [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach inst [macros] {
    set box [$inst getBBox]
    set landed 0
    foreach via $vias {
      lassign $via x0 y0 x1 y1
      if {$x0 >= [$box xMin] && $x1 <= [$box xMax] && $y0 >= [$box yMin] && $y1 <= [$box yMax]} {
        incr landed
      }
    }
    if {$landed == 0} {
      puts "macro [$inst getName] has no via on its $net_name pins"
      incr open
    }
  }
}
if {$open} {
  fail "$open macro supply pins are not reached by the grid"
}

# both nets keep the same number of M5 and M7 straps over every macro
set uneven 0
foreach inst [macros] {
  set box [$inst getBBox]
  set counts {}
  foreach net_name {VDD VSS} {
    foreach layer {M5 M7} {
      set straps {}
      foreach swire [[[block] findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
          set x [expr {([$wire xMin] + [$wire xMax]) / 2}]
          if {![$wire isVia] && [[$wire getTechLayer] getName] eq $layer
              && $x > [$box xMin] && $x < [$box xMax]
              && [$wire yMax] > [$box yMin] && [$wire yMin] < [$box yMax]} {
            lappend straps $x
          }
        }
      }
      dict set counts $layer $net_name [llength [lsort -unique $straps]]
    }
  }
  foreach layer {M5 M7} {
    if {[dict get $counts $layer VDD] != [dict get $counts $layer VSS]} {
      puts "macro [$inst getName] has [dict get $counts $layer VDD] VDD and [dict get $counts $layer VSS] VSS straps on $layer"
      incr uneven
    }
  }
}
if {$uneven} {
  fail "$uneven macro grids lost straps of one net"
}

# The core's M6 straps cross a macro at its own phase of their pitch, so a
# bank can meet three straps of one net and two of the other. That is
# reported for the drop analysis to judge.
foreach inst [macros] {
  set box [$inst getBBox]
  set crossings {}
  foreach net_name {VDD VSS} {
    set straps {}
    foreach swire [[[block] findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        set y [expr {([$wire yMin] + [$wire yMax]) / 2}]
        if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M6"
            && $y > [$box yMin] && $y < [$box yMax]
            && [$wire xMax] > [$box xMin] && [$wire xMin] < [$box xMax]} {
          lappend straps $y
        }
      }
    }
    lappend crossings [llength [lsort -unique $straps]]
  }
  puts "FLOW M6 straps over [$inst getName]: VDD [lindex $crossings 0], VSS [lindex $crossings 1]"
}
check_supply_pins
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name -floorplanning} message]} {
    fail "power grid check of $net_name: $message"
  }
}

save_stage 3_pdn
