THREADS ?= 4
LEVELS ?= pyr_lane pyr_gather pyr_top
PARTITIONS := pyr_lane pyr_gather

OPENROAD := openroad -no_init -no_splash -exit
YOSYS := yosys -q
export QT_QPA_PLATFORM := offscreen

include $(foreach level,pyr_lane pyr_gather pyr_top,flow/$(level)/settings.mk)

COMMON := flow/scripts/platform.tcl flow/scripts/setup.tcl
SETTINGS = flow/$*/settings.tcl flow/$*/settings.mk

stamp = mkdir -p build/$*/logs build/$*/reports build/$*/views && sha256sum $(1) > $@.files && { cat $@.files; echo "$(2)"; } | sha256sum > $@.new && { cmp -s $@.new $@ && rm $@.new || mv $@.new $@; }
run = LEVEL=$(1) THREADS=$(THREADS) $(4) $(OPENROAD) flow/scripts/$(2).tcl > build/$(1)/logs/$(3).log 2>&1 || { tail -20 build/$(1)/logs/$(3).log; exit 1; }

.SECONDARY:
.SECONDEXPANSION:
.DELETE_ON_ERROR:
.PHONY: synth floorplan scan pdn place views ci check-faults check clean FORCE

synth: $(foreach level,$(LEVELS),build/$(level)/1_synth.v)
floorplan: $(foreach level,$(LEVELS),build/$(level)/2_floorplan.odb)
scan: $(foreach level,$(LEVELS),build/$(level)/3_scan.odb)
pdn: $(foreach level,$(LEVELS),build/$(level)/4_pdn.odb)
place: $(foreach level,$(LEVELS),build/$(level)/5_place.odb)
views: $(foreach level,$(PARTITIONS),build/$(level)/views/$(level).lef)
ci: build/pyr_lane/5_place.odb check-faults

check-faults: build/pyr_lane/5_place.odb
	$(call run,pyr_lane,check_faults,check_faults)
	grep caught build/pyr_lane/logs/check_faults.log

check:
	bash checks/ci.sh

$(foreach level,pyr_lane pyr_gather pyr_top,$(eval $(level)-synth: build/$(level)/1_synth.v))
$(foreach level,pyr_lane pyr_gather pyr_top,$(eval $(level)-floorplan: build/$(level)/2_floorplan.odb))
$(foreach level,pyr_lane pyr_gather pyr_top,$(eval $(level)-scan: build/$(level)/3_scan.odb))
$(foreach level,pyr_lane pyr_gather pyr_top,$(eval $(level)-pdn: build/$(level)/4_pdn.odb))
$(foreach level,pyr_lane pyr_gather pyr_top,$(eval $(level)-place: build/$(level)/5_place.odb))
$(foreach level,$(PARTITIONS),$(eval $(level)-views: build/$(level)/views/$(level).lef))

build/%/1_synth.hash: FORCE
	@$(call stamp,$($*_RTL) flow/scripts/synth.tcl $(COMMON) $(SETTINGS),$($*_RTL))

build/%/1_synth.v: build/%/1_synth.hash
	LEVEL=$* RTL_FILES="$($*_RTL)" $(YOSYS) -l build/$*/logs/1_synth.log -c flow/scripts/synth.tcl

build/%/2_floorplan.hash: FORCE | build/%/1_synth.v $$($$*_FLOORPLAN_INPUTS) $$($$*_VIEWS)
	@$(call stamp,build/$*/1_synth.v $($*_FLOORPLAN_INPUTS) $($*_VIEWS) flow/scripts/floorplan.tcl flow/$*/floorplan.tcl $(COMMON) $(SETTINGS),$(THREADS))

build/%/2_floorplan.odb build/%/2_floorplan_ports.tcl: build/%/2_floorplan.hash
	$(call run,$*,floorplan,2_floorplan)

build/%/3_scan.hash: FORCE | build/%/2_floorplan.odb
	@$(call stamp,build/$*/2_floorplan.odb $($*_VIEWS) flow/scripts/scan.tcl $(COMMON) $(SETTINGS),$(THREADS))

build/%/3_scan.odb: build/%/3_scan.hash
	$(call run,$*,scan,3_scan)

build/%/4_pdn.hash: FORCE | build/%/3_scan.odb
	@$(call stamp,build/$*/3_scan.odb $($*_VIEWS) flow/scripts/pdn.tcl $(COMMON) $(SETTINGS),$(THREADS))

build/%/4_pdn.odb: build/%/4_pdn.hash
	$(call run,$*,pdn,4_pdn)

build/%/5_place.hash: FORCE | build/%/4_pdn.odb
	@$(call stamp,build/$*/4_pdn.odb $($*_VIEWS) constraints/$*.sdc flow/scripts/place.tcl flow/scripts/stitch.tcl flow/scripts/checks.tcl $(COMMON) $(SETTINGS),$(THREADS))

build/%/5_place.odb: build/%/5_place.hash
	$(call run,$*,place,5_place)

build/%/views/views.hash: FORCE | build/%/5_place.odb
	@$(call stamp,build/$*/5_place.odb constraints/$*.sdc flow/scripts/views.tcl $(COMMON) $(SETTINGS),$(THREADS))

define views_rule
build/$(1)/views/$(1).lef build/$(1)/views/$(1)_slow.lib build/$(1)/views/$(1)_typical.lib build/$(1)/views/$(1)_fast.lib &: build/$(1)/views/views.hash
	$$(call run,$(1),views,views_slow,CORNERS=slow)
	$$(call run,$(1),views,views_typical,CORNERS=typical)
	$$(call run,$(1),views,views_fast,CORNERS=fast)
endef
$(foreach level,$(PARTITIONS),$(eval $(call views_rule,$(level))))

clean:
	rm -rf $(foreach level,$(LEVELS),build/$(level))
