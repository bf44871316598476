// Build defaults

`ifndef TCE_STAGING_SLOTS
`define TCE_STAGING_SLOTS 4
`endif
