# Etawah-WLR channel partition constraints

# Select the mode
# Without SIGNOFF_MODE the flow gets its own mode, which leaves scan_en and
# test_mode free at 1.0 GHz so that placement and repair see the func,
# capture and shift paths at once, and shift paths get hold repair.
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}
if {$mode ni {flow func shift capture mbist}} {
  error "wlr_channel.sdc: unknown mode '$mode'"
}

# Find ports by name, and stop on a name that matches nothing
proc channel_ports {names} {
  set ports {}
  foreach name $names {
    set matched [get_ports -quiet $name]
    if {[llength $matched] == 0} {
      error "wlr_channel.sdc: no port matches '$name'"
    }
    lappend ports {*}$matched
  }
  return $ports
}

# Core clock, in ps like every time here
if {$mode eq "shift"} {
  set period 10000
} else {
  set period 1000
}
create_clock -name clk -period $period [channel_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The fakeram views are typical only, so they carry 10% in place of 5%.
set fakerams [get_lib_cells -quiet */fakeram*]
if {[llength $fakerams] == 0} {
  error "wlr_channel.sdc: no fakeram views are loaded"
}
set_timing_derate -early 0.90 -cell_delay $fakerams
set_timing_derate -late 1.10 -cell_delay $fakerams

# Test controls by mode
switch $mode {
  func -
  mbist {
    # Functional and BIST operation run with test_mode and scan_en low.
    set_case_analysis 0 [channel_ports test_mode]
    set_case_analysis 0 [channel_ports scan_en]
  }
  capture {
    # Capture pulses run with the reset synchronizer bypassed and the chains closed.
    set_case_analysis 1 [channel_ports test_mode]
    set_case_analysis 0 [channel_ports scan_en]

    # The tester holds the core reset inactive during capture, so the bypass
    # is not timed at speed here. Reset paths are timed through it in shift.
    set_case_analysis 1 [channel_ports rst_n]
  }
  shift {
    # Shift runs with the reset synchronizer bypassed and every chain open.
    set_case_analysis 1 [channel_ports test_mode]
    set_case_analysis 1 [channel_ports scan_en]
  }
}

# Port groups
set top_inputs [channel_ports {
  req_valid req_write req_addr[*] req_tag[*] req_data[*]
  rsp_credit cpl_credit
  spare_grant spare_empty spare_id[*]
  ret_credit
  cfg_req cfg_write cfg_addr[*] cfg_wdata[*]
  enable gap_interval[*]
  bist_start bist_select[*]
}]
set top_outputs [channel_ports {
  req_credit
  rsp_valid rsp_beat rsp_tag[*] rsp_data[*] rsp_error
  cpl_valid cpl_tag[*]
  spare_req
  ret_valid ret_record[*]
  cfg_ack cfg_error cfg_rdata[*]
  idle init_done
  bist_active bist_done bist_fail[*] bist_signature[*]
}]
set media_inputs [channel_ports {
  media_cmd_credit
  media_rsp_valid media_rsp_tag[*] media_rsp_beat media_rsp_data[*] media_rsp_error
  media_dead_valid media_dead_addr[*]
}]
set media_outputs [channel_ports {
  media_cmd_valid media_cmd_op[*] media_cmd_addr[*] media_cmd_tag[*] media_cmd_beat media_cmd_data[*]
  media_rsp_credit
  media_dead_credit
}]
set test_inputs [channel_ports {scan_in[*] scan_en test_mode}]
set test_outputs [channel_ports {scan_out[*]}]

# Drive and load at the boundary
# The top drives every input, the clock too, from a BUFx4 repeater, and each
# output sees about 20 um of the top's wire and its first repeater.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets count from the registers' mean clock arrival once the tree is built.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Top interfaces: request bus, responses, completions, spare IDs, records,
# configuration, control and BIST. Every one is registered at both ends, and
# the top keeps 600 ps of the cycle for its own register, the run across the
# 61 um band and the drop into the partition. The partition keeps 400 ps from
# pin to register. The top's flow engineer works to the same split.
set_input_delay {*}$outside -max 600 $top_inputs
set_input_delay {*}$outside -min 50 $top_inputs
set_output_delay {*}$outside -max 600 $top_outputs
set_output_delay {*}$outside -min 0 $top_outputs

# Media interface: the specification's 500 ps at the die edge, plus 50 ps for
# the top's port buffer and the short drop to the abutting south edge. The
# die edge gives no hold margin, and the top's port buffer and wire gave less
# than 50 ps (the top's hold repair at global route left -48.7 ps on
# media_rsp_valid with 50 ps assumed here), so the partition pads its own
# media inputs from 0 ps.
set_input_delay {*}$outside -max 550 $media_inputs
set_input_delay {*}$outside -min 0 $media_inputs

# The response's tag and valid may arrive 60 ps ahead of that for hold. The
# top's budgets count from its own registers' mean arrival, and at the fast
# corner the partition's registers in u_channel3 sat about 46 ps after it on
# the routed top (top-swap-1), whose media tags missed hold there by 30.7 ps
# where this partition's own sign-off had 15.6 ps; 60 ps keeps 14 ps more.
# The top pads the other media inputs itself, but tag and valid also feed
# the response decode, over 300 ps at the slow corner, so that a delay ahead
# of the pin costs their setup twice what it gives hold. The partition pads
# only their short branches, to the response select and valid registers.
set_input_delay {*}$outside -min -60 [channel_ports {media_rsp_tag[*] media_rsp_valid}]
set_output_delay {*}$outside -max 550 $media_outputs
set_output_delay {*}$outside -min 0 $media_outputs

# Scan ports get 45% of the shift period, 40% for the tester and 5% for the
# top's wiring. In the 1.0 ns modes no chain shifts, and each chain's last
# stage is a lockup latch that opens on the falling edge, so the outside keeps
# 300 ps of what is left of that half cycle.
if {$mode eq "shift"} {
  set scan_budget [expr {0.45 * $period}]
} else {
  set scan_budget 300
}
set_input_delay {*}$outside -max $scan_budget $test_inputs
set_input_delay {*}$outside -min 50 $test_inputs
set_output_delay {*}$outside -max $scan_budget $test_outputs
set_output_delay {*}$outside -min 0 $test_outputs

# Core reset
if {$mode eq "shift"} {
  # In shift the bypass hands rst_n straight to the registers, and the tester
  # drives it like a scan input.
  set_input_delay {*}$outside -max $scan_budget [channel_ports rst_n]
  set_input_delay {*}$outside -min 50 [channel_ports rst_n]
} elseif {$mode ne "capture"} {
  # The reset is asynchronous and enters through the reset synchronizer. Its
  # assertion must reach both stages within one cycle, so the bound is one
  # period of pure path delay. Hold does not apply to an asynchronous input.
  set_input_delay {*}$outside -max 0 [channel_ports rst_n]
  set_max_delay $period -ignore_clock_latency -from [channel_ports rst_n]
  set_false_path -hold -from [channel_ports rst_n]
}
