name,figure,value
wlr_channel,bench_host_requests_per_cycle,1
wlr_channel,bench_host_requests_per_cycle_half_reads,1
wlr_channel,bench_host_requests_per_cycle_reads,1
wlr_channel,bench_host_requests_per_cycle_three_quarter_reads,1
wlr_channel,bench_host_requests_per_cycle_writes,1
wlr_channel,bench_move_in_flight_share_ch0,0.8385
wlr_channel,bench_move_in_flight_share_ch1,0.8755
wlr_channel,bench_move_in_flight_share_ch2,0.8385
wlr_channel,bench_move_in_flight_share_ch3,0.879
wlr_channel,bench_power_window_end_ns,5991.5
wlr_channel,bench_power_window_start_ns,1991.5
wlr_channel,bench_request_to_command_cycles,11
wlr_channel,cell_area_um2,9771.56
wlr_channel,core_area_um2,24931.8
wlr_channel,die_area_um2,25642.1
wlr_channel,excepted_endpoints,12
wlr_channel,exceptions,9
wlr_channel,hold_slack_ns,0.000948
wlr_channel,max_delays_ns,1
wlr_channel,period_ns,1
wlr_channel,power_mw,48.7901
wlr_channel,setup_slack_ns,0.006383
wlr_channel,synth_cells,47864
wlr_channel,timed_endpoints,118716
wlr_channel,wire_length_um,665133
wlr_top,bench_host_requests_per_cycle,1
wlr_top,bench_move_in_flight_share_ch0,0.8385
wlr_top,bench_move_in_flight_share_ch1,0.8755
wlr_top,bench_move_in_flight_share_ch2,0.8385
wlr_top,bench_move_in_flight_share_ch3,0.879
wlr_top,bench_request_to_command_cycles,11
wlr_top,cell_area_um2,8256.1
wlr_top,core_area_um2,183308
wlr_top,die_area_um2,184501
wlr_top,excepted_endpoints,3294
wlr_top,exceptions,32
wlr_top,hold_slack_ns,-0.005256
wlr_top,max_delays_ns,35
wlr_top,period_ns,1
wlr_top,power_mw,223.496
wlr_top,setup_slack_ns,0.000289
wlr_top,synth_cells,24685
wlr_top,timed_endpoints,98180
wlr_top,wire_length_um,1.73237e+06
