# Partition views for the top

set corner $::env(WLR_VIEW_CORNER)
set out $::env(WLR_TOP_VIEWS)

# Load one corner only: with several loaded, every view gets the slow
# corner's clock-to-output, which hides hold misses at the top
if {$corner eq "typical"} {
  set libs [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]
} else {
  set libs $::env([string toupper $corner]_LIB_FILES)
}
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(WLR_PARTITION_DB)
puts "views: [[ord::get_db_block] getName] from $::env(WLR_PARTITION_DB) at the $corner corner"

# Read the partition's constraints without its driving cells, because
# write_timing_model would count them into every arc
rename set_driving_cell wlr_set_driving_cell
proc set_driving_cell {args} {}
source $::env(SDC_FILE)
rename set_driving_cell {}
rename wlr_set_driving_cell set_driving_cell

# Hold test_mode low. The top holds it constant in every mode, and left free
# it would charge rst_n with the reset bypass into every register, 600 ps
# that no top path can meet and no mode ever times.
set_case_analysis 0 [get_ports test_mode]

# Estimate wires once the partition is placed
source $::env(PLATFORM_DIR)/setRC.tcl
set placed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
    set placed 1
    break
  }
}
if {$placed} {
  estimate_parasitics -placement
}

# Write the views. The model must not carry the clock's source latency.
set_clock_latency -source 0 [all_clocks]
file mkdir $out
write_timing_model -library_name wlr_channel_$corner -cell_name wlr_channel $out/wlr_channel_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/wlr_channel.lef
}
puts "views: wrote $out/wlr_channel_$corner.lib"
