# settings of the stages after placement

# port registers are balanced again on the global-route wires
set grt_after_route flow/scripts/grt_balance.tcl

# the lanes' response pins crowd M3 and M5 in the middle third, where a second route after
# the port balancing ended over capacity at a fifth kept back, as the router suggested
set grt_adjustment 0.16

# split twins stand halfway between their leaf's buffer and the registers they take, since beside
# the buffer a twin drove registers up to 97.6 um away, 7 clock pins over 60 ps at the typical
# corner (run 49), and halfway none was over 60 ps at global route (trial run 53)
set cts_twin_pull 0.5
