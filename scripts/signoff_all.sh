#!/bin/bash
# Full build and sign-off of every level
set -u
cd "$(dirname "$0")/.."
export NUM_THREADS=${NUM_THREADS:-8}
jobs=${SIGNOFF_JOBS:-8}
# jobs of the lane's sign-off run, which shares the machine with the top's build
lane_jobs=${LANE_SIGNOFF_JOBS:-4}
log_dir=build/signoff_all
rm -rf "$log_dir"
mkdir -p "$log_dir"
: > "$log_dir/results.txt"

# Run one named step, keep its log, record the result
step() {
    local name=$1
    shift
    echo "== $name: $*"
    local start=$SECONDS
    if "$@" > "$log_dir/$name.log" 2>&1; then
        echo "PASS $name ($((SECONDS - start)) s)" | tee -a "$log_dir/results.txt"
    else
        echo "FAIL $name ($((SECONDS - start)) s)" | tee -a "$log_dir/results.txt"
        tail -n 20 "$log_dir/$name.log"
    fi
}

# Record the verdict line of a sign-off run
verdict() {
    local name=$1
    local report=build/signoff/$name/report.json
    if [ -f "$report" ]; then
        echo "$name: $(python3 -c "import json,sys; print(json.load(open(sys.argv[1]))['verdict'])" "$report")" \
            | tee -a "$log_dir/verdicts.txt"
    else
        echo "$name: no report" | tee -a "$log_dir/verdicts.txt"
    fi
}

# SIGNOFF_RECORD=1 has both sign-off runs write their figures to runs/signoff.csv (--record), for the run
# whose figures the README and the records quote
record=()
[ "${SIGNOFF_RECORD:-0}" = 1 ] && record=(--record)

# Build the lane to GDS and write its views
step lane_build make svu_lane-final svu_lane-abstract

# Sign off the lane, in both modes, beside the top's build, which needs only the lane's views
( step lane_signoff signoff run signoff/svu_lane.toml -j "$lane_jobs" "${record[@]}"; verdict svu_lane ) &
lane_signoff=$!

# Build the top to GDS, with the lane's layout merged in
step cluster_build make svu_cluster-final svu_cluster-handoff
step power_sources make svu_cluster-power-sources
wait "$lane_signoff"

# Sign off the top, in both modes
step cluster_signoff signoff run signoff/svu_cluster.toml -j "$jobs" "${record[@]}"
verdict svu_cluster

# Run the project's own checks
step floorplan_lane make svu_lane-check-floorplan
step floorplan_cluster make svu_cluster-check-floorplan
step scan_shift make scan-sim
step reset_four_state make reset-sim
step exchange_latency make exchange-latency
step slvt_share make slvt-share
step flat_timing make flat-timing

# Write the hand-off package, read it back and run the floorplan and risk analyses
step handoff make handoff
step handoff_check make handoff-check
step analysis make analysis

cat "$log_dir/verdicts.txt"
passed=$(grep -c '^PASS' "$log_dir/results.txt")
failed=$(grep -c '^FAIL' "$log_dir/results.txt")
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
