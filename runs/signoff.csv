name,figure,value
misty_dc,bench_lost_pixels,0
misty_dc,cell_area_um2,550818
misty_dc,core_area_um2,3.19291e+06
misty_dc,die_area_um2,3.29661e+06
misty_dc,excepted_endpoints,998
misty_dc,exceptions,12
misty_dc,hold_slack_ns,-0.892452
misty_dc,max_delays_ns,17.5
misty_dc,period_ns,12.5
misty_dc,power_mw,104.387
misty_dc,setup_slack_ns,-2.96142
misty_dc,synth_cells,46282
misty_dc,timed_endpoints,50097
misty_dc,wire_length_um,3.04832e+06
misty_dc_b,bench_lost_pixels,0
misty_dc_b,cell_area_um2,554833
misty_dc_b,core_area_um2,3.0749e+06
misty_dc_b,die_area_um2,3.17634e+06
misty_dc_b,excepted_endpoints,1006
misty_dc_b,exceptions,12
misty_dc_b,hold_slack_ns,-1.05595
misty_dc_b,max_delays_ns,17.5
misty_dc_b,period_ns,12.5
misty_dc_b,power_mw,104.389
misty_dc_b,setup_slack_ns,-3.94947
misty_dc_b,synth_cells,46282
misty_dc_b,timed_endpoints,50092
misty_dc_b,wire_length_um,3.16762e+06
