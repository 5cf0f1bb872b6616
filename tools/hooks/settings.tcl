# laypnr's own settings, read at the start of every layout stage

# every port keeps a buffer of its own, which sign-off asks for
set_opt_config -keep_port_buffers 1
