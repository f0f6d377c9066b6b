# WIRE CAPACITANCE AT GLOBAL ROUTE

# The platform's layer capacitances run above the extracted ones. On the
# released top they gave 1.135 times the extracted capacitance at the median
# of its 200 longest signal nets and the nets of its worst crossing paths
# (1.505 at the 90th percentile), most of it on M2 to M5, and 47.7 ps of
# slack at global route against 66.2 ps at sign-off. These values bring the
# median to 1.016 and the slack to 54.5 ps. Resistance agreed within 4% at
# the median and keeps the platform's values.
set_layer_rc -layer M2 -capacitance 0.161
set_layer_rc -layer M3 -capacitance 0.139
set_layer_rc -layer M4 -capacitance 0.149
set_layer_rc -layer M5 -capacitance 0.152
set_layer_rc -layer M6 -capacitance 0.157
set_layer_rc -layer M7 -capacitance 0.140
