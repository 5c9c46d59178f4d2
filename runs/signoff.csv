name,figure,value
tru_drain,bench_cycles,4186
tru_drain,bench_quad_rate,1
tru_drain,bench_register_rate,1
tru_drain,cell_area_um2,5443.01
tru_drain,core_area_um2,9204.3
tru_drain,die_area_um2,9468.37
tru_drain,excepted_endpoints,0
tru_drain,exceptions,1
tru_drain,hold_slack_ns,0.004126
tru_drain,period_ns,0.909
tru_drain,power_mw,21.9617
tru_drain,setup_slack_ns,0.003356
tru_drain,synth_cells,31042
tru_drain,timed_endpoints,32662
tru_drain,wire_length_um,258244
tru_rbuf,bench_cycles,4178
tru_rbuf,bench_quad_rate,1
tru_rbuf,bench_register_rate,1
tru_rbuf,cell_area_um2,1202.33
tru_rbuf,core_area_um2,6394.79
tru_rbuf,die_area_um2,6762.79
tru_rbuf,excepted_endpoints,0
tru_rbuf,exceptions,1
tru_rbuf,hold_slack_ns,0.006434
tru_rbuf,period_ns,0.909
tru_rbuf,power_mw,65.2034
tru_rbuf,setup_slack_ns,0.017338
tru_rbuf,synth_cells,8006
tru_rbuf,timed_endpoints,6604
tru_rbuf,wire_length_um,98644.2
tru_top,bench_cycles,4178
tru_top,bench_quad_rate,1
tru_top,bench_register_rate,1
tru_top,cell_area_um2,2557.1
tru_top,core_area_um2,58659.7
tru_top,die_area_um2,59705.6
tru_top,excepted_endpoints,8
tru_top,exceptions,5
tru_top,hold_slack_ns,0.003943
tru_top,max_delays_ns,12.727
tru_top,period_ns,0.909
tru_top,power_mw,94.4921
tru_top,setup_slack_ns,0.024345
tru_top,synth_cells,9917
tru_top,timed_endpoints,21446
tru_top,wire_length_um,313750
