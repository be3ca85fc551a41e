# Request bus repeaters

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Repeat the band's long nets into the partitions
# Each request bit leaves the column for all four partitions, whose pins
# spread over their whole north edge, up to 470 um away. Left to the repair,
# the fourth routed top drove them with three BUFx3 placement buffers 90 to
# 220 um apart, and the worst setup path into u_channel3 spent 880 ps between
# its register and the pin, with 640 ps of slew there. Each side of the
# driver gets one chain along the band instead, a repeater every 70 um, and a
# tap buffer straight above each partition pin, which drives that pin and
# the rest of the chain. Clock, reset, scan and test pins are left alone, and
# so are the media pins on the partitions' south edges, which their port
# buffers drive from straight below.
set spacing [expr {70 * $dbu}]
set near [expr {40 * $dbu}]
set repeater [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set halo [expr {round(2.16 * $dbu)}]
set skipped_pins {clk rst_n test_mode scan_en}

# Take out the placement buffers ahead of the partition pins
# Timing-driven placement leaves its own repair buffers in, so each pin
# is traced back through them to the logic that drives it.
set placement_buffers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "wlr_channel"} continue
  set middle [expr {([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2}]
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {$name in $skipped_pins || [string match scan_* $name]} continue
    if {[lindex [$iterm getAvgXY] 2] < $middle} continue
    set net [$iterm getNet]
    while {1} {
      set driver ""
      foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
          set driver [$pin getInst]
        }
      }
      if {$driver eq "" || ![string match place* [$driver getName]] ||
          ![string match BUF* [[$driver getMaster] getName]]} break
      dict set placement_buffers [$driver getName] 1
      set net [[$driver findITerm A] getNet]
    }
  }
}
foreach name [dict keys $placement_buffers] {
  set buffer [$block findInst $name]
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  odb::dbInst_destroy $buffer
  foreach iterm [$output getITerms] {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $output
}
puts "bus_repeaters: [dict size $placement_buffers] placement buffers removed"

# Collect each net's partition input pins
set sinks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "wlr_channel"} continue
  set top [[$inst getBBox] yMax]
  set middle [expr {([[$inst getBBox] yMin] + $top) / 2}]
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {$name in $skipped_pins || [string match scan_* $name]} continue
    lassign [$iterm getAvgXY] found x y
    if {$y < $middle} continue
    dict lappend sinks [[$iterm getNet] getName] [list $x [expr {$top + $halo}] $iterm]
  }
}

proc new_repeater {block master x y net} {
  incr ::bus_repeater_count
  set inst [odb::dbInst_create $block $master "bus_repeater_$::bus_repeater_count"]
  set output [odb::dbNet_create $block "bus_repeater_net_$::bus_repeater_count"]
  $output setSigType SIGNAL
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  return $output
}

# Build one chain a side, nearest pin first
set ::bus_repeater_count 0
set chained_nets 0
set taps 0
dict for {net_name pins} $sinks {
  set net [$block findNet $net_name]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || [llength [$net getBTerms]] > 0} continue
  lassign [$driver getAvgXY] found driver_x driver_y
  set east {}
  set west {}
  foreach pin $pins {
    set offset [expr {[lindex $pin 0] - $driver_x}]
    if {$offset > 0} {
      lappend east [linsert $pin 0 $offset]
    } else {
      lappend west [linsert $pin 0 [expr {-$offset}]]
    }
  }
  set chained 0
  foreach side [list $east $west] {
    set current $net
    set x0 $driver_x
    set y0 $driver_y
    foreach pin [lsort -integer -index 0 $side] {
      lassign $pin offset x y iterm
      set length [expr {abs($x - $x0) + abs($y - $y0)}]
      if {$current eq $net && $length < $near} continue
      set count [expr {int(ceil($length / double($spacing))) - 1}]
      for {set step 1} {$step <= $count} {incr step} {
        set fraction [expr {$step / double($count + 1)}]
        set current [new_repeater $block $repeater [expr {round($x0 + $fraction * ($x - $x0))}] \
          [expr {round($y0 + $fraction * ($y - $y0))}] $current]
      }
      set current [new_repeater $block $repeater $x $y $current]
      $iterm disconnect
      $iterm connect $current
      set x0 $x
      set y0 $y
      incr taps
      set chained 1
    }
  }
  incr chained_nets $chained
}
puts "bus_repeaters: $chained_nets nets chained to $taps partition pins, $::bus_repeater_count buffers"
