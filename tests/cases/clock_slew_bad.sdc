# Functional mode with a clock-path slew limit that no tree meets

source constraints/func.sdc

# Bound the clock-tree slew far below any buffer's edge, so that every clock pin breaks it
set_max_transition 0.02 -clock_path [all_clocks]
