#!/bin/bash
# Continuous integration checks
set -u
cd "$(dirname "$0")/.."
export NUM_THREADS=${NUM_THREADS:-4}
rm -rf build/ci
mkdir -p build/ci

# Run one named step, keep its log, record the result
step() {
    local name=$1
    shift
    echo "== $name: $*"
    local start=$SECONDS
    if "$@" > "build/ci/$name.log" 2>&1; then
        echo "PASS $name ($((SECONDS - start)) s)"
        echo "PASS $name" >> build/ci/results.txt
    else
        echo "FAIL $name ($((SECONDS - start)) s), last lines of build/ci/$name.log:"
        tail -n 30 "build/ci/$name.log"
        echo "FAIL $name" >> build/ci/results.txt
    fi
}

# Run the lane's flow through global placement, its early sign-off and the floorplan check
lane_flow() {
    step lane_flow make svu_lane-gpl
    step lane_early signoff run signoff/svu_lane.toml --early build/svu_lane/4_gpl.odb --out build/signoff/svu_lane.early
    step lane_floorplan_check make svu_lane-check-floorplan
}

# Synthesize the top and hold its constraints to the limits
top_flow() {
    step cluster_synth make svu_cluster-synth
    step cluster_early signoff run signoff/svu_cluster.toml --early build/svu_cluster/1_synth.v --out build/signoff/svu_cluster.early
}

lane_flow &
lane_pid=$!
top_flow &
top_pid=$!

step model python3 model/test_svu_model.py
step lane_bench signoff run signoff/svu_lane.toml --only lock,design,bench --out build/signoff/ci_lane
step cluster_bench signoff run signoff/svu_cluster.toml --only lock,design,bench --out build/signoff/ci_cluster

wait $lane_pid
wait $top_pid

passed=$(grep -c '^PASS' build/ci/results.txt)
failed=$(grep -c '^FAIL' build/ci/results.txt)
cat build/ci/results.txt
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
