#!/bin/bash
# Checks run on every landing
set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/ci
mkdir -p "$log_dir"

# Stop at once when the disk cannot hold a clean build, whose steps would each fail on it
if ! make -s check-disk; then
    echo "ci: FAILED before any step: too little free disk for a clean build"
    exit 1
fi

# The machine has 15 cores. One is left for the shell, make and the file system.
max_threads=${CI_THREADS:-14}

names=()
declare -A command text needs after threads rerun

# Record a step: step NAME [--needs "STEPS"] [--after "STEPS"] [--threads N] [--again] COMMAND...
# A step starts once every step in --needs has passed and every step in --after has ended, whatever
# its result, and only while its threads fit in what is free. --after keeps apart two steps that
# write the same work folder without one reading the other's result. A step with --again that fails
# runs once more.
step() {
    local name=$1
    shift
    local step_needs="" step_after="" step_threads=1 step_again="" other
    while [ $# -gt 0 ]; do
        case $1 in
            --needs) step_needs=$2; shift 2 ;;
            --after) step_after=$2; shift 2 ;;
            --threads) step_threads=$2; shift 2 ;;
            --again) step_again=1; shift ;;
            *) break ;;
        esac
    done
    if [ -n "${threads[$name]+set}" ]; then
        echo "ci: step $name is defined twice"
        exit 1
    fi
    for other in $step_needs $step_after; do
        if [ -z "${threads[$other]+set}" ]; then
            echo "ci: step $name waits for $other, which is not defined above it"
            exit 1
        fi
    done
    if [ "$step_threads" -gt "$max_threads" ]; then
        echo "ci: step $name takes $step_threads threads, more than the $max_threads allowed"
        exit 1
    fi
    names+=("$name")
    command[$name]=$(printf '%q ' "$@")
    text[$name]=$*
    needs[$name]=$step_needs
    after[$name]=$step_after
    threads[$name]=$step_threads
    rerun[$name]=$step_again
}

# sign-off of the sources: the lock with the design check, which judges something where no lock is
# beside the clone, then design, bench, coverage and mutants
step signoff_lock signoff run signoff/goatfish_rnm.toml --only lock,design -j 1 --out build/signoff/ci_lock
step signoff_function --threads 2 --again \
    signoff run signoff/goatfish_rnm.toml --only design,bench,coverage,mutants -j 2 --out build/signoff/ci_function

# technology setup and its bad inputs
step tech make check-tech THREADS=1
step disk_bad make check-disk-bad THREADS=1
step ci_seconds_bad make check-ci-seconds-bad THREADS=1

# full-size flow through placement
step place --threads 8 make place THREADS=8
step pictures --needs place make pictures THREADS=1

# own holds on the placed design, and the check's bad input
# The bad cases read the seven-layer LEF from build/tech7 and outline_bad the synthesized netlist, which only
# the flow writes.
step floorplan_check --needs place make check-floorplan THREADS=1
step floorplan_bad --needs place make check-floorplan-bad THREADS=1
step outline_bad --needs place make check-outline-bad THREADS=1

# constraints and taps on the placed DEF
step signoff_early --needs place --threads 3 \
    signoff run signoff/goatfish_rnm.toml --early build/place/goatfish_rnm.def -j 3 --out build/signoff/ci_early

# full-size flow on through the clock tree, routing, the ECO and the GDS
# The layout stages keep the 8 threads of the release builds, so that they repeat those layouts exactly.
step route --needs place --threads 8 make eco THREADS=8
step route_check --needs route make check-route THREADS=1
step route_notch --needs route make check-route-notch THREADS=1
step floorplan_routed --needs route make check-floorplan-routed THREADS=1
step floorplan_routed_bad --needs place make check-floorplan-routed-bad THREADS=1
step route_bad make check-route-bad THREADS=1
step ports_bad --needs route make check-ports-bad THREADS=1

# own measurements of the routed layout, and their bad inputs
step stack_check --needs route make check-stack THREADS=1
step slvt_check --needs route make check-slvt THREADS=1
step clock_check --needs route --threads 2 make check-clock THREADS=2
step own_checks_bad --needs place make check-stack-bad check-slvt-bad check-clock-bad THREADS=1

# scan shift through every chain and no unknown control output after reset, on the routed netlist
step scan_check --needs route --threads 2 make check-scan NETLIST=build/eco/goatfish_rnm.v THREADS=2 CHECK_THREADS=2
step xprop_check --needs route --threads 2 make check-xprop NETLIST=build/eco/goatfish_rnm.v THREADS=2 CHECK_THREADS=2
step sim_checks_bad --threads 2 make check-scan-bad check-xprop-bad THREADS=2 CHECK_THREADS=2

