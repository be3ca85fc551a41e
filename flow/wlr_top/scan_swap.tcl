# Top scan twins

source $::env(WLR_TOP_FLOW)/scan_domains.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set scan_clocks $::env(WLR_SCAN_CLOCKS)
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_swap.tcl: no net scan_en"
}

# Keep the constraints as read, to compare with the ones read again below
set before $::env(OBJECTS_DIR)/scan_swap_before.sdc
write_sdc $before

# Swap each flop of a scanned clock for its scan twin
# Yosys maps every register to DFFHQN, which has no scan input. SDFH computes
# QN = !(SE ? SI : D), so D, CLK and QN keep their nets and the chains invert.
# The TAP's tck registers stay off the chains because they run the test
# itself, and the reset synchronizers keep their flops with an asynchronous
# clear, which have no scan twin.
set swapped [dict create]
set kept [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set root [expr {$clock_pin eq "NULL" ? "" : [scan_clock_root [$clock_pin getNet]]}]
  set twin "NULL"
  if {[regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> edge drive flavour]} {
    set twin [$db findMaster "SDF${edge}x${drive}_ASAP7_75t_${flavour}"]
  }
  if {$root ni $scan_clocks || $twin eq "NULL"} {
    dict lappend kept "[expr {$root eq "" ? "no clock port" : $root}], [$master getName]" [$inst getName]
    continue
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  dict incr swapped $root
}

# Report what was swapped and what was kept
dict for {root count} $swapped {
  puts "Scan twins: $count flops on $root swapped"
}
dict for {group names} $kept {
  puts "Scan twins: kept [llength $names] on $group, such as [lindex [lsort $names] 0]"
}
foreach root $scan_clocks {
  if {![dict exists $swapped $root]} {
    error "scan_swap.tcl: no flop on $root was swapped"
  }
}

# Read the constraints again
# An exception that named a swapped flop's pin loses it with the old
# instance, and one left without its -to list applies to every path from its
# clock (a 1,000 ps bound from tck to every TAP register was seen). Clear
# every exception and read the constraints again, so that they bind to the
# twins, then check that they came back exactly as they were.
unset_path_exceptions -from [all_clocks]
unset_path_exceptions -from [all_inputs]
read_sdc $::env(WLR_SDC_FILE)
set after $::env(OBJECTS_DIR)/scan_swap_after.sdc
write_sdc $after
set texts {}
foreach file [list $before $after] {
  set channel [open $file]
  lappend texts [lsort [lsearch -all -inline -not -regexp [split [read $channel] \n] {^#|^\s*$}]]
  close $channel
}
if {[lindex $texts 0] ne [lindex $texts 1]} {
  error "scan_swap.tcl: the constraints read again differ from $before, see $after"
}
puts "Scan twins: constraints read again and bound to the twins"
