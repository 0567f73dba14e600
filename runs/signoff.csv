name,figure,value
misty_dc,bench_lost_pixels,0
misty_dc,cell_area_um2,559629
misty_dc,core_area_um2,3.19901e+06
misty_dc,die_area_um2,3.30278e+06
misty_dc,excepted_endpoints,1064
misty_dc,exceptions,12
misty_dc,hold_slack_ns,-0.26871
misty_dc,max_delays_ns,17.5
misty_dc,period_ns,12.5
misty_dc,power_mw,104.618
misty_dc,setup_slack_ns,-4.82127
misty_dc,synth_cells,46105
misty_dc,timed_endpoints,50775
misty_dc,wire_length_um,3.28988e+06
misty_dc_b,bench_lost_pixels,0
misty_dc_b,cell_area_um2,558865
misty_dc_b,core_area_um2,3.07814e+06
misty_dc_b,die_area_um2,3.17961e+06
misty_dc_b,excepted_endpoints,1020
misty_dc_b,exceptions,12
misty_dc_b,hold_slack_ns,-0.893215
misty_dc_b,max_delays_ns,17.5
misty_dc_b,period_ns,12.5
misty_dc_b,power_mw,105.569
misty_dc_b,setup_slack_ns,-3.3392
misty_dc_b,synth_cells,46105
misty_dc_b,timed_endpoints,50834
misty_dc_b,wire_length_um,3.19198e+06
