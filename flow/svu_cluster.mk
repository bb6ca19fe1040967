# Cluster top flow

FLOW_HOME ?= /opt/orfs/flow
SVU_LANE_VIEWS ?= build/svu_lane

svu_cluster_build   := build/svu_cluster
svu_cluster_orfs    := $(svu_cluster_build)/orfs
svu_cluster_netlist := $(svu_cluster_orfs)/results/asap7/svu_cluster/base/1_2_yosys.v
svu_cluster_hashes  := $(svu_cluster_build)/hash
svu_cluster_logs    := $(svu_cluster_build)/logs
svu_cluster_config  := flow/svu_cluster/config.mk
svu_cluster_synth_hook := flow/svu_cluster/synth_canonicalize.tcl
svu_cluster_rtl     := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv))
svu_cluster_sdc     := constraints/svu_cluster_func.sdc constraints/svu_cluster_shift.sdc
svu_cluster_load    := flow/svu_cluster/load.tcl
svu_cluster_platform := $(FLOW_HOME)/platforms/asap7

# Lane views
# Synthesis reads only the lane's ports, the floorplan places the lane's abstract, and placement is the
# first stage whose result follows the lane's timing views. Each stage hashes only what it reads, so a
# new lane layout rebuilds the top from the floorplan, and new timing views alone from placement.
svu_cluster_lane_lef   := $(SVU_LANE_VIEWS)/svu_lane.lef
svu_cluster_lane_libs  := $(SVU_LANE_VIEWS)/svu_lane_SS.lib $(SVU_LANE_VIEWS)/svu_lane_FF.lib
svu_cluster_lane       := $(svu_cluster_lane_lef) $(svu_cluster_lane_libs)
svu_cluster_lane_ports := $(svu_cluster_build)/lane_ports.txt
svu_cluster_lane_gds   := $(SVU_LANE_VIEWS)/final.gds

# Cells kept out of synthesis and repair
# DFFHQx4 has no scan twin, so flops must map to DFFHQN. The platform overwrites this list unless it comes from the command line.
svu_cluster_dont_use := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
svu_cluster_vt := $(shell sed -n 's/^export ASAP7_USE_VT *= *//p' $(svu_cluster_config))

# SVU_CLUSTER_FINAL_SOURCE names the stage that the final database is made from (8_eco_hold, the hold and
# slew ECO on the setup threshold swap, 8_eco_setup, the setup threshold swap on the wire ECO, 8_eco_wire, the
# wire ECO on the threshold swap, 8_eco_vt, the threshold swap on the timing ECO's second round, 8_eco, the
# first round alone, 8_eco2, the second, or 8_route), and a change of source makes it again. The default is
# the hold and slew ECO (run 029); run 027's and 028's final databases came from the setup threshold swap,
# run 022's from the wire ECO, and run 015's to 021's from the threshold swap.
SVU_CLUSTER_FINAL_SOURCE ?= 8_eco_hold
svu_cluster_env := NUM_THREADS=$(NUM_THREADS) SVU_CLUSTER_FINAL_SOURCE=$(SVU_CLUSTER_FINAL_SOURCE) FLOW_HOME=$(FLOW_HOME) SVU_LANE_VIEWS=$(abspath $(SVU_LANE_VIEWS)) \
                   SVU_CLUSTER_NETLIST=$(svu_cluster_netlist) SVU_CLUSTER_VT="$(svu_cluster_vt)" \
                   SVU_CLUSTER_DONT_USE="$(svu_cluster_dont_use)"

# Run one openroad stage: $(call svu_cluster_stage,SCRIPT,LOG)
define svu_cluster_stage
	@mkdir -p $(svu_cluster_logs) $(svu_cluster_build)/reports
	set -o pipefail; $(svu_cluster_env) openroad -no_init -no_splash -threads $(NUM_THREADS) -exit $(1) 2>&1 | tee $(svu_cluster_logs)/$(2).log
endef

.PHONY: svu_cluster-synth svu_cluster-floorplan svu_cluster-scan svu_cluster-pdn svu_cluster-gpl svu_cluster-place \
        svu_cluster-cts svu_cluster-grt svu_cluster-route svu_cluster-eco svu_cluster-final svu_cluster-handoff svu_cluster-power-sources \
        svu_cluster-check-floorplan

