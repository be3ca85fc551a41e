# Etawah-WLR top level constraints

# Times are in ps and loads in fF, the units of the ASAP7 cell libraries.
# The mode comes from SIGNOFF_MODE as a Tcl or environment variable. Without
# it the file gives the implementation mode "flow": functional clocks, with
# scan_en and test_mode left free so that placement and repair also see the
# scan paths.
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}
if {$mode ni {flow func shift capture mbist}} {
  error "wlr_top.sdc: unknown mode '$mode'"
}

# Clocks: core, register port and TAP, each from its own pin and
# asynchronous to the others. Scan shift runs clk and reg_clk at 100 MHz.
if {$mode eq "shift"} {
  set clk_period 10000
  set reg_clk_period 10000
} else {
  set clk_period 1000
  set reg_clk_period 4000
}
set tck_period 20000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]
create_clock -name tck -period $tck_period [get_ports tck]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The fakeram views are typical only, so they carry 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# Test controls by mode
switch $mode {
  func -
  mbist {
    # Functional and BIST operation run with test_mode and scan_en low.
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
  }
  capture {
    # Capture pulses run with the reset synchronizers bypassed and the
    # chains closed. The tester holds every reset inactive during capture.
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 1 [get_ports {rst_n reg_rst_n trst_n}]
  }
  shift {
    # Shift runs with the reset synchronizers bypassed and every chain open.
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
  }
}

# Port groups
set host_inputs [get_ports {
  host_req_valid host_req_write host_req_addr[*] host_req_tag[*] host_req_data[*]
  host_rsp_ready
  host_cpl_ready
}]
set host_outputs [get_ports {
  host_req_ready
  host_rsp_valid host_rsp_tag[*] host_rsp_data[*] host_rsp_error
  host_cpl_valid[*] host_cpl_tag[*]
}]
set media_inputs [get_ports {
  media*_cmd_credit
  media*_rsp_valid media*_rsp_tag[*] media*_rsp_beat media*_rsp_data[*] media*_rsp_error
  media*_dead_valid media*_dead_addr[*]
}]
set media_outputs [get_ports {
  media*_cmd_valid media*_cmd_op[*] media*_cmd_addr[*] media*_cmd_tag[*] media*_cmd_beat media*_cmd_data[*]
  media*_rsp_credit
  media*_dead_credit
}]
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set tap_inputs [get_ports {tms tdi}]
set tap_outputs [get_ports tdo]
set test_inputs [get_ports {scan_in[*] scan_en test_mode}]
set test_outputs [get_ports {scan_out[*]}]

# Drive and load at the boundary
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets count from the registers' mean clock arrival once the tree is built.
source /opt/signoff/sdc.tcl
set at_clk [at_mean_arrival clk]
set at_reg_clk [at_mean_arrival reg_clk]
set at_tck [at_mean_arrival tck]

# Host port: the adjacent transaction layer keeps 400 ps of the cycle.
set_input_delay {*}$at_clk -max 400 $host_inputs
set_input_delay {*}$at_clk -min 0 $host_inputs
set_output_delay {*}$at_clk -max 400 $host_outputs
set_output_delay {*}$at_clk -min 0 $host_outputs

# Media ports: the media controllers keep 500 ps.
set_input_delay {*}$at_clk -max 500 $media_inputs
set_input_delay {*}$at_clk -min 0 $media_inputs
set_output_delay {*}$at_clk -max 500 $media_outputs
set_output_delay {*}$at_clk -min 0 $media_outputs

# Register port: 1.8 ns of the reg_clk cycle outside.
set_input_delay {*}$at_reg_clk -max 1800 $register_inputs
set_input_delay {*}$at_reg_clk -min 0 $register_inputs
set_output_delay {*}$at_reg_clk -max 1800 $register_outputs
set_output_delay {*}$at_reg_clk -min 0 $register_outputs

# TAP: 40% of the tck period outside. tdo leaves on the falling edge and is
# taken on the next rising one.
set tap_budget [expr {0.4 * $tck_period}]
set_input_delay {*}$at_tck -max $tap_budget $tap_inputs
set_input_delay {*}$at_tck -min 0 $tap_inputs
set_output_delay {*}$at_tck -max $tap_budget $tap_outputs
set_output_delay {*}$at_tck -min 0 $tap_outputs

