# Flat timing, lane port budgets and SLVT share

TIMING_BUILD              := build/timing
TIMING_LANE_VIEWS         ?= build/signoff/svu_lane
TIMING_CLUSTER_VIEWS      ?= build/signoff/svu_cluster
TIMING_CLOCKS             ?= propagated
TIMING_CLUSTER_PARASITICS ?= spef
TIMING_BUDGETS            := constraints/svu_lane_budgets.toml
TIMING_PLACED             := $(TIMING_BUILD)/placed
SLVT_LANE_DB              ?= build/svu_lane/final.odb
SLVT_CLUSTER_DB           ?= build/svu_cluster/final.odb

TIMING_ENV = FLOW_HOME=$(FLOW_HOME) NUM_THREADS=$(NUM_THREADS) TIMING_CLOCKS=$(TIMING_CLOCKS) \
  TIMING_CLUSTER_PARASITICS=$(TIMING_CLUSTER_PARASITICS) TIMING_LANE_VIEWS=$(TIMING_LANE_VIEWS) \
  TIMING_CLUSTER_VIEWS=$(TIMING_CLUSTER_VIEWS)
TIMING_STA = sta -no_init -no_splash -threads $(NUM_THREADS) -exit scripts/flat_timing.tcl
TIMING_OPENROAD = openroad -no_init -no_splash -threads $(NUM_THREADS) -exit

.PHONY: flat-timing lane-budgets slvt-share timing-placed-views flat-timing-placed lane-budgets-placed \
  timing-routed-views flat-timing-routed

# Run one timing session: $(call timing_session,LEVEL,MODE,CORNER)
# A session that stops without its own result line counts as failed.
define timing_session
{ mkdir -p $(TIMING_BUILD)/logs; log=$(TIMING_BUILD)/logs/$(1)_$(2)_$(3).log; echo "== timing $(1) $(2) $(3), log $$log"; \
  TIMING_LEVEL=$(1) TIMING_MODE=$(2) TIMING_CORNER=$(3) TIMING_OUT=$(TIMING_BUILD)/$(1)/$(2)_$(3) \
  $(TIMING_ENV) $(TIMING_STA) > $$log 2>&1; \
  tail -n 1 $$log | grep -E '^(PASS|FAIL) ' || echo "FAIL flat timing $(1) $(2) $(3): the timer stopped, see $$log"; }
endef

# Time both levels flat in each mode and corner, then hold each lane port to its budget
flat-timing:
	@rm -rf $(TIMING_BUILD)/flat $(TIMING_BUILD)/svu_lane $(TIMING_BUILD)/ports
	@mkdir -p $(TIMING_BUILD)/ports $(TIMING_BUILD)/logs
	@$(call timing_session,flat,func,SS) | tee $(TIMING_BUILD)/flat_timing.txt
	@$(call timing_session,flat,func,FF) | tee -a $(TIMING_BUILD)/flat_timing.txt
	@$(call timing_session,flat,shift,SS) | tee -a $(TIMING_BUILD)/flat_timing.txt
	@$(call timing_session,flat,shift,FF) | tee -a $(TIMING_BUILD)/flat_timing.txt
	@$(call timing_session,svu_lane,func,SS) | tee -a $(TIMING_BUILD)/flat_timing.txt
	@$(call timing_session,svu_lane,func,FF) | tee -a $(TIMING_BUILD)/flat_timing.txt
	@log=$(TIMING_BUILD)/logs/port_budgets.log; echo "== lane ports against budget, log $$log"; \
	  $(PYTHON) scripts/lane_budgets.py compare --flat $(TIMING_BUILD)/flat/func_SS/ports.csv \
	  --flat-fast $(TIMING_BUILD)/flat/func_FF/ports.csv --lane $(TIMING_BUILD)/svu_lane/func_SS/ports.csv \
	  --lane-fast $(TIMING_BUILD)/svu_lane/func_FF/ports.csv --budgets $(TIMING_BUDGETS) --out $(TIMING_BUILD)/ports > $$log 2>&1; \
	  line=$$(tail -n 1 $$log | grep -E '^(PASS|FAIL) ') || line="FAIL lane port budgets: the comparison stopped, see $$log"; \
	  echo "$$line" | tee -a $(TIMING_BUILD)/flat_timing.txt
	@for file in $(TIMING_BUILD)/flat/*/summary.txt $(TIMING_BUILD)/ports/port_budgets.txt; do \
	  [ -f $$file ] && { echo; cat $$file; }; done; echo
	@failed=$$(grep -c '^FAIL' $(TIMING_BUILD)/flat_timing.txt); passed=$$(grep -c '^PASS' $(TIMING_BUILD)/flat_timing.txt); \
	  if [ "$$failed" -eq 0 ] && [ "$$passed" -eq 7 ]; then echo "PASS flat timing: $$passed of 7 steps passed"; \
	  else echo "FAIL flat timing: $$failed of 7 steps failed, see $(TIMING_BUILD)/flat_timing.txt"; exit 1; fi

# Rewrite the lane budget file from the eight lane contexts in the routed top
# It reads only what the two flows write, the top's final database with its extraction and the lane's routed
# netlist, extraction and views, so it can run as soon as the top is routed. The lane is timed alone first
# only for its mean clock arrival at each corner, so its own slack does not stop this target.
BUDGET_CLUSTER_DB   ?= build/svu_cluster/final.odb
BUDGET_CLUSTER_SPEF ?= build/svu_cluster/final.spef
BUDGET_LANE_NETLIST ?= build/svu_lane/final.v
BUDGET_LANE_SPEF    ?= build/svu_lane/final.spef
BUDGET_LANE_LIBS    ?= build/svu_lane/svu_lane_%.lib
BUDGET_SOURCE       ?= $(BUDGET_CLUSTER_DB) (routed, extracted, propagated clocks)
lane-budgets:
	@rm -f $(TIMING_BUILD)/svu_lane/func_*/clock_arrival.txt
	@export TIMING_LANE_NETLIST=$(BUDGET_LANE_NETLIST) TIMING_LANE_SPEF=$(BUDGET_LANE_SPEF); \
	  $(call timing_session,svu_lane,func,SS); $(call timing_session,svu_lane,func,FF)
	@mkdir -p $(TIMING_BUILD)/budgets
	set -o pipefail; for corner in SS FF; do \
	  $(TIMING_ENV) TIMING_CORNER=$$corner TIMING_CLUSTER_DB=$(BUDGET_CLUSTER_DB) TIMING_CLUSTER_SPEF=$(BUDGET_CLUSTER_SPEF) \
	  TIMING_LANE_LIB=$(subst %,$$corner,$(BUDGET_LANE_LIBS)) TIMING_OUT=$(TIMING_BUILD)/budgets/$$corner \
	  $(TIMING_OPENROAD) scripts/lane_budgets.tcl 2>&1 | tee $(TIMING_BUILD)/logs/lane_contexts_$$corner.log \
	  | grep -v '^\[WARNING STA-1212\]\|^  ' || exit 1; done
	$(PYTHON) scripts/lane_budgets.py write --contexts $(TIMING_BUILD)/budgets/SS/contexts.csv \
	  --fast-contexts $(TIMING_BUILD)/budgets/FF/contexts.csv --lane-clock $(TIMING_BUILD)/svu_lane/func_SS/clock_arrival.txt \
	  --fast-lane-clock $(TIMING_BUILD)/svu_lane/func_FF/clock_arrival.txt --source "$(BUDGET_SOURCE)" --out $(TIMING_BUDGETS)

