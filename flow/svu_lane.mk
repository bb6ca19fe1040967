# Lane flow

LANE_FLOW  := flow/svu_lane
LANE_BUILD := build/svu_lane
LANE_ORFS  := $(LANE_BUILD)/orfs
LANE_HASH  := $(LANE_BUILD)/hash
LANE_SDC   := constraints/svu_lane_func.sdc constraints/svu_lane_shift.sdc
LANE_RTL   ?= $(sort $(wildcard rtl/lane/*.sv)) rtl/common/svu_clock_gate.sv

# Settings that synthesis and the Tcl stages share
LANE_DONT_USE := $(shell sed -n 's/^LANE_DONT_USE *= *//p' $(LANE_FLOW)/config.mk)
LANE_VT       := $(shell sed -n 's/^export ASAP7_USE_VT *= *//p' $(LANE_FLOW)/config.mk)

LANE_ORFS_MAKE = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(LANE_FLOW)/config.mk \
  WORK_HOME=$(CURDIR)/$(LANE_ORFS) NUM_CORES=$(NUM_THREADS) DONT_USE_CELLS='$(LANE_DONT_USE)'
LANE_OPENROAD = LANE_VT='$(LANE_VT)' LANE_DONT_USE='$(LANE_DONT_USE)' NUM_THREADS=$(NUM_THREADS) \
  openroad -exit -no_init -no_splash -threads $(NUM_THREADS)

.PHONY: svu_lane-synth svu_lane-floorplan svu_lane-scan svu_lane-pdn svu_lane-gpl svu_lane-place svu_lane-abstract \
  svu_lane-picture svu_lane-check-floorplan
svu_lane-synth: $(LANE_BUILD)/1_synth.odb
svu_lane-floorplan: $(LANE_BUILD)/2_floorplan.odb
svu_lane-scan: $(LANE_BUILD)/2_scan.odb
svu_lane-pdn: $(LANE_BUILD)/3_pdn.odb
svu_lane-gpl: $(LANE_BUILD)/4_gpl.odb
svu_lane-place: $(LANE_BUILD)/5_place.odb
svu_lane-abstract: $(LANE_BUILD)/svu_lane.lef $(foreach corner,SS TT FF,$(LANE_BUILD)/svu_lane_$(corner).lib)
svu_lane-picture: $(LANE_BUILD)/reports/place.png

# Stage hashes
$(eval $(call content_hash,$(LANE_HASH)/synth,$(LANE_RTL) $(LANE_FLOW)/config.mk constraints/svu_lane_func.sdc))
$(eval $(call content_hash,$(LANE_HASH)/floorplan,$(LANE_FLOW)/setup.tcl $(LANE_FLOW)/floorplan.tcl))
$(eval $(call content_hash,$(LANE_HASH)/scan,$(LANE_FLOW)/setup.tcl $(LANE_FLOW)/scan.tcl))
$(eval $(call content_hash,$(LANE_HASH)/pdn,$(LANE_FLOW)/setup.tcl $(LANE_FLOW)/pdn.tcl))
$(eval $(call content_hash,$(LANE_HASH)/gpl,$(LANE_FLOW)/setup.tcl $(LANE_FLOW)/gpl.tcl constraints/svu_lane_func.sdc))
$(eval $(call content_hash,$(LANE_HASH)/place,$(LANE_FLOW)/setup.tcl $(LANE_FLOW)/place.tcl $(LANE_SDC)))
$(eval $(call content_hash,$(LANE_HASH)/abstract,$(LANE_FLOW)/setup.tcl $(LANE_FLOW)/abstract.tcl constraints/svu_lane_func.sdc))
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

# Write the abstract for the top
# Each corner's timing view comes from its own session, and from constraints without set_driving_cell,
# because write_timing_model counts the clock port's driver into every arc.
$(LANE_BUILD)/abstract.sdc: $(LANE_HASH)/abstract
	grep -v '^set_driving_cell' constraints/svu_lane_func.sdc > $@

$(LANE_BUILD)/svu_lane.lef: $(LANE_BUILD)/5_place.odb $(LANE_BUILD)/abstract.sdc $(LANE_HASH)/abstract
	set -o pipefail; mkdir -p $(LANE_BUILD)/logs; $(LANE_OPENROAD) $(LANE_FLOW)/abstract.tcl 2>&1 | tee $(LANE_BUILD)/logs/6_abstract_lef.log

$(LANE_BUILD)/svu_lane_%.lib: $(LANE_BUILD)/5_place.odb $(LANE_BUILD)/abstract.sdc $(LANE_HASH)/abstract
	set -o pipefail; mkdir -p $(LANE_BUILD)/logs; LANE_CORNER=$* $(LANE_OPENROAD) $(LANE_FLOW)/abstract.tcl 2>&1 | tee $(LANE_BUILD)/logs/6_abstract_$*.log

# Draw the placed lane
$(LANE_BUILD)/reports/place.png: $(LANE_BUILD)/5_place.odb $(LANE_HASH)/picture
	klayout -zz -r $(LANE_FLOW)/place_picture.py -rd def=$(LANE_BUILD)/5_place.def -rd png=$@

# Hold the placed lane to its floorplan and scan plan
svu_lane-check-floorplan: $(LANE_BUILD)/5_place.odb
	openroad -no_init -no_splash -threads $(NUM_THREADS) -exit -python scripts/check_floorplan.py -- svu_lane $<
