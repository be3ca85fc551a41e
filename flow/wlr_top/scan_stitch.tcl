# Top scan chain stitching

source $::env(WLR_TOP_FLOW)/scan_domains.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set first_chain $::env(WLR_SCAN_FIRST)
set chains $::env(WLR_SCAN_CHAINS)
set port_clock [lindex $::env(WLR_SCAN_CLOCKS) 0]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set latch_master [$db findMaster DLLx1_ASAP7_75t_R]

# Collect the scan flops at their placed centres with their clock ports
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set root [scan_clock_root [[$inst findITerm CLK] getNet]]
  if {$root eq ""} {
    error "scan_stitch.tcl: [$inst getName] has no clock port"
  }
  lappend flops [list [$inst getName] \
    [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $root]
}
set count [llength $flops]
if {$count < $chains} {
  error "scan_stitch.tcl: $count scan flops for $chains chains"
}

# Order each chain in placement order
# The flops are cut by x into strips of equal count, one a chain from west to
# east. A chain runs south down the west half of its strip and back north up
# the east half, so both ends are near its ports on the north edge.
set flops [lsort -integer -index 1 $flops]
set order {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set strip [lrange $flops $first $last]
  set half [expr {[llength $strip] / 2}]
  set down [lsort -integer -decreasing -index 2 [lrange $strip 0 [expr {$half - 1}]]]
  set up [lsort -integer -increasing -index 2 [lrange $strip $half end]]
  set snake [concat $down $up]

  # Keep each clock domain in one run, so that a chain changes clock only a
  # few times. The runs follow the mean place of their flops along the snake.
  set runs {}
  set index 0
  foreach flop $snake {
    dict lappend runs [lindex $flop 3] [list $index [lindex $flop 0]]
    incr index
  }
  set ranked {}
  dict for {root entries} $runs {
    set sum 0
    foreach entry $entries {
      incr sum [lindex $entry 0]
    }
    lappend ranked [list [expr {double($sum) / [llength $entries]}] $root [lmap entry $entries {lindex $entry 1}]]
  }
  set runs [lmap run [lsort -real -index 0 $ranked] {lrange $run 1 2}]

  # Start and end the chain on the scan ports' own clock (clk). Its run is
  # split in two halves around the other clocks' runs, so that neither port
  # meets a register on another clock, which the 1.0 GHz modes would time as
  # a crossing.
  set port_run [lsearch -index 0 -inline $runs $port_clock]
  if {$port_run ne "" && [llength $runs] > 1} {
    set members [lindex $port_run 1]
    set half [expr {[llength $members] / 2}]
    set others [lsearch -index 0 -all -inline -not $runs $port_clock]
    set runs [concat [list [list $port_clock [lrange $members 0 [expr {$half - 1}]]]] $others \
      [list [list $port_clock [lrange $members $half end]]]]
  }

  set segments {}
  foreach run $runs {
    lassign $run root members

    # End no run on a synchronizer's first stage, because its output settles
    # only after the second stage and must not reach a port or another clock.
    set keep [lsearch -all -not -glob $members *first_stage*]
    if {![llength $keep]} {
      error "scan_stitch.tcl: chain $chain has a $root run of first stages only"
    }
    set tail [lindex $keep end]
    set members [concat [lreplace $members $tail $tail] [list [lindex $members $tail]]]
    lappend segments [list $root $members]
  }
  lappend order $segments
}

# Remove a driver chain of ties and buffers that has lost its last load
proc remove_dead_driver {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      return
    }
  }
  if {$driver eq "" || ![regexp {^(TIE|BUF|HB)} [[$driver getMaster] getName]]} {
    return
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dead_driver $input
  }
}

