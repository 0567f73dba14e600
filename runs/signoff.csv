name,figure,value
misty_dc,bench_lost_pixels,0
misty_dc,cell_area_um2,552014
misty_dc,core_area_um2,3.19901e+06
misty_dc,die_area_um2,3.30278e+06
misty_dc,excepted_endpoints,1004
misty_dc,exceptions,12
misty_dc,hold_slack_ns,-0.289549
misty_dc,max_delays_ns,17.5
misty_dc,period_ns,12.5
misty_dc,power_mw,104.226
misty_dc,setup_slack_ns,-5.34375
misty_dc,synth_cells,46105
misty_dc,timed_endpoints,50593
misty_dc,wire_length_um,3.04669e+06
misty_dc_b,bench_lost_pixels,0
misty_dc_b,cell_area_um2,546734
misty_dc_b,core_area_um2,3.07814e+06
misty_dc_b,die_area_um2,3.17961e+06
misty_dc_b,excepted_endpoints,1034
misty_dc_b,exceptions,12
misty_dc_b,hold_slack_ns,-0.589714
misty_dc_b,max_delays_ns,17.5
misty_dc_b,period_ns,12.5
misty_dc_b,power_mw,104.039
misty_dc_b,setup_slack_ns,-2.14923
misty_dc_b,synth_cells,46105
misty_dc_b,timed_endpoints,50518
misty_dc_b,wire_length_um,2.8702e+06
