pyr_gather_THREADS := 4
pyr_gather_LEFS :=
pyr_gather_GDS :=
