THREADS ?= 4
LEVELS ?= pyr_lane pyr_gather pyr_top
PARTITIONS := pyr_lane pyr_gather

OPENROAD := openroad -no_init -no_splash -exit
YOSYS := yosys -q
export QT_QPA_PLATFORM := offscreen

include $(foreach level,pyr_lane pyr_gather pyr_top,flow/$(level)/settings.mk flow/$(level)/backend.mk)

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram_256x64 fakeram7_128x64 fakeregfile_32x46,$(PLATFORM_DIR)/lef/$(macro).lef)
KIT_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
PYTHON_EXE ?= python3

COMMON := flow/scripts/platform.tcl flow/scripts/setup.tcl
SETTINGS = flow/$*/settings.tcl flow/$*/settings.mk
BACKEND = flow/scripts/backend.tcl flow/$*/backend.tcl flow/$*/backend.mk

stamp = mkdir -p build/$*/logs build/$*/reports build/$*/views && sha256sum $(1) > $@.files && { cat $@.files; echo "$(2)"; } | sha256sum > $@.new && { cmp -s $@.new $@ && rm $@.new || mv $@.new $@; }
run2 = LEVEL=$(1) THREADS=$($(1)_THREADS) $(OPENROAD) flow/scripts/$(2).tcl > build/$(1)/logs/$(3).log 2>&1 || { tail -20 build/$(1)/logs/$(3).log; exit 1; }
run = LEVEL=$(1) THREADS=$(THREADS) $(4) $(OPENROAD) flow/scripts/$(2).tcl > build/$(1)/logs/$(3).log 2>&1 || { tail -20 build/$(1)/logs/$(3).log; exit 1; }

.SECONDARY:
.SECONDEXPANSION:
.DELETE_ON_ERROR:
.PHONY: synth floorplan scan pdn place cts grt route eco final views handoff picture ci check-faults check signoff clean FORCE

synth: $(foreach level,$(LEVELS),build/$(level)/1_synth.v)
floorplan: $(foreach level,$(LEVELS),build/$(level)/2_floorplan.odb)
scan: $(foreach level,$(LEVELS),build/$(level)/3_scan.odb)
pdn: $(foreach level,$(LEVELS),build/$(level)/4_pdn.odb)
place: $(foreach level,$(LEVELS),build/$(level)/5_place.odb)
cts: $(foreach level,$(LEVELS),build/$(level)/6_cts.odb)
grt: $(foreach level,$(LEVELS),build/$(level)/7_grt.odb)
route: $(foreach level,$(LEVELS),build/$(level)/7_route.odb)
eco: $(foreach level,$(LEVELS),build/$(level)/7_eco.odb)
final: $(foreach level,$(LEVELS),build/$(level)/8_final.gds)
views: $(foreach level,$(PARTITIONS),build/$(level)/views/$(level).lef)
ci: build/pyr_lane/5_place.odb check-faults

check-faults: build/pyr_lane/5_place.odb
	$(call run,pyr_lane,check_faults,check_faults)
	grep caught build/pyr_lane/logs/check_faults.log

check:
	bash checks/ci.sh

signoff:
	bash checks/signoff.sh

$(foreach level,pyr_lane pyr_gather pyr_top,$(eval $(level)-synth: build/$(level)/1_synth.v))
$(foreach level,pyr_lane pyr_gather pyr_top,$(eval $(level)-floorplan: build/$(level)/2_floorplan.odb))
$(foreach level,pyr_lane pyr_gather pyr_top,$(eval $(level)-scan: build/$(level)/3_scan.odb))
$(foreach level,pyr_lane pyr_gather pyr_top,$(eval $(level)-pdn: build/$(level)/4_pdn.odb))
$(foreach level,pyr_lane pyr_gather pyr_top,$(eval $(level)-place: build/$(level)/5_place.odb))
$(foreach level,pyr_lane pyr_gather pyr_top,$(eval $(level)-cts: build/$(level)/6_cts.odb))
$(foreach level,pyr_lane pyr_gather pyr_top,$(eval $(level)-grt: build/$(level)/7_grt.odb))
$(foreach level,pyr_lane pyr_gather pyr_top,$(eval $(level)-route: build/$(level)/7_route.odb))
$(foreach level,pyr_lane pyr_gather pyr_top,$(eval $(level)-eco: build/$(level)/7_eco.odb))
$(foreach level,pyr_lane pyr_gather pyr_top,$(eval $(level)-final: build/$(level)/8_final.gds))
$(foreach level,$(PARTITIONS),$(eval $(level)-views: build/$(level)/views/$(level).lef))

build/%/1_synth.hash: FORCE
	@$(call stamp,$($*_RTL) flow/scripts/synth.tcl $(COMMON) $(SETTINGS),$($*_RTL))

build/%/1_synth.v: build/%/1_synth.hash
	LEVEL=$* RTL_FILES="$($*_RTL)" $(YOSYS) -l build/$*/logs/1_synth.log -c flow/scripts/synth.tcl

# another level's port plan is hashed by content; its database is what make orders on (worked out
# here, since a % inside a pattern rule's prerequisites is taken for the stem)
$(foreach level,pyr_lane pyr_gather pyr_top,$(eval $(level)_FLOORPLAN_AFTER := \
  $(patsubst %_ports.tcl,%.odb,$(filter %_ports.tcl,$($(level)_FLOORPLAN_INPUTS)))))
build/%/2_floorplan.hash: FORCE | build/%/1_synth.v $$($$*_FLOORPLAN_AFTER) $$($$*_VIEWS)
	@$(call stamp,build/$*/1_synth.v $($*_FLOORPLAN_INPUTS) $($*_VIEWS) flow/scripts/floorplan.tcl flow/$*/floorplan.tcl $(COMMON) $(SETTINGS),$(THREADS))

