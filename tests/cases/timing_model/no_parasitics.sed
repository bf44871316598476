# flow/views.tcl with the parasitics left out, so the model has no wire delays
/^read_spef /d
