# Repair on a routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_in.odb 5_eco_in.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Read the routed wires' parasitics from the final report's extraction
# Extracting here would drop the router's patches from the database, and the
# detailed router then finds broken wires on thousands of nets.
set base_spef [file join [file dirname $::env(RESULTS_DIR)] base 6_final.spef]
foreach corner {slow fast} {
  read_spef -corner $corner $base_spef
}

proc eco_report {label} {
  puts "ECO: $label, [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}

eco_report "before repair"

# Hand the routed database on unchanged when nothing is over its limit
set hold_margin [expr {[info exists ::env(WLR_ECO_HOLD_MARGIN)] ? $::env(WLR_ECO_HOLD_MARGIN) : ""}]
set hold_short [expr {$hold_margin ne "" && [sta::worst_slack_cmd "min"] < 1e-12 * $hold_margin}]
if {[sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0 && !$hold_short} {
  puts "ECO: nothing to repair"
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  file copy -force $::env(RESULTS_DIR)/5_eco_in.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
  exit
}

# Note each net's pins and each cell's place
set pins_before {}
foreach net [$block getNets] {
  dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]]
}
set places_before {}
foreach inst [$block getInsts] {
  dict set places_before [$inst getName] [concat [$inst getLocation] [$inst getOrient]]
}

# Repair slew and load with margin
# The routed wires carry more load than global routing estimated, and
# sign-off limits slew to the kit's 320 ps at the slow corner. A margin of
# 15% covers the difference between this extraction and sign-off's.
remove_fillers
source $::env(PLATFORM_DIR)/fastroute.tcl
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental
repair_design -slew_margin 15 -cap_margin 15

# Repair hold where the level asks for it, with the HB delay cells free
if {$hold_short} {
  set delay_cells [get_lib_cells */HB*]
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
  set_dont_use $delay_cells
}

# Legalize the new cells only
# Every cell of the routed database stays where it is, and each new cell
# keeps a site free on both sides, so that no routed pin loses its access
# (DRT-1231 stopped a run in which neighbours had moved).
set new_cells {}
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $places_before [$inst getName]]} {
    lappend new_cells $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "ECO: [llength $new_cells] new cells"
if {[llength $new_cells]} {
  set_placement_padding -instances [get_cells [lmap inst $new_cells {$inst getName}]] -left 1 -right 1
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Clear the wires of every net whose pins changed or whose cells moved
set touched {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  set pins [lsort [lmap iterm [$net getITerms] {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]]
  set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set place [concat [$inst getLocation] [$inst getOrient]]
      if {![dict exists $places_before [$inst getName]] || [dict get $places_before [$inst getName]] ne $place} {
        set changed 1
        break
      }
    }
  }
  if {$changed} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend touched $name
  }
}
# Clear the nets that the level names as well
# A fresh session recomputes pin access with the routed wires in place, and
# the scan enable's own wires left a flip-flop's SE pin of the partition with
# no access point (DRT-1231), although nothing near it changed.
if {[info exists ::env(WLR_ECO_CLEAR_NETS)]} {
  foreach name $::env(WLR_ECO_CLEAR_NETS) {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco.tcl: no net $name to clear"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend touched $name
  }
}
puts "ECO: [llength $touched] nets to route again"
global_route -end_incremental

# Route the changed nets, then fill and connect
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement


eco_report "after repair, new nets without parasitics"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/5_eco_in.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
