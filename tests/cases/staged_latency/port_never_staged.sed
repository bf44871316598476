# file: tce_restore.sv
# Keep staged rows from being marked at the restore port
s/port_staged <= candidate_staged;/port_staged <= 1'b0;/