# Lane ports, as synthesis sees them
$(svu_cluster_lane_ports): FORCE | $(svu_cluster_lane_lef)
	@mkdir -p $(dir $@)
	@awk '/^ *PIN /{pin=$$2} /^ *DIRECTION /{if (pin != "") print pin, $$2; pin=""}' $(svu_cluster_lane_lef) > $@.new; \
	  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Synthesis
$(eval $(call content_hash,$(svu_cluster_hashes)/synth.sha,$(svu_cluster_config) $(svu_cluster_synth_hook) $(svu_cluster_rtl) constraints/svu_cluster_func.sdc $(svu_cluster_lane_ports)))
$(svu_cluster_hashes)/synth.sha: $(svu_cluster_lane_ports)
$(svu_cluster_hashes)/floorplan.sha $(svu_cluster_hashes)/place.sha: | $(svu_cluster_lane)
$(svu_cluster_netlist): $(svu_cluster_hashes)/synth.sha
	rm -rf $(svu_cluster_orfs)
	@mkdir -p $(svu_cluster_logs)
	set -o pipefail; $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(svu_cluster_config) \
	  WORK_HOME=$(CURDIR)/$(svu_cluster_orfs) LANE_VIEWS=$(abspath $(SVU_LANE_VIEWS)) NUM_CORES=$(NUM_THREADS) \
	  DONT_USE_CELLS="$(svu_cluster_dont_use)" synth 2>&1 | tee $(svu_cluster_logs)/1_synth.log
svu_cluster-synth: $(svu_cluster_netlist)

# Floorplan, lanes, pins, rows and taps
$(eval $(call content_hash,$(svu_cluster_hashes)/floorplan.sha,flow/svu_cluster/floorplan.tcl $(svu_cluster_load) $(svu_cluster_lane_lef)))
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
$(eval $(call content_hash,$(svu_cluster_hashes)/place.sha,flow/svu_cluster/place.tcl $(svu_cluster_load) $(svu_cluster_sdc) $(svu_cluster_lane_libs)))
$(svu_cluster_build)/5_place.odb: $(svu_cluster_build)/4_gpl.odb $(svu_cluster_hashes)/place.sha
	$(call svu_cluster_stage,flow/svu_cluster/place.tcl,5_place)
svu_cluster-place: $(svu_cluster_build)/5_place.odb

# Clock tree, lane clock pins and post-tree repair
$(eval $(call content_hash,$(svu_cluster_hashes)/cts.sha,flow/svu_cluster/cts.tcl flow/svu_cluster/eco_skew.tcl $(svu_cluster_load) $(svu_cluster_sdc)))
$(svu_cluster_build)/6_cts.odb: $(svu_cluster_build)/5_place.odb $(svu_cluster_hashes)/cts.sha
	$(call svu_cluster_stage,flow/svu_cluster/cts.tcl,6_cts)
svu_cluster-cts: $(svu_cluster_build)/6_cts.odb

# Global route, repair and antennas
$(eval $(call content_hash,$(svu_cluster_hashes)/grt.sha,flow/svu_cluster/grt.tcl flow/svu_cluster/clock_routes.tcl flow/svu_cluster/congestion_map.tcl $(svu_cluster_load) $(svu_cluster_sdc)))
# SVU_CLUSTER_GRT_RESISTANCE_AWARE (0 or 1) chooses the router's resistance-aware mode, and a change of it
# routes again.
SVU_CLUSTER_GRT_RESISTANCE_AWARE ?= 0
export SVU_CLUSTER_GRT_RESISTANCE_AWARE
$(svu_cluster_build)/grt_options: FORCE
	@mkdir -p $(svu_cluster_build); echo resistance_aware=$(SVU_CLUSTER_GRT_RESISTANCE_AWARE) > $@.new; \
	  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(svu_cluster_build)/7_grt.odb: $(svu_cluster_build)/6_cts.odb $(svu_cluster_hashes)/grt.sha $(svu_cluster_build)/grt_options
	$(call svu_cluster_stage,flow/svu_cluster/grt.tcl,7_grt)
