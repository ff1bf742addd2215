# Scaling channel partition, 120 MHz grade

source [file join [file dirname [info script]] .. .. scaler_channel settings.tcl]

# Floorplan: release 1.2's core, 1,024.80 x 1,508.22 um in a die of 1,029.60 x 1,515.78 um
set base_core_height 1508.22

# The flow times the freed scan enable on the functional clock. The grade leaves the partition's enable tree the
# same 4.7 ns as the base does at 10 ns.
set flow_free_port_delay 3.3

# Placement: port buffers, which setup repair keeps
set port_buffer sg13g2_buf_2
