name,figure,value
pontoise_asp,bench_cycles,31244
pontoise_asp,bench_idle_end_ns,30969.5
pontoise_asp,bench_idle_start_ns,28869.5
pontoise_asp,bench_ingress_rate_permille,1000
pontoise_asp,bench_sustain_end_ns,10585
pontoise_asp,bench_sustain_start_ns,345
pontoise_asp,cell_area_um2,21363.7
pontoise_asp,core_area_um2,59562.9
pontoise_asp,die_area_um2,61703.5
pontoise_asp,excepted_endpoints,59272
pontoise_asp,exceptions,10
pontoise_asp,hold_slack_ns,-0.00785
pontoise_asp,max_delays_ns,33
pontoise_asp,period_ns,1
pontoise_asp,power_mw,91.6955
pontoise_asp,setup_slack_ns,-0.017402
pontoise_asp,synth_cells,127720
pontoise_asp,timed_endpoints,127101
pontoise_asp,wire_length_um,1.32574e+06