svu_cluster-grt: $(svu_cluster_build)/7_grt.odb

# Detailed route
$(eval $(call content_hash,$(svu_cluster_hashes)/route.sha,flow/svu_cluster/route.tcl $(svu_cluster_load) $(svu_cluster_sdc)))
$(svu_cluster_build)/8_route.odb: $(svu_cluster_build)/7_grt.odb $(svu_cluster_hashes)/route.sha
	$(call svu_cluster_stage,flow/svu_cluster/route.tcl,8_route)
svu_cluster-route: $(svu_cluster_build)/8_route.odb

# Timing ECO on the extracted routed wires
# Its layout of run 010 routed without a router marker but failed the sign-off routing check (minimum area
# and corner spacing on M2 to M6): the stage had extracted the database that it then wrote, and extraction
# drops the router's patches. It now extracts its input in a session of its own (extract.tcl). With the
# untouched nets held as special wires, its layout of run 011 still failed that check on 249 faults (corner
# spacing, end-of-line keep-out and spacing on M2 to M5), each between a net that the stage routed again and
# a neighbour that it held, which the router does not check against those rules. The stage therefore routes
# the whole design again by default.
$(eval $(call content_hash,$(svu_cluster_hashes)/eco.sha,flow/svu_cluster/eco.tcl flow/svu_cluster/clock_routes.tcl flow/svu_cluster/extract.tcl flow/svu_cluster/eco_skew.tcl flow/svu_cluster/eco_slew.tcl flow/svu_cluster/eco_lane_inputs.tcl $(svu_cluster_load) $(svu_cluster_sdc) constraints/svu_lane_budgets.toml))
# SVU_CLUSTER_ECO_REROUTE_ALL (1 or 0) routes the whole design again or holds the untouched nets, and a
# change of it makes the ECO again.
SVU_CLUSTER_ECO_REROUTE_ALL ?= 1
export SVU_CLUSTER_ECO_REROUTE_ALL
$(svu_cluster_build)/eco_options: FORCE
	@mkdir -p $(svu_cluster_build); echo reroute_all=$(SVU_CLUSTER_ECO_REROUTE_ALL) > $@.new; \
	  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(svu_cluster_build)/8_eco.odb: $(svu_cluster_build)/8_route.odb $(svu_cluster_hashes)/eco.sha $(svu_cluster_build)/eco_options
	$(call svu_cluster_stage,flow/svu_cluster/eco.tcl,8_eco)

# Second ECO round, on the first round's extracted layout
# The first round times the nets that it changes on estimated wires; on run 012 its own repair added wire
# buffers to a broadcast path whose clock leaf it had not moved, and its extracted layout missed setup by
# 23.5 ps and hold by 9.8 ps. The second round starts from that layout and extracts it again.
# A round that sends its input on copies the file, and Tcl's copy keeps the input's date to the whole second,
# which is older than the input itself: the next make then ran the round again (run 027). The recipe dates
# the output anew.
$(svu_cluster_build)/8_eco2.odb: $(svu_cluster_build)/8_eco.odb $(svu_cluster_hashes)/eco.sha $(svu_cluster_build)/eco_options
	@mkdir -p $(svu_cluster_logs) $(svu_cluster_build)/reports
	set -o pipefail; SVU_CLUSTER_ECO_IN=$(svu_cluster_build)/8_eco.odb SVU_CLUSTER_ECO_OUT=$(svu_cluster_build)/8_eco2.odb \
	  $(svu_cluster_env) openroad -no_init -no_splash -threads $(NUM_THREADS) -exit flow/svu_cluster/eco.tcl 2>&1 \
	  | tee $(svu_cluster_logs)/8_eco2.log
	touch $@
svu_cluster-eco: $(svu_cluster_build)/8_eco2.odb

