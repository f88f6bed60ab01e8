# UNIT BUDGET
# The window result must reach the sequence checks by about 2250 ps into the flit cycle,
# and the counts it compares arrive by about 1300 ps on the 1.0 layout, so each unit gets
# 500 ps and leaves room for the wires to and from it.
set_max_delay 500 -from [all_inputs] -to [all_outputs]