build/%/2_floorplan.odb: build/%/2_floorplan.hash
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
	@$(call stamp,build/$*/4_pdn.odb $($*_VIEWS) constraints/$*.sdc flow/scripts/place.tcl flow/scripts/ports.tcl flow/scripts/stitch.tcl flow/scripts/checks.tcl $(COMMON) $(SETTINGS),$(THREADS))

build/%/5_place.odb: build/%/5_place.hash
	$(call run,$*,place,5_place)

# after placement each level runs at its own pinned thread count
build/%/6_cts.hash: FORCE | build/%/5_place.odb
	@$(call stamp,build/$*/5_place.odb $($*_VIEWS) constraints/$*.sdc flow/scripts/cts.tcl flow/scripts/ports.tcl flow/scripts/checks.tcl $($*_CTS_SCRIPTS) $(COMMON) $(SETTINGS) $(BACKEND),$($*_THREADS))

build/%/6_cts.odb: build/%/6_cts.hash
	$(call run2,$*,cts,6_cts)

build/%/7_grt.hash: FORCE | build/%/6_cts.odb
	@$(call stamp,build/$*/6_cts.odb $($*_VIEWS) constraints/$*.sdc flow/scripts/grt.tcl flow/scripts/checks.tcl $($*_GRT_SCRIPTS) $(COMMON) $(SETTINGS) $(BACKEND),$($*_THREADS))

build/%/7_grt.odb: build/%/7_grt.hash
	$(call run2,$*,grt,7_grt)

build/%/7_route.hash: FORCE | build/%/7_grt.odb
	@$(call stamp,build/$*/7_grt.odb build/$*/7_grt.guide $($*_VIEWS) flow/scripts/route.tcl $(COMMON) $(SETTINGS) $(BACKEND),$($*_THREADS))

build/%/7_route.odb: build/%/7_route.hash
	$(call run2,$*,route,7_route)

build/%/7_eco.hash: FORCE | build/%/7_route.odb
	@$(call stamp,build/$*/7_route.odb $($*_VIEWS) constraints/$*.sdc flow/scripts/eco.tcl flow/scripts/eco_clock.tcl flow/scripts/eco_apply.tcl flow/scripts/rename_nets.tcl $(COMMON) $(SETTINGS) $(BACKEND),$($*_THREADS))

# the clock pins are judged at the typical corner, in a session of its own
build/%/7_eco.odb: build/%/7_eco.hash
	$(call run2,$*,eco,7_eco)
	LEVEL=$* THREADS=$($*_THREADS) CORNERS=typical $(OPENROAD) flow/scripts/eco_clock.tcl > build/$*/logs/7_eco_clock.log 2>&1 \
	  || { tail -20 build/$*/logs/7_eco_clock.log; exit 1; }
	$(call run2,$*,eco_apply,7_eco_apply)

build/%/8_final.hash: FORCE | build/%/7_eco.odb $$($$*_GDS)
	@$(call stamp,build/$*/7_eco.odb $($*_VIEWS) $($*_GDS) constraints/$*.sdc flow/scripts/final.tcl flow/scripts/rename_nets.tcl flow/scripts/gds.py $(COMMON) $(SETTINGS) $(BACKEND),$($*_THREADS))

build/%/8_final.odb build/%/8_final.def build/%/8_final.v: build/%/8_final.hash
	$(call run2,$*,final,8_final)

build/%/8_final.gds: build/%/8_final.def
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output build/$*/klayout.lyt --reference-dir build/$* --lef-files $(KIT_LEFS) $($*_LEFS) > build/$*/logs/8_gds.log 2>&1
	$(PYTHON_EXE) flow/scripts/gds.py build/$*/klayout.lyt $< $* $@ $(KIT_GDS) $($*_GDS) --empty 'fake.*' >> build/$*/logs/8_gds.log 2>&1 \
	  || { tail -20 build/$*/logs/8_gds.log; exit 1; }

# the top is built on views of the final partitions, with their extracted wires, since views of an
# earlier stage gave the top other clock latencies than the routed partitions have
VIEW_STAGE ?= 8_final
build/%/views/views.hash: FORCE | build/%/$(VIEW_STAGE).odb
	@$(call stamp,build/$*/$(VIEW_STAGE).odb constraints/$*.sdc flow/scripts/views.tcl $(COMMON) $(SETTINGS),$(VIEW_STAGE))

define views_rule
build/$(1)/views/$(1).lef $(foreach corner,slow typical fast,build/$(1)/views/$(1)_$(corner).lib build/$(1)/views/$(1)_$(corner)_latency.txt) &: build/$(1)/views/views.hash
	$$(call run,$(1),views,views_slow,CORNERS=slow VIEW_STAGE=$(VIEW_STAGE))
	$$(call run,$(1),views,views_typical,CORNERS=typical VIEW_STAGE=$(VIEW_STAGE))
	$$(call run,$(1),views,views_fast,CORNERS=fast VIEW_STAGE=$(VIEW_STAGE))
endef
$(foreach level,$(PARTITIONS),$(eval $(call views_rule,$(level))))

# the README's picture of the whole die, from the final GDS
picture: build/pyr_top/reports/die.png
build/%/reports/die.png: build/%/8_final.gds flow/scripts/picture.py
	$(PYTHON_EXE) flow/scripts/picture.py $< $@

clean:
	rm -rf $(foreach level,$(LEVELS),build/$(level))

include flow/handoff.mk
