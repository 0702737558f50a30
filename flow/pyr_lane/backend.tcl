# settings of the stages after placement

# port registers are balanced again on the global-route wires
set grt_after_route flow/scripts/grt_balance.tcl
