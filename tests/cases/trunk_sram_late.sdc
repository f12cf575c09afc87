# The functional constraints with 3 pF more on the branch of the obs SRAMs, so that their clock arrives
# after the registers that capture their read data
source $::env(FUNC_SDC)
set_load 3.0 [get_nets clkbranch_srams_south]
