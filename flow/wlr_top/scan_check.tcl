# Scan chain check across both levels

source $::env(WLR_TOP_FLOW)/scan_domains.tcl
read_db $::env(WLR_SCAN_CHECK_DB)
set block [ord::get_db_block]
set first_chain $::env(WLR_SCAN_FIRST)
set chains $::env(WLR_SCAN_CHAINS)
set port_clock [lindex $::env(WLR_SCAN_CLOCKS) 0]
set limit_chains 48
set limit_spread 0.05
set failures {}
puts "Scan check: [$block getName] from $::env(WLR_SCAN_CHECK_DB)"

# Find where a net's value goes next along a chain, through buffers
# A chain net also feeds the flop's own logic, so only a scan input, a latch
# data input or a port counts. Hold and repair buffers are passed through.
proc chain_loads {net} {
  set found {}
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "OUTPUT"} {
      lappend found [list port [$port getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDF* $master] && $pin eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[string match DLL* $master] && $pin eq "D"} {
      lappend found [list latch $inst]
    } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
      lappend found [list partition [$inst getName]/$pin]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      lappend found {*}[chain_loads [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

# Read the partition's chain lengths
set partition_lengths [dict create]
set partition_file $::env(WLR_PARTITION_CHAINS)
if {![file exists $partition_file]} {
  lappend failures "no partition chain description $partition_file"
} else {
  set file [open $partition_file]
  foreach line [split [read $file] \n] {
    if {[regexp {^(\d+) \S+ \S+ (\d+)$} $line -> index length]} {
      dict set partition_lengths $index $length
    }
  }
  close $file
  if {![dict size $partition_lengths]} {
    lappend failures "no chain in $partition_file"
  }
}

# Trace a chain from a net to scan_out of its number
# Returns the flops, the lockup latches and the problems found on the way.
proc trace_chain {net port port_clock} {
  set flops 0
  set latches 0
  set clock ""
  set last ""
  set ended 0
  set problems {}
  for {set step 0} {$step < 100000 && !$ended} {incr step} {
    set next [chain_loads $net]
    if {[llength $next] != 1} {
      lappend problems "[llength $next] chain loads after [expr {$last eq "" ? [$net getName] : [$last getName]}]"
      break
    }
    lassign [lindex $next 0] kind object
    switch $kind {
      port {
        if {$object ne "scan_out\[$port\]"} {
          lappend problems "ends on $object"
        }
        if {$last eq "" || ![string match DLL* [[$last getMaster] getName]]} {
          lappend problems "ends without a lockup latch"
        } elseif {[scan_clock_root [[$last findITerm CLK] getNet]] ne $port_clock} {
          lappend problems "ends on [scan_clock_root [[$last findITerm CLK] getNet]], not on $port_clock"
        }
        set ended 1
      }
      partition {
        lappend problems "reaches partition pin $object"
        break
      }
      latch {
        if {$last eq "" || [[$object findITerm CLK] getNet] ne [[$last findITerm CLK] getNet]} {
          lappend problems "lockup latch [$object getName] is not on its flop's clock"
        }
        if {$last ne "" && [string match *first_stage* [$last getName]]} {
          lappend problems "synchronizer first stage [$last getName] before a lockup latch"
        }
        incr latches
        set last $object
        set net [[$object findITerm Q] getNet]
      }
      flop {
        set root [scan_clock_root [[$object findITerm CLK] getNet]]
        if {$clock ne "" && $root ne $clock && ![string match DLL* [[$last getMaster] getName]]} {
          lappend problems "clock changes from $clock to $root at [$object getName] without a lockup latch"
        }
        if {$clock eq "" && $root ne $port_clock} {
          lappend problems "starts on $root, not on $port_clock"
        }
        set clock $root
        incr flops
        set last $object
        set net [[$object findITerm QN] getNet]
      }
    }
  }
  if {!$ended && ![llength $problems]} {
    lappend problems "does not reach a port"
  }
  return [list $flops $latches $problems]
}

# Trace each of the top's own chains from its scan input
set lengths [dict create]
set top_latches 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set port [expr {$first_chain + $chain}]
  lassign [trace_chain [[$block findBTerm "scan_in\[$port\]"] getNet] $port $port_clock] flops latches problems
  foreach problem $problems {
    lappend failures "chain $port: $problem"
  }
  dict set lengths $port $flops
  incr top_latches $latches
  puts "Scan check: chain $port, $flops flops, [expr {$latches == 1 ? "1 lockup latch" : "$latches lockup latches"}][expr {[llength $problems] ? ", [llength $problems] problems" : ""}]"
}

# Trace each chain through a partition
# scan_in[k] must reach one partition scan_in pin alone, as the RTL wires it.
# The partition's scan_out pin of the same index must reach only the first
# flop of a segment of top flops, which ends in a lockup latch at scan_out[k].
set partitions [llength [lsearch -all -inline [lmap inst [$block getInsts] {[$inst getMaster] getName}] wlr_channel]]
for {set port 0} {$port < $first_chain} {incr port} {
  set in_loads [chain_loads [[$block findBTerm "scan_in\[$port\]"] getNet]]
  if {[llength $in_loads] != 1 || [lindex $in_loads 0 0] ne "partition"
      || ![regexp {^(.+)/scan_in\[(\d+)\]$} [lindex $in_loads 0 1] -> instance index]} {
    lappend failures "chain $port: scan_in\[$port\] reaches [llength $in_loads] chain loads, not one partition scan_in pin"
    continue
  }
  if {![dict exists $partition_lengths $index]} {
    lappend failures "chain $port: $partition_file has no chain $index"
    continue
  }
  set partition_length [dict get $partition_lengths $index]
  set out_net [[[$block findInst $instance] findITerm "scan_out\[$index\]"] getNet]
  set out_loads [expr {$out_net eq "NULL" ? {} : [chain_loads $out_net]}]
  if {$out_loads eq [list [list port "scan_out\[$port\]"]]} {
    lappend failures "chain $port: $instance/scan_out\[$index\] reaches scan_out\[$port\] without a segment of top flops"
    dict set lengths $port $partition_length
    continue
  }
  if {[llength $out_loads] != 1 || [lindex $out_loads 0 0] ne "flop"} {
    lappend failures "chain $port: $instance/scan_out\[$index\] reaches [llength $out_loads] chain loads, not one top flop ([join [lmap load $out_loads {lindex $load 0}] {, }])"
    continue
  }
  lassign [trace_chain $out_net $port $port_clock] flops latches problems
  foreach problem $problems {
    lappend failures "chain $port: $problem"
  }
  dict set lengths $port [expr {$partition_length + $flops}]
  incr top_latches $latches
  puts "Scan check: chain $port, $instance chain $index of $partition_length flops, then $flops top flops, [expr {$latches == 1 ? "1 lockup latch" : "$latches lockup latches"}][expr {[llength $problems] ? ", [llength $problems] problems" : ""}]"
}
if {$partitions * [dict size $partition_lengths] != $first_chain} {
  lappend failures "$partitions partitions of [dict size $partition_lengths] chains for $first_chain chains through partitions"
}

# Compare every chain of both levels with the longest
set all [dict values $lengths]
if {[llength $all] != $first_chain + $chains} {
  lappend failures "[llength $all] chains measured, against [expr {$first_chain + $chains}]"
}
if {[llength $all]} {
  set longest [tcl::mathfunc::max {*}$all]
  set shortest [tcl::mathfunc::min {*}$all]
  puts [format "Scan check: %d chains of %d to %d flops, the shortest %.1f%% of the longest, %d lockup latches at the top" \
    [llength $all] $shortest $longest [expr {100.0 * $shortest / $longest}] $top_latches]
  if {[llength $all] > $limit_chains} {
    lappend failures "[llength $all] chains, more than $limit_chains"
  }
  if {$shortest < (1.0 - $limit_spread) * $longest} {
    set short [lmap {port length} $lengths {expr {$length < (1.0 - $limit_spread) * $longest ? $port : [continue]}}]
    lappend failures [format "shortest chain %d flops is %.1f%% of the longest %d, under %.0f%% (chains %s)" \
      $shortest [expr {100.0 * $shortest / $longest}] $longest [expr {100 * (1.0 - $limit_spread)}] \
      [join [lrange $short 0 7] {, }]]
  }
}

foreach failure $failures {
  puts "Scan check: FAIL $failure"
}
if {[llength $failures]} {
  error "scan_check.tcl: [llength $failures] failures"
}
puts "Scan check: PASS"
