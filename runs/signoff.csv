name,figure,value
sifnos_bhp,bench_cycles,4607
sifnos_bhp,bench_full_end_ns,33906.2
sifnos_bhp,bench_full_start_ns,13906.2
sifnos_bhp,bench_idle_end_ns,57183.2
sifnos_bhp,bench_idle_start_ns,36183.2
sifnos_bhp,bench_latency_cycles,19
sifnos_bhp,bench_met_ahb_reset_completing_ack0,0
sifnos_bhp,bench_met_ahb_reset_completing_ack1,0
sifnos_bhp,bench_met_ahb_reset_idle_ack0,0
sifnos_bhp,bench_met_ahb_reset_idle_ack1,0
sifnos_bhp,bench_met_ahb_reset_requesting_ack0,0
sifnos_bhp,bench_met_ahb_reset_requesting_ack1,0
sifnos_bhp,bench_met_ahb_reset_waiting_ack0,0
sifnos_bhp,bench_met_ahb_reset_waiting_ack1,0
sifnos_bhp,bench_met_coef_read_at_flip,0
sifnos_bhp,bench_met_counter_clear,0
sifnos_bhp,bench_met_enable_at_decision,0
sifnos_bhp,bench_met_irq_set_clear,0
sifnos_bhp,bench_met_swap_at_switch,0
sifnos_bhp,bench_met_sym_reset_completing_ack0,0
sifnos_bhp,bench_met_sym_reset_completing_ack1,0
sifnos_bhp,bench_met_sym_reset_idle_ack0,0
sifnos_bhp,bench_met_sym_reset_idle_ack1,0
sifnos_bhp,bench_met_sym_reset_requesting_ack0,0
sifnos_bhp,bench_met_sym_reset_requesting_ack1,0
sifnos_bhp,bench_met_sym_reset_waiting_ack0,0
sifnos_bhp,bench_met_sym_reset_waiting_ack1,0
sifnos_bhp,bench_vector_cycles,8
sifnos_bhp,cell_area_um2,231817
sifnos_bhp,core_area_um2,4.60708e+06
sifnos_bhp,die_area_um2,4.69888e+06
sifnos_bhp,excepted_endpoints,2728
sifnos_bhp,exceptions,28
sifnos_bhp,hold_slack_ns,0.053493
sifnos_bhp,max_delays_ns,12.5
sifnos_bhp,period_ns,12.5
sifnos_bhp,power_mw,100.866
sifnos_bhp,setup_slack_ns,1.66616
sifnos_bhp,synth_cells,17523
sifnos_bhp,timed_endpoints,9311
sifnos_bhp,wire_length_um,1.66449e+06
sifnos_bhp_100,bench_cycles,4815
sifnos_bhp_100,bench_full_end_ns,29205
sifnos_bhp_100,bench_full_start_ns,13205
sifnos_bhp_100,bench_idle_end_ns,47827
sifnos_bhp_100,bench_idle_start_ns,31027
sifnos_bhp_100,bench_latency_cycles,19
sifnos_bhp_100,bench_met_ahb_reset_completing_ack0,0
sifnos_bhp_100,bench_met_ahb_reset_completing_ack1,0
sifnos_bhp_100,bench_met_ahb_reset_idle_ack0,0
sifnos_bhp_100,bench_met_ahb_reset_idle_ack1,0
sifnos_bhp_100,bench_met_ahb_reset_requesting_ack0,0
sifnos_bhp_100,bench_met_ahb_reset_requesting_ack1,0
sifnos_bhp_100,bench_met_ahb_reset_waiting_ack0,0
sifnos_bhp_100,bench_met_ahb_reset_waiting_ack1,0
sifnos_bhp_100,bench_met_coef_read_at_flip,0
sifnos_bhp_100,bench_met_counter_clear,0
sifnos_bhp_100,bench_met_enable_at_decision,0
sifnos_bhp_100,bench_met_irq_set_clear,0
sifnos_bhp_100,bench_met_swap_at_switch,0
sifnos_bhp_100,bench_met_sym_reset_completing_ack0,0
sifnos_bhp_100,bench_met_sym_reset_completing_ack1,0
sifnos_bhp_100,bench_met_sym_reset_idle_ack0,0
sifnos_bhp_100,bench_met_sym_reset_idle_ack1,0
sifnos_bhp_100,bench_met_sym_reset_requesting_ack0,0
sifnos_bhp_100,bench_met_sym_reset_requesting_ack1,0
sifnos_bhp_100,bench_met_sym_reset_waiting_ack0,0
sifnos_bhp_100,bench_met_sym_reset_waiting_ack1,0
sifnos_bhp_100,bench_vector_cycles,8
sifnos_bhp_100,cell_area_um2,309563
sifnos_bhp_100,core_area_um2,4.60708e+06
sifnos_bhp_100,die_area_um2,4.69888e+06
sifnos_bhp_100,excepted_endpoints,2620
sifnos_bhp_100,exceptions,28
sifnos_bhp_100,hold_slack_ns,0.135998
sifnos_bhp_100,max_delays_ns,10
sifnos_bhp_100,period_ns,10
sifnos_bhp_100,power_mw,128.007
sifnos_bhp_100,setup_slack_ns,0.750237
sifnos_bhp_100,synth_cells,31061
sifnos_bhp_100,timed_endpoints,10811
sifnos_bhp_100,wire_length_um,1.87157e+06
sifnos_bhp_compact,bench_cycles,4607
sifnos_bhp_compact,bench_full_end_ns,33906.2
sifnos_bhp_compact,bench_full_start_ns,13906.2
sifnos_bhp_compact,bench_idle_end_ns,57183.2
sifnos_bhp_compact,bench_idle_start_ns,36183.2
sifnos_bhp_compact,bench_latency_cycles,19
sifnos_bhp_compact,bench_met_ahb_reset_completing_ack0,0
sifnos_bhp_compact,bench_met_ahb_reset_completing_ack1,0
sifnos_bhp_compact,bench_met_ahb_reset_idle_ack0,0
sifnos_bhp_compact,bench_met_ahb_reset_idle_ack1,0
sifnos_bhp_compact,bench_met_ahb_reset_requesting_ack0,0
sifnos_bhp_compact,bench_met_ahb_reset_requesting_ack1,0
sifnos_bhp_compact,bench_met_ahb_reset_waiting_ack0,0
sifnos_bhp_compact,bench_met_ahb_reset_waiting_ack1,0
sifnos_bhp_compact,bench_met_coef_read_at_flip,0
sifnos_bhp_compact,bench_met_counter_clear,0
sifnos_bhp_compact,bench_met_enable_at_decision,0
sifnos_bhp_compact,bench_met_irq_set_clear,0
sifnos_bhp_compact,bench_met_swap_at_switch,0
sifnos_bhp_compact,bench_met_sym_reset_completing_ack0,0
sifnos_bhp_compact,bench_met_sym_reset_completing_ack1,0
sifnos_bhp_compact,bench_met_sym_reset_idle_ack0,0
sifnos_bhp_compact,bench_met_sym_reset_idle_ack1,0
sifnos_bhp_compact,bench_met_sym_reset_requesting_ack0,0
sifnos_bhp_compact,bench_met_sym_reset_requesting_ack1,0
sifnos_bhp_compact,bench_met_sym_reset_waiting_ack0,0
sifnos_bhp_compact,bench_met_sym_reset_waiting_ack1,0
sifnos_bhp_compact,bench_vector_cycles,8
sifnos_bhp_compact,cell_area_um2,223553
sifnos_bhp_compact,core_area_um2,3.71216e+06
sifnos_bhp_compact,die_area_um2,3.79646e+06
sifnos_bhp_compact,excepted_endpoints,2728
sifnos_bhp_compact,exceptions,28
sifnos_bhp_compact,hold_slack_ns,0.100843
sifnos_bhp_compact,max_delays_ns,12.5
sifnos_bhp_compact,period_ns,12.5
sifnos_bhp_compact,power_mw,100.617
sifnos_bhp_compact,setup_slack_ns,1.77171
sifnos_bhp_compact,synth_cells,17523
sifnos_bhp_compact,timed_endpoints,9311
sifnos_bhp_compact,wire_length_um,1.62157e+06
sifnos_bhp_eco,bench_cycles,4607
sifnos_bhp_eco,bench_full_end_ns,33906.2
sifnos_bhp_eco,bench_full_start_ns,13906.2
sifnos_bhp_eco,bench_guard_hold_periods,15
sifnos_bhp_eco,bench_guard_periods,1552
sifnos_bhp_eco,bench_idle_end_ns,57183.2
sifnos_bhp_eco,bench_idle_start_ns,36183.2
sifnos_bhp_eco,bench_latency_cycles,19
sifnos_bhp_eco,bench_met_ahb_reset_completing_ack0,0
sifnos_bhp_eco,bench_met_ahb_reset_completing_ack1,0
sifnos_bhp_eco,bench_met_ahb_reset_idle_ack0,0
sifnos_bhp_eco,bench_met_ahb_reset_idle_ack1,0
sifnos_bhp_eco,bench_met_ahb_reset_requesting_ack0,0
sifnos_bhp_eco,bench_met_ahb_reset_requesting_ack1,0
sifnos_bhp_eco,bench_met_ahb_reset_waiting_ack0,0
sifnos_bhp_eco,bench_met_ahb_reset_waiting_ack1,0
sifnos_bhp_eco,bench_met_coef_read_at_flip,0
sifnos_bhp_eco,bench_met_counter_clear,0
sifnos_bhp_eco,bench_met_enable_at_decision,0
sifnos_bhp_eco,bench_met_irq_set_clear,0
sifnos_bhp_eco,bench_met_swap_at_switch,0
sifnos_bhp_eco,bench_met_sym_reset_completing_ack0,0
sifnos_bhp_eco,bench_met_sym_reset_completing_ack1,0
sifnos_bhp_eco,bench_met_sym_reset_idle_ack0,0
sifnos_bhp_eco,bench_met_sym_reset_idle_ack1,0
sifnos_bhp_eco,bench_met_sym_reset_requesting_ack0,0
sifnos_bhp_eco,bench_met_sym_reset_requesting_ack1,0
sifnos_bhp_eco,bench_met_sym_reset_waiting_ack0,0
sifnos_bhp_eco,bench_met_sym_reset_waiting_ack1,0
sifnos_bhp_eco,bench_vector_cycles,8
sifnos_bhp_eco,cell_area_um2,231817
sifnos_bhp_eco,core_area_um2,4.60708e+06
sifnos_bhp_eco,die_area_um2,4.69888e+06
sifnos_bhp_eco,excepted_endpoints,2744
sifnos_bhp_eco,exceptions,28
sifnos_bhp_eco,hold_slack_ns,0.053493
sifnos_bhp_eco,max_delays_ns,12.5
sifnos_bhp_eco,period_ns,12.5
sifnos_bhp_eco,power_mw,100.877
sifnos_bhp_eco,setup_slack_ns,1.59182
sifnos_bhp_eco,synth_cells,17690
sifnos_bhp_eco,timed_endpoints,9329
sifnos_bhp_eco,wire_length_um,1.67055e+06
sifnos_bhp_lp,bench_cycles,4607
sifnos_bhp_lp,bench_full_end_ns,33906.2
sifnos_bhp_lp,bench_full_start_ns,13906.2
sifnos_bhp_lp,bench_idle_end_ns,57183.2
sifnos_bhp_lp,bench_idle_start_ns,36183.2
sifnos_bhp_lp,bench_latency_cycles,19
sifnos_bhp_lp,bench_met_ahb_reset_completing_ack0,0
sifnos_bhp_lp,bench_met_ahb_reset_completing_ack1,0
sifnos_bhp_lp,bench_met_ahb_reset_idle_ack0,0
sifnos_bhp_lp,bench_met_ahb_reset_idle_ack1,0
sifnos_bhp_lp,bench_met_ahb_reset_requesting_ack0,0
sifnos_bhp_lp,bench_met_ahb_reset_requesting_ack1,0
sifnos_bhp_lp,bench_met_ahb_reset_waiting_ack0,0
sifnos_bhp_lp,bench_met_ahb_reset_waiting_ack1,0
sifnos_bhp_lp,bench_met_coef_read_at_flip,0
sifnos_bhp_lp,bench_met_counter_clear,0
sifnos_bhp_lp,bench_met_enable_at_decision,0
sifnos_bhp_lp,bench_met_irq_set_clear,0
sifnos_bhp_lp,bench_met_swap_at_switch,0
sifnos_bhp_lp,bench_met_sym_reset_completing_ack0,0
sifnos_bhp_lp,bench_met_sym_reset_completing_ack1,0
sifnos_bhp_lp,bench_met_sym_reset_idle_ack0,0
sifnos_bhp_lp,bench_met_sym_reset_idle_ack1,0
sifnos_bhp_lp,bench_met_sym_reset_requesting_ack0,0
sifnos_bhp_lp,bench_met_sym_reset_requesting_ack1,0
sifnos_bhp_lp,bench_met_sym_reset_waiting_ack0,0
sifnos_bhp_lp,bench_met_sym_reset_waiting_ack1,0
sifnos_bhp_lp,bench_vector_cycles,8
sifnos_bhp_lp,cell_area_um2,206552
sifnos_bhp_lp,cell_power_mw,13.2568
sifnos_bhp_lp,core_area_um2,4.60708e+06
sifnos_bhp_lp,die_area_um2,4.69888e+06
sifnos_bhp_lp,excepted_endpoints,2758
sifnos_bhp_lp,exceptions,28
sifnos_bhp_lp,hold_slack_ns,0.094027
sifnos_bhp_lp,max_delays_ns,12.5
sifnos_bhp_lp,period_ns,12.5
sifnos_bhp_lp,power_mw,78.8571
sifnos_bhp_lp,setup_slack_ns,0.95467
sifnos_bhp_lp,synth_cells,17514
sifnos_bhp_lp,timed_endpoints,9377
sifnos_bhp_lp,wire_length_um,1.60589e+06
sifnos_bhp_lp_eco,bench_cycles,4607
sifnos_bhp_lp_eco,bench_full_end_ns,33906.2
sifnos_bhp_lp_eco,bench_full_start_ns,13906.2
sifnos_bhp_lp_eco,bench_guard_hold_periods,15
sifnos_bhp_lp_eco,bench_guard_periods,1552
sifnos_bhp_lp_eco,bench_idle_end_ns,57183.2
sifnos_bhp_lp_eco,bench_idle_start_ns,36183.2
sifnos_bhp_lp_eco,bench_latency_cycles,19
sifnos_bhp_lp_eco,bench_met_ahb_reset_completing_ack0,0
sifnos_bhp_lp_eco,bench_met_ahb_reset_completing_ack1,0
sifnos_bhp_lp_eco,bench_met_ahb_reset_idle_ack0,0
sifnos_bhp_lp_eco,bench_met_ahb_reset_idle_ack1,0
sifnos_bhp_lp_eco,bench_met_ahb_reset_requesting_ack0,0
sifnos_bhp_lp_eco,bench_met_ahb_reset_requesting_ack1,0
sifnos_bhp_lp_eco,bench_met_ahb_reset_waiting_ack0,0
sifnos_bhp_lp_eco,bench_met_ahb_reset_waiting_ack1,0
sifnos_bhp_lp_eco,bench_met_coef_read_at_flip,0
sifnos_bhp_lp_eco,bench_met_counter_clear,0
sifnos_bhp_lp_eco,bench_met_enable_at_decision,0
sifnos_bhp_lp_eco,bench_met_irq_set_clear,0
sifnos_bhp_lp_eco,bench_met_swap_at_switch,0
sifnos_bhp_lp_eco,bench_met_sym_reset_completing_ack0,0
sifnos_bhp_lp_eco,bench_met_sym_reset_completing_ack1,0
sifnos_bhp_lp_eco,bench_met_sym_reset_idle_ack0,0
sifnos_bhp_lp_eco,bench_met_sym_reset_idle_ack1,0
sifnos_bhp_lp_eco,bench_met_sym_reset_requesting_ack0,0
sifnos_bhp_lp_eco,bench_met_sym_reset_requesting_ack1,0
sifnos_bhp_lp_eco,bench_met_sym_reset_waiting_ack0,0
sifnos_bhp_lp_eco,bench_met_sym_reset_waiting_ack1,0
sifnos_bhp_lp_eco,bench_vector_cycles,8
sifnos_bhp_lp_eco,cell_area_um2,206552
sifnos_bhp_lp_eco,cell_power_mw,13.28
sifnos_bhp_lp_eco,core_area_um2,4.60708e+06
sifnos_bhp_lp_eco,die_area_um2,4.69888e+06
sifnos_bhp_lp_eco,excepted_endpoints,2778
sifnos_bhp_lp_eco,exceptions,28
sifnos_bhp_lp_eco,hold_slack_ns,0.094005
sifnos_bhp_lp_eco,max_delays_ns,12.5
sifnos_bhp_lp_eco,period_ns,12.5
sifnos_bhp_lp_eco,power_mw,78.8803
sifnos_bhp_lp_eco,setup_slack_ns,0.900592
sifnos_bhp_lp_eco,synth_cells,17703
sifnos_bhp_lp_eco,timed_endpoints,9395
sifnos_bhp_lp_eco,wire_length_um,1.61039e+06
