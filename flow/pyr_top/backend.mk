pyr_top_THREADS := 8
pyr_top_LEFS := $(foreach partition,pyr_lane pyr_gather,build/$(partition)/views/$(partition).lef)
pyr_top_GDS := $(foreach partition,pyr_lane pyr_gather,build/$(partition)/8_final.gds)
pyr_top_CTS_SCRIPTS := flow/pyr_top/cts_before.tcl flow/pyr_top/cts_after.tcl
pyr_top_GRT_SCRIPTS := flow/pyr_top/grt_after.tcl flow/scripts/grt_balance.tcl flow/scripts/ports.tcl

# each partition's slow view with its inputs held to its budgets, which the top's stages after
# placement repair against (flow/pyr_top/backend.tcl)
pyr_top_BUDGET_VIEWS := $(foreach partition,pyr_lane pyr_gather,build/pyr_top/views/$(partition)_slow_budget.lib)
pyr_top_VIEWS += $(pyr_top_BUDGET_VIEWS)
define budget_view_rule
build/pyr_top/views/$(1)_slow_budget.lib build/pyr_top/views/$(1)_slow_floors.txt &: build/$(1)/views/$(1)_slow.lib \
    build/$(1)/views/$(1)_slow_latency.txt signoff/$(1).toml constraints/pyr_top.sdc flow/scripts/budget_view.py
	mkdir -p build/pyr_top/views
	$$(PYTHON_EXE) flow/scripts/budget_view.py --lib build/$(1)/views/$(1)_slow.lib --latency build/$(1)/views/$(1)_slow_latency.txt \
	  --config signoff/$(1).toml --sdc constraints/pyr_top.sdc --out build/pyr_top/views/$(1)_slow_budget.lib \
	  --floors build/pyr_top/views/$(1)_slow_floors.txt
endef
$(foreach partition,pyr_lane pyr_gather,$(eval $(call budget_view_rule,$(partition))))

# the outputs' early-budget floors that the global-route stage applies (flow/pyr_top/grt_after.tcl)
pyr_top_FLOORS := $(foreach partition,pyr_lane pyr_gather,build/pyr_top/views/$(partition)_slow_floors.txt)
pyr_top_GRT_SCRIPTS += $(pyr_top_FLOORS)
build/pyr_top/7_grt.hash: | $(pyr_top_FLOORS)
