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

# Trace each of the top's chains from its scan input in the netlist
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set port [expr {$first_chain + $chain}]
  set net [[$block findBTerm "scan_in\[$port\]"] getNet]
  set flops 0
  set latches 0
  set clock ""
  set last ""
  set ended 0
  set problems {}
  for {set step 0} {$step < 100000 && !$ended} {incr step} {
    set next [chain_loads $net]
    if {[llength $next] != 1} {
      lappend problems "[llength $next] chain loads after [expr {$last eq "" ? "scan_in\[$port\]" : [$last getName]}]"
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
  foreach problem $problems {
    lappend failures "chain $port: $problem"
  }
  lappend lengths $flops
  puts "Scan check: chain $port, $flops flops, [expr {$latches == 1 ? "1 lockup latch" : "$latches lockup latches"}][expr {[llength $problems] ? ", [llength $problems] problems" : ""}]"
}

# Follow each partition chain from the top's scan input through the
# partition to the top's scan output of the same number
set passed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^scan_out\[(\d+)\]$} $pin -> index]} continue
    set out_loads [chain_loads [$iterm getNet]]
    if {[llength $out_loads] != 1 || [lindex $out_loads 0 0] ne "port"} {
      lappend failures "[$inst getName]/$pin reaches [llength $out_loads] chain loads, not one port"
      continue
    }
    set port [lindex $out_loads 0 1]
    regexp {\[(\d+)\]} $port -> number
    set in_loads [chain_loads [[$block findBTerm "scan_in\[$number\]"] getNet]]
    if {$in_loads ne [list [list partition "[$inst getName]/scan_in\[$index\]"]]} {
      lappend failures "scan_in\[$number\] does not reach [$inst getName]/scan_in\[$index\] alone"
      continue
    }
    incr passed
  }
}
puts "Scan check: $passed partition chains pass from scan_in to scan_out of the same number"

# Compare every chain of both levels with the longest
set partition_lengths {}
set partition_file $::env(WLR_PARTITION_CHAINS)
if {![file exists $partition_file]} {
  lappend failures "no partition chain description $partition_file"
} else {
  set file [open $partition_file]
  foreach line [split [read $file] \n] {
    if {[regexp {^\d+ \S+ \S+ (\d+)$} $line -> length]} {
      lappend partition_lengths $length
    }
  }
  close $file
  if {![llength $partition_lengths]} {
    lappend failures "no chain in $partition_file"
  }
}
set partitions [llength [lsearch -all -inline [lmap inst [$block getInsts] {[$inst getMaster] getName}] wlr_channel]]
if {$passed != $partitions * [llength $partition_lengths]} {
  lappend failures "$passed partition chains pass through, against [llength $partition_lengths] in each of $partitions partitions"
}
set all $lengths
for {set copy 0} {$copy < $partitions} {incr copy} {
  lappend all {*}$partition_lengths
}
set longest [tcl::mathfunc::max {*}$all]
set shortest [tcl::mathfunc::min {*}$all]
puts [format "Scan check: %d chains, %d in %d partitions of %s and %d at the top; top %d to %d flops, partition %s flops" \
  [llength $all] [expr {$partitions * [llength $partition_lengths]}] $partitions [file tail $partition_file] \
  [llength $lengths] [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] \
  [expr {[llength $partition_lengths] ? "[tcl::mathfunc::min {*}$partition_lengths] to [tcl::mathfunc::max {*}$partition_lengths]" : "none"}]]
if {[llength $all] > $limit_chains} {
  lappend failures "[llength $all] chains, more than $limit_chains"
}
if {$shortest < (1.0 - $limit_spread) * $longest} {
  lappend failures [format "shortest chain %d flops is %.1f%% of the longest %d, under %.0f%%" \
    $shortest [expr {100.0 * $shortest / $longest}] $longest [expr {100 * (1.0 - $limit_spread)}]]
}

foreach failure $failures {
  puts "Scan check: FAIL $failure"
}
if {[llength $failures]} {
  error "scan_check.tcl: [llength $failures] failures"
}
puts "Scan check: PASS"