# Threshold swap on the second round's routed database
# Drivers of lane inputs over their transition budgets are swapped to LVT, which keeps every route, and
# judged on the input's extracted wires (flow/svu_cluster/eco_vt.tcl). The final database is made from it by
# default. The second round passes its input on unchanged when the first round left no timing, slew or
# capacitance miss on the extracted wires, and also when its own layout scores no better than its input
# (flow/svu_cluster/eco.tcl: run 018's second round took the first round's -22.1 ps of setup, +2.7 ps of
# hold at FF and 2 slew pins to -32.8 ps, -3.4 ps and 7). In run 016 the first round left -26.2 ps of
# setup, -42.8 ps of hold and 27 slew pins, which only a second round can take up.
$(eval $(call content_hash,$(svu_cluster_hashes)/eco_vt.sha,flow/svu_cluster/eco_vt.tcl flow/svu_cluster/extract.tcl flow/svu_cluster/eco_lane_inputs.tcl $(svu_cluster_load) constraints/svu_cluster_func.sdc constraints/svu_lane_budgets.toml))
# SVU_CLUSTER_ECO_ROUNDS (1 or 2) chooses whether the swap runs on the first round's database or on the
# second's, and a change of it makes the swap again.
SVU_CLUSTER_ECO_ROUNDS ?= 2
svu_cluster_vt_source := $(if $(filter 1,$(SVU_CLUSTER_ECO_ROUNDS)),8_eco,8_eco2)
$(svu_cluster_build)/eco_rounds: FORCE
	@mkdir -p $(svu_cluster_build); echo rounds=$(SVU_CLUSTER_ECO_ROUNDS) > $@.new; \
	  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(svu_cluster_build)/8_eco_vt.odb: $(svu_cluster_build)/$(svu_cluster_vt_source).odb $(svu_cluster_hashes)/eco_vt.sha $(svu_cluster_build)/eco_rounds
	@mkdir -p $(svu_cluster_logs) $(svu_cluster_build)/reports
	set -o pipefail; SVU_CLUSTER_EXTRACT_IN=$(svu_cluster_build)/$(svu_cluster_vt_source).odb SVU_CLUSTER_EXTRACT_OUT=$(svu_cluster_build)/eco_vt_before.spef \
	  $(svu_cluster_env) openroad -no_init -no_splash -threads $(NUM_THREADS) -exit flow/svu_cluster/extract.tcl 2>&1 \
	  | tee $(svu_cluster_logs)/8_eco_vt_extract.log
	set -o pipefail; SVU_CLUSTER_VT_IN=$(svu_cluster_build)/$(svu_cluster_vt_source).odb SVU_CLUSTER_VT_SPEF=$(svu_cluster_build)/eco_vt_before.spef \
	  SVU_CLUSTER_VT_OUT=$@ $(svu_cluster_env) openroad -no_init -no_splash -threads $(NUM_THREADS) -exit \
	  flow/svu_cluster/eco_vt.tcl 2>&1 | tee $(svu_cluster_logs)/8_eco_vt.log

# Wire ECO on the threshold swap stage's routed database
# Long wires over the slew limit or a lane input's transition budget on the extracted wires get repeaters
# along their routes, short ones a larger driver, and every net is routed again in detail on its guide
# (flow/svu_cluster/eco_wire.tcl). Run 021's threshold swap stage left 30 slew pins, the worst on wires
# that u_lane5 drives round itself, which no earlier stage mends.
$(eval $(call content_hash,$(svu_cluster_hashes)/eco_wire.sha,flow/svu_cluster/eco_wire.tcl flow/svu_cluster/extract.tcl flow/svu_cluster/eco_lane_inputs.tcl $(svu_cluster_load) constraints/svu_cluster_func.sdc constraints/svu_lane_budgets.toml))
$(svu_cluster_build)/8_eco_wire.odb: $(svu_cluster_build)/8_eco_vt.odb $(svu_cluster_hashes)/eco_wire.sha
	@mkdir -p $(svu_cluster_logs) $(svu_cluster_build)/reports
	set -o pipefail; SVU_CLUSTER_EXTRACT_IN=$(svu_cluster_build)/8_eco_vt.odb SVU_CLUSTER_EXTRACT_OUT=$(svu_cluster_build)/eco_wire_before.spef \
	  $(svu_cluster_env) openroad -no_init -no_splash -threads $(NUM_THREADS) -exit flow/svu_cluster/extract.tcl 2>&1 \
	  | tee $(svu_cluster_logs)/8_eco_wire_extract.log
	set -o pipefail; SVU_CLUSTER_WIRE_IN=$(svu_cluster_build)/8_eco_vt.odb SVU_CLUSTER_WIRE_SPEF=$(svu_cluster_build)/eco_wire_before.spef \
	  SVU_CLUSTER_WIRE_OUT=$@ $(svu_cluster_env) openroad -no_init -no_splash -threads $(NUM_THREADS) -exit \
	  flow/svu_cluster/eco_wire.tcl 2>&1 | tee $(svu_cluster_logs)/8_eco_wire.log

