# Top scan chain stitching

source $::env(WLR_TOP_FLOW)/scan_domains.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set first_chain $::env(WLR_SCAN_FIRST)
set chains $::env(WLR_SCAN_CHAINS)
set port_clock [lindex $::env(WLR_SCAN_CLOCKS) 0]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set latch_master [$db findMaster DLLx1_ASAP7_75t_R]

# Read the partition's chain lengths
# Chains 0 to first_chain - 1 run through a partition chain and then a
# segment of top flops, sized from these lengths so that every chain of both
# levels comes out the same length.
if {![info exists ::env(WLR_PARTITION_CHAINS)] || ![file exists $::env(WLR_PARTITION_CHAINS)]} {
  error "scan_stitch.tcl: no partition chain description (WLR_PARTITION_CHAINS)"
}
set partition_file $::env(WLR_PARTITION_CHAINS)
set partition_lengths [dict create]
set file [open $partition_file]
foreach line [split [read $file] \n] {
  if {[regexp {^(\d+) \S+ \S+ (\d+)$} $line -> index length]} {
    dict set partition_lengths $index $length
  }
}
close $file
if {![dict size $partition_lengths]} {
  error "scan_stitch.tcl: no chain in $partition_file"
}

# Follow a net through buffers to the cell pins and output ports it reaches
proc buffered_loads {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      lappend found {*}[buffered_loads [[$inst findITerm Y] getNet]]
    } else {
      lappend found [list pin $inst [[$iterm getMTerm] getName]]
    }
  }
  return $found
}

# Find the partition chain behind each of the first ports
# The RTL wires scan_in[k] to a partition's scan_in pin and that partition's
# scan_out pin of the same index to scan_out[k]. The inputs stay as they are,
# because equivalence compares the partition's input pins.
set composites {}
for {set port 0} {$port < $first_chain} {incr port} {
  set in_port [$block findBTerm "scan_in\[$port\]"]
  if {$in_port eq "NULL" || [$in_port getNet] eq "NULL"} {
    error "scan_stitch.tcl: scan_in\[$port\] is not connected"
  }
  set loads [buffered_loads [$in_port getNet]]
  if {[llength $loads] != 1 || [lindex $loads 0 0] ne "pin" || ![[[lindex $loads 0 1] getMaster] isBlock]
      || ![regexp {^scan_in\[(\d+)\]$} [lindex $loads 0 2] -> index]} {
    error "scan_stitch.tcl: scan_in\[$port\] reaches [llength $loads] loads, not one partition scan_in pin"
  }
  set inst [lindex $loads 0 1]
  if {![dict exists $partition_lengths $index]} {
    error "scan_stitch.tcl: $partition_file has no chain $index for [$inst getName]"
  }
  set out_pin [$inst findITerm "scan_out\[$index\]"]
  if {$out_pin eq "NULL" || [$out_pin getNet] eq "NULL"
      || [buffered_loads [$out_pin getNet]] ne [list [list port "scan_out\[$port\]"]]} {
    error "scan_stitch.tcl: [$inst getName]/scan_out\[$index\] does not reach scan_out\[$port\] alone"
  }
  set box [$out_pin getBBox]
  lappend composites [list $port [$inst getName] $index [dict get $partition_lengths $index] \
    [expr {([$box xMin] + [$box xMax]) / 2}]]
}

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
set top_flops [llength $flops]

# Size the segments
# Every chain gets the mean length of all chains of both levels: each
# segment tops its partition chain up to it, and the top's own chains share
# the rest, with every reg_clk flop among them.
set partition_sum 0
foreach composite $composites {
  incr partition_sum [lindex $composite 3]
}
set target [expr {round(double($partition_sum + $top_flops) / ([llength $composites] + $chains))}]
set segment_sum 0
set sized {}
foreach composite $composites {
  set length [expr {$target - [lindex $composite 3]}]
  if {$length < 1} {
    error "scan_stitch.tcl: partition chain [lindex $composite 3] flops long, over the mean chain of $target"
  }
  lappend sized [list {*}$composite $length]
  incr segment_sum $length
}
set port_flops [lsort -integer -index 1 [lsearch -all -inline -exact -index 3 $flops $port_clock]]
if {$segment_sum + 2 * $chains > [llength $port_flops]} {
  error "scan_stitch.tcl: segments need $segment_sum $port_clock flops, [llength $port_flops] placed"
}
puts "Scan chains: $top_flops top flops, partition chains [tcl::mathfunc::min {*}[dict values $partition_lengths]] to [tcl::mathfunc::max {*}[dict values $partition_lengths]] flops, $segment_sum $port_clock flops in segments, target $target"