# equivalence of the last netlist of the flow to the RTL, and the check's bad input
step equiv --needs route --threads 4 make equiv NETLIST=build/eco/goatfish_rnm.v THREADS=4
step equiv_bad --needs place --threads 3 make equiv-bad THREADS=3

# release 1.2: the counters ECO on the patched copy of the sources and on the base ECO's routed database
# The own checks of each ECO run the scan and reset checks in folders of their stage's own, so that they
# can run beside those of the other stages.
step counters_src make counters-src THREADS=1
step counters_function --needs counters_src --threads 2 \
    signoff run signoff/goatfish_rnm_counters.toml --only design,bench,coverage,mutants -j 2 \
    --out build/signoff/ci_counters_function
step counters --needs "route counters_src" --threads 8 make counters THREADS=8
step counters_frozen_bad make check-counters-frozen-bad THREADS=1
step counters_frozen --needs counters --threads 2 \
    signoff run signoff/goatfish_rnm_counters.toml --only frozen -j 2 --out build/signoff/ci_counters_frozen
# Each ECO's clock check, the longest of its own checks, runs as a step of its own beside the others.
layout_checks="check-route check-route-notch check-floorplan-routed check-stack check-slvt check-scan check-xprop"
step counters_checks --needs counters --threads 4 \
    make counters-checks OWN_CHECKS="$layout_checks equiv" THREADS=4 CHECK_THREADS=4
step counters_clock --needs counters --threads 2 make check-clock SIGNOFF_STAGE=counters THREADS=2
step counters_equiv --needs counters --threads 2 make counters-equiv THREADS=2

# release 1.3: spare cells added by an ECO on the counters ECO's routed database
# The bad case reads the seven-layer LEF, as the other bad layouts do, and simulates a scan netlist.
step spares --needs counters --threads 8 make spares THREADS=8
step spares_checks --needs spares --threads 4 \
    make spares-checks OWN_CHECKS="$layout_checks equiv" THREADS=4 CHECK_THREADS=4
step spares_clock --needs spares --threads 2 make check-clock SIGNOFF_STAGE=spares THREADS=2
step spares_bad --needs place make check-spares-bad THREADS=1 CHECK_THREADS=1
step spares_timing_bad make check-spares-timing-bad THREADS=1
step releases_bad make check-releases-bad THREADS=1
step spares_equiv --needs spares --threads 2 make spares-equiv THREADS=2
step spares_frozen --needs spares --threads 2 \
    signoff run signoff/goatfish_rnm_spares.toml --only frozen -j 2 --out build/signoff/ci_spares_frozen

# release 1.4: the metal fix of ECC_INJECT on the spares ECO's routed database, with the patched copy
# of the sources, its synthesis for the proof, and the bad cases of its checks
step inject_src make inject-src THREADS=1
step inject_function --needs inject_src --threads 2 \
    signoff run signoff/goatfish_rnm_inject.toml --only design,bench,coverage,mutants -j 2 \
    --out build/signoff/ci_inject_function
step inject --needs spares --threads 8 make inject THREADS=8
step inject_checks --needs inject --threads 4 \
    make inject-checks OWN_CHECKS="$layout_checks equiv" THREADS=4 CHECK_THREADS=4
step inject_clock --needs inject --threads 2 make check-clock SIGNOFF_STAGE=inject THREADS=2
step inject_layers --needs inject --threads 2 make check-inject-layers THREADS=2
step inject_synth --needs "place inject_src" --threads 4 make inject-synth THREADS=4
step inject_equiv --needs "inject inject_synth" --threads 4 make inject-equiv THREADS=4
step inject_frozen --needs inject --threads 2 \
    signoff run signoff/goatfish_rnm_inject.toml --only frozen -j 2 --out build/signoff/ci_inject_frozen
step inject_bad --needs place make check-inject-frozen-bad check-spares-used-bad check-inject-timing-bad THREADS=1
step layers_bad --needs spares --threads 2 make check-layers-bad THREADS=2

# release 1.5: the bank-stall fix on release 1.4's routed database, with the patched copy of the sources
step stall_src make stall-src THREADS=1
step stall_function --needs stall_src --threads 2 \
    signoff run signoff/goatfish_rnm_stall.toml --only design,bench,coverage,mutants -j 2 \
    --out build/signoff/ci_stall_function
step stall --needs "inject stall_src" --threads 8 make stall THREADS=8
step stall_checks --needs stall --threads 4 \
    make stall-checks OWN_CHECKS="$layout_checks equiv" THREADS=4 CHECK_THREADS=4
