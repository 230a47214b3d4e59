# CLOCK CROSSINGS
# The clocks are asynchronous and only the handshake synchronizers and the words that they qualify cross.
# Each crossing is bounded to one core period without clock latency, so a held word has settled before
# the synchronized request can take it. A hold check has no meaning between unrelated edges.
set_max_delay 680 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
set_max_delay 680 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
