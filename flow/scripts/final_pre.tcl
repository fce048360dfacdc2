# The platform gives M8 and M9 no resistance, which stops the static drop
# analysis of the final report (PSM-0021). These are the values of the
# extraction rules, in ohm per square.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set ::clock_tree_built 1
source $::env(OCB_SDC)
