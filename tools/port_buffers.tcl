# the layout tool's own setting, kept in the database: every port keeps a buffer of its own, and an input's buffer
# stands at its pin
set_opt_config -keep_port_buffers 1
