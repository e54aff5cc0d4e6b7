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
