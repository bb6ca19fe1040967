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

# Run the lane's flow through global placement, its scan shift simulation, its early sign-off and the floorplan check,
# then synthesize the top, which reads the lane's abstract, and place it for the floorplan check of channels,
# lane slots, pins and the router quarter and for its early sign-off, which judges the tap rule, the stitched
# chains and the constraints on the placed database.
# One chain, because the top's synthesis builds the lane's views in the same folder. The views come from
# the placed lane here, since CI does not route it.
flow_chain() {
    export LANE_ABSTRACT_SOURCE=5_place
    step lane_flow make svu_lane-gpl
    step scan_sim_lane make scan-sim SCAN_LEVEL=lane SCAN_LANE_DB=build/svu_lane/4_gpl.odb NUM_THREADS=2
    step scan_sim_negative make scan-sim-negative SCAN_LANE_DB=build/svu_lane/4_gpl.odb NUM_THREADS=2
    step lane_early signoff run signoff/svu_lane.toml --early build/svu_lane/4_gpl.odb --out build/signoff/svu_lane.early
    step lane_floorplan_check make svu_lane-check-floorplan
    step lane_abstract make svu_lane-abstract
    step cluster_synth make svu_cluster-synth
    step reset_sim make reset-sim
    step reset_sim_negative make reset-sim-negative
    step cluster_floorplan_check make svu_cluster-check-floorplan
    step cluster_early signoff run signoff/svu_cluster.toml --early build/svu_cluster/5_place.odb --out build/signoff/svu_cluster.early
}

flow_chain &
flow_pid=$!

# Check the bench, coverage and mutants of both levels side by side
step lane_bench signoff run signoff/svu_lane.toml --only lock,design,bench,coverage,mutants -j 3 --out build/signoff/ci_lane &
lane_bench_pid=$!
step cluster_bench signoff run signoff/svu_cluster.toml --only lock,design,bench,coverage,mutants -j 3 --out build/signoff/ci_cluster &
cluster_bench_pid=$!
step exchange_latency make exchange-latency &
exchange_pid=$!
step model python3 model/test_svu_model.py
wait $lane_bench_pid
wait $cluster_bench_pid
wait $exchange_pid

wait $flow_pid

passed=$(grep -c '^PASS' build/ci/results.txt)
failed=$(grep -c '^FAIL' build/ci/results.txt)
cat build/ci/results.txt
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
