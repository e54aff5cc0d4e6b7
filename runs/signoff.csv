name,figure,value
spr_recon,bench_latency_cycles,12
spr_recon,bench_left_chroma_samples_per_cycle,16
spr_recon,bench_left_luma_pixels_per_cycle,32
spr_recon,cell_area_um2,24329.4
spr_recon,core_area_um2,59710.3
spr_recon,die_area_um2,61968.3
spr_recon,die_aspect,1.9753
spr_recon,excepted_endpoints,0
spr_recon,exceptions,1
spr_recon,hold_slack_ns,0.012499
spr_recon,period_ns,0.952
spr_recon,power_mw,141.386
spr_recon,setup_slack_ns,0.035802
spr_recon,synth_cells,124732
spr_recon,timed_endpoints,148471
spr_recon,wire_length_um,1.76469e+06
spr_recon-compact,bench_latency_cycles,12
spr_recon-compact,bench_left_chroma_samples_per_cycle,16
spr_recon-compact,bench_left_luma_pixels_per_cycle,32
spr_recon-compact,cell_area_um2,24219
spr_recon-compact,core_area_um2,53575.8
spr_recon-compact,die_area_um2,55720.6
spr_recon-compact,excepted_endpoints,0
spr_recon-compact,exceptions,1
spr_recon-compact,hold_slack_ns,0.012977
spr_recon-compact,period_ns,0.952
spr_recon-compact,power_mw,140.8
spr_recon-compact,setup_slack_ns,0.047087
spr_recon-compact,synth_cells,124732
spr_recon-compact,timed_endpoints,148471
spr_recon-compact,wire_length_um,1.72908e+06
spr_recon-lp,bench_latency_cycles,12
spr_recon-lp,bench_left_chroma_samples_per_cycle,16
spr_recon-lp,bench_left_luma_pixels_per_cycle,32
spr_recon-lp,bench_left_rows_chroma_cycles,527
spr_recon-lp,bench_left_rows_chroma_samples_per_cycle,15.545
spr_recon-lp,bench_left_rows_luma_cycles,527
spr_recon-lp,bench_left_rows_luma_pixels_per_cycle,31.089
spr_recon-lp,bench_overlap_store_above_cycles,186
spr_recon-lp,bench_overlap_store_d18_beats,192
spr_recon-lp,bench_overlap_store_d18_cycles,192
spr_recon-lp,bench_overlap_store_d24_beats,192
spr_recon-lp,bench_overlap_store_d24_cycles,192
spr_recon-lp,bench_overlap_store_d30_beats,192
spr_recon-lp,bench_overlap_store_d30_cycles,192
spr_recon-lp,bench_overlap_store_d40_beats,192
spr_recon-lp,bench_overlap_store_d40_cycles,192
spr_recon-lp,bench_overlap_store_d64_beats,128
spr_recon-lp,bench_overlap_store_d64_cycles,184
spr_recon-lp,bench_unready_edge_err_64x8,96
spr_recon-lp,bench_unready_edge_err_8x8,96
spr_recon-lp,cell_area_um2,25085.5
spr_recon-lp,core_area_um2,59710.3
spr_recon-lp,die_area_um2,61968.3
spr_recon-lp,excepted_endpoints,0
spr_recon-lp,exceptions,1
spr_recon-lp,hold_slack_ns,0.012629
spr_recon-lp,period_ns,0.952
spr_recon-lp,power_mw,96.3489
spr_recon-lp,setup_slack_ns,0.031345
spr_recon-lp,synth_cells,126794
spr_recon-lp,timed_endpoints,151882
spr_recon-lp,wire_length_um,1.71118e+06
