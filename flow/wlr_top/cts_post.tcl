# Top timing repair after the clock tree

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Hang the SRAMs on the register tree
# Each SRAM's clock pin joins the leaf net of the register tree whose buffer
# is nearest, so the SRAM is clocked with the flops around it.
set leaves {}
foreach net [$block getNets] {
  if {![string match *clk_regs [$net getName]]} continue
  set driver ""
  set drives_flops 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      set drives_flops 1
    }
  }
  if {$driver ne "" && $drives_flops} {
    lappend leaves [list $net {*}[$driver getLocation]]
  }
}
if {[llength $leaves] == 0} {
  error "cts_post.tcl: no leaf net of the register tree found"
}
foreach name $::wlr_sram_clock_pins {
  set iterm [$block findITerm $name]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
  puts [format "CTS: %s on %s, %.1f um from its buffer" $name [$best getName] \
    [expr {$best_distance / double($dbu)}]]
}

# Reorder the scan chains by clock leaf
source $::env(WLR_TOP_FLOW)/scan_reorder.tcl

# Read the constraints again
# Port budgets count from the registers' mean clock arrival, which exists only
# now. ORFS has dropped SDC_FILE by this step, so config.mk passes the path as
# WLR_SDC_FILE.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(WLR_SDC_FILE)
estimate_parasitics -placement

proc top_slack_report {label} {
  foreach scene {slow fast} {
    set corner [sta::find_scene $scene]
    puts [format "CTS: %s %s setup WNS %.1f ps TNS %.0f ps, hold WNS %.1f ps TNS %.0f ps" \
      $label $scene \
      [expr {1e12 * [sta::worst_slack_scene $corner max]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $corner max]}] \
      [expr {1e12 * [sta::worst_slack_scene $corner min]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $corner min]}]]
  }
}
top_slack_report "before repair,"
source $::env(WLR_TOP_FLOW)/clock_report.tcl
report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -format end -digits 1

# Repair setup and hold at both corners, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

top_slack_report "after repair,"
report_clock_skew -digits 1
report_checks -path_delay max -scenes slow -group_path_count 3 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes fast -group_path_count 3 -endpoint_path_count 1 \
  -format full_clock_expanded -digits 1
source $::env(WLR_TOP_FLOW)/clock_report.tcl
