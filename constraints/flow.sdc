# FLOW CONSTRAINTS
# The functional constraints with scan_en left free, so that placement
# buffers scan_en like any other net and hold repair sees the scan shift
# paths (SI of each scan flop) as well as the functional ones. The flow copies
# this file into its results folder, so func.sdc is found through the flow's
# environment.
source $::env(FUNC_SDC)
unset_case_analysis [get_ports scan_en]

# SCAN ENABLE
# Both sign-off modes hold scan_en by case analysis, so its own timing is
# never signed off. It switches only in test, between shift and capture at
# the 100 MHz shift clock, so it gets the shift mode's half period here and
# no hold check.
set_max_delay 5000 -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]

# FANOUT
# Placement's repair left a BUFx24 driving 121 gate inputs over 12 by 23 um in
# one channel's schedule; routed, the net read 355 ps at SS and 388 ps at FF
# on its far pins against the 320 ps slew limit, where the placement estimate
# read it under 256 ps (run 015). A fanout limit splits such nets while the
# estimate cannot see them. The flow reads it; sign-off's modes do not.
set_max_fanout 32 [current_design]
