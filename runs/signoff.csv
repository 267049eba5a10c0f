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
sifnos_bhp,cell_area_um2,224568
sifnos_bhp,core_area_um2,4.60708e+06
sifnos_bhp,die_area_um2,4.69888e+06
sifnos_bhp,excepted_endpoints,2730
sifnos_bhp,exceptions,28
sifnos_bhp,hold_slack_ns,0.074106
sifnos_bhp,max_delays_ns,12.5
sifnos_bhp,period_ns,12.5
sifnos_bhp,power_mw,100.434
sifnos_bhp,setup_slack_ns,1.44932
sifnos_bhp,synth_cells,17441
sifnos_bhp,timed_endpoints,9311
sifnos_bhp,wire_length_um,1.67629e+06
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
sifnos_bhp_100,cell_area_um2,312123
sifnos_bhp_100,core_area_um2,4.60708e+06
sifnos_bhp_100,die_area_um2,4.69888e+06
sifnos_bhp_100,excepted_endpoints,2622
sifnos_bhp_100,exceptions,28
sifnos_bhp_100,hold_slack_ns,0.112086
sifnos_bhp_100,max_delays_ns,10
sifnos_bhp_100,period_ns,10
sifnos_bhp_100,power_mw,128.481
sifnos_bhp_100,setup_slack_ns,0.961371
sifnos_bhp_100,synth_cells,30848
sifnos_bhp_100,timed_endpoints,10811
sifnos_bhp_100,wire_length_um,1.87528e+06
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
sifnos_bhp_compact,cell_area_um2,233421
sifnos_bhp_compact,core_area_um2,3.71216e+06
sifnos_bhp_compact,die_area_um2,3.79646e+06
sifnos_bhp_compact,excepted_endpoints,2730
sifnos_bhp_compact,exceptions,28
sifnos_bhp_compact,hold_slack_ns,0.081118
sifnos_bhp_compact,max_delays_ns,12.5
sifnos_bhp_compact,period_ns,12.5
sifnos_bhp_compact,power_mw,100.817
sifnos_bhp_compact,setup_slack_ns,1.5985
sifnos_bhp_compact,synth_cells,17441
sifnos_bhp_compact,timed_endpoints,9311
sifnos_bhp_compact,wire_length_um,1.62699e+06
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
sifnos_bhp_eco,cell_area_um2,224568
sifnos_bhp_eco,core_area_um2,4.60708e+06
sifnos_bhp_eco,die_area_um2,4.69888e+06
sifnos_bhp_eco,excepted_endpoints,2746
sifnos_bhp_eco,exceptions,28
sifnos_bhp_eco,hold_slack_ns,0.0734
sifnos_bhp_eco,max_delays_ns,12.5
sifnos_bhp_eco,period_ns,12.5
sifnos_bhp_eco,power_mw,100.448
sifnos_bhp_eco,setup_slack_ns,1.14236
sifnos_bhp_eco,synth_cells,17604
sifnos_bhp_eco,timed_endpoints,9329
sifnos_bhp_eco,wire_length_um,1.68137e+06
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
sifnos_bhp_lp,cell_area_um2,207528
sifnos_bhp_lp,cell_power_mw,13.424
sifnos_bhp_lp,core_area_um2,4.60708e+06
sifnos_bhp_lp,die_area_um2,4.69888e+06
sifnos_bhp_lp,excepted_endpoints,2760
sifnos_bhp_lp,exceptions,28
sifnos_bhp_lp,hold_slack_ns,0.087808
sifnos_bhp_lp,max_delays_ns,12.5
sifnos_bhp_lp,period_ns,12.5
sifnos_bhp_lp,power_mw,79.0289
sifnos_bhp_lp,setup_slack_ns,0.945721
sifnos_bhp_lp,synth_cells,17719
sifnos_bhp_lp,timed_endpoints,9377
sifnos_bhp_lp,wire_length_um,1.61511e+06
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
sifnos_bhp_lp_eco,cell_area_um2,207528
sifnos_bhp_lp_eco,cell_power_mw,13.4423
sifnos_bhp_lp_eco,core_area_um2,4.60708e+06
sifnos_bhp_lp_eco,die_area_um2,4.69888e+06
sifnos_bhp_lp_eco,excepted_endpoints,2780
sifnos_bhp_lp_eco,exceptions,28
sifnos_bhp_lp_eco,hold_slack_ns,0.087771
sifnos_bhp_lp_eco,max_delays_ns,12.5
sifnos_bhp_lp_eco,period_ns,12.5
sifnos_bhp_lp_eco,power_mw,79.0471
sifnos_bhp_lp_eco,setup_slack_ns,0.679035
sifnos_bhp_lp_eco,synth_cells,17574
sifnos_bhp_lp_eco,timed_endpoints,9395
sifnos_bhp_lp_eco,wire_length_um,1.61978e+06