# Cut the segments from both ends of the clk flops by x
# The scan ports sit on the north edge over the column, with the west
# partitions' chains west of the top's own and the east ones east of them. The
# chains whose partition pin lies west of the die's centre take strips from
# the west end, in the order of their pins, and the others from the east end.
# Each segment runs down the outer half of its strip and back up the inner
# half, so that it ends near the scan ports.
set die [$block getDieArea]
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set west [lsort -integer -index 4 [lmap composite $sized {expr {[lindex $composite 4] < $centre ? $composite : [continue]}}]]
set east [lsort -integer -index 4 [lmap composite $sized {expr {[lindex $composite 4] >= $centre ? $composite : [continue]}}]]
set east_sum 0
foreach composite $east {
  incr east_sum [lindex $composite 5]
}
set partition_segments [dict create]
set first 0
foreach side {west east} {
  if {$side eq "east"} {
    set middle_end [expr {[llength $port_flops] - $east_sum}]
    set middle [lrange $port_flops $first [expr {$middle_end - 1}]]
    set first $middle_end
  }
  foreach composite [set $side] {
    set length [lindex $composite 5]
    set strip [lrange $port_flops $first [expr {$first + $length - 1}]]
    incr first $length
    set half [expr {$length / 2}]
    if {$side eq "west"} {
      set outer [lrange $strip 0 [expr {$half - 1}]]
      set inner [lrange $strip $half end]
    } else {
      set outer [lrange $strip [expr {$length - $half}] end]
      set inner [lrange $strip 0 [expr {$length - $half - 1}]]
    }
    set members [lmap flop [concat [lsort -integer -decreasing -index 2 $outer] [lsort -integer -increasing -index 2 $inner]] {
      lindex $flop 0
    }]

    # End no segment on a synchronizer's first stage
    set keep [lsearch -all -not -glob $members *first_stage*]
    if {![llength $keep]} {
      error "scan_stitch.tcl: the segment of chain [lindex $composite 0] holds first stages only"
    }
    set tail [lindex $keep end]
    set members [concat [lreplace $members $tail $tail] [list [lindex $members $tail]]]
    dict set partition_segments [lindex $composite 0] [list {*}$composite $members]
  }
}

# The top's own chains take the clk flops between the segments and every
# flop on another clock
set flops [concat $middle [lsearch -all -inline -not -exact -index 3 $flops $port_clock]]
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
proc add_lockup {name flop data {output ""}} {
  set box [$flop getBBox]
  set latch [add_cell [[ord::get_db] findMaster DLLx1_ASAP7_75t_R] $name [$box xMin] [$box yMin]]
  [$latch findITerm D] connect $data
  [$latch findITerm CLK] connect [[$flop findITerm CLK] getNet]
  if {$output eq ""} {
    set output [odb::dbNet_create [ord::get_db_block] "${name}_q"]
  }
  [$latch findITerm Q] connect $output
  return $output
}

# Stitch each of the top's own chains
set lengths [dict create]
set report_lines [dict create]
set latch_count 0
set removed_repeaters 0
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
  incr latch_count [expr {$lockups + 1}]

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

  dict set lengths $port $flop_count
  dict set report_lines $port [list "$port scan_in\[$port\] scan_out\[$port\] $flop_count" {*}[lmap name $members {string cat "  " $name}]]
  puts "Scan chains: chain $port has $flop_count flops in [llength $segments] clock runs: [join [lmap segment $segments {lindex $segment 0}] {, }]"
}

# Append each segment to its partition chain
# The partition's scan_out pin moves to a new net that reaches only the
# segment's first flop. The segment ends in a lockup latch on its last flop's
# clock, which drives the port's own buffer. The repeaters that placement put
# on the pin's old way to the port are removed, because the latch would
# otherwise drive them back to the partition and out again.
dict for {port segment} $partition_segments {
  lassign $segment port instance index partition_length pin_x length members
  set out_pin [[$block findInst $instance] findITerm "scan_out\[$index\]"]
  set port_net [$out_pin getNet]
  set repeaters {}
  while {![llength [$port_net getBTerms]]} {
    set loads [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set buffer [[lindex $loads 0] getInst]
    set output [[$buffer findITerm Y] getNet]
    if {[llength [$output getBTerms]]} {
      break
    }
    lappend repeaters $buffer $port_net
    set port_net $output
  }
  $out_pin disconnect
  foreach {buffer net} $repeaters {
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
  incr removed_repeaters [expr {[llength $repeaters] / 2}]
  set previous [odb::dbNet_create $block "scan_partition_out_$port"]
  $out_pin connect $previous
  foreach name $members {
    set flop [$block findInst $name]
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "${name}_scan_q"]
      [$flop findITerm QN] connect $previous
    }
  }
  add_lockup "scan_lockup_$port" $flop $previous $port_net
  incr latch_count

  dict set lengths $port [expr {$partition_length + [llength $members]}]
  dict set report_lines $port [list "$port scan_in\[$port\] scan_out\[$port\] [dict get $lengths $port]" \
    "  partition $instance $index $partition_length" {*}[lmap name $members {string cat "  " $name}]]
  puts "Scan chains: chain $port has $partition_length flops of $instance chain $index and [llength $members] top flops"
}
puts "Scan chains: $removed_repeaters repeaters removed between partition pins and scan_out ports"

# Hold every chain of both levels within 5% of the longest
set all [dict values $lengths]
set longest [tcl::mathfunc::max {*}$all]
set shortest [tcl::mathfunc::min {*}$all]
set balance [format "%d chains of %d to %d flops, the shortest %.1f%% of the longest, %d lockup latches at the top" \
  [llength $all] $shortest $longest [expr {100.0 * $shortest / $longest}] $latch_count]
puts "Scan chains: $balance"
if {$shortest < 0.95 * $longest} {
  error "scan_stitch.tcl: chains of $shortest to $longest flops, over the 5% limit"
}

# Write the chain description
# The format is given at the head of the file, so that its readers can be
# held to it.
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $report "# Top scan chains, written by flow/wlr_top/scan_stitch.tcl"
puts $report "# Each chain starts with a line: chain scan_in scan_out flops, the flops of both levels."
puts $report "# Its elements follow one a line, indented, in shift order from scan_in to scan_out."
puts $report "# An element is a top cell, or 'partition INSTANCE CHAIN FLOPS' for that chain of a partition,"
puts $report "# whose cells its own description lists, ending in the partition's lockup latch."
puts $report "# scan_lockup_* cells are DLLx1 lockup latches, which add no shift cycle."
puts $report "# Every chain ends in one more, scan_lockup_CHAIN, which is not listed."
puts $report "# $balance"
foreach port [lsort -integer [dict keys $report_lines]] {
  puts $report [join [dict get $report_lines $port] \n]
}
close $report
