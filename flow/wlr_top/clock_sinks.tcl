# Top clock sinks far from their buffers

set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Name the gate or port that a clock net hangs from, with its polarity
proc clock_root {net} {
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return [list [$net getName] $inverted]
    }
    set master [[$driver getMaster] getName]
    if {[string match BUF* $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[string match INV* $master]} {
      set inverted [expr {!$inverted}]
      set net [[$driver findITerm A] getNet]
    } else {
      return [list [$driver getName] $inverted]
    }
  }
  error "clock_sinks.tcl: no root found above [$net getName]"
}

# Collect the leaf nets of every tree by root
# A leaf drives registers and the tree's dummy loads only. A trunk net or a
# partition's clock net that also drives a stray register would clock a
# moved one 300 ps early.
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [net_driver $net]
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
  set registers 0
  set branches 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match ICG* $master] ||
        ([regexp {^(BUF|INV)} $master] && ![string match clkload* [$inst getName]])} {
      incr branches
    } elseif {[[$inst getMaster] isSequential]} {
      incr registers
    }
  }
  if {$registers > 0 && $branches == 0} {
    dict lappend leaves [clock_root $net] [list $net {*}[$driver getLocation]]
  }
}

# Move far registers to the nearest leaf of their own tree
# On the fourth routed top a BIST flop hung straight off a branch net, 144 um
# from the buffer that drove it, and its clock pin had 244 ps of slew at the
# typical corner against 60. A register whose clock buffer stands more than
# 40 um away joins the nearest leaf net under the same gate or port, with the
# same polarity, when that leaf's buffer is at most half as far. Clock gates
# stay where the tree and the gate delay step put them.
set limit [expr {40 * $dbu}]
set moved 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [net_driver $net]
    if {$driver eq ""} continue
    lassign [$iterm getAvgXY] found x y
    lassign [$driver getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance <= $limit} continue
    set root [clock_root $net]
    if {![dict exists $leaves $root]} continue
    set best ""
    set best_distance $distance
    foreach leaf [dict get $leaves $root] {
      lassign $leaf leaf_net leaf_x leaf_y
      set leaf_distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$leaf_distance < $best_distance} {
        set best $leaf_net
        set best_distance $leaf_distance
      }
    }
    if {$best eq "" || $best eq $net || $best_distance > $distance / 2} continue
    $iterm disconnect
    $iterm connect $best
    incr moved
    puts [format "CTS: %s from %s at %.1f um to %s at %.1f um" [$inst getName] [$net getName] \
      [expr {$distance / double($dbu)}] [$best getName] [expr {$best_distance / double($dbu)}]]
  }
}
puts "CTS: $moved far clock pins moved to a near leaf"
