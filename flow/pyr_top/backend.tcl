# settings of the stages after placement
set clock_ports {clk_core clk_ring}