# Scan ports and test controls: 40% of the clk period outside. Every chain
# ends in a lockup latch that opens on the falling edge, so scan_out changes
# after that edge and the tester takes it before the next falling edge. Its
# budget therefore counts from the falling edge.
set scan_budget [expr {0.4 * $clk_period}]
set_input_delay {*}$at_clk -max $scan_budget $test_inputs
set_input_delay {*}$at_clk -min 0 $test_inputs
set_output_delay {*}$at_clk -clock_fall -max $scan_budget $test_outputs
set_output_delay {*}$at_clk -clock_fall -min 0 $test_outputs

# In the flow mode scan_en and test_mode are free. They change only at the
# 100 MHz shift rate and are held in every sign-off mode, so here their
# paths to clk registers get ten cycles for setup, with hold kept at the
# launching edge. Their paths to reg_clk and tck registers are not timed in
# this mode: once the tree is built, the input budget counts from the clk
# registers' arrival, about 700 ps after those registers are clocked, and
# the crossing bounds below, which ignore clock latency, would take the
# inputs as clk data (test_mode missed 430 ps into the register port's read
# data).
if {$mode eq "flow"} {
  set_multicycle_path 10 -setup -from [get_ports {scan_en test_mode}] -to [get_clocks clk]
  set_multicycle_path 9 -hold -from [get_ports {scan_en test_mode}] -to [get_clocks clk]
  set_false_path -from [get_ports {scan_en test_mode}] -to [get_clocks {reg_clk tck}]
}

