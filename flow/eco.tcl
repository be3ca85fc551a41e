# Repair on a routed database

source $::env(SCRIPTS_DIR)/load.tcl

proc eco_report {label} {
  puts "ECO: $label, [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}

# Speed up the paths under the setup margin by threshold swaps
# This second stage runs on the routed result after its final report. The
# kit's LVT, RVT and SLVT variants of a cell share their LEF geometry, so a
# swap keeps every routed wire, and the result's own extraction still holds.
# Routing every net again had moved the worst path of ch-route-4 from
# +2.1 ps to -0.4 ps. A swap that takes hold below the level's hold margin,
# or below the hold slack that the stage started with, is undone, and so is
# one that adds to the total negative hold slack: where the worst hold stays
# short, the floor alone would let other paths fall to it.
if {[info exists ::env(WLR_ECO_SWAP)]} {
  load_design 6_1_fill.odb 6_1_fill.sdc
  set_propagated_clock [all_clocks]
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
  }
  eco_report "before threshold swaps"

  set setup_margin $::env(WLR_ECO_SETUP_MARGIN)
  set hold_floor [expr {min(1e12 * [sta::worst_slack_cmd "min"], $::env(WLR_ECO_HOLD_MARGIN))}]
  set hold_tns [sta::total_negative_slack_cmd "min"]
  set passes [expr {[info exists ::env(WLR_ECO_SWAP_PASSES)] ? $::env(WLR_ECO_SWAP_PASSES) : 1000}]
  set faster {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL}
  set kept {}
  set swaps 0
  set stuck {}
  for {set pass 0} {$pass < $passes} {incr pass} {
    # Pick the slowest stage that has a faster variant on the worst path
    # that has one. An endpoint whose path has none is passed over from then
    # on: top-swap-1 stopped on the host clock gate's enable, whose cells
    # were SLVT already, with 97 other endpoints short.
    set best ""
    foreach path_end [find_timing_paths -path_delay max -sort_by_slack -group_path_count 200 -endpoint_path_count 1] {
      if {[get_property $path_end slack] >= $setup_margin} break
      set endpoint [get_full_name [get_property $path_end endpoint]]
      if {[dict exists $stuck $endpoint]} continue
      set best_delay -1
      set previous ""
      foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne "" && ![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
          set inst [sta::sta_to_db_inst [$pin instance]]
          set master [$inst getMaster]
          set name [$master getName]
          set variant ""
          foreach {slow fast} $faster {
            if {[string match *$slow $name]} {
              set variant [string range $name 0 end-[string length $slow]]$fast
            }
          }
          set candidate [expr {$variant eq "" ? "NULL" : [[ord::get_db] findMaster $variant]}]
          if {$candidate ne "NULL" && ![$master isSequential] && [$candidate getWidth] == [$master getWidth]
              && [$inst getName] ni $kept && $arrival - $previous > $best_delay} {
            set best [list $inst $name $variant]
            set best_delay [expr {$arrival - $previous}]
          }
        }
        set previous $arrival
      }
      if {$best ne ""} break
      dict set stuck $endpoint 1
      puts "ECO: no stage of the path to $endpoint has a faster variant ([format %.1f [get_property $path_end slack]] ps)"
    }
    if {$best eq ""} {
      puts "ECO: no path under the margin has a faster stage"
      break
    }

    # Swap it, and undo the swap where hold gets short
    lassign $best inst name variant
    replace_cell [$inst getName] $variant
    if {1e12 * [sta::worst_slack_cmd "min"] < $hold_floor || [sta::total_negative_slack_cmd "min"] < $hold_tns - 1e-13} {
      replace_cell [$inst getName] $name
      lappend kept [$inst getName]
    } else {
      puts "ECO: [$inst getName] $name to $variant"
      incr swaps
    }
  }
  puts "ECO: $swaps threshold swaps, [llength $kept] undone for hold"
  eco_report "after threshold swaps"
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  exit
}

# A stage that stopped in detailed routing starts again from the database
# that the router started from, where the level asks for it: the edits before
# routing are the same on every run (top-eco-3's two attempts logged them
# line for line alike).
set resume [expr {[info exists ::env(WLR_ECO_RESUME)] && $::env(WLR_ECO_RESUME)}]
load_design [expr {$resume ? "5_eco_grt.odb" : "5_eco_in.odb"}] 5_eco_in.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Bar the cells that the flow's own stages bar
# Each stage of the flow sets them itself; without this the hold repair of
# the first run of this stage on the fifth routed top took the HB delay
# cells, and its slew repair put 57 HB1 cells on long wires as repeaters.
set_dont_use $::env(DONT_USE_CELLS)

# Read the routed wires' parasitics from the final report's extraction
# Extracting here would drop the router's patches from the database, and the
# detailed router then finds broken wires on thousands of nets.
# A second round names the first round's extraction in WLR_ECO_SPEF.
if {[info exists ::env(WLR_ECO_SPEF)]} {
  set base_spef $::env(WLR_ECO_SPEF)
} else {
  set base_spef [file join [file dirname $::env(RESULTS_DIR)] base 6_final.spef]
}
puts "ECO: routed parasitics from $base_spef"
foreach corner {slow fast} {
  read_spef -corner $corner $base_spef
}

# Estimate the wires of the nets that the edits change, where the level asks
# With only the extraction read, a net that an edit changes loses its
# parasitics and is timed with no wire at all. On top-eco-4 the lockup
# scan_lockup_45_1 then missed hold by 24.3 ps at FF behind the round's own
# leaf buffer 100 um away, and the media inputs of u_channel1 by 2.5 ps
# behind the new buffer ahead of its clock pin, which the round's hold
# repair had taken as met. Naming the placement as the parasitics' source,
# without estimating, keeps the extraction on every unchanged net and gives
# each changed net a placement estimate when it is next timed. A trial on
# top-eco-4 (a clock buffer ahead of u_channel0's pin) timed that pin 2.1 ps
# later than with no wire.
if {[info exists ::env(WLR_ECO_ESTIMATE_NEW)] && $::env(WLR_ECO_ESTIMATE_NEW)} {
  est::set_parasitics_src placement
  puts "ECO: changed nets are timed with placement estimates"
}

