# Engine top level, 2x2 derivative

source [file join [file dirname [info script]] .. .. scaler_engine settings.tcl]

# Floorplan: two rows of two partitions, the north row in R0 and the south row in MX, pins facing the band
set north_partitions {u_channel0 u_channel1}
set south_partitions {u_channel2 u_channel3}
set band_rows 53

# Spare clusters: one line along the band, and further apart down the channels (um)
set band_spare_pitch 204.0
set channel_spare_pitch 320.0

# Slot of the display controller that the die must fit (um)
set slot_width 2250.0
set slot_height 3400.0
