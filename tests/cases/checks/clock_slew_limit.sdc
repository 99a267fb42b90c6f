# Bad input for the clock check: a clock-path slew limit (ps) under what the tree gives at the
# slow corner
set_max_transition -clock_path 40 [get_clocks {clk reg_clk}]
