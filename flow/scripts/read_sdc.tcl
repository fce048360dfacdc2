# The port budgets count from the mean clock arrival of this layout, so the
# SDC is read again with the built tree before each stage that repairs timing.
set ::clock_tree_built 1
source $::env(OCB_SDC)
