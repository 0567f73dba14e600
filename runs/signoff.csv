name,figure,value
misty_dc,bench_lost_pixels,0
misty_dc,cell_area_um2,553147
misty_dc,core_area_um2,3.19291e+06
misty_dc,die_area_um2,3.29661e+06
misty_dc,excepted_endpoints,990
misty_dc,exceptions,12
misty_dc,hold_slack_ns,-0.201032
misty_dc,max_delays_ns,17.5
misty_dc,period_ns,12.5
misty_dc,power_mw,104.813
misty_dc,setup_slack_ns,-2.52842
misty_dc,synth_cells,46281
misty_dc,timed_endpoints,50324
misty_dc,wire_length_um,3.00656e+06
misty_dc_b,bench_lost_pixels,0
misty_dc_b,cell_area_um2,549153
misty_dc_b,core_area_um2,3.07814e+06
misty_dc_b,die_area_um2,3.17961e+06
misty_dc_b,excepted_endpoints,1004
misty_dc_b,exceptions,12
misty_dc_b,hold_slack_ns,-0.431937
misty_dc_b,max_delays_ns,17.5
misty_dc_b,period_ns,12.5
misty_dc_b,power_mw,104.182
misty_dc_b,setup_slack_ns,-0.950645
misty_dc_b,synth_cells,46105
misty_dc_b,timed_endpoints,50503
misty_dc_b,wire_length_um,2.89656e+06
