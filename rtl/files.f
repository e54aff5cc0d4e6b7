rtl/spr_clock_gate.v
rtl/spr_reset.v
rtl/spr_rf_1r1w.v
rtl/spr_rf_fifo.v
rtl/spr_intake.v
rtl/spr_vector.v
rtl/spr_sram_sp.v
rtl/spr_store.v
rtl/spr_litwin.v
rtl/spr_beat.v
rtl/spr_issue.v
rtl/spr_addrgen.v
rtl/spr_wbb.v
rtl/spr_align.v
rtl/spr_merge.v
rtl/spr_outq.v
rtl/spr_pipe.v
rtl/spr_csr.v
rtl/spr_axil.v
rtl/spr_recon.v
