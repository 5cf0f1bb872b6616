set top_layer M6
set scan_chains 8
set scan_exclude {*u_reset_sync/*}
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 1.0 -halo_width_y 1.0
