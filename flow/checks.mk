# Project checks beyond sign-off

CHECKS_BUILD    := build/checks
SCAN_LANE_DB    ?= build/svu_lane/final.odb
SCAN_CLUSTER_DB ?= build/svu_cluster/final.odb
SCAN_LEVEL      ?= both
RESET_NETLIST   ?= build/svu_cluster/orfs/results/asap7/svu_cluster/base/1_2_yosys.v

# The simulations read the databases as they stand and fail when one is missing, so they never start the flow.
.PHONY: checks checks-negative scan-sim scan-sim-negative reset-sim reset-sim-negative exchange-latency \
  exchange-latency-negative lvs-wells-case lvs-wells-case-negative
checks: scan-sim reset-sim exchange-latency
checks-negative: scan-sim-negative reset-sim-negative exchange-latency-negative

# Shift a flush and a random pattern through every chain of both levels
scan-sim:
	@mkdir -p $(CHECKS_BUILD)
	set -o pipefail; $(PYTHON) scripts/scan_shift_sim.py --level $(SCAN_LEVEL) --lane-db $(SCAN_LANE_DB) \
	  --cluster-db $(SCAN_CLUSTER_DB) --jobs $(NUM_THREADS) 2>&1 | tee $(CHECKS_BUILD)/scan-sim.log

# Check that the lane's shift fails with one scan input moved and one bank enabled in shift
scan-sim-negative:
	@mkdir -p $(CHECKS_BUILD)
	set -o pipefail; ! $(PYTHON) scripts/scan_shift_sim.py --level lane --break-chain --open-bank \
	  --lane-db $(SCAN_LANE_DB) --out $(CHECKS_BUILD)/scan_negative --jobs $(NUM_THREADS) 2>&1 \
	  | tee $(CHECKS_BUILD)/scan-sim-negative.log
	grep -q 'SCAN SHIFT FAIL: 1 of 2 chains differ, [1-9][0-9]* bank words changed' $(CHECKS_BUILD)/scan-sim-negative.log

# Release a minimum-length reset from an unknown state and look for unknown control outputs
reset-sim:
	@mkdir -p $(CHECKS_BUILD)
	set -o pipefail; $(PYTHON) scripts/reset_four_state.py --netlist $(RESET_NETLIST) 2>&1 | tee $(CHECKS_BUILD)/reset-sim.log

# Check that the reset simulation fails on a lane without its sts_idle reset
reset-sim-negative:
	@mkdir -p $(CHECKS_BUILD)
	set -o pipefail; ! $(PYTHON) scripts/reset_four_state.py --drop-reset --out $(CHECKS_BUILD)/reset_negative 2>&1 \
	  | tee $(CHECKS_BUILD)/reset-sim-negative.log
	grep -q 'RESET FOUR-STATE FAIL: [0-9]* of' $(CHECKS_BUILD)/reset-sim-negative.log

# Follow the crossbar legs of the QUAD passes of three gates, from bank read to bank write
exchange-latency:
	@mkdir -p $(CHECKS_BUILD)
	set -o pipefail; $(PYTHON) scripts/exchange_latency.py 2>&1 | tee $(CHECKS_BUILD)/exchange-latency.log

# Check that the measurement fails against a limit of 6 cycles
exchange-latency-negative:
	@mkdir -p $(CHECKS_BUILD)
	set -o pipefail; ! $(PYTHON) scripts/exchange_latency.py --limit 6 --out $(CHECKS_BUILD)/exchange_negative 2>&1 \
	  | tee $(CHECKS_BUILD)/exchange-latency-negative.log
	grep -q 'over the limit of 6' $(CHECKS_BUILD)/exchange-latency-negative.log

# The smallest case of the top's open wells item (the lvs row of the open items): the lane instances, their
# taps and n-wells in the merged GDS, against the count that the top's sign-off run reports. It reads the
# built GDS and sign-off report and never starts the flow. The negative target reads the lane's own GDS,
# which holds no lane instance, and must fail.
lvs-wells-case:
	@set -o pipefail; count=$$(python3 -c "import json,re,sys; r=json.load(open('build/signoff/svu_cluster/report.json')); \
	  t=[i['text'] for i in r['checks']['lvs']['items'] if i['name']=='wells'][0]; m=re.match(r'(\d+) n-wells', t); \
	  print(m.group(1) if m else sys.exit('wells item: unparsed text: '+t))") && \
	  $(PYTHON_EXE) scripts/lvs_wells_case.py build/svu_cluster/final.gds --reported $$count | tee build/lvs_wells_case.txt
lvs-wells-case-negative:
	! $(PYTHON_EXE) scripts/lvs_wells_case.py build/svu_lane/final.gds
