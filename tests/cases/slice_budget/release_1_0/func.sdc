# Slice functional mode of release 1.0, its period only
set core_clk_period 851