# Add a placed cell at a given point
proc add_cell {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Clamp a port's location into the core
proc port_point {bterm} {
  set core [[ord::get_db_block] getCoreArea]
  set box [$bterm getBBox]
  set x [expr {max([$core xMin], min([$core xMax] - 2000, [$box xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - 2000, [$box yMin]))}]
  return [list $x $y]
}

# Add a lockup latch on a flop's clock after its scan output
# The DLLx1 is open while the clock is low, so it holds the flop's bit
# through the high phase, and the next flop, on another clock or at the
# tester, takes it on a later rising edge.
proc add_lockup {name flop data} {
  set box [$flop getBBox]
  set latch [add_cell [[ord::get_db] findMaster DLLx1_ASAP7_75t_R] $name [$box xMin] [$box yMin]]
  [$latch findITerm D] connect $data
  [$latch findITerm CLK] connect [[$flop findITerm CLK] getNet]
  set output [odb::dbNet_create [ord::get_db_block] "${name}_q"]
  [$latch findITerm Q] connect $output
  return $output
}

# Stitch each chain
set lengths {}
set report_lines {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set port [expr {$first_chain + $chain}]
  set segments [lindex $order $chain]

  # Take scan_in through a buffer to the first flop
  set in_port [$block findBTerm "scan_in\[$port\]"]
  if {$in_port eq "NULL"} {
    error "scan_stitch.tcl: no port scan_in\[$port\]"
  }
  set in_net [$in_port getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$port\]"]
    $in_port connect $in_net
  }
  lassign [port_point $in_port] x y
  set in_buffer [add_cell $buffer_master "scan_in_buffer_$port" $x $y]
  [$in_buffer findITerm A] connect $in_net
  set previous [odb::dbNet_create $block "scan_in_buffered_$port"]
  [$in_buffer findITerm Y] connect $previous

  # Join each flop's scan input to the output of the one before, with a
  # lockup latch wherever the clock changes
  set members {}
  set flop_count 0
  set lockups 0
  foreach segment $segments {
    lassign $segment root names
    if {$flop_count > 0} {
      set latch_name "scan_lockup_${port}_[incr lockups]"
      set previous [add_lockup $latch_name $last_flop $previous]
      lappend members $latch_name
    }
    foreach name $names {
      set flop [$block findInst $name]
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "${name}_scan_q"]
        [$flop findITerm QN] connect $previous
      }
      set last_flop $flop
      lappend members $name
      incr flop_count
    }
  }

  # End the chain in a lockup latch on the last flop's clock
  set end_latch [add_lockup "scan_lockup_$port" $last_flop $previous]

  # Replace the RTL's constant on scan_out with the chain's buffered end
  set out_port [$block findBTerm "scan_out\[$port\]"]
  set tied [$out_port getNet]
  if {$tied ne "NULL"} {
    $out_port disconnect
    remove_dead_driver $tied
  }
  set stale [$block findNet "scan_out\[$port\]"]
  if {$stale ne "NULL"} {
    $stale rename "scan_out_constant_$port"
  }
  set out_net [odb::dbNet_create $block "scan_out\[$port\]"]
  $out_port connect $out_net
  lassign [port_point $out_port] x y
  set out_buffer [add_cell $buffer_master "scan_out_buffer_$port" $x $y]
  [$out_buffer findITerm A] connect $end_latch
  [$out_buffer findITerm Y] connect $out_net

  lappend lengths $flop_count
  lappend report_lines "$port scan_in\[$port\] scan_out\[$port\] $flop_count" {*}[lmap name $members {string cat "  " $name}]
  puts "Scan chains: chain $port has $flop_count flops in [llength $segments] clock runs: [join [lmap segment $segments {lindex $segment 0}] {, }]"
}

# Compare the chains with the partition's
# Every chain of both levels must be within 5% of the longest. The partition's
# chains are read from its own chain description when it is there.
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set balance "top chains $shortest to $longest flops"
set partition_file [expr {[info exists ::env(WLR_PARTITION_CHAINS)] ? $::env(WLR_PARTITION_CHAINS) : ""}]
if {$partition_file ne "" && [file exists $partition_file]} {
  set partition_lengths {}
  set file [open $partition_file]
  foreach line [split [read $file] \n] {
    if {[regexp {^\d+ \S+ \S+ (\d+)$} $line -> length]} {
      lappend partition_lengths $length
    }
  }
  close $file
  set all [concat $lengths $partition_lengths]
  set ratio [expr {100.0 * [tcl::mathfunc::min {*}$all] / [tcl::mathfunc::max {*}$all]}]
  append balance [format ", partition chains %d to %d flops, shortest of all %.1f%% of the longest" \
    [tcl::mathfunc::min {*}$partition_lengths] [tcl::mathfunc::max {*}$partition_lengths] $ratio]
  if {$ratio < 95.0} {
    append balance ", over the 5% limit"
  }
} else {
  append balance ", partition chains not read"
}
if {100.0 * $shortest / $longest < 95.0} {
  error "scan_stitch.tcl: top chains from $shortest to $longest flops"
}
puts "Scan chains: $balance"

# Write the chain description
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $report "# chain scan_in scan_out flops, then the cells from scan_in to scan_out"
puts $report "# scan_lockup_* are DLLx1 lockup latches, which add no shift cycle; each chain also ends in one"
puts $report "# $balance"
puts $report [join $report_lines \n]
close $report
