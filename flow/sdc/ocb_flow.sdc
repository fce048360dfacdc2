# The flow's constraints from the clock tree on: those of the func mode, with
# scan_en left free.
#
# Left free, scan_en keeps both the data and the scan inputs of every scan flop
# timed, so the flow repairs hold on the shift paths too. Its own paths to the
# SE pins are never timed at sign-off, where the func mode holds it at 0 and
# the shift mode at 1 by case analysis. It changes only between shift and
# capture, with every clock at the shift period of 5 ns, so its paths get five
# cycles of the 1 GHz clocks and no hold check.
source [file join [file dirname [info script]] ocb_func.sdc]
set_multicycle_path 5 -setup -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]
