# Cluster top flow

FLOW_HOME ?= /opt/orfs/flow
SVU_LANE_VIEWS ?= build/svu_lane

svu_cluster_build   := build/svu_cluster
svu_cluster_orfs    := $(svu_cluster_build)/orfs
svu_cluster_netlist := $(svu_cluster_orfs)/results/asap7/svu_cluster/base/1_2_yosys.v
svu_cluster_hashes  := $(svu_cluster_build)/hash
svu_cluster_logs    := $(svu_cluster_build)/logs
svu_cluster_config  := flow/svu_cluster/config.mk
svu_cluster_rtl     := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv))
svu_cluster_sdc     := constraints/svu_cluster_func.sdc constraints/svu_cluster_shift.sdc
svu_cluster_lane    := $(SVU_LANE_VIEWS)/svu_lane.lef $(SVU_LANE_VIEWS)/svu_lane_SS.lib $(SVU_LANE_VIEWS)/svu_lane_FF.lib
svu_cluster_load    := flow/svu_cluster/load.tcl

# Cells kept out of synthesis and repair
# DFFHQx4 has no scan twin, so flops must map to DFFHQN. The platform overwrites this list unless it comes from the command line.
svu_cluster_dont_use := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
svu_cluster_vt := $(shell sed -n 's/^export ASAP7_USE_VT *= *//p' $(svu_cluster_config))

svu_cluster_env := NUM_THREADS=$(NUM_THREADS) FLOW_HOME=$(FLOW_HOME) SVU_LANE_VIEWS=$(abspath $(SVU_LANE_VIEWS)) \
                   SVU_CLUSTER_NETLIST=$(svu_cluster_netlist) SVU_CLUSTER_VT="$(svu_cluster_vt)" \
                   SVU_CLUSTER_DONT_USE="$(svu_cluster_dont_use)"

# Run one openroad stage: $(call svu_cluster_stage,SCRIPT,LOG)
define svu_cluster_stage
	@mkdir -p $(svu_cluster_logs) $(svu_cluster_build)/reports
	set -o pipefail; $(svu_cluster_env) openroad -no_init -no_splash -threads $(NUM_THREADS) -exit $(1) 2>&1 | tee $(svu_cluster_logs)/$(2).log
endef

.PHONY: svu_cluster-synth svu_cluster-floorplan svu_cluster-scan svu_cluster-pdn svu_cluster-gpl svu_cluster-place svu_cluster-grt \
        svu_cluster-check-floorplan

# Synthesis
$(eval $(call content_hash,$(svu_cluster_hashes)/synth.sha,$(svu_cluster_config) $(svu_cluster_rtl) constraints/svu_cluster_func.sdc $(svu_cluster_lane)))
$(svu_cluster_hashes)/synth.sha $(svu_cluster_hashes)/floorplan.sha: | $(svu_cluster_lane)
$(svu_cluster_netlist): $(svu_cluster_hashes)/synth.sha
	rm -rf $(svu_cluster_orfs)
	@mkdir -p $(svu_cluster_logs)
	set -o pipefail; $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(svu_cluster_config) \
	  WORK_HOME=$(CURDIR)/$(svu_cluster_orfs) LANE_VIEWS=$(abspath $(SVU_LANE_VIEWS)) NUM_CORES=$(NUM_THREADS) \
	  DONT_USE_CELLS="$(svu_cluster_dont_use)" synth 2>&1 | tee $(svu_cluster_logs)/1_synth.log
svu_cluster-synth: $(svu_cluster_netlist)

# Floorplan, lanes, pins, rows and taps
$(eval $(call content_hash,$(svu_cluster_hashes)/floorplan.sha,flow/svu_cluster/floorplan.tcl $(svu_cluster_load) $(svu_cluster_lane)))
$(svu_cluster_build)/2_floorplan.odb: $(svu_cluster_netlist) $(svu_cluster_hashes)/floorplan.sha
	$(call svu_cluster_stage,flow/svu_cluster/floorplan.tcl,2_floorplan)
svu_cluster-floorplan: $(svu_cluster_build)/2_floorplan.odb

# Scan flop swap
$(eval $(call content_hash,$(svu_cluster_hashes)/scan.sha,flow/svu_cluster/scan.tcl $(svu_cluster_load)))
$(svu_cluster_build)/2_scan.odb: $(svu_cluster_build)/2_floorplan.odb $(svu_cluster_hashes)/scan.sha
	$(call svu_cluster_stage,flow/svu_cluster/scan.tcl,2_scan)
svu_cluster-scan: $(svu_cluster_build)/2_scan.odb

# Power grid
$(eval $(call content_hash,$(svu_cluster_hashes)/pdn.sha,flow/svu_cluster/pdn.tcl $(svu_cluster_load)))
$(svu_cluster_build)/3_pdn.odb: $(svu_cluster_build)/2_scan.odb $(svu_cluster_hashes)/pdn.sha
	$(call svu_cluster_stage,flow/svu_cluster/pdn.tcl,3_pdn)
svu_cluster-pdn: $(svu_cluster_build)/3_pdn.odb

# Global placement and scan stitching
$(eval $(call content_hash,$(svu_cluster_hashes)/gpl.sha,flow/svu_cluster/gpl.tcl $(svu_cluster_load) $(svu_cluster_sdc)))
$(svu_cluster_build)/4_gpl.odb: $(svu_cluster_build)/3_pdn.odb $(svu_cluster_hashes)/gpl.sha
	$(call svu_cluster_stage,flow/svu_cluster/gpl.tcl,4_gpl)
svu_cluster-gpl: $(svu_cluster_build)/4_gpl.odb

# Repair and detailed placement
$(eval $(call content_hash,$(svu_cluster_hashes)/place.sha,flow/svu_cluster/place.tcl $(svu_cluster_load) $(svu_cluster_sdc)))
$(svu_cluster_build)/5_place.odb: $(svu_cluster_build)/4_gpl.odb $(svu_cluster_hashes)/place.sha
	$(call svu_cluster_stage,flow/svu_cluster/place.tcl,5_place)
svu_cluster-place: $(svu_cluster_build)/5_place.odb

# Global route and congestion
$(eval $(call content_hash,$(svu_cluster_hashes)/grt.sha,flow/svu_cluster/grt.tcl flow/svu_cluster/congestion_map.tcl $(svu_cluster_load) $(svu_cluster_sdc)))
$(svu_cluster_build)/7_grt.odb: $(svu_cluster_build)/5_place.odb $(svu_cluster_hashes)/grt.sha
	$(call svu_cluster_stage,flow/svu_cluster/grt.tcl,7_grt)
svu_cluster-grt: $(svu_cluster_build)/7_grt.odb

# Floorplan and scan targets of the placed top
svu_cluster-check-floorplan: $(svu_cluster_build)/5_place.odb
	$(svu_cluster_env) openroad -python -exit scripts/check_floorplan.py svu_cluster $<
