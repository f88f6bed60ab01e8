source constraints/speed_grade.sdc

# APB CROSSINGS
# apb_clk is asynchronous to core_clk. Every crossing ends in a two-flop synchronizer or
# is a handshake payload held stable until its synchronized request arrives, so the path
# is bounded to one core period without clock latency and has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
# Asynchronous crossing into the core domain, see above: no hold relation exists.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
# Same bound for the acknowledge, read data and reset status going back to the APB side.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
# Asynchronous crossing into the APB domain: no hold relation exists.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
