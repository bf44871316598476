# Placement settings

# Keep the buffer of its own that each port gets through later repairs
set_opt_config -keep_port_buffers 1
