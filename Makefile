# Paternoster-SVU build
SHELL := /bin/bash
NUM_THREADS ?= 4
PYTHON ?= python3
PYTHON_EXE ?= /opt/eda/bin/python3
FLOW_HOME ?= /opt/orfs/flow
export NUM_THREADS

.PHONY: all test ci model-test bench lint early signoff clean FORCE
all: svu_lane-place svu_cluster-place

# Rewrite a hash file only when the inputs' content changed, so stages follow content, not dates
define content_hash
$(1): FORCE ; @mkdir -p $$(dir $$@); cat $(2) | sha256sum > $$@.new; if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

LANE_RTL := $(shell $(PYTHON) -c "import json;print(' '.join(json.load(open('designs/svu_lane.json'))['files']))")
CLUSTER_RTL := $(shell $(PYTHON) -c "import json;print(' '.join(json.load(open('designs/svu_cluster.json'))['files']))")

-include flow/svu_lane.mk
-include flow/svu_cluster.mk
-include $(filter-out flow/svu_lane.mk flow/svu_cluster.mk,$(sort $(wildcard flow/*.mk)))

# Reference model self-test
model-test:
	$(PYTHON) model/test_svu_model.py

# Bench input files, regenerated from the model
cases:
	$(PYTHON) tests/gen_cases.py

# Testbench and design checks of both levels
bench:
	signoff run signoff/svu_lane.toml --only lock,design,bench --out build/signoff/bench_lane
	signoff run signoff/svu_cluster.toml --only lock,design,bench --out build/signoff/bench_cluster

test: ci
ci:
	bash scripts/ci.sh

# Every level to GDS, whole sign-off runs and the project's own checks
signoff:
	bash scripts/signoff_all.sh
