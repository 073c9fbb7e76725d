# deliberate test input: constraints with no clock, for the clock report
set_load 0.015 [all_outputs]