step stall_clock --needs stall --threads 2 make check-clock SIGNOFF_STAGE=stall THREADS=2
step stall_equiv --needs stall --threads 4 make stall-equiv THREADS=4
step stall_equiv_bad --needs "inject stall" --threads 4 make check-stall-equiv-bad THREADS=4
step stall_frozen --needs stall --threads 2 \
    signoff run signoff/goatfish_rnm_stall.toml --only frozen -j 2 --out build/signoff/ci_stall_frozen

# release 1.6: the pool-bound assertion mended in a copy of the sources, on release 1.5's layout
step restore_src make restore-src THREADS=1
step restore_function --needs restore_src --threads 2 \
    signoff run signoff/goatfish_rnm_restore.toml --only design,bench,coverage,mutants -j 2 \
    --out build/signoff/ci_restore_function
step restore_equiv --needs "stall restore_src" --threads 4 make restore-equiv THREADS=4

# hand-off views of the bank-stall fix's stage, compared with its own timing and layout, and the bad copy
# Both comparisons build the block's timing reports in build/views/work.
step views --needs stall --threads 4 make views THREADS=4
step views_check --needs views --threads 4 make check-views THREADS=4
step views_bad --needs views --after views_check make check-views-bad THREADS=1

# With CI_DRY_RUN=1, each step sleeps for its entry in CI_DRY_TIMES ("NAME=SECONDS ...", else 1 s)
# instead of running, the steps named in CI_DRY_FAIL fail, and those in CI_DRY_FAIL_ONCE fail on their
# first run only.
declare -A dry_seconds
for entry in ${CI_DRY_TIMES:-}; do
    dry_seconds[${entry%%=*}]=${entry#*=}
done

run_command() {
    local name=$1
    if [ -z "${CI_DRY_RUN:-}" ]; then
        eval "${command[$name]}"
        return
    fi
    echo "dry run: ${text[$name]}"
    sleep "${dry_seconds[$name]:-1}"
    if [[ " ${CI_DRY_FAIL:-} " == *" $name "* ]]; then
        echo "dry run: $name fails as asked"
        return 1
    fi
    if [[ " ${CI_DRY_FAIL_ONCE:-} " == *" $name "* ]] && [ -z "${again[$name]:-}" ]; then
        echo "dry run: $name fails its first run as asked"
        return 1
    fi
}

# Rank each step by the longest path of seconds from its start to the end of the steps that wait for
# it, with each step's time from a clean-clone run (scripts/ci_seconds.txt), so that long steps and
# the layout flow start first and short ones fill the threads left. Ties go in the order above.
seconds_file=${CI_SECONDS_FILE:-scripts/ci_seconds.txt}
declare -A expect path
if [ ! -r "$seconds_file" ]; then
    echo "ci: FAILED before any step: no step times in $seconds_file"
    exit 1
fi
while read -r entry_name entry_seconds extra; do
    case $entry_name in ''|'#'*) continue ;; esac
    if [ -n "${extra:-}" ] || ! [[ ${entry_seconds:-} =~ ^[0-9]+$ ]]; then
        echo "ci: FAILED before any step: unreadable line in $seconds_file: $entry_name ${entry_seconds:-} ${extra:-}"
        exit 1
    fi
    expect[$entry_name]=$entry_seconds
done < "$seconds_file"
for name in "${names[@]}"; do
    if [ -z "${expect[$name]+set}" ]; then
        echo "ci: step $name has no time in $seconds_file, so it is ranked as a step of 0 s"
        expect[$name]=0
    fi
    path[$name]=${expect[$name]}
