# Hand-off package

# HANDOFF_LANE and HANDOFF_CLUSTER name the build folders that the package is drawn from. With the
# defaults, make first brings the lane and the top up to date. A finished build elsewhere is read as it
# stands, and nothing is written there.
HANDOFF_LANE    ?= build/svu_lane
HANDOFF_CLUSTER ?= build/svu_cluster
HANDOFF_RUN     ?=
handoff_out     := build/handoff
handoff_lane    := $(handoff_out)/svu_lane
handoff_top     := $(handoff_out)/svu_cluster
handoff_logs    := build/handoff_logs

handoff_lane_views := $(HANDOFF_LANE)/final.gds $(HANDOFF_LANE)/final.odb $(HANDOFF_LANE)/svu_lane.lef \
  $(foreach corner,SS TT FF,$(HANDOFF_LANE)/svu_lane_$(corner).lib)
handoff_top_views := $(HANDOFF_CLUSTER)/final.gds $(HANDOFF_CLUSTER)/final.odb $(HANDOFF_CLUSTER)/handoff/svu_cluster.v

# Files of the package and the make target behind each
handoff_files := \
  svu_lane/svu_lane.gds=svu_lane-final \
  svu_lane/svu_lane.lef=svu_lane-abstract \
  $(foreach corner,SS TT FF,svu_lane/svu_lane_$(corner).lib=svu_lane-abstract) \
  svu_lane/svu_lane.v=handoff \
  $(foreach corner,SS TT FF,svu_lane/svu_lane_$(corner).spef=svu_lane-final) \
  $(foreach mode,func shift,svu_lane/svu_lane_$(mode).sdc=handoff) \
  svu_lane/svu_lane_budgets.toml=lane-budgets \
  svu_cluster/svu_cluster.gds=handoff \
  svu_cluster/svu_cluster_merged.gds=svu_cluster-final \
  svu_cluster/svu_cluster.lef=handoff \
  svu_cluster/svu_cluster.v=svu_cluster-handoff \
  $(foreach corner,SS TT FF,svu_cluster/svu_cluster_$(corner).spef=svu_cluster-handoff) \
  $(foreach mode,func shift,svu_cluster/svu_cluster_$(mode).sdc=svu_cluster-handoff) \
  svu_cluster/router_pin_order.csv=svu_cluster-floorplan

.PHONY: handoff handoff-check handoff-check-negative

# Gather the views of both levels and write the manifest
handoff: $(handoff_lane_views) $(handoff_top_views)
	rm -rf $(handoff_out) $(handoff_logs)
	mkdir -p $(handoff_lane) $(handoff_top) $(handoff_logs)

	@echo "== lane layout, abstract, timing views and parasitics from $(HANDOFF_LANE)"
	cp $(HANDOFF_LANE)/final.gds $(handoff_lane)/svu_lane.gds
	cp $(HANDOFF_LANE)/svu_lane.lef $(HANDOFF_LANE)/svu_lane_SS.lib $(HANDOFF_LANE)/svu_lane_TT.lib \
	  $(HANDOFF_LANE)/svu_lane_FF.lib $(handoff_lane)/
	for corner in SS TT FF; do cp $(HANDOFF_LANE)/final.spef $(handoff_lane)/svu_lane_$$corner.spef || exit 1; done
	cp constraints/svu_lane_budgets.toml $(handoff_lane)/

	@echo "== lane netlist and constraints by mode"
	set -o pipefail; for mode in func shift; do \
	  HANDOFF_LANE=$(HANDOFF_LANE) HANDOFF_OUT=$(handoff_lane) HANDOFF_MODE=$$mode FLOW_HOME=$(FLOW_HOME) \
	  LANE_VT='$(LANE_VT)' openroad -no_init -no_splash -threads $(NUM_THREADS) -exit scripts/handoff_lane.tcl \
	    2>&1 | tee $(handoff_logs)/lane_$$mode.log || exit 1; \
	done

	@echo "== top layouts, netlist, parasitics and constraints from $(HANDOFF_CLUSTER)"
	cp $(HANDOFF_CLUSTER)/final.gds $(handoff_top)/svu_cluster_merged.gds
	$(PYTHON_EXE) scripts/handoff_gds.py --merged $(HANDOFF_CLUSTER)/final.gds --lane-cell svu_lane \
	  --out $(handoff_top)/svu_cluster.gds
	cp $(HANDOFF_CLUSTER)/handoff/svu_cluster.v $(HANDOFF_CLUSTER)/handoff/svu_cluster_*.spef \
	  $(HANDOFF_CLUSTER)/handoff/svu_cluster_func.sdc $(HANDOFF_CLUSTER)/handoff/svu_cluster_shift.sdc $(handoff_top)/
	cp doc/router_pin_order.csv $(handoff_top)/
	@cmp -s doc/router_pin_order.csv $(HANDOFF_CLUSTER)/reports/router_pin_order.csv || \
	  { echo "doc/router_pin_order.csv differs from the pin order that the top's floorplan wrote"; exit 1; }

	@echo "== top abstract with the router quarter open"
	set -o pipefail; HANDOFF_CLUSTER=$(HANDOFF_CLUSTER) HANDOFF_OUT=$(handoff_top) \
	  openroad -no_init -no_splash -threads $(NUM_THREADS) -exit scripts/handoff_cluster_lef.tcl \
	  2>&1 | tee $(handoff_logs)/cluster_lef.log

	@echo "== manifest"
	$(PYTHON) scripts/handoff_manifest.py --package $(handoff_out) --out $(handoff_out)/manifest.rst \
	  --lane $(HANDOFF_LANE) --cluster $(HANDOFF_CLUSTER) --run "$(HANDOFF_RUN)" $(handoff_files)
	cp $(handoff_out)/manifest.rst doc/handoff_manifest.rst

# Read the package back
handoff-check:
	set -o pipefail; $(PYTHON_EXE) scripts/handoff_check.py --package $(handoff_out) 2>&1 | tee build/handoff_check.log

# Check that the read-back fails on a package with a missing file, a lane instance taken out of the merged
# layout, a pin taken out of the top abstract and one taken out of a timing view
handoff-check-negative:
	$(PYTHON_EXE) scripts/handoff_break.py --package $(handoff_out) --out build/handoff_negative
	set -o pipefail; ! $(PYTHON_EXE) scripts/handoff_check.py --package build/handoff_negative 2>&1 \
	  | tee build/handoff_check_negative.log
	grep -q '^FAIL files: .*svu_lane/svu_lane_TT.spef' build/handoff_check_negative.log
	grep -q "^FAIL merged GDS: .*{'svu_lane': 7}" build/handoff_check_negative.log
	grep -q '^FAIL top LEF against netlist: .*only in the netlist: ld_data\[7\]' build/handoff_check_negative.log
	grep -q '^FAIL lane Liberty FF: .*missing: win_data\[3\]' build/handoff_check_negative.log
	grep -q '^HANDOFF CHECK FAIL' build/handoff_check_negative.log
	@echo "PASS handoff-check-negative: the read-back failed on each broken part"
