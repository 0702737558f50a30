pyr_gather_THREADS := 8
pyr_gather_LEFS :=
pyr_gather_GDS :=