# Outside shift the clocks run at their functional rates, so a scan path
# that changes clock through a lockup latch would be timed as if clk and
# reg_clk were related at 1 and 4 ns. SDFH's hold check on SI has no
# condition, so it stays on with scan_en held low. Such a path carries data
# only in shift, where both clocks run at 100 MHz and the shift mode times
# it. Elsewhere it is bounded like the other crossings, by one clk period of
# pure path delay from the latch or through it to the next flop's SI, and
# its hold is not timed. (False paths here left the crossings unbounded, and
# the one from reg_clk matched no path, since those paths start at the
# latch.) The latches exist only once the top's chains are stitched after
# global placement; those at the chains' ends drive scan_out and are left to
# the port budgets. The SI pins are found through the latch's fanout, since
# hold repair puts buffers between the latch and the next flop.
if {$mode ne "shift"} {
  set lockup_outputs [get_pins -quiet scan_lockup_*/Q]
  if {[llength $lockup_outputs]} {
    set crossing_si {}
    set drivers $lockup_outputs
    for {set depth 0} {$depth < 8 && [llength $drivers]} {incr depth} {
      set next_drivers {}
      foreach load [get_pins -quiet -of_objects [get_nets -of_objects $drivers] -filter "direction == input"] {
        if {[string match */SI [get_full_name $load]]} {
          lappend crossing_si $load
        } elseif {[string match {BUF*} [get_property [get_cells -of_objects $load] ref_name]] ||
                  [string match {HB*} [get_property [get_cells -of_objects $load] ref_name]]} {
          lappend next_drivers {*}[get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"]
        }
      }
      set drivers $next_drivers
    }
    if {[llength $crossing_si]} {
      set_max_delay $clk_period -ignore_clock_latency -from [get_cells scan_lockup_*] -to $crossing_si
      set_max_delay $clk_period -ignore_clock_latency -through $lockup_outputs -to $crossing_si
      set_false_path -hold -to $crossing_si
    }
  }
}

# Scan data between the levels outside shift. The kit's SI setup check has
# no scan_en condition, so a chain wire between a partition and a top flop
# was timed at 1 GHz (27.5 ps short at TT on u_channel0/scan_out[9]). Every
# flop at either end of such a wire has its SE on scan_en, which every mode
# but shift holds low, so SI is never captured there. Its setup is not
# timed outside shift. Its hold is, since shift needs the same hold met. The
# proof that each such flop's SE follows scan_en is make own_scan_exception.
# Both exceptions stay within clk, so the lockup crossings keep their bounds.
# The chains are stitched after global placement, as the latches show.
# With the partitions' timing views the partition's scan input is a path's
# end; in a flat reading of both levels' netlists it is a hierarchical pin
# that the path passes on its way to a flop's SI inside the partition, and
# there only -through names it (flat timing of top-eco-4 timed
# scan_in[43] into u_channel3's ingress at -69.2 ps at slow in func).
if {$mode ne "shift" && [llength [get_pins -quiet scan_lockup_*/Q]]} {
  set_false_path -setup -through [get_pins {u_channel*/scan_out[*]}] -to [get_clocks clk]
  set_false_path -setup -from [get_clocks clk] -to [get_pins {u_channel*/scan_in[*]}]
  set partition_scan_in [get_pins {u_channel*/scan_in[*]}]
  if {[get_property [lindex $partition_scan_in 0] is_hierarchical]} {
    set_false_path -setup -from [get_clocks clk] -through $partition_scan_in -to [get_clocks clk]
  }
}

# Resets. Each is asynchronous and enters through its domain's reset
# synchronizer, whose assertion must reach both stages within one cycle of
# that domain, so the bound is one period of pure path delay. In shift the
# bypass hands the reset straight to the registers, and the same bound of a
# shift period holds there. Hold does not apply to an asynchronous input. In
# capture every reset is held inactive above.
if {$mode ne "capture"} {
  set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
  set_false_path -hold -from [get_ports rst_n]
  set_max_delay $reg_clk_period -ignore_clock_latency -from [get_ports reg_rst_n]
  set_false_path -hold -from [get_ports reg_rst_n]
  set_max_delay $tck_period -ignore_clock_latency -from [get_ports trst_n]
  set_false_path -hold -from [get_ports trst_n]
}

# List the register inputs that a crossing reaches, and stop on a pattern
# that matches nothing
proc crossing_pins {patterns} {
  set pins {}
  foreach pattern $patterns {
    set found [get_pins -quiet $pattern]
    if {![llength $found]} {
      error "wlr_top.sdc: no pin matches $pattern"
    }
    lappend pins {*}$found
  }
  return $pins
}

# Register port crossings. Each is bounded to one clk period of pure path
# delay, with no hold check, in place of a timed path between unrelated
# clocks.
set port_request_sync [crossing_pins u_reg_port.u_req_sync.first_stage*/D]
set port_fields [crossing_pins {u_reg_port.access_write*/D u_reg_port.access_addr*/D u_reg_port.access_wdata*/D}]
set port_ack_sync [crossing_pins u_reg_port.u_ack_sync.first_stage*/D]
set port_read_data [crossing_pins u_reg_port.reg_rdata*/D]

# The request enters clk through a two-flop synchronizer.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks reg_clk] -to $port_request_sync
set_false_path -hold -from [get_clocks reg_clk] -to $port_request_sync

# Write, address and write data are held stable from the request's rise
# until the acknowledge, and clk takes them two cycles after the request.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks reg_clk] -to $port_fields
set_false_path -hold -from [get_clocks reg_clk] -to $port_fields

# The acknowledge returns to reg_clk through a two-flop synchronizer.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to $port_ack_sync
set_false_path -hold -from [get_clocks clk] -to $port_ack_sync

# Read data is held stable from before the acknowledge rises until the next
# request, and reg_clk takes it after the synchronized acknowledge.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to $port_read_data
set_false_path -hold -from [get_clocks clk] -to $port_read_data

# BIST crossings between the TAP and the BIST controller, bounded alike
set bist_request_sync [crossing_pins {u_bist.u_start_sync.first_stage*/D u_bist.u_select_sync.first_stage*/D}]
set bist_ack_sync [crossing_pins u_tap.u_ack_sync.first_stage*/D]
set tap_status_sync [crossing_pins {u_tap.u_status_sync.first_stage*/D u_tap.u_signature_sync.first_stage*/D}]

# The start request enters clk through a two-flop synchronizer, and so does
# the macro select, which the TAP changes only between runs.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks tck] -to $bist_request_sync
set_false_path -hold -from [get_clocks tck] -to $bist_request_sync

# The start acknowledge returns to tck through a two-flop synchronizer.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to $bist_ack_sync
set_false_path -hold -from [get_clocks clk] -to $bist_ack_sync

# TAP status bits: each is sampled on its own by a two-flop synchronizer.
# Fail bits settle before done rises, and the signature holds while the
# select is unchanged, so a capture never mixes old and new bits that matter.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to $tap_status_sync
set_false_path -hold -from [get_clocks clk] -to $tap_status_sync
