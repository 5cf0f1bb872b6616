# laypnr's own options for the ECO's repairs

# setup repair leaves the clock tree, the logic and the registers as they are
set eco_setup_options {-skip_last_gasp -skip_remap -copy_registers off}

# hold repair pads only the ends that miss, where its default also pads ends
# that meet hold narrowly
set eco_hold_options {-hold_missed_only}

# a changed cell costs the ECO no area, so speed is priced at the most that
# laypnr takes. at 30, and again at 100, its setup repair took back its
# buffering of the slice's last near miss (a register file's write data
# behind an XNOR2x2 in SLVT), as gaining less than it cost
set_opt_config -area_per_period 100
