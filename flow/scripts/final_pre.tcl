# The platform gives M8 and M9 no resistance, which stops the static drop
# analysis of the final report (PSM-0021). These are the values of the
# extraction rules, in ohm per square.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
# The SDC is not sourced again here. The constraints written by the fill step
# already carry the built tree's reference pins by name; sourcing it again
# made the final report's power analysis stop with ORD-2018 (a reference pin
# that is no longer a pin) in run r08.
