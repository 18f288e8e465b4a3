name,figure,value
magpie_pdr,bench_beat_cycles_x1000,1000
magpie_pdr,bench_full_load_from_ns,9578
magpie_pdr,bench_full_load_to_ns,38658
magpie_pdr,bench_segment_cycles_x1000,2000
magpie_pdr,bench_wb_entries,4
magpie_pdr,cell_area_um2,923228
magpie_pdr,core_area_um2,3.87256e+06
magpie_pdr,die_area_um2,3.96008e+06
magpie_pdr,excepted_endpoints,16
magpie_pdr,exceptions,12
magpie_pdr,hold_slack_ns,0.037339
magpie_pdr,max_delays_ns,7.27
magpie_pdr,period_ns,7.27
magpie_pdr,power_mw,78.4279
magpie_pdr,segment_interval_excess_x1000,0
magpie_pdr,setup_slack_ns,0.001709
magpie_pdr,synth_cells,28582
magpie_pdr,timed_endpoints,58656
magpie_pdr,wire_length_um,4.3286e+06
magpie_pdr_eco,bench_beat_cycles_x1000,1000
magpie_pdr_eco,bench_segment_cycles_x1000,2000
magpie_pdr_eco,bench_wb_entries,4
magpie_pdr_eco,cell_area_um2,956510
magpie_pdr_eco,core_area_um2,3.87256e+06
magpie_pdr_eco,die_area_um2,3.96008e+06
magpie_pdr_eco,excepted_endpoints,16
magpie_pdr_eco,exceptions,12
magpie_pdr_eco,hold_slack_ns,0.035162
magpie_pdr_eco,max_delays_ns,7.27
magpie_pdr_eco,period_ns,7.27
magpie_pdr_eco,power_mw,72.3815
magpie_pdr_eco,segment_interval_excess_x1000,0
magpie_pdr_eco,setup_slack_ns,0.072803
magpie_pdr_eco,synth_cells,28664
magpie_pdr_eco,timed_endpoints,58647
magpie_pdr_eco,wire_length_um,4.24552e+06
