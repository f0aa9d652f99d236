# Synthesis constraints: the functional mode with 60 ps more setup uncertainty

source [file join [file dirname [info script]] dre_func.sdc]

# Synthesis spends every spare picosecond on area, so its paths end near zero
# slack by its own estimate. The extra margin is left for placement, the clock
# tree and routing; the layout and sign-off use the functional 30 ps.
set_clock_uncertainty -setup 90 [get_clocks clk]
