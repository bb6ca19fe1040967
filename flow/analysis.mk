# Floorplan and risk analyses of the final build

# The analyses read the build as it stands and never start the flow, and a missing input fails its step.
ANALYSIS_CLUSTER ?= build/svu_cluster
ANALYSIS_SIGNOFF ?= build/signoff
ANALYSIS_TIMING  ?= build/timing
analysis_out     := build/analysis
analysis_bench   := $(ANALYSIS_SIGNOFF)/svu_cluster/bench/run.test=workload.log

.PHONY: analysis analysis-negative

# Run one analysis: $(call analysis_step,NAME,COMMAND)
# A step passes only on a zero exit and a last result line of PASS.
define analysis_step
{ log=$(analysis_out)/$(1).txt; echo "== $(1), $$log"; \
  if $(2) > $$log 2>&1; then line=$$(grep -E '^(PASS|FAIL) ' $$log | tail -n 1); \
  else line=$$(grep -E '^FAIL ' $$log | tail -n 1); fi; \
  echo "$${line:-FAIL $(1): the script stopped, see $$log}"; }
endef

analysis:
	@rm -rf $(analysis_out)
	@mkdir -p $(analysis_out)
	@$(call analysis_step,slots,openroad -no_init -no_splash -threads $(NUM_THREADS) -python -exit \
	  scripts/analysis_slots.py $(ANALYSIS_CLUSTER)/final.odb) | tee $(analysis_out)/results.txt
	@$(call analysis_step,exchange,$(PYTHON) scripts/analysis_exchange.py \
	  --lane-netlist $(ANALYSIS_SIGNOFF)/svu_lane/layout/final.v \
	  --cluster-netlist $(ANALYSIS_SIGNOFF)/svu_cluster/layout/final.v \
	  --paths $(ANALYSIS_TIMING)/flat/func_SS/paths.csv) | tee -a $(analysis_out)/results.txt
	@$(call analysis_step,channels,openroad -no_init -no_splash -threads $(NUM_THREADS) -python -exit \
	  scripts/analysis_channels.py $(ANALYSIS_CLUSTER)/final.odb) | tee -a $(analysis_out)/results.txt
	@$(call analysis_step,bank_conflicts,$(PYTHON) scripts/analysis_bank_conflicts.py --log '$(analysis_bench)' \
	  --report $(ANALYSIS_SIGNOFF)/svu_cluster/report.json) | tee -a $(analysis_out)/results.txt
	@$(call analysis_step,ports,$(PYTHON) scripts/analysis_ports.py --timing $(ANALYSIS_TIMING)/flat) \
	  | tee -a $(analysis_out)/results.txt
	@failed=$$(grep -c '^FAIL' $(analysis_out)/results.txt); passed=$$(grep -c '^PASS' $(analysis_out)/results.txt); \
	  if [ "$$failed" -eq 0 ] && [ "$$passed" -eq 5 ]; then echo "PASS analysis: 5 of 5 analyses ran"; \
	  else echo "FAIL analysis: $$failed of 5 analyses failed, see $(analysis_out)"; exit 1; fi

# Check that the exchange analysis fails against a limit of 6 cycles
analysis-negative:
	@mkdir -p $(analysis_out)
	set -o pipefail; ! $(PYTHON) scripts/analysis_exchange.py --limit 6 --lanes u_lane3 \
	  --lane-netlist $(ANALYSIS_SIGNOFF)/svu_lane/layout/final.v \
	  --cluster-netlist $(ANALYSIS_SIGNOFF)/svu_cluster/layout/final.v \
	  --paths $(ANALYSIS_TIMING)/flat/func_SS/paths.csv 2>&1 | tee $(analysis_out)/exchange_negative.txt
	grep -q 'over the limit of 6' $(analysis_out)/exchange_negative.txt
