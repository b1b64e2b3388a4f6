# Clock for the hand-made stage-use cases
create_clock -name core_clk -period 889 [get_ports core_clk]
