export MAX_ROUTING_LAYER = M6
export MACRO_PLACE_HALO = 1 1
export SCAN_EXCLUDE = *u_reset_sync/*
