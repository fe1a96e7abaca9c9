name,figure,value
beamformer,bench_beam_samples_per_cycle,1
beamformer,bench_cycles,11921
beamformer,bench_idle_end_ns,89495.5
beamformer,bench_idle_start_ns,75959.5
beamformer,bench_workload_end_ns,75583.5
beamformer,bench_workload_start_ns,48511.5
beamformer,cell_area_um2,1.75742e+06
beamformer,core_area_um2,3.9626e+06
beamformer,die_area_um2,4.07425e+06
beamformer,die_aspect,1.5
beamformer,excepted_endpoints,342
beamformer,exceptions,14
beamformer,hold_slack_ns,0.059727
beamformer,max_delays_ns,47.52
beamformer,period_ns,7.52
beamformer,power_mw,198.36
beamformer,setup_slack_ns,0.492752
beamformer,synth_cells,64754
beamformer,timed_endpoints,61239
beamformer,wire_length_um,6.54176e+06
beamformer_density,bench_beam_samples_per_cycle,1
beamformer_density,bench_cycles,11921
beamformer_density,bench_idle_end_ns,89495.5
beamformer_density,bench_idle_start_ns,75959.5
beamformer_density,bench_workload_end_ns,75583.5
beamformer_density,bench_workload_start_ns,48511.5
beamformer_density,cell_area_um2,1.75742e+06
beamformer_density,core_area_um2,3.9626e+06
beamformer_density,die_area_um2,4.07425e+06
beamformer_density,die_aspect,1.5
beamformer_density,excepted_endpoints,342
beamformer_density,exceptions,14
beamformer_density,hold_slack_ns,0.054437
beamformer_density,max_delays_ns,47.52
beamformer_density,period_ns,7.52
beamformer_density,power_mw,200.193
beamformer_density,setup_slack_ns,0.352714
beamformer_density,synth_cells,64754
beamformer_density,timed_endpoints,61239
beamformer_density,wire_length_um,6.54176e+06
