# period
# the ECO raises the clock to 1.5 GHz; the constraints take this period in place of 694.4 ps
set core_period 666.7

# changes
# the specification's limits on the ECO, as shares of the level's instances
set eco_resized_share 0.03
set eco_added_share 0.01
set slvt_share 0.25
