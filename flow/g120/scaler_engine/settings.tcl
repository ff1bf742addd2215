# Engine top level, 120 MHz grade

source [file join [file dirname [info script]] .. .. scaler_engine settings.tcl]

# The flow times the freed scan enable on the functional clock, for hold repair alone; shift gives it 40 ns.
# The partitions' own enable trees take up to 4.7 ns of the grade's period, so the top's share starts at the edge.
set flow_free_port_delay 0.0

# Finish: the constraints' transition limit on data paths (ns), and sign-off's scales of the nominal extraction
set transition_limit 0.6
set signoff_rc_scales {slow 1.12 fast 0.88}
