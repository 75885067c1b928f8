name,figure,value
pontoise_asp,bench_cycles,30824
pontoise_asp,bench_idle_end_ns,30551.5
pontoise_asp,bench_idle_start_ns,28451.5
pontoise_asp,bench_ingress_rate_permille,1000
pontoise_asp,bench_sustain_end_ns,10585
pontoise_asp,bench_sustain_start_ns,345
pontoise_asp,cell_area_um2,18927.4
pontoise_asp,core_area_um2,59280.2
pontoise_asp,die_area_um2,61415.2
pontoise_asp,excepted_endpoints,51074
pontoise_asp,exceptions,10
pontoise_asp,hold_slack_ns,-0.078133
pontoise_asp,max_delays_ns,33
pontoise_asp,period_ns,1
pontoise_asp,power_mw,85.9194
pontoise_asp,setup_slack_ns,-0.396735
pontoise_asp,synth_cells,122324
pontoise_asp,timed_endpoints,108662
pontoise_asp,wire_length_um,1.37783e+06
