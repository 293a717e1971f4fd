# The platform gives M8 and M9 no resistance, which stops the flow's drop analysis. These are the values of
# the kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# SUPPLY PINS
source [file join [file dirname [info script]] .. scripts supply_connect.tcl]
