pyr_gather_THREADS := 8
pyr_gather_LEFS :=
pyr_gather_GDS :=
pyr_gather_GRT_SCRIPTS := flow/scripts/grt_balance.tcl flow/scripts/ports.tcl
