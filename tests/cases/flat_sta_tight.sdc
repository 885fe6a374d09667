# Function mode with 500 ps of setup uncertainty on core_clk, which leaves 443 ps of the period
# scripts/flat_sta.tcl must fail on it (FLAT_SDC_FUNC=tests/cases/flat_sta_tight.sdc)

set sdc_mode func
source constraints/lmu_top.sdc
set_clock_uncertainty -setup 500 [get_clocks core_clk]