done
for ((index = ${#names[@]} - 1; index >= 0; index--)); do
    name=${names[index]}
    for other in ${needs[$name]} ${after[$name]}; do
        if [ "${path[$other]}" -lt $((expect[$other] + path[$name])) ]; then
            path[$other]=$((expect[$other] + path[$name]))
        fi
    done
done
order=($(for index in "${!names[@]}"; do echo "${path[${names[index]}]} $index ${names[index]}"; done \
         | sort -k1,1nr -k2,2n | cut -d' ' -f3))

passed=0
failed=0
listed=0
failures=()
misses=()
used=0
peak=0
declare -A state start_time step_of_pid again
for name in "${names[@]}"; do
    state[$name]=waiting
done

# Count a step that ended, and print its result. A failure of a step listed under its name in
# signoff/pending is a listed miss. A step with --again that fails runs once more, and its second run
# decides: when that passes and the step is listed, the first failure is a listed miss, and a second
# failure fails the step whether it is listed or not.
finish() {
    local name=$1 status=$2
    local span="in $((SECONDS - start_time[$name])) s (from +${start_time[$name]} s to +$SECONDS s)"
    local row
    row=$(grep "^$name " signoff/pending 2>/dev/null | cut -c1-200)
    if [ "$status" -eq 0 ] && [ -n "${again[$name]:-}" ] && [ -n "$row" ]; then
        state[$name]=passed
        passed=$((passed + 1))
        listed=$((listed + 1))
        misses+=("$name")
        echo "ci: step $name passed its second run $span; its first failure is listed in signoff/pending: $row"
    elif [ "$status" -eq 0 ] && [ -n "${again[$name]:-}" ]; then
        state[$name]=failed
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: step $name passed its second run $span, but its first failure is not listed in signoff/pending"
    elif [ "$status" -eq 0 ]; then
        state[$name]=passed
        passed=$((passed + 1))
        echo "ci: step $name passed $span"
    elif [ -n "${rerun[$name]}" ] && [ -z "${again[$name]:-}" ]; then
        state[$name]=waiting
        again[$name]=1
        mv "$log_dir/$name.log" "$log_dir/$name.first.log"
        echo "ci: step $name failed $span, so it runs once more; last lines of $log_dir/$name.first.log:"
        tail -n 30 "$log_dir/$name.first.log" | sed "s/^/ci:   | /"
        return
    elif [ -z "${rerun[$name]}" ] && [ -n "$row" ]; then
        state[$name]=listed
        listed=$((listed + 1))
        misses+=("$name")
        echo "ci: step $name failed $span as listed in signoff/pending: $row"
        tail -n 30 "$log_dir/$name.log" | sed "s/^/ci:   | /"
    else
        state[$name]=failed
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: step $name FAILED $span; last lines of $log_dir/$name.log:"
        tail -n 30 "$log_dir/$name.log" | sed "s/^/ci:   | /"
    fi
    tail -n 3 "$log_dir/$name.log" | sed "s/^/ci:   $name | /"
}

# Fail every waiting step that needs a step which failed, was a listed miss or did not run. Needs
# are defined above their steps, so one pass carries a failure down the whole chain.
fail_unmet() {
    local name other missing
    for name in "${names[@]}"; do
        [ "${state[$name]}" = waiting ] || continue
        missing=""
        for other in ${needs[$name]}; do
            case ${state[$other]} in
                failed|listed|not_run) missing+=" $other" ;;
            esac
        done
        [ -n "$missing" ] || continue
        state[$name]=not_run
        failed=$((failed + 1))
        failures+=("$name")
        echo "not run: needs${missing}" > "$log_dir/$name.log"
        echo "ci: step $name FAILED at +$SECONDS s (not run: needs${missing})"
    done
}

ready() {
    local name=$1 other
    for other in ${needs[$name]}; do
        [ "${state[$other]}" = passed ] || return 1
    done
    for other in ${after[$name]}; do
        case ${state[$other]} in
            waiting|running) return 1 ;;
        esac
    done
    [ $((used + threads[$name])) -le "$max_threads" ]
}

launch() {
    local name=$1
    state[$name]=running
    start_time[$name]=$SECONDS
    used=$((used + threads[$name]))
    [ "$used" -le "$peak" ] || peak=$used
    echo "ci: step $name started at +$SECONDS s, threads ${threads[$name]} ($used of $max_threads in use): ${text[$name]}"
    run_command "$name" < /dev/null > "$log_dir/$name.log" 2>&1 &
    step_of_pid[$!]=$name
}

# End every running step with all its tools when the run is stopped
stop() {
    local pid
    echo "ci: stopped at +$SECONDS s, ending ${step_of_pid[*]:-no step}"
    for pid in "${!step_of_pid[@]}"; do
        kill -TERM -- "-$pid" 2>/dev/null
    done
    exit 1
}

# Give each step a process group of its own, which stop ends as a whole
set -m
trap stop INT TERM HUP
SECONDS=0
echo "ci: ${#names[@]} steps on at most $max_threads threads${CI_DRY_RUN:+, dry run}"

# Run the steps
while true; do
    fail_unmet
    for name in "${order[@]}"; do
        if [ "${state[$name]}" = waiting ] && ready "$name"; then
            launch "$name"
        fi
    done
    [ "${#step_of_pid[@]}" -gt 0 ] || break
    finished_pid=""
    wait -n -p finished_pid
    status=$?
    [ -n "$finished_pid" ] || continue
    name=${step_of_pid[$finished_pid]}
    unset "step_of_pid[$finished_pid]"
    used=$((used - threads[$name]))
    finish "$name" "$status"
done

# A step still waiting here could never start, which fails it.
for name in "${names[@]}"; do
    if [ "${state[$name]}" = waiting ]; then
        state[$name]=not_run
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: step $name FAILED (not run: never ready)"
    fi
done

echo "ci: listed misses: ${misses[*]:-none}"
echo "ci: failed steps: ${failures[*]:-none}"
echo "ci: wall time $SECONDS s ($((SECONDS / 60)) min $((SECONDS % 60)) s), at most $peak of $max_threads threads in use"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
