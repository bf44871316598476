# file: tce_restore.sv
# Arm the restore checks from time 0, before the reset has acted
s/ || !reset_seen)/)/