# Count SLVT cells at each level
slvt-share:
	$(TIMING_OPENROAD) -python scripts/slvt_share.py svu_lane=$(SLVT_LANE_DB) svu_cluster=$(SLVT_CLUSTER_DB)

# Write placed views in the layout of a sign-off run, to work before routing
# The parasitics are the placer's estimate, not an extraction.
timing-placed-views:
	@mkdir -p $(TIMING_BUILD)/logs
	set -o pipefail; TIMING_DATABASE=build/svu_lane/5_place.odb TIMING_VIEWS=$(TIMING_PLACED)/svu_lane $(TIMING_ENV) \
	  $(TIMING_OPENROAD) scripts/flat_timing_views.tcl 2>&1 | tee $(TIMING_BUILD)/logs/views_lane.log | tail -n 1
	set -o pipefail; TIMING_DATABASE=build/svu_cluster/5_place.odb TIMING_VIEWS=$(TIMING_PLACED)/svu_cluster $(TIMING_ENV) \
	  $(TIMING_OPENROAD) scripts/flat_timing_views.tcl 2>&1 | tee $(TIMING_BUILD)/logs/views_cluster.log | tail -n 1

flat-timing-placed lane-budgets-placed: timing-placed-views
	$(MAKE) $(@:-placed=) TIMING_LANE_VIEWS=$(TIMING_PLACED)/svu_lane TIMING_CLUSTER_VIEWS=$(TIMING_PLACED)/svu_cluster \
	  BUDGET_CLUSTER_DB=$(TIMING_PLACED)/svu_cluster/layout/final.odb BUDGET_LANE_NETLIST=$(TIMING_PLACED)/svu_lane/layout/final.v \
	  BUDGET_LANE_SPEF=$(TIMING_PLACED)/svu_lane/parasitics/SS.spef \
	  TIMING_CLOCKS=ideal TIMING_CLUSTER_PARASITICS=estimate BUDGET_SOURCE="build/svu_cluster/5_place.odb (placement estimate)"

# Write views of a routed top with the flow's own extraction, to time it flat before its sign-off run
# The lane's views are those of its whole sign-off run. The default is the top's first detailed route with
# the extraction that the timing ECO's first round writes of it.
TIMING_ROUTED    := $(TIMING_BUILD)/routed
ROUTED_CLUSTER_DB   ?= build/svu_cluster/8_route.odb
ROUTED_CLUSTER_SPEF ?= build/svu_cluster/eco_before.spef
timing-routed-views:
	@mkdir -p $(TIMING_BUILD)/logs
	set -o pipefail; TIMING_DATABASE=$(ROUTED_CLUSTER_DB) TIMING_SPEF=$(ROUTED_CLUSTER_SPEF) TIMING_VIEWS=$(TIMING_ROUTED)/svu_cluster \
	  $(TIMING_ENV) $(TIMING_OPENROAD) scripts/flat_timing_views.tcl 2>&1 | tee $(TIMING_BUILD)/logs/views_routed.log | tail -n 1

flat-timing-routed: timing-routed-views
	$(MAKE) flat-timing TIMING_CLUSTER_VIEWS=$(TIMING_ROUTED)/svu_cluster
