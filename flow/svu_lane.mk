# Lane flow

LANE_FLOW  := flow/svu_lane
LANE_BUILD := build/svu_lane
LANE_ORFS  := $(LANE_BUILD)/orfs
LANE_HASH  := $(LANE_BUILD)/hash
LANE_SDC   := constraints/svu_lane_func.sdc constraints/svu_lane_shift.sdc constraints/svu_lane_budgets.toml
LANE_RTL   ?= $(sort $(wildcard rtl/lane/*.sv)) rtl/common/svu_clock_gate.sv

# Settings that synthesis and the Tcl stages share
LANE_DONT_USE := $(shell sed -n 's/^LANE_DONT_USE *= *//p' $(LANE_FLOW)/config.mk)
LANE_VT       := $(shell sed -n 's/^export ASAP7_USE_VT *= *//p' $(LANE_FLOW)/config.mk)

LANE_ORFS_MAKE = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(LANE_FLOW)/config.mk \
  WORK_HOME=$(CURDIR)/$(LANE_ORFS) NUM_CORES=$(NUM_THREADS) DONT_USE_CELLS='$(LANE_DONT_USE)'
LANE_OPENROAD = LANE_VT='$(LANE_VT)' LANE_DONT_USE='$(LANE_DONT_USE)' NUM_THREADS=$(NUM_THREADS) \
  openroad -exit -no_init -no_splash -threads $(NUM_THREADS)

.PHONY: svu_lane-synth svu_lane-floorplan svu_lane-scan svu_lane-pdn svu_lane-gpl svu_lane-place svu_lane-cts svu_lane-grt \
  svu_lane-route svu_lane-final svu_lane-abstract \
  svu_lane-picture svu_lane-check-floorplan
svu_lane-synth: $(LANE_BUILD)/1_synth.odb
svu_lane-floorplan: $(LANE_BUILD)/2_floorplan.odb
svu_lane-scan: $(LANE_BUILD)/2_scan.odb
svu_lane-pdn: $(LANE_BUILD)/3_pdn.odb
svu_lane-gpl: $(LANE_BUILD)/4_gpl.odb
svu_lane-place: $(LANE_BUILD)/5_place.odb
svu_lane-abstract: $(LANE_BUILD)/svu_lane.lef $(foreach corner,SS TT FF,$(LANE_BUILD)/svu_lane_$(corner).lib)
svu_lane-picture: $(LANE_BUILD)/reports/place.png $(LANE_BUILD)/reports/final.png
svu_lane-cts: $(LANE_BUILD)/6_cts.odb
svu_lane-grt: $(LANE_BUILD)/7_grt.odb
svu_lane-route: $(LANE_BUILD)/8_route.odb
svu_lane-final: $(LANE_BUILD)/final.odb $(LANE_BUILD)/final.gds

# Stage hashes
$(eval $(call content_hash,$(LANE_HASH)/synth,$(LANE_RTL) $(LANE_FLOW)/config.mk constraints/svu_lane_func.sdc constraints/svu_lane_budgets.toml))
$(eval $(call content_hash,$(LANE_HASH)/floorplan,$(LANE_FLOW)/setup.tcl $(LANE_FLOW)/floorplan.tcl))
$(eval $(call content_hash,$(LANE_HASH)/scan,$(LANE_FLOW)/setup.tcl $(LANE_FLOW)/scan.tcl))
$(eval $(call content_hash,$(LANE_HASH)/pdn,$(LANE_FLOW)/setup.tcl $(LANE_FLOW)/pdn.tcl))
$(eval $(call content_hash,$(LANE_HASH)/gpl,$(LANE_FLOW)/setup.tcl $(LANE_FLOW)/gpl.tcl constraints/svu_lane_func.sdc constraints/svu_lane_budgets.toml))
$(eval $(call content_hash,$(LANE_HASH)/place,$(LANE_FLOW)/setup.tcl $(LANE_FLOW)/place.tcl $(LANE_SDC)))
$(eval $(call content_hash,$(LANE_HASH)/cts,$(LANE_FLOW)/setup.tcl $(LANE_FLOW)/cts.tcl $(LANE_SDC)))
$(eval $(call content_hash,$(LANE_HASH)/grt,$(LANE_FLOW)/setup.tcl $(LANE_FLOW)/grt.tcl $(LANE_SDC)))
$(eval $(call content_hash,$(LANE_HASH)/route,$(LANE_FLOW)/setup.tcl $(LANE_FLOW)/route.tcl))
$(eval $(call content_hash,$(LANE_HASH)/final,$(LANE_FLOW)/setup.tcl $(LANE_FLOW)/final.tcl))
$(eval $(call content_hash,$(LANE_HASH)/abstract,$(LANE_FLOW)/setup.tcl $(LANE_FLOW)/abstract.tcl constraints/svu_lane_func.sdc constraints/svu_lane_budgets.toml))
$(eval $(call content_hash,$(LANE_HASH)/picture,$(LANE_FLOW)/place_picture.py))

# Synthesize with ORFS
# ORFS follows file dates, so its synthesis results are cleared first whenever the inputs' content changed.
$(LANE_BUILD)/1_synth.odb: $(LANE_HASH)/synth
	$(LANE_ORFS_MAKE) clean_synth
	$(LANE_ORFS_MAKE) synth
	cp $(LANE_ORFS)/results/asap7/svu_lane/base/1_synth.odb $@
	cp $(LANE_ORFS)/results/asap7/svu_lane/base/1_2_yosys.v $(LANE_BUILD)/1_synth.v
	mkdir -p $(LANE_BUILD)/reports
	cp $(LANE_ORFS)/reports/asap7/svu_lane/base/synth_stat.txt $(LANE_BUILD)/reports/1_synth_stat.txt

# Run the Tcl stages
$(LANE_BUILD)/2_floorplan.odb: $(LANE_BUILD)/1_synth.odb $(LANE_HASH)/floorplan
	set -o pipefail; mkdir -p $(LANE_BUILD)/logs; $(LANE_OPENROAD) $(LANE_FLOW)/floorplan.tcl 2>&1 | tee $(LANE_BUILD)/logs/2_floorplan.log

$(LANE_BUILD)/2_scan.odb: $(LANE_BUILD)/2_floorplan.odb $(LANE_HASH)/scan
	set -o pipefail; mkdir -p $(LANE_BUILD)/logs; $(LANE_OPENROAD) $(LANE_FLOW)/scan.tcl 2>&1 | tee $(LANE_BUILD)/logs/2_scan.log

$(LANE_BUILD)/3_pdn.odb: $(LANE_BUILD)/2_scan.odb $(LANE_HASH)/pdn
	set -o pipefail; mkdir -p $(LANE_BUILD)/logs; $(LANE_OPENROAD) $(LANE_FLOW)/pdn.tcl 2>&1 | tee $(LANE_BUILD)/logs/3_pdn.log

$(LANE_BUILD)/4_gpl.odb: $(LANE_BUILD)/3_pdn.odb $(LANE_HASH)/gpl
	set -o pipefail; mkdir -p $(LANE_BUILD)/logs; $(LANE_OPENROAD) $(LANE_FLOW)/gpl.tcl 2>&1 | tee $(LANE_BUILD)/logs/4_gpl.log

$(LANE_BUILD)/5_place.odb: $(LANE_BUILD)/4_gpl.odb $(LANE_HASH)/place
	set -o pipefail; mkdir -p $(LANE_BUILD)/logs; $(LANE_OPENROAD) $(LANE_FLOW)/place.tcl 2>&1 | tee $(LANE_BUILD)/logs/5_place.log

$(LANE_BUILD)/6_cts.odb: $(LANE_BUILD)/5_place.odb $(LANE_HASH)/cts
	set -o pipefail; mkdir -p $(LANE_BUILD)/logs; $(LANE_OPENROAD) $(LANE_FLOW)/cts.tcl 2>&1 | tee $(LANE_BUILD)/logs/6_cts.log

$(LANE_BUILD)/7_grt.odb: $(LANE_BUILD)/6_cts.odb $(LANE_HASH)/grt
	set -o pipefail; mkdir -p $(LANE_BUILD)/logs; $(LANE_OPENROAD) $(LANE_FLOW)/grt.tcl 2>&1 | tee $(LANE_BUILD)/logs/7_grt.log

$(LANE_BUILD)/8_route.odb: $(LANE_BUILD)/7_grt.odb $(LANE_HASH)/route
	set -o pipefail; mkdir -p $(LANE_BUILD)/logs; $(LANE_OPENROAD) $(LANE_FLOW)/route.tcl 2>&1 | tee $(LANE_BUILD)/logs/8_route.log

$(LANE_BUILD)/final.odb: $(LANE_BUILD)/8_route.odb $(LANE_HASH)/final
	set -o pipefail; mkdir -p $(LANE_BUILD)/logs; $(LANE_OPENROAD) $(LANE_FLOW)/final.tcl 2>&1 | tee $(LANE_BUILD)/logs/9_final.log

# Stream the layout
# KLayout's technology file is generated at run time next to the DEF, because its LEF paths count from
# the DEF's folder. The bank macro has no layout in the kit, so its cell stays empty.
LANE_PLATFORM := $(FLOW_HOME)/platforms/asap7
LANE_LEFS = $(LANE_PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,$(LANE_VT),$(LANE_PLATFORM)/lef/asap7sc7p5t_28_$(subst VT,,$(vt))_1x_220121a.lef) \
  $(LANE_PLATFORM)/lef/fakeram7_256x32.lef
LANE_GDS = $(foreach vt,$(LANE_VT),$(LANE_PLATFORM)/gds/asap7sc7p5t_28_$(subst VT,,$(vt))_220121a.gds)
$(LANE_BUILD)/final.gds: $(LANE_BUILD)/final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(LANE_PLATFORM)/KLayout/asap7.lyt \
	  --output $(LANE_BUILD)/klayout.lyt --lef-files $(LANE_LEFS) --reference-dir $(LANE_BUILD)
	set -o pipefail; GDS_ALLOW_EMPTY='fakeram7_256x32' klayout -zz -rd design_name=svu_lane -rd in_def=$(LANE_BUILD)/final.def \
	  -rd in_files='$(LANE_GDS)' -rd seal_file= -rd out_file=$@ -rd tech_file=$(LANE_BUILD)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(LANE_BUILD)/logs/9_gds.log

# Write the abstract for the top
# The views come from the routed lane. CI, which stops the lane at global placement, writes them from the
# placed lane instead (LANE_ABSTRACT_SOURCE=5_place), and a change of source rewrites them.
# Each corner's timing view comes from its own session, and from constraints without set_driving_cell,
# because write_timing_model counts the clock port's driver into every arc.
LANE_ABSTRACT_SOURCE ?= final
$(LANE_BUILD)/abstract_source: FORCE
	@mkdir -p $(LANE_BUILD); echo $(LANE_ABSTRACT_SOURCE) > $@.new; if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(LANE_BUILD)/abstract.sdc: $(LANE_HASH)/abstract
	grep -v '^ *set_driving_cell' constraints/svu_lane_func.sdc > $@

$(LANE_BUILD)/svu_lane.lef: $(LANE_BUILD)/$(LANE_ABSTRACT_SOURCE).odb $(LANE_BUILD)/abstract_source $(LANE_BUILD)/abstract.sdc $(LANE_HASH)/abstract
	set -o pipefail; mkdir -p $(LANE_BUILD)/logs; LANE_ABSTRACT_SOURCE=$(LANE_ABSTRACT_SOURCE) $(LANE_OPENROAD) $(LANE_FLOW)/abstract.tcl 2>&1 | tee $(LANE_BUILD)/logs/10_abstract_lef.log

$(LANE_BUILD)/svu_lane_%.lib: $(LANE_BUILD)/$(LANE_ABSTRACT_SOURCE).odb $(LANE_BUILD)/abstract_source $(LANE_BUILD)/abstract.sdc $(LANE_HASH)/abstract
	set -o pipefail; mkdir -p $(LANE_BUILD)/logs; LANE_ABSTRACT_SOURCE=$(LANE_ABSTRACT_SOURCE) LANE_CORNER=$* $(LANE_OPENROAD) $(LANE_FLOW)/abstract.tcl 2>&1 | tee $(LANE_BUILD)/logs/10_abstract_$*.log

# Draw the placed lane
$(LANE_BUILD)/reports/place.png: $(LANE_BUILD)/5_place.odb $(LANE_HASH)/picture
	klayout -zz -r $(LANE_FLOW)/place_picture.py -rd def=$(LANE_BUILD)/5_place.def -rd png=$@

$(LANE_BUILD)/reports/final.png: $(LANE_BUILD)/final.odb $(LANE_HASH)/picture
	klayout -zz -r $(LANE_FLOW)/place_picture.py -rd def=$(LANE_BUILD)/final.def -rd png=$@ -rd routed=1

# Hold the placed lane to its floorplan and scan plan
svu_lane-check-floorplan: $(LANE_BUILD)/5_place.odb
	openroad -no_init -no_splash -threads $(NUM_THREADS) -exit -python scripts/check_floorplan.py -- svu_lane $<
