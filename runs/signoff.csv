name,figure,value
ieper_dpe,bench_pixels_per_cycle,1
ieper_dpe,cell_area_um2,13758
ieper_dpe,core_area_um2,43566.4
ieper_dpe,die_area_um2,45425.2
ieper_dpe,excepted_endpoints,0
ieper_dpe,exceptions,2
ieper_dpe,hold_slack_ns,0.002866
ieper_dpe,period_ns,0.8333
ieper_dpe,power_mw,92.3191
ieper_dpe,setup_slack_ns,0.010736
ieper_dpe,synth_cells,86026
ieper_dpe,timed_endpoints,66700
ieper_dpe,wire_length_um,585386
