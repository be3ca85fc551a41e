# After global placement

source $::env(WLR_TOP_FLOW)/port_buffers.tcl

# Free the request bus driver again, so that repair can resize its cells and
# detailed placement can make room for them
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match u_request_bus.* [$inst getName]] && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "global_place_post: $released request driver cells free to move"

source $::env(WLR_TOP_FLOW)/bus_repeaters.tcl

source $::env(WLR_TOP_FLOW)/scan_stitch.tcl
