# layout tool settings of the top, kept in the database from the floorplan on

# a buffer on every port
set_opt_config -keep_port_buffers 1

# no repairs against crosstalk, which no limit asks for
set_signoff_parts -noise_cures 0