# Setup threshold swap on the wire ECO's routed database
# RVT cells on the paths that still miss setup at SS go to LVT, which keeps every route, judged on the wire
# ECO's own extraction (flow/svu_cluster/eco_setup_vt.tcl). Run 027's wire ECO ended at -6.3 ps of setup at
# SS on st_ready's paths into u_st_if, with no slew pin left, and no later stage sped a cell.
$(eval $(call content_hash,$(svu_cluster_hashes)/eco_setup.sha,flow/svu_cluster/eco_setup_vt.tcl $(svu_cluster_load) constraints/svu_cluster_func.sdc))
$(svu_cluster_build)/8_eco_setup.odb: $(svu_cluster_build)/8_eco_wire.odb $(svu_cluster_hashes)/eco_setup.sha
	@mkdir -p $(svu_cluster_logs) $(svu_cluster_build)/reports
	set -o pipefail; SVU_CLUSTER_SETUP_IN=$(svu_cluster_build)/8_eco_wire.odb \
	  SVU_CLUSTER_SETUP_SPEF=$(svu_cluster_build)/8_eco_wire_after.spef SVU_CLUSTER_SETUP_OUT=$@ $(svu_cluster_env) \
	  openroad -no_init -no_splash -threads $(NUM_THREADS) -exit flow/svu_cluster/eco_setup_vt.tcl 2>&1 \
	  | tee $(svu_cluster_logs)/8_eco_setup.log

# Hold and slew ECO on the setup threshold swap's routed database
# Endpoints under 4 ps of hold at FF or SS get hold buffers at their pins, pins near the slew limit or a lane
# input's transition budget a repeater or a larger driver, and every net is routed again in detail on its
# guide (flow/svu_cluster/eco_hold.tcl). Run 028's timing ECO left one endpoint at -10.1 ps of hold at FF,
# which no later stage repaired (sign-off read -8.7 ps), and the wire ECO one pin over the slew limit.
$(eval $(call content_hash,$(svu_cluster_hashes)/eco_hold.sha,flow/svu_cluster/eco_hold.tcl flow/svu_cluster/extract.tcl flow/svu_cluster/eco_lane_inputs.tcl $(svu_cluster_load) constraints/svu_cluster_func.sdc constraints/svu_lane_budgets.toml))
$(svu_cluster_build)/8_eco_hold.odb: $(svu_cluster_build)/8_eco_setup.odb $(svu_cluster_hashes)/eco_hold.sha
	@mkdir -p $(svu_cluster_logs) $(svu_cluster_build)/reports
	set -o pipefail; SVU_CLUSTER_HOLD_IN=$(svu_cluster_build)/8_eco_setup.odb \
	  SVU_CLUSTER_HOLD_SPEF=$(svu_cluster_build)/8_eco_wire_after.spef SVU_CLUSTER_HOLD_OUT=$@ $(svu_cluster_env) \
	  openroad -no_init -no_splash -threads $(NUM_THREADS) -exit flow/svu_cluster/eco_hold.tcl 2>&1 \
	  | tee $(svu_cluster_logs)/8_eco_hold.log

# Fill, supply connections and the final database
$(svu_cluster_build)/final_source: FORCE
	@mkdir -p $(svu_cluster_build); echo $(SVU_CLUSTER_FINAL_SOURCE) > $@.new; if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(eval $(call content_hash,$(svu_cluster_hashes)/final.sha,flow/svu_cluster/final.tcl $(svu_cluster_load) $(svu_cluster_sdc)))