# Read the level's own constraints again where it names them
# The routed flow wrote its constraints out with each budget's reference pin
# fixed, so a budget that the level's SDC gained after its route comes in
# only this way. The SDC is read once the routed parasitics are in, its
# clocks replace the written ones with all that refers to them, and the
# result is what this stage writes for the final report and the swaps.
if {[info exists ::env(WLR_ECO_SDC)]} {
  set ::clock_tree_built 1
  read_sdc $::env(WLR_ECO_SDC)
  set_propagated_clock [all_clocks]
}
proc eco_write_sdc {} {
  if {[info exists ::env(WLR_ECO_SDC)]} {
    write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
  } else {
    file copy -force $::env(RESULTS_DIR)/5_eco_in.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
  }
}

# Route the cleared nets, then fill and connect
proc eco_route {} {
  set block [ord::get_db_block]
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1

  # Stop on a signal net that has pins to join and no wire
  # The router reports no violation for a net that it never routed. On
  # ch-eco-4 the net of a port-skew buffer got no global route guide and no
  # wire, with 0 violations reported, and only sign-off's LVS found it open.
  set unrouted {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      lappend unrouted "[$net getName] ([llength [$net getGuides]] guides)"
    }
  }
  if {[llength $unrouted]} {
    error "eco.tcl: [llength $unrouted] nets with pins and no wire after routing: [join $unrouted {, }]"
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement

  eco_report "after routing, new nets without parasitics"
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  eco_write_sdc
}
if {$resume} {
  puts "ECO: routing again from 5_eco_grt.odb"
  eco_route
  exit
}

# Find register clock pins over the level's bound at the slow corner
# The bound stands for the specification's clock-pin slew at the typical
# corner, which this flow does not time. Macro clock pins are left out.
proc slow_clock_pins {} {
  set found {}
  if {![info exists ::env(WLR_ECO_CLOCK_SLEW)]} {
    return $found
  }
  foreach pin [all_registers -clock_pins] {
    if {[[[sta::sta_to_db_pin $pin] getInst] isBlock]} continue
    set slew [get_property $pin slew_max]
    if {$slew > $::env(WLR_ECO_CLOCK_SLEW)} {
      lappend found [list $pin $slew]
    }
  }
  return $found
}

eco_report "before repair"
set slow_clocks [slow_clock_pins]
puts "ECO: [llength $slow_clocks] clock pins over the bound"

