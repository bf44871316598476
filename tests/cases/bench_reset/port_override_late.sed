# file: tce_reset_sync.sv
# Drive the port overrides one edge after the domain enters reset
s/port_third <= second;/port_third <= domain_third;/
