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
