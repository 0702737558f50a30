# hand-off views of every level, from the final databases under HANDOFF_SOURCE
HANDOFF_SOURCE ?= build
HANDOFF_DIR ?= build/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift bist

handoff_files = $(addprefix $(HANDOFF_DIR)/$(1)/$(1),.gds .lef .v _lvs.v \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))
handoff_views = $(foreach partition,$($(1)_partitions),$(addprefix $(HANDOFF_SOURCE)/$(partition)/views/$(partition),$(2)))
handoff_run = mkdir -p $(HANDOFF_DIR)/logs && LEVEL=$(1) HANDOFF_SOURCE=$(HANDOFF_SOURCE) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_STEP=$(2) $(3) \
  $(OPENROAD) flow/scripts/handoff.tcl > $(HANDOFF_DIR)/logs/$(1)_$(4).log 2>&1 || { tail -20 $(HANDOFF_DIR)/logs/$(1)_$(4).log; exit 1; }

pyr_lane_partitions :=
pyr_gather_partitions :=
pyr_top_partitions := $(PARTITIONS)

handoff: $(foreach level,$(LEVELS),$(call handoff_files,$(level))) $(if $(filter pyr_top,$(LEVELS)),$(HANDOFF_DIR)/pyr_top/pin_order.txt)
	cd $(HANDOFF_DIR) && find . -path ./logs -prune -o -type f ! -name manifest.txt -print | sort | xargs sha256sum > manifest.txt

define handoff_rules
$(HANDOFF_DIR)/$(1)/$(1).gds: $(HANDOFF_SOURCE)/$(1)/8_final.gds
	mkdir -p $$(@D) && cp $$< $$@

# one extraction serves every corner, since the kit has a single rule set
$(HANDOFF_DIR)/$(1)/$(1)_%.spef: $(HANDOFF_SOURCE)/$(1)/8_final.odb
	mkdir -p $$(@D) && cp $(HANDOFF_SOURCE)/$(1)/8_final.spef $$@

$(HANDOFF_DIR)/$(1)/$(1).v $(HANDOFF_DIR)/$(1)/$(1)_lvs.v &: $(HANDOFF_SOURCE)/$(1)/8_final.odb flow/scripts/handoff.tcl
	$$(call handoff_run,$(1),netlist,,netlist)

$(HANDOFF_DIR)/$(1)/$(1)_%.sdc: $(HANDOFF_SOURCE)/$(1)/8_final.odb constraints/$(1).sdc flow/scripts/handoff.tcl \
  $(call handoff_views,$(1),$(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib))
	$$(call handoff_run,$(1),sdc,HANDOFF_MODE=$$*,sdc_$$*)
endef

# a partition keeps the LEF and Liberty that the flow wrote for the top, with their latency files
define handoff_partition_rules
$(HANDOFF_DIR)/$(1)/$(1).lef: $(HANDOFF_SOURCE)/$(1)/views/$(1).lef
	mkdir -p $$(@D) && cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1)_%.lib: $(HANDOFF_SOURCE)/$(1)/views/$(1)_%.lib
	mkdir -p $$(@D) && cp $$< $$@ && cp $(HANDOFF_SOURCE)/$(1)/views/$(1)_$$*_latency.txt $$(@D)/
endef

# the top's own views are written as the flow writes a partition's, one corner a session
define handoff_top_rules
$(HANDOFF_DIR)/$(1)/$(1).lef: $(HANDOFF_SOURCE)/$(1)/8_final.odb flow/scripts/handoff.tcl
	$$(call handoff_run,$(1),abstract,,abstract)

$(HANDOFF_DIR)/$(1)/$(1)_%.lib: $(HANDOFF_SOURCE)/$(1)/8_final.odb constraints/$(1).sdc flow/scripts/handoff.tcl \
  $(call handoff_views,$(1),_%.lib)
	$$(call handoff_run,$(1),view,HANDOFF_CORNER=$$*,view_$$*)

$(HANDOFF_DIR)/$(1)/pin_order.txt: flow/$(1)/pin_order.txt
	mkdir -p $$(@D) && cp $$< $$@
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_rules,$(level))))
$(foreach level,$(filter $(PARTITIONS),$(LEVELS)),$(eval $(call handoff_partition_rules,$(level))))
$(foreach level,$(filter-out $(PARTITIONS),$(LEVELS)),$(eval $(call handoff_top_rules,$(level))))
