# Restore supply vias that a routed top lacks against its global-route
# database
#
# The first version of drt_pre.tcl (commit 89e042c) removed, with each M5
# strap piece it cut, every supply via whose box crossed that piece, and so
# also the rails' M1 to M2 via arrays, which run the whole row. The third top
# route was made with that version: the rows 127.6 to 131.9 um up lost the
# arrays, their M1 rails were left open, and the final report stopped at the
# supply check (PSM-0069). drt_pre.tcl now keeps vias that reach beyond the
# strap. This stage puts back every M1 to M2 supply via of the global-route
# database that the routed one lacks, at the same place with the same via.
# On a route made with the present drt_pre.tcl it finds none missing.
#
# Run it twice, in sessions of their own: WLR_RAIL_STEP=list reads the
# global-route database WLR_RAIL_IN and writes its vias to WLR_RAIL_LIST;
# WLR_RAIL_STEP=mend reads the routed database WLR_RAIL_IN, puts back what
# the list has and it lacks, and writes WLR_RAIL_OUT.

proc wlr_rail_vias {block} {
  set found {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia]} continue
        set via [$shape getBlockVia]
        if {$via eq "NULL"} continue
        if {[[$via getBottomLayer] getRoutingLevel] != 1} continue
        dict set found [list $net_name [$via getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] \
          [list [$shape getViaXY] [$shape getWireShapeType]]
      }
    }
  }
  return $found
}

read_db $::env(WLR_RAIL_IN)
set block [ord::get_db_block]
set present [wlr_rail_vias $block]
if {$::env(WLR_RAIL_STEP) eq "list"} {
  set list [open $::env(WLR_RAIL_LIST) w]
  dict for {key value} $present {
    puts $list [list $key $value]
  }
  close $list
  puts "rail_vias: [dict size $present] M1 to M2 supply vias listed"
  exit
}
set reference {}
set list [open $::env(WLR_RAIL_LIST)]
foreach line [split [string trim [read $list]] \n] {
  dict set reference {*}$line
}
close $list
if {[dict size $reference] == 0} {
  error "rail_vias.tcl: no vias in $::env(WLR_RAIL_LIST)"
}
puts "rail_vias: [dict size $reference] M1 to M2 supply vias in the list, [dict size $present] in the routed database"

set added 0
dict for {key value} $reference {
  if {[dict exists $present $key]} continue
  lassign $key net_name via_name
  lassign $value origin shape_type
  lassign $origin x y
  set net [$block findNet $net_name]
  set via [$block findVia $via_name]
  if {$via eq "NULL"} {
    error "rail_vias.tcl: via $via_name is not in the routed database"
  }
  set swire [lindex [$net getSWires] 0]
  odb::dbSBox_create $swire $via $x $y $shape_type
  incr added
}
puts "rail_vias: $added vias put back"
if {[dict size [wlr_rail_vias $block]] < [dict size $reference]} {
  error "rail_vias.tcl: the routed database still lacks vias"
}
write_db $::env(WLR_RAIL_OUT)
