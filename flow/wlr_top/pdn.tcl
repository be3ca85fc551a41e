# Top level power grid

source $::env(WLR_TOP_PLAN)/plan.tcl

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid, fed from M9
define_pdn_grid -name top -voltage_domains CORE -pins M9

# Rails and the kit's M5 and M6 straps under the top's own cells
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504

# M7 straps over everything, which also cross the partitions' M6 pins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7

# Bumps stand on a 50 um pitch, placed in die coordinates, while strap
# offsets count from the core. Each bump column gets an M9 pair centred
# under its pads, so that a VDD or VSS bump lands on its own strap, and a
# second pair sits halfway between columns. M8 pairs run under each bump
# row and at quarter pitches between rows.
lassign $wlr_plan(bump_origin) bump_x bump_y
set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set pair_width 1.6
set pair_spacing 2.4
set half_pair [expr {$pair_width + $pair_spacing / 2}]
set m9_pitch [expr {$wlr_plan(bump_pitch) / 2}]
set m8_pitch [expr {$wlr_plan(bump_pitch) / 4}]
add_pdn_stripe -grid top -layer M8 -width $pair_width -spacing $pair_spacing -pitch $m8_pitch \
  -offset [expr {fmod($bump_y - $core_y - $half_pair, $m8_pitch)}]
add_pdn_stripe -grid top -layer M9 -width $pair_width -spacing $pair_spacing -pitch $m9_pitch \
  -offset [expr {fmod($bump_x - $core_x - $half_pair, $m9_pitch)}]

# Vias. V6 and V8 arrays need a wider cut pitch than pdngen picks, or the
# deck's via spacing rules fail.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Partitions: their M6 supply pins meet dense M7 straps over them
# The partitions route no M7 and few top nets cross them, so M7 over a
# partition carries a VDD and VSS pair every 2.7 um, four times the core
# grid's density, at the deck's widest strap. With the core grid's straps
# alone the static drop peaked at the partitions' supply pins, where every
# amp passed through the V6 cuts of a pin crossing every 10.8 um.
define_pdn_grid -macro -name partition -cells wlr_channel -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid partition -layer M7 -width 0.544 -spacing 0.806 -pitch 2.7 -offset 0.7
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partition -layers {M7 M8}

# SRAMs: their M4 supply pins meet the M5 straps that pass over them
define_pdn_grid -macro -name sram -cells {fakeram_256x64 fakeram7_256x32} -voltage_domains CORE \
  -halo [lrepeat 4 $wlr_plan(sram_halo)]
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
