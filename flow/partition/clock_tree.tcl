# Clock tree and repair settings of both partitions

# SLVT buffers keep the tree about 50 ps shorter than LVT ones, and every
# picosecond of insertion costs a tenth of it in on-chip variation between
# branches.
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set memory_clock_buffer BUFx12f_ASAP7_75t_SL

# The trunks run on M5, whose resistance the estimate takes in place of the
# platform's figure for clock wires.
set clock_wire_layer M5

# Every register on a port path must lie within 30 ps of the mean arrival.
set clock_skew_limit 30

# Slack in ps kept for routing, and hold slack kept above the memories' 50 ps
# input hold, since flat timing reads hold inside a block a few ps worse.
set tree_setup_margin 15
set hold_margin 10