$(svu_cluster_build)/final.odb: $(svu_cluster_build)/$(SVU_CLUSTER_FINAL_SOURCE).odb $(svu_cluster_build)/final_source \
    $(svu_cluster_hashes)/final.sha
	$(call svu_cluster_stage,flow/svu_cluster/final.tcl,9_final)
$(svu_cluster_build)/final.def: $(svu_cluster_build)/final.odb

# Stream the layout with the lane's layout merged in
# KLayout's technology file is written next to the DEF, because its LEF paths count from the DEF's folder.
# The kit has no layout for the bank macro, so its cell inside the lane stays empty.
svu_cluster_lefs := $(svu_cluster_platform)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(svu_cluster_vt),$(svu_cluster_platform)/lef/asap7sc7p5t_28_$(subst VT,,$(vt))_1x_220121a.lef) \
  $(svu_cluster_lane_lef)
svu_cluster_gds := $(foreach vt,$(svu_cluster_vt),$(svu_cluster_platform)/gds/asap7sc7p5t_28_$(subst VT,,$(vt))_220121a.gds) \
  $(svu_cluster_lane_gds) $(wildcard $(svu_cluster_platform)/gds/fakeram7_256x32.gds)
# final.odb is named too, since make does not see final.def, which has no recipe of its own, as remade.
$(svu_cluster_build)/final.gds: $(svu_cluster_build)/final.odb $(svu_cluster_build)/final.def $(svu_cluster_lane_gds)
	@mkdir -p $(svu_cluster_logs)
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(svu_cluster_platform)/KLayout/asap7.lyt \
	  --output $(svu_cluster_build)/klayout.lyt --lef-files $(svu_cluster_lefs) --reference-dir $(svu_cluster_build)
	set -o pipefail; GDS_ALLOW_EMPTY='fakeram7_256x32' klayout -zz -rd design_name=svu_cluster \
	  -rd in_def=$(svu_cluster_build)/final.def -rd in_files='$(svu_cluster_gds)' -rd seal_file= -rd out_file=$@ \
	  -rd tech_file=$(svu_cluster_build)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py \
	  2>&1 | tee $(svu_cluster_logs)/9_gds.log
	! grep -q '^\[ERROR\]' $(svu_cluster_logs)/9_gds.log
svu_cluster-final: $(svu_cluster_build)/final.gds

# Hand-off views: netlist, parasitics of each corner and constraints of each mode
$(eval $(call content_hash,$(svu_cluster_hashes)/handoff.sha,flow/svu_cluster/handoff.tcl $(svu_cluster_load) $(svu_cluster_sdc)))
$(svu_cluster_build)/handoff/svu_cluster.v: $(svu_cluster_build)/final.odb $(svu_cluster_hashes)/handoff.sha
	@mkdir -p $(svu_cluster_logs) $(svu_cluster_build)/handoff
	set -o pipefail; for mode in func shift; do \
	  SVU_CLUSTER_MODE=$$mode $(svu_cluster_env) openroad -no_init -no_splash -threads $(NUM_THREADS) -exit \
	    flow/svu_cluster/handoff.tcl 2>&1 | tee $(svu_cluster_logs)/10_handoff_$$mode.log || exit 1; \
	done
svu_cluster-handoff: $(svu_cluster_build)/handoff/svu_cluster.v

# Supply bumps for sign-off
# The committed file that the sign-off configuration includes must equal the one drawn from the final database.
$(svu_cluster_build)/power_sources.toml: $(svu_cluster_build)/final.odb flow/svu_cluster/power_sources.tcl
	$(call svu_cluster_stage,flow/svu_cluster/power_sources.tcl,power_sources)
svu_cluster-power-sources: $(svu_cluster_build)/power_sources.toml
	@cmp $< constraints/svu_cluster_power_sources.toml || \
	  { echo "constraints/svu_cluster_power_sources.toml differs from the final database's bumps: copy $<"; exit 1; }

# Floorplan and scan targets of the placed top
svu_cluster-check-floorplan: $(svu_cluster_build)/5_place.odb
	$(svu_cluster_env) openroad -python -exit scripts/check_floorplan.py svu_cluster $<
