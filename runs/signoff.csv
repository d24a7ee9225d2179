name,figure,value
msm_tile,bench_anterp_interval,8
msm_tile,bench_cycles,6846
msm_tile,bench_interp_interval,16
msm_tile,bench_interp_latency,42
msm_tile,bench_lanes,3
msm_tile,bench_random_stall_pct,25.3
msm_tile,cell_area_um2,4324.47
msm_tile,core_area_um2,7325.65
msm_tile,die_area_um2,7700.06
msm_tile,excepted_endpoints,0
msm_tile,exceptions,2
msm_tile,hold_slack_ns,0.010597
msm_tile,period_ns,0.943
msm_tile,power_mw,11.9753
msm_tile,setup_slack_ns,0.105167
msm_tile,synth_cells,28880
msm_tile,timed_endpoints,10542
msm_tile,wire_length_um,107421
surat_msm,bench_anterp_interval,8
surat_msm,bench_cycles,6846
surat_msm,bench_interp_interval,16
surat_msm,bench_interp_latency,42
surat_msm,bench_lanes,3
surat_msm,bench_random_stall_pct,25.3
surat_msm,cell_area_um2,3192.6
surat_msm,core_area_um2,114438
surat_msm,die_area_um2,115934
surat_msm,excepted_endpoints,732
surat_msm,exceptions,14
surat_msm,hold_slack_ns,0.016585
surat_msm,interp_interval_over_plan,0
surat_msm,interp_latency_over_interval,26
surat_msm,max_delays_ns,10.943
surat_msm,period_ns,0.943
surat_msm,power_mw,231.085
surat_msm,setup_slack_ns,0.018447
surat_msm,synth_cells,16562
surat_msm,timed_endpoints,17794
surat_msm,wire_length_um,479930
