name,figure,value
romansh_vse,bench_cycles,21160
romansh_vse,bench_out_pixels_per_cycle,1
romansh_vse,cell_area_um2,412751
romansh_vse,core_area_um2,3.41814e+06
romansh_vse,die_area_um2,3.50327e+06
romansh_vse,die_aspect,2.15273
romansh_vse,excepted_endpoints,772
romansh_vse,exceptions,8
romansh_vse,hold_slack_ns,0.070868
romansh_vse,max_delays_ns,13.333
romansh_vse,period_ns,13.333
romansh_vse,power_mw,96.4242
romansh_vse,setup_slack_ns,0.553219
romansh_vse,synth_cells,20320
romansh_vse,timed_endpoints,43162
romansh_vse,wire_length_um,1.88461e+06
romansh_vse-eco,bench_cycles,21193
romansh_vse-eco,bench_out_pixels_per_cycle,1
romansh_vse-eco,cell_area_um2,447344
romansh_vse-eco,core_area_um2,3.41814e+06
romansh_vse-eco,die_area_um2,3.50327e+06
romansh_vse-eco,die_aspect,2.15273
romansh_vse-eco,excepted_endpoints,788
romansh_vse-eco,exceptions,8
romansh_vse-eco,hold_slack_ns,0.033083
romansh_vse-eco,max_delays_ns,13.333
romansh_vse-eco,period_ns,13.333
romansh_vse-eco,power_mw,102.238
romansh_vse-eco,setup_slack_ns,0.705113
romansh_vse-eco,synth_cells,21828
romansh_vse-eco,timed_endpoints,46464
romansh_vse-eco,wire_length_um,2.13605e+06
romansh_vse-final,bench_cycles,21193
romansh_vse-final,bench_out_pixels_per_cycle,1
romansh_vse-final,cell_area_um2,446049
romansh_vse-final,core_area_um2,3.41814e+06
romansh_vse-final,die_area_um2,3.50327e+06
romansh_vse-final,die_aspect,2.15273
romansh_vse-final,excepted_endpoints,764
romansh_vse-final,exceptions,8
romansh_vse-final,hold_slack_ns,0.03304
romansh_vse-final,max_delays_ns,13.333
romansh_vse-final,period_ns,13.333
romansh_vse-final,power_mw,102.12
romansh_vse-final,setup_slack_ns,0.65386
romansh_vse-final,synth_cells,21650
romansh_vse-final,timed_endpoints,46364
romansh_vse-final,wire_length_um,2.11728e+06
romansh_vse_compact,bench_cycles,21193
romansh_vse_compact,bench_out_pixels_per_cycle,1
romansh_vse_compact,cell_area_um2,451873
romansh_vse_compact,core_area_um2,2.87024e+06
romansh_vse_compact,die_area_um2,2.94631e+06
romansh_vse_compact,die_aspect,1.87387
romansh_vse_compact,excepted_endpoints,792
romansh_vse_compact,exceptions,8
romansh_vse_compact,hold_slack_ns,0.075656
romansh_vse_compact,logic_power_mw,32.1979
romansh_vse_compact,max_delays_ns,13.333
romansh_vse_compact,period_ns,13.333
romansh_vse_compact,power_mw,70.3537
romansh_vse_compact,setup_slack_ns,0.410873
romansh_vse_compact,synth_cells,22246
romansh_vse_compact,timed_endpoints,46618
romansh_vse_compact,wire_length_um,2.10175e+06
romansh_vse_fast,bench_cycles,21234
romansh_vse_fast,bench_out_pixels_per_cycle,1
romansh_vse_fast,cell_area_um2,450886
romansh_vse_fast,core_area_um2,3.41814e+06
romansh_vse_fast,die_area_um2,3.50327e+06
romansh_vse_fast,die_aspect,2.15273
romansh_vse_fast,excepted_endpoints,792
romansh_vse_fast,exceptions,8
romansh_vse_fast,hold_slack_ns,0.084315
romansh_vse_fast,max_delays_ns,11.111
romansh_vse_fast,period_ns,11.111
romansh_vse_fast,power_mw,88.9475
romansh_vse_fast,setup_slack_ns,0.201394
romansh_vse_fast,synth_cells,22341
romansh_vse_fast,timed_endpoints,46956
romansh_vse_fast,wire_length_um,2.08314e+06
romansh_vse_low_power,bench_cycles,21193
romansh_vse_low_power,bench_out_pixels_per_cycle,1
romansh_vse_low_power,cell_area_um2,447589
romansh_vse_low_power,core_area_um2,3.41814e+06
romansh_vse_low_power,die_area_um2,3.50327e+06
romansh_vse_low_power,die_aspect,2.15273
romansh_vse_low_power,excepted_endpoints,788
romansh_vse_low_power,exceptions,8
romansh_vse_low_power,hold_slack_ns,0.075127
romansh_vse_low_power,logic_power_mw,32.7201
romansh_vse_low_power,max_delays_ns,13.333
romansh_vse_low_power,period_ns,13.333
romansh_vse_low_power,power_mw,80.9173
romansh_vse_low_power,setup_slack_ns,0.657471
romansh_vse_low_power,synth_cells,22113
romansh_vse_low_power,timed_endpoints,46952
romansh_vse_low_power,wire_length_um,2.07499e+06
romansh_vse_metal,bench_cycles,21193
romansh_vse_metal,bench_out_pixels_per_cycle,1
romansh_vse_metal,cell_area_um2,447589
romansh_vse_metal,core_area_um2,3.41814e+06
romansh_vse_metal,die_area_um2,3.50327e+06
romansh_vse_metal,die_aspect,2.15273
romansh_vse_metal,excepted_endpoints,790
romansh_vse_metal,exceptions,8
romansh_vse_metal,hold_slack_ns,0.074959
romansh_vse_metal,logic_power_mw,32.7383
romansh_vse_metal,max_delays_ns,13.333
romansh_vse_metal,period_ns,13.333
romansh_vse_metal,power_mw,80.9356
romansh_vse_metal,setup_slack_ns,0.633415
romansh_vse_metal,synth_cells,22117
romansh_vse_metal,timed_endpoints,46954
romansh_vse_metal,wire_length_um,2.08144e+06
