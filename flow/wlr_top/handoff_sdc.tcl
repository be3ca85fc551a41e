# Constraints of one mode for the hand-off

set mode $::env(WLR_HANDOFF_MODE)
set out $::env(WLR_HANDOFF_SDC)

# Load the routed level at the slow corner with its extracted wires
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(WLR_HANDOFF_DB)
read_spef $::env(WLR_HANDOFF_SPEF)

# Read the constraints in the mode, with the port budgets counted from the
# built tree, and write them as the timer holds them
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
source $::env(WLR_SDC_FILE)
write_sdc -digits 3 $out
puts "handoff: wrote the $mode constraints of [[ord::get_db_block] getName] to $out"
