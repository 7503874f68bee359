#!/bin/bash
# Checks run on every landing
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
listed=0
failures=()
misses=()
log_dir=build/ci
mkdir -p "$log_dir"

# Run one named step, keep its log and count it
step() {
    local name=$1
    shift
    echo "ci: step $name: $*"
    local start=$SECONDS
    if "$@" > "$log_dir/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: step $name passed in $((SECONDS - start)) s"
    elif grep -q "^$name " signoff/pending 2>/dev/null; then
        listed=$((listed + 1))
        misses+=("$name")
        echo "ci: step $name failed as listed in signoff/pending: $(grep "^$name " signoff/pending | cut -c1-200)"
        tail -n 30 "$log_dir/$name.log" | sed "s/^/ci:   | /"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: step $name FAILED in $((SECONDS - start)) s; last lines of $log_dir/$name.log:"
        tail -n 30 "$log_dir/$name.log" | sed "s/^/ci:   | /"
    fi
    tail -n 3 "$log_dir/$name.log" | sed "s/^/ci:   $name | /"
}

# sign-off of the sources: lock, design, bench and mutants
step signoff_function signoff run signoff/goatfish_rnm.toml --only lock,design,bench,mutants --out build/signoff/ci_function

# technology setup and its bad inputs
step tech make check-tech

# full-size flow through placement
step place make place
step pictures make pictures

# own holds on the placed design, and the check's bad input
step floorplan_check make check-floorplan
step floorplan_bad make check-floorplan-bad
step outline_bad make check-outline-bad

# constraints and taps on the placed DEF
step signoff_early signoff run signoff/goatfish_rnm.toml --early build/place/goatfish_rnm.def --out build/signoff/ci_early

# full-size flow on through the clock tree, routing, the ECO and the GDS
step route make eco
step route_check make check-route
step route_notch make check-route-notch
step floorplan_routed make check-floorplan-routed
step floorplan_routed_bad make check-floorplan-routed-bad
step route_bad make check-route-bad
step ports_bad make check-ports-bad

# own measurements of the routed layout, and their bad inputs
step stack_check make check-stack
step slvt_check make check-slvt
step clock_check make check-clock
step own_checks_bad make check-stack-bad check-slvt-bad check-clock-bad

# scan shift through every chain and no unknown control output after reset, on the routed netlist
step scan_check make check-scan NETLIST=build/eco/goatfish_rnm.v
step xprop_check make check-xprop NETLIST=build/eco/goatfish_rnm.v
step sim_checks_bad make check-scan-bad check-xprop-bad

# hand-off views of the routed block, compared with its own timing and layout, and the bad copy
step views make views
step views_check make check-views
step views_bad make check-views-bad

# equivalence of the last netlist of the flow to the RTL, and the check's bad input
step equiv make equiv NETLIST=build/eco/goatfish_rnm.v
step equiv_bad make equiv-bad

# release 1.2: the counters ECO on the patched copy of the sources and on the base ECO's routed database
step counters_src make counters-src
step counters_function signoff run signoff/goatfish_rnm_counters.toml --only lock,design,bench,coverage,mutants \
    --out build/signoff/ci_counters_function
step counters make counters
step counters_frozen_bad make check-counters-frozen-bad
step counters_frozen signoff run signoff/goatfish_rnm_counters.toml --only frozen --out build/signoff/ci_counters_frozen
step counters_checks make counters-checks
step counters_equiv make counters-equiv

echo "ci: listed misses: ${misses[*]:-none}"
echo "ci: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
