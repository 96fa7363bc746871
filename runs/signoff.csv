name,figure,value
gpm_preselector,bench_ctu_cycles,7680
gpm_preselector,bench_cu64_cycles,2560
gpm_preselector,bench_mbist_cycles,2789
gpm_preselector,cell_area_um2,13161.9
gpm_preselector,core_area_um2,45599.5
gpm_preselector,die_area_um2,46540.3
gpm_preselector,excepted_endpoints,396
gpm_preselector,exceptions,14
gpm_preselector,hold_slack_ns,0.01214
gpm_preselector,max_delays_ns,0.943
gpm_preselector,period_ns,0.943
gpm_preselector,power_mw,148.643
gpm_preselector,setup_slack_ns,0.022752
gpm_preselector,synth_cells,87367
gpm_preselector,timed_endpoints,74635
gpm_preselector,wire_length_um,499190
gpm_preselector-eco,bench_credit_off_cus,11
gpm_preselector-eco,bench_ctu_cycles,7680
gpm_preselector-eco,bench_cu64_cycles,2560
gpm_preselector-eco,bench_mbist_cycles,2789
gpm_preselector-eco,cell_area_um2,13161.9
gpm_preselector-eco,core_area_um2,45599.5
gpm_preselector-eco,die_area_um2,46540.3
gpm_preselector-eco,excepted_endpoints,402
gpm_preselector-eco,exceptions,14
gpm_preselector-eco,hold_slack_ns,0.01214
gpm_preselector-eco,max_delays_ns,0.943
gpm_preselector-eco,period_ns,0.943
gpm_preselector-eco,power_mw,148.646
gpm_preselector-eco,setup_slack_ns,0.022752
gpm_preselector-eco,synth_cells,88316
gpm_preselector-eco,timed_endpoints,74644
gpm_preselector-eco,wire_length_um,500467
