create_clock -name uncore_clk -period 800 [get_ports uncore_clk]