# Hand the routed database on unchanged when nothing is over its limit
set hold_margin [expr {[info exists ::env(WLR_ECO_HOLD_MARGIN)] ? $::env(WLR_ECO_HOLD_MARGIN) : ""}]
set hold_short [expr {$hold_margin ne "" && [sta::worst_slack_cmd "min"] < 1e-12 * $hold_margin}]
if {[sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0 && !$hold_short
    && [llength $slow_clocks] == 0} {
  puts "ECO: nothing to repair"
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  eco_write_sdc
  exit
}

# Note each net's pins and each cell's master and place
set pins_before {}
foreach net [$block getNets] {
  dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]]
}
set places_before {}
foreach inst [$block getInsts] {
  dict set places_before [$inst getName] [concat [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Open the incremental global route before the first edit
# The global router gives guides only to the nets that change after this
# call. On ch-eco-4 the port-skew step's first buffer went in before it, its
# new clock net got no guide, and the detailed router left it without a wire
# while reporting no violation.
remove_fillers
source $::env(PLATFORM_DIR)/fastroute.tcl
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# Move each slow clock pin onto the nearest leaf buffer of its own clock
# Placement repair can leave a register far from the leaf buffer that clock
# tree synthesis gave it, and the long leaf wire then sets the pin's slew.
proc signal_iterm {inst input} {
  foreach iterm [$inst getITerms] {
    if {$input ? [$iterm isInputSignal] : [$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_buffer {inst} {
  string match BUF* [[$inst getMaster] getName]
}

proc clock_root {net} {
  while {[$net getFirstOutput] ne "NULL" && [is_buffer [[$net getFirstOutput] getInst]]} {
    set net [[signal_iterm [[$net getFirstOutput] getInst] 1] getNet]
  }
  return $net
}

proc clock_leaves {net} {
  set leaves {}
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      # A dummy load of the tree builder drives nothing
      set output [[signal_iterm $inst 0] getNet]
      if {$output ne "NULL"} {
        lappend leaves {*}[clock_leaves $output]
      }
    } else {
      set sinks 1
    }
  }
  if {$sinks && [$net getFirstOutput] ne "NULL"} {
    lappend leaves $net
  }
  return $leaves
}

# The number of buffers from a clock root down to a net
proc clock_depth {net} {
  set depth 0
  while {[$net getFirstOutput] ne "NULL" && [is_buffer [[$net getFirstOutput] getInst]]} {
    set net [[signal_iterm [[$net getFirstOutput] getInst] 1] getNet]
    incr depth
  }
  return $depth
}

proc distance {inst net} {
  lassign [$inst getLocation] x y
  lassign [[[$net getFirstOutput] getInst] getLocation] driver_x driver_y
  expr {abs($x - $driver_x) + abs($y - $driver_y)}
}

# A clock net that drives further buffers, clock gates or a partition is a
# branch of the tree. A changed net loses its wires and is routed again
# whole: on top-eco-1 a branch net of 15 leaf buffers came back with a
# fourfold detour and 700 to 1,000 ps of lateness under it. Clock edits
# therefore change leaf nets and single-load gate nets only.
proc clock_branch {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[is_buffer $inst] || [string match ICG* $master] || [[$inst getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

set clock_moves 0
set far_pins {}
set split_clocks [expr {[info exists ::env(WLR_ECO_CLOCK_SPLIT)] && $::env(WLR_ECO_CLOCK_SPLIT)}]
set branch_clocks [expr {[info exists ::env(WLR_ECO_BRANCH_CLOCK_SLEW)] && $::env(WLR_ECO_BRANCH_CLOCK_SLEW)}]
foreach entry $slow_clocks {
  lassign $entry pin slew
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  set leaf [$iterm getNet]
  # A level that routes every net again may let pins on branch nets move or
  # get a leaf buffer too (WLR_ECO_BRANCH_CLOCK_SLEW): the branch net then
  # loses only that pin. On top-eco-3 u_regfile.cfg_rdata_seen[0] hung on a
  # branch net at 149.5 ps of slew at TT, and stayed.
  if {[clock_branch $leaf] && !$branch_clocks} {
    puts "ECO: [get_full_name $pin] at [format %.1f $slew] ps hangs on the branch net [$leaf getName] and stays"
    continue
  }
  set nearest $leaf
  foreach candidate [clock_leaves [clock_root $leaf]] {
    if {[clock_branch $candidate]} continue
    if {[distance $inst $candidate] < [distance $inst $nearest]} {
      set nearest $candidate
    }
  }
  # Where slow pins may also get a leaf buffer of their own, a move is made
  # only to a leaf as deep as the pin's own and at most 0.7 times as far.
  # The fifth routed top's gated trees have leaves at two depths, and a move
  # up a level would take a register 40 ps earlier.
  if {$split_clocks && $nearest ne $leaf && ([clock_depth $nearest] != [clock_depth $leaf]
      || [distance $inst $nearest] > 0.7 * [distance $inst $leaf])} {
    set nearest $leaf
    foreach candidate [clock_leaves [clock_root $leaf]] {
      if {[clock_branch $candidate]} continue
      if {[clock_depth $candidate] == [clock_depth $leaf] && [distance $inst $candidate] <= 0.7 * [distance $inst $leaf]
          && ($nearest eq $leaf || [distance $inst $candidate] < [distance $inst $nearest])} {
        set nearest $candidate
      }
    }
  }
  if {$nearest eq $leaf} {
    puts "ECO: [get_full_name $pin] at [format %.1f $slew] ps has no nearer leaf buffer"
    dict lappend far_pins [$leaf getName] $pin
    continue
  }
  puts "ECO: [get_full_name $pin] at [format %.1f $slew] ps moves from [$leaf getName] ([expr {[distance $inst $leaf] / 1000.0}] um) to [$nearest getName] ([expr {[distance $inst $nearest] / 1000.0}] um)"
  $iterm disconnect
  $iterm connect $nearest
  incr clock_moves
}
puts "ECO: $clock_moves clock pins moved"

# Give the slow pins that no nearer leaf serves a leaf buffer of their own
# On the fifth routed top, one leaf buffer of a response beat gate drove
# four registers 26 um away over thin wire, at 135 ps of slew at the typical
# corner. Where the level asks for it, a clock buffer goes in at the centre
# of such a leaf's slow pins and takes those pins over.
set clock_buffer [expr {[info exists ::env(CTS_BUF_LIST)] ? [lindex $::env(CTS_BUF_LIST) 0] : "BUFx12_ASAP7_75t_L"}]
set dbu [$block getDefUnits]
proc centre {pins} {
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $pins {
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $pins]
  return [list [expr {$sum_x / $count / $::dbu}] [expr {$sum_y / $count / $::dbu}]]
}
set clock_splits 0
if {$split_clocks} {
  dict for {leaf pins} $far_pins {
    incr clock_splits
    insert_buffer -buffer_cell $clock_buffer -load_pins $pins -location [centre $pins] \
      -buffer_name "eco_clock_split_$clock_splits" -net_name "eco_clock_split_net_$clock_splits"
    puts "ECO: [llength $pins] slow clock pins of $leaf on a leaf buffer of their own"
  }
}
puts "ECO: $clock_splits leaf buffers added for slow clock pins"

# Clock arrivals about the clk registers' mean, at the slow and fast corners
source /opt/signoff/sdc.tcl
proc clk_offsets {} {
  set arrivals [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
  set sums {slow 0.0 fast 0.0}
  dict for {pin corners} $arrivals {
    foreach corner {slow fast} {
      dict set sums $corner [expr {[dict get $sums $corner] + 1e12 * [dict get $corners $corner]}]
    }
  }
  set offsets {}
  dict for {pin corners} $arrivals {
    set pair {}
    foreach corner {slow fast} {
      lappend pair [expr {1e12 * [dict get $corners $corner] - [dict get $sums $corner] / [dict size $arrivals]}]
    }
    dict set offsets [get_full_name $pin] $pair
  }
  return $offsets
}

# The register clock pins and the tree buffers behind a gate
proc eco_gate_sinks {gate {buffers_var ""}} {
  if {$buffers_var ne ""} {
    upvar $buffers_var buffers
  }
  set buffers {}
  set sinks {}
  set nets [list [[[[ord::get_db_block] findInst $gate] findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        # A dummy load of the tree builder drives nothing
        lappend buffers $inst
        set output [[signal_iterm $inst 0] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# The mean offset of the registers behind a gate, at the slow and the fast
# corner, and their number
proc gate_mean {gate} {
  set offsets [clk_offsets]
  set sums {slow 0.0 fast 0.0}
  set count 0
  foreach iterm [eco_gate_sinks $gate] {
    set name [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {![dict exists $offsets $name]} continue
    incr count
    lassign [dict get $offsets $name] slow fast
    dict set sums slow [expr {[dict get $sums slow] + $slow}]
    dict set sums fast [expr {[dict get $sums fast] + $fast}]
  }
  return [list [expr {[dict get $sums slow] / max($count, 1)}] [expr {[dict get $sums fast] / max($count, 1)}] $count]
}

# Delay the clock gates that the level names
# A gate whose registers all sit early is delayed as a whole: a clock buffer
# goes in beside it, on its clock input where the gate is that net's only
# load, so that its enable gains the time too, and otherwise on its gated
# output, ahead of the gated tree's root. Each pair in the list is a gate
# and its number of buffers; the level gives the reason for each.
set gate_buffers 0
if {[info exists ::env(WLR_ECO_GATE_DELAY)]} {
  foreach {gate count} $::env(WLR_ECO_GATE_DELAY) {
    set inst [$block findInst $gate]
    if {$inst eq "NULL" || ![string match ICG* [[$inst getMaster] getName]]} {
      error "eco.tcl: no clock gate $gate"
    }
    set before [gate_mean $gate]
    set clock_net [[$inst findITerm CLK] getNet]
    set clock_loads [lmap iterm [$clock_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set on_input [expr {[llength $clock_loads] == 1}]
    set side [expr {$on_input ? "clock input" : "gated output"}]
    set load_iterm [$inst findITerm CLK]
    lassign [$inst getLocation] x y
    for {set n 0} {$n < $count} {incr n} {
      # Each new buffer goes in ahead of the one before it
      if {$on_input} {
        set pins [get_pins "[[$load_iterm getInst] getName]/[[$load_iterm getMTerm] getName]"]
      } else {
        set gated_net [[$inst findITerm GCLK] getNet]
        set pins [get_pins [lmap iterm [$gated_net getITerms] {
          expr {[$iterm isInputSignal] ? "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" : [continue]}
        }]]
      }
      if {[llength $pins] == 0} {
        error "eco.tcl: no clock pins to delay at $gate"
      }
      incr gate_buffers
      insert_buffer -buffer_cell $clock_buffer -load_pins $pins \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name "eco_gate_delay_$gate_buffers" -net_name "eco_gate_delay_net_$gate_buffers"
      if {$on_input} {
        set load_iterm [signal_iterm [[[$load_iterm getNet] getFirstOutput] getInst] 1]
      }
    }
    set after [gate_mean $gate]
    puts [format "ECO: %d clock buffers ahead of %s on its %s, its %d registers from %+.1f to %+.1f ps about the mean at slow and %+.1f to %+.1f ps at fast" \
      $count $gate $side [lindex $before 2] [lindex $before 0] [lindex $after 0] [lindex $before 1] [lindex $after 1]]
  }
}
puts "ECO: $gate_buffers clock buffers ahead of named clock gates"

# Speed up the clock of the gates that the level names
# A gate whose registers all sit late is made earlier without a wire change:
# the gate, the single-load delay buffers ahead of it and every buffer of
# its gated tree take the kit's fastest variant of the same size, which
# shares its LEF geometry. Hold repair below then sees the new arrivals.
proc fastest_variant {name} {
  foreach suffix {_ASAP7_75t_R _ASAP7_75t_L} {
    if {[string match *$suffix $name]} {
      set variant [string range $name 0 end-[string length $suffix]]_ASAP7_75t_SL
      if {[[ord::get_db] findMaster $variant] ne "NULL"} {
        return $variant
      }
    }
  }
  return ""
}
set fast_swaps 0
if {[info exists ::env(WLR_ECO_FAST_GATES)]} {
  foreach gate $::env(WLR_ECO_FAST_GATES) {
    set inst [$block findInst $gate]
    if {$inst eq "NULL" || ![string match ICG* [[$inst getMaster] getName]]} {
      error "eco.tcl: no clock gate $gate"
    }
    set before [gate_mean $gate]
    eco_gate_sinks $gate tree
    set cells [concat [list $inst] $tree]
    set ahead [[[$inst findITerm CLK] getNet] getFirstOutput]
    while {$ahead ne "NULL" && [is_buffer [$ahead getInst]]
           && [llength [lmap iterm [[$ahead getNet] getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]] == 1} {
      lappend cells [$ahead getInst]
      set ahead [[[signal_iterm [$ahead getInst] 1] getNet] getFirstOutput]
    }
    set swapped 0
    foreach cell $cells {
      set variant [fastest_variant [[$cell getMaster] getName]]
      if {$variant ne ""} {
        replace_cell [$cell getName] $variant
        incr swapped
      }
    }
    incr fast_swaps $swapped
    set after [gate_mean $gate]
    puts [format "ECO: %s and %d clock cells ahead of or behind it, %d swapped to the fastest variant, its %d registers from %+.1f to %+.1f ps about the mean at slow and %+.1f to %+.1f ps at fast" \
      $gate [expr {[llength $cells] - 1}] $swapped [lindex $before 2] [lindex $before 0] [lindex $after 0] [lindex $before 1] [lindex $after 1]]
  }
}
puts "ECO: $fast_swaps clock cells swapped to faster variants"

# The register cells on port paths, which port budgets count from
proc port_register_cells {} {
  set skip {clk reg_clk tck scan_en test_mode rst_n reg_rst_n trst_n}
  set inputs [lmap port [all_inputs] {expr {[get_full_name $port] in $skip ? [continue] : $port}}]
  set cells {}
  foreach cell [concat [get_fanout -from $inputs -endpoints_only -flat -only_cells] \
                   [get_fanin -to [all_outputs] -startpoints_only -flat -only_cells]] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
    dict set cells [$inst getName] 1
  }
  return $cells
}

# Delay the clock pins of the partitions that the level names
# The top's clock tree stage balances each partition to the top's registers
# with the placement's estimate. On top-eco-3 sign-off's extraction put the
# registers of u_channel0 and u_channel2 47 and 46 ps ahead of the top's at
# slow (6 and 25 ps at fast), and their media tag inputs, counted from the
# top's mean, missed setup by 36 ps at SS; u_channel1 sat 22 ps ahead and
# missed by 12. Each pair in the list is a partition and its number of
# clock buffers, which go in one after another ahead of its clock pin.
set partition_buffers 0
if {[info exists ::env(WLR_ECO_PARTITION_DELAY)]} {
  foreach {name count} $::env(WLR_ECO_PARTITION_DELAY) {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
      error "eco.tcl: no partition $name"
    }
    set clock_iterm [$inst findITerm clk]
    for {set n 0} {$n < $count} {incr n} {
      set driver [[$clock_iterm getNet] getFirstOutput]
      if {$driver eq "NULL"} {
        error "eco.tcl: the clock pin of $name has no driver"
      }
      lassign [[$driver getInst] getLocation] x y
      incr partition_buffers
      insert_buffer -buffer_cell $clock_buffer -load_pins [get_pins $name/clk] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name "eco_partition_delay_$partition_buffers" -net_name "eco_partition_delay_net_$partition_buffers"
    }
    puts "ECO: $count clock buffers ahead of $name/clk"
  }
}
puts "ECO: $partition_buffers clock buffers ahead of partitions"

# Move the late port registers onto an earlier leaf nearby
# The early step below can only delay. On top-eco-3 the late port registers
# sat up to 127.5 ps behind the mean at SS (u_completion.skid_tag on a leaf
# behind an extra delay buffer, u_completion.host_cpl_tag on two leaves 100
# to 113 ps late, four chain-end lockup latches on branch nets of a slow
# subtree), while leaves of the same tree within a few um sat near the mean.
# Where the level names a bound, each port register over it at slow or fast
# moves to the nearest leaf of its own tree within 20 um whose registers sit
# within the bound of the mean at both corners, once every move has been
# chosen.
set late_moves 0
if {[info exists ::env(WLR_ECO_LATE_PORT)]} {
  set bound $::env(WLR_ECO_LATE_PORT)
  set port_cells [port_register_cells]
  sta::worst_slack_cmd max
  set offsets [clk_offsets]
  # Each leaf's mean offset at both corners
  set leaf_means {}
  dict for {name pair} $offsets {
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    dict lappend leaf_means [[$iterm getNet] getName] $pair
  }
  set moves {}
  set late 0
  dict for {name pair} $offsets {
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    set inst [$iterm getInst]
    if {![dict exists $port_cells [$inst getName]]} continue
    if {[tcl::mathfunc::max {*}$pair] <= $bound} continue
    incr late
    set own [$iterm getNet]
    set best ""
    set best_distance 20001
    foreach candidate [clock_leaves [clock_root $own]] {
      if {$candidate eq $own || [clock_branch $candidate] || ![dict exists $leaf_means [$candidate getName]]} continue
      set pairs [dict get $leaf_means [$candidate getName]]
      set slow [expr {[tcl::mathop::+ {*}[lmap p $pairs {lindex $p 0}]] / [llength $pairs]}]
      set fast [expr {[tcl::mathop::+ {*}[lmap p $pairs {lindex $p 1}]] / [llength $pairs]}]
      if {abs($slow) > $bound || abs($fast) > $bound} continue
      set d [distance $inst $candidate]
      if {$d < $best_distance} {
        set best $candidate
        set best_distance $d
      }
    }
    if {$best eq ""} {
      puts [format "ECO: late port register %s (%+.1f, %+.1f ps) has no leaf near the mean within 20 um" $name {*}$pair]
      continue
    }
    puts [format "ECO: late port register %s (%+.1f, %+.1f ps) moves from %s to %s (%.1f um)" \
      $name {*}$pair [$own getName] [$best getName] [expr {$best_distance / 1000.0}]]
    lappend moves $iterm $best
  }
  foreach {iterm net} $moves {
    $iterm disconnect
    $iterm connect $net
    incr late_moves
  }
  puts "ECO: $late_moves of $late late port registers moved"
}

# Lift the late port registers one level up their clock tree
# On top-eco-4 no leaf near the mean lay within 20 um of the late port
# registers: they sit on the east half of the register tree, whose levels
# run from x 474 um east to 601 um and back to 516 um, 60 to 70 ps a level
# at SS. Chain-end lockups hung on the level-4 nets clknet_4_12_0 and
# 4_13_0 sat beside those nets' drivers, 117 to 128 ps late, while the
# level-3 net reaching the same drivers arrived near the mean. Where the
# level names a bound, each clock net with port registers over it at slow or
# fast is lifted once: registers on a branch net move to the net that feeds
# its driver, and a leaf buffer takes its input from the net one level above
# its own. The lift stays where every port register that it moves ends
# within the bound of the mean at both corners, or closer to it than before
# by more than 10 ps and not more than the bound early; otherwise it is
# undone. Changed clock nets are timed with placement estimates at the clock
# tree stage's wire setting (M5).
set lifts 0
if {[info exists ::env(WLR_ECO_LATE_LIFT)]} {
  set bound $::env(WLR_ECO_LATE_LIFT)
  set_wire_rc -clock -layer M5
  set port_cells [port_register_cells]
  sta::worst_slack_cmd max
  set offsets [clk_offsets]
  set late {}
  dict for {name pair} $offsets {
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    if {![dict exists $port_cells [[$iterm getInst] getName]]} continue
    if {[tcl::mathfunc::max {*}$pair] <= $bound} continue
    dict lappend late [[$iterm getNet] getName] $name
  }
  puts "ECO: late port registers on [dict size $late] clock nets"
  dict for {net_name names} $late {
    set net [$block findNet $net_name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      puts "ECO: $net_name has no buffer driving it, its registers stay"
      continue
    }
    set parent [[signal_iterm [$driver getInst] 1] getNet]
    if {[clock_branch $net]} {
      set moved [lmap name $names {sta::sta_to_db_pin [get_pins $name]}]
      set target $parent
      set what "[llength $names] registers from the branch net $net_name to [$parent getName]"
    } else {
      set parent_driver [$parent getFirstOutput]
      if {$parent_driver eq "NULL" || ![is_buffer [$parent_driver getInst]]} {
        puts "ECO: the leaf $net_name has no buffered net above it, its registers stay"
        continue
      }
      set moved [list [signal_iterm [$driver getInst] 1]]
      set target [[signal_iterm [$parent_driver getInst] 1] getNet]
      set what "the leaf buffer [[$driver getInst] getName] of $net_name from [$parent getName] to [$target getName]"
      # Every port register on the leaf moves with it
      set names [lmap iterm [$net getITerms] {
        expr {[$iterm isInputSignal] && [dict exists $port_cells [[$iterm getInst] getName]]
              && [dict exists $offsets [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
              ? [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] : [continue]}
      }]
    }
    set before [lmap name $names {dict get $offsets $name}]
    set sources {}
    foreach iterm $moved {
      lappend sources [$iterm getNet]
      $iterm disconnect
      $iterm connect $target
    }
    sta::worst_slack_cmd max
    set trial [clk_offsets]
    set after [lmap name $names {dict get $trial $name}]
    set old_worst [tcl::mathfunc::max {*}[lmap pair $before {tcl::mathfunc::max {*}[lmap v $pair {expr {abs($v)}}]}]]
    set new_late [tcl::mathfunc::max {*}[lmap pair $after {tcl::mathfunc::max {*}$pair}]]
    set new_early [tcl::mathfunc::min {*}[lmap pair $after {tcl::mathfunc::min {*}$pair}]]
    set new_worst [expr {max($new_late, -$new_early)}]
    if {$new_early >= -$bound && ($new_late <= $bound || $new_worst < $old_worst - 10)} {
      incr lifts
      set offsets $trial
      puts [format "ECO: lifted %s: its %d port registers from %.1f to %.1f ps at the worst (%.1f to %.1f)" \
        $what [llength $names] $old_worst $new_worst $new_early $new_late]
    } else {
      foreach iterm $moved source $sources {
        $iterm disconnect
        $iterm connect $source
      }
      sta::worst_slack_cmd max
      puts [format "ECO: not lifted %s: its %d port registers would go from %.1f to %.1f ps at the worst (%.1f to %.1f)" \
        $what [llength $names] $old_worst $new_worst $new_early $new_late]
    }
  }
  puts "ECO: $lifts clock nets lifted"
}

# Delay the early port registers
# Port budgets count from the mean clock arrival of the clk registers, and
# the specification holds each register on a port path within 50 ps of it.
# On the fifth routed top, the host port's registers sat 46 to 60 ps ahead
# of the mean at the slow corner and scan_lockup_20 62 ps ahead at the fast
# one. Where the level names a bound, the early port registers of each leaf
# get a clock buffer ahead of them, one at a time, until all of them are
# within the bound at both corners or three buffers are in. On its one run
# (top-eco-1) a buffer also went on a branch net of 15 leaf buffers, whose
# whole wire the routing below then laid again with a fourfold detour, 700
# to 1,000 ps of clock lateness under it, so the step now leaves registers on
# branch nets as they are and names them. A level that routes every net
# again (the partition) may set WLR_ECO_BRANCH_PORT_SKEW: the early registers
# on a branch net then get their own buffer beside them, and the branch net
# loses only their pins.
set skew_buffers 0
set branch_skew [expr {[info exists ::env(WLR_ECO_BRANCH_PORT_SKEW)] && $::env(WLR_ECO_BRANCH_PORT_SKEW)}]
if {[info exists ::env(WLR_ECO_PORT_SKEW)]} {
  set bound $::env(WLR_ECO_PORT_SKEW)
  set port_cells [port_register_cells]
  sta::worst_slack_cmd max
  set offsets [clk_offsets]
  set early {}
  dict for {name pair} $offsets {
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    if {![dict exists $port_cells [[$iterm getInst] getName]]} continue
    if {[tcl::mathfunc::min {*}$pair] < -$bound} {
      dict lappend early [[$iterm getNet] getName] $name
    }
  }
  puts "ECO: [dict size $port_cells] port registers, [llength [concat {*}[dict values $early]]] more than $bound ps ahead of the mean on [dict size $early] leaves"
  dict for {leaf names} $early {
    if {[clock_branch [$block findNet $leaf]]} {
      if {!$branch_skew} {
        puts "ECO: [llength $names] port registers on the branch net $leaf stay: [join $names { }]"
        continue
      }
      puts "ECO: [llength $names] port registers on the branch net $leaf get a buffer of their own: [join $names { }]"
    }
    set worst_before [tcl::mathfunc::min {*}[lmap name $names {tcl::mathfunc::min {*}[dict get $offsets $name]}]]
    set worst $worst_before
    for {set count 0} {$count < 3 && $worst < -$bound} {incr count} {
      incr skew_buffers
      set pins [get_pins $names]
      insert_buffer -buffer_cell $clock_buffer -load_pins $pins -location [centre $pins] \
        -buffer_name "eco_port_delay_$skew_buffers" -net_name "eco_port_delay_net_$skew_buffers"
      sta::worst_slack_cmd max
      set offsets [clk_offsets]
      set worst [tcl::mathfunc::min {*}[lmap name $names {tcl::mathfunc::min {*}[dict get $offsets $name]}]]
    }
    set latest [tcl::mathfunc::max {*}[lmap name $names {tcl::mathfunc::max {*}[dict get $offsets $name]}]]
    puts [format "ECO: %d port registers of %s from %.1f to %.1f ps at the earliest (latest %.1f ps) with %d buffers" \
      [llength $names] $leaf $worst_before $worst $latest $count]
  }
}
puts "ECO: $skew_buffers clock buffers ahead of early port registers"

# Buffer the input ports that the level names at their pins
# On top-eco-3 the worst setup path at SS ran from host_rsp_ready into the
# host gate's enable (-55.2 ps): the port's driving cell charged 18.8 fF of
# wire to the first repeater, 77.6 ps with 157 ps of slew. A strong buffer
# beside the pin takes that wire over.
set port_buffer_count 0
if {[info exists ::env(WLR_ECO_PORT_BUFFER)]} {
  foreach port $::env(WLR_ECO_PORT_BUFFER) {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT"} {
      error "eco.tcl: no input port $port"
    }
    set loads [lmap iterm [[$bterm getNet] getITerms] {
      expr {[$iterm isInputSignal] ? "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" : [continue]}
    }]
    set box [$bterm getBBox]
    incr port_buffer_count
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins [get_pins $loads] \
      -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
      -buffer_name "eco_port_buffer_$port_buffer_count" -net_name "eco_port_buffer_net_$port_buffer_count"
    puts "ECO: $port buffered at its pin for [llength $loads] loads"
  }
}
puts "ECO: $port_buffer_count input ports buffered"

# Size up each buffer whose loads are over the slew target
# The kit limits slew to 320 ps at the slow corner, and 15% is kept for the
# difference between this extraction and sign-off's. A buffer's routed net
# keeps its parasitics when the cell is swapped, so each size is checked
# against the routed load. The global route repair split high-fanout nets
# behind its weakest buffer, which is where these misses sit.
set slew_target [expr {0.85 * 320}]
set sizes {BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx16f BUFx24}
proc worst_load_slew {inst} {
  set net [[signal_iterm $inst 0] getNet]
  set inputs [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
  set loads [get_pins -quiet -of_objects [get_nets -quiet [$net getName]] -filter "direction==input"]
  if {[llength $loads] != $inputs} {
    error "eco.tcl: the timer finds [llength $loads] of the $inputs loads of [$net getName]"
  }
  set worst 0
  foreach pin $loads {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

set sized 0
foreach inst [$block getInsts] {
  if {![is_buffer $inst]} continue
  set output [signal_iterm $inst 0]
  if {[$output getNet] eq "NULL" || [[$output getNet] getSigType] eq "CLOCK"} continue
  set before [worst_load_slew $inst]
  set master [$inst getMaster]
  if {$before <= $slew_target || ![regexp {^BUFx[0-9]+f?(_.*)$} [$master getName] -> suffix]} continue
  foreach size $sizes {
    set larger [[ord::get_db] findMaster $size$suffix]
    if {$larger eq "NULL" || [$larger getArea] <= [$master getArea]} continue
    replace_cell [$inst getName] $size$suffix
    if {[worst_load_slew $inst] <= $slew_target} break
  }
  puts "ECO: [$inst getName] [$master getName] to [[$inst getMaster] getName], worst load slew [format %.1f $before] to [format %.1f [worst_load_slew $inst]] ps"
  incr sized
}
puts "ECO: $sized buffers sized up"

# Put a repeater half-way along each net whose routed wire sets the slew
# Sizing up ends at BUFx24, and the slew repair below builds its buffering
# from an estimate of the wire that a routed detour exceeds: on top-eco-4
# nine pins stayed over 320 ps at SS in sign-off, the worst (420.6 ps) at
# the end of a 125 um net from a BUFx24 (place30071), which the flow's own
# extraction had put at 412 ps and both earlier rounds had left. Where the
# level names a target, each signal net with a load over it at the slow
# corner gets one strong buffer half-way from its driver to the centre of
# its loads, driving all of them: a wire's own delay and slew grow with the
# square of its length, so each half keeps about a quarter. The step runs
# after the sizing above and names each net.
proc net_centre {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}
set repeaters 0
if {[info exists ::env(WLR_ECO_WIRE_REPEAT)]} {
  set target $::env(WLR_ECO_WIRE_REPEAT)
  set long_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inputs [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
    if {$inputs == 0} continue
    set pins [get_pins -quiet -of_objects [get_nets -quiet [$net getName]] -filter "direction==input"]
    if {[llength $pins] != $inputs} {
      error "eco.tcl: the timer finds [llength $pins] of the $inputs loads of [$net getName]"
    }
    set worst 0
    foreach pin $pins {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst > $target} {
      lappend long_nets $net $driver $worst
    }
  }
  foreach {net driver worst} $long_nets {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set pins [get_pins -of_objects [get_nets [$net getName]] -filter "direction==input"]
    lassign [net_centre [list $driver]] dx dy
    lassign [net_centre $loads] lx ly
    incr repeaters
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins $pins \
      -location [list [expr {($dx + $lx) / 2.0 / $dbu}] [expr {($dy + $ly) / 2.0 / $dbu}]] \
      -buffer_name "eco_repeater_$repeaters" -net_name "eco_repeater_net_$repeaters"
    puts [format "ECO: repeater on %s (driver %s, %d loads, worst load slew %.1f ps, %.1f um to the loads' centre)" \
      [$net getName] [[$driver getInst] getName] [llength $loads] $worst \
      [expr {(abs($lx - $dx) + abs($ly - $dy)) / $dbu}]]
  }
  puts "ECO: $repeaters repeaters on long nets"
}

# Repair the rest of slew and load with margin
# Nets that this repair changes lose their parasitics, so the margin covers
# their wires too.
repair_design -slew_margin 15 -cap_margin 15

# Shorten the delay cells that stand on setup misses
# The global route's hold repair pads with HB4 delay cells, which take 67 to
# 200 ps at the slow corner against 34 to 50 at the fast one. On the seventh
# routed top four of the five worst setup paths at SS ran through them: one
# of 201 ps on the BIST start bit into u_channel0 (-96.7 ps), four of 117 to
# 151 ps on a randomizer address bit (-61.3 ps). Where the level asks for
# it, each delay cell on a path under the setup margin at slow is tried as a
# BUFx2, then HB1, HB2 and HB3 of its own threshold variant, in that order,
# and keeps the first whose hold slack through it stays at or above the hold
# margin at every corner (or at what it was, if that was lower). All four
# are narrower than HB4 and keep its left edge, so the cell stays legal; its
# nets are routed again below.
if {[info exists ::env(WLR_ECO_HOLD_CELL_SETUP)]} {
  set setup_floor $::env(WLR_ECO_HOLD_CELL_SETUP)
  set hold_cells {}
  foreach path_end [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1000 -endpoint_path_count 1 \
                      -slack_max $setup_floor] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} continue
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {[string match HB* [[$inst getMaster] getName]]} {
        dict set hold_cells [$inst getName] [get_full_name $pin]
      }
    }
  }
  puts "ECO: [dict size $hold_cells] delay cells on paths under $setup_floor ps of setup"
  set shortened 0
  dict for {name pin} $hold_cells {
    set master [[[$block findInst $name] getMaster] getName]
    regexp {^HB[0-9]xp67(_ASAP7_75t_.*)$} $master -> suffix
    set hold_before [get_property [get_pins $pin] slack_min]
    set setup_before [get_property [get_pins $pin] slack_max]
    set floor [expr {min($hold_before, $hold_margin ne "" ? $hold_margin : 0)}]
    set kept $master
    foreach candidate [list BUFx2$suffix HB1xp67$suffix HB2xp67$suffix HB3xp67$suffix] {
      if {$candidate eq $master || [[ord::get_db] findMaster $candidate] eq "NULL"} continue
      replace_cell $name $candidate
      if {[get_property [get_pins $pin] slack_min] >= $floor} {
        set kept $candidate
        break
      }
    }
    if {$kept eq $master} {
      replace_cell $name $master
      puts [format "ECO: %s %s stays, hold %.1f ps, setup %.1f ps" $name $master $hold_before $setup_before]
    } else {
      incr shortened
      puts [format "ECO: %s %s to %s, hold %.1f to %.1f ps, setup %.1f to %.1f ps" $name $master $kept \
        $hold_before [get_property [get_pins $pin] slack_min] $setup_before [get_property [get_pins $pin] slack_max]]
    }
  }
  puts "ECO: $shortened delay cells shortened"
  eco_report "after shortening delay cells"
}

# Repair setup where the level asks for it
# Buffer removal stays off, since it would take out the hold repair's
# buffers, and so do the HB delay cells, which are barred above.
if {[info exists ::env(WLR_ECO_SETUP_REPAIR)]} {
  repair_timing -setup -setup_margin $::env(WLR_ECO_SETUP_REPAIR) -skip_buffer_removal -max_buffer_percent 2
  eco_report "after setup repair"
}

# Repair hold where the level asks for it, with the level's own buffers
# The HB delay cells stay barred here. With them free, the first run of this
# stage on the fifth routed top had the hold repair's own slew repair put 57
# HB1 cells on long wires as repeaters, one of them on the request bus, where
# it read 878 ps of slew and -320 ps of setup. A new delay cell stops the
# stage.
# Leave out the inputs that the level names. The partition pads the short
# branches of its media tag and valid inputs itself (see its SDC), and at the
# top a delay ahead of those pins costs their setup twice what it gives hold.
if {[info exists ::env(WLR_ECO_HOLD_EXCLUDE)]} {
  set_false_path -hold -from [get_ports $::env(WLR_ECO_HOLD_EXCLUDE)]
  set hold_short [expr {$hold_margin ne "" && [sta::worst_slack_cmd "min"] < 1e-12 * $hold_margin}]
}
if {$hold_short} {
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
}
foreach inst [$block getInsts] {
  if {![dict exists $places_before [$inst getName]] && [string match HB* [[$inst getMaster] getName]]} {
    error "eco.tcl: new cell [$inst getName] is the delay cell [[$inst getMaster] getName]"
  }
}
eco_report [expr {[info exists ::env(WLR_ECO_ESTIMATE_NEW)] && $::env(WLR_ECO_ESTIMATE_NEW) ? "after repair, new nets on placement estimates" : "after repair, new nets without parasitics"}]

# A trial of the edits stops here, before anything is placed or routed
if {[info exists ::env(WLR_ECO_TRIAL)] && $::env(WLR_ECO_TRIAL)} {
  puts "ECO: trial ends before legalization"
  exit
}

# Legalize the new and resized cells only
# Every other cell of the routed database stays where it is, and each new
# cell keeps a site free on both sides, so that no routed pin loses its access
# (DRT-1231 stopped a run in which neighbours had moved).
set new_cells {}
set resized 0
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places_before $name]} {
    lappend new_cells $inst
  } elseif {[lindex [dict get $places_before $name] 0] ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "ECO: [llength $new_cells] new cells, $resized resized"
if {[llength $new_cells]} {
  set_placement_padding -instances [get_cells [lmap inst $new_cells {$inst getName}]] -left 1 -right 1
}
# The legalizer looks 500 sites and 100 rows (about 27 um) about each cell.
# On top-eco-4 the third round's 580 hold buffers left one (hold43463) with
# no free site that near, after two rounds' buffers had filled the space in
# front of the partitions' pins. A cell that fails is tried again over
# 100 um; the legalizer takes the nearest free site in either case.
if {[catch {detailed_placement} failure]} {
  puts "ECO: legalization within the default reach failed ($failure), tried again over 100 um"
  detailed_placement -max_displacement {100 100}
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Clear the wires of every net whose pins changed or whose cells changed
set touched {}
set changed_count 0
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
      set place [concat [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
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
    dict set touched $name 1
    incr changed_count
  }
}
puts "ECO: $changed_count changed nets to route again"

# Clear the nets that the level names, or every signal net
# A fresh session computes pin access anew with the routed wires in place.
# The router then stops (DRT-1231) on pins of unchanged nets whose old wires
# meet them away from every new access point, at other places in each of its
# iterations. A level that meets this routes every net again along the kept
# global routes.
set clear_nets {}
if {[info exists ::env(WLR_ECO_CLEAR_NETS)]} {
  foreach name $::env(WLR_ECO_CLEAR_NETS) {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco.tcl: no net $name to clear"
    }
    lappend clear_nets $net
  }
}
if {[info exists ::env(WLR_ECO_ROUTE_ALL)] && $::env(WLR_ECO_ROUTE_ALL)} {
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      lappend clear_nets $net
    }
  }
}
foreach net $clear_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  dict set touched [$net getName] 1
}
puts "ECO: [dict size $touched] nets to route again in all"
# A level whose global route chose layers by resistance does so here too
if {[info exists ::env(ENABLE_RESISTANCE_AWARE)] && $::env(ENABLE_RESISTANCE_AWARE)} {
  global_route -end_incremental -resistance_aware
} else {
  global_route -end_incremental
}

# Stop before detailed routing on a signal net with pins and no guide
# The detailed router routes only along guides, and reports nothing for a
# net that has none.
proc unguided_nets {block} {
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[llength [$net getGuides]] == 0} {
      lappend found [$net getName]
    }
  }
  return $found
}
set unguided [unguided_nets $block]
if {[llength $unguided]} {
  error "eco.tcl: [llength $unguided] nets with pins and no global route guide: [join $unguided {, }]"
}

# Keep the database that the router starts from
orfs_write_db $::env(RESULTS_DIR)/5_eco_grt.odb

eco_route
