# settings of the stages after placement

# port registers are balanced again on the global-route wires
set grt_after_route flow/scripts/grt_balance.tcl

# the lanes' response pins crowd M3 and M5 in the middle third, where a second route after
# the port balancing ended over capacity at a fifth kept back, as the router suggested
set grt_adjustment 0.16

