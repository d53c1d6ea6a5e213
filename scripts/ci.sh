#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

rm -rf build/ci && mkdir -p build/ci
passed=0
failed=0

# A step's log is build/ci/NAME.log; a signoff step's verdict lines are printed with its result.
record() {
    local name=$1 status=$2
    if grep -qE '^SIGNOFF' "build/ci/$name.log" 2>/dev/null; then
        grep -E '^(PASS|FAIL|OPEN|N/A|SIGNOFF)' "build/ci/$name.log"
    fi
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        echo "ci: $name passed"
    else
        failed=$((failed + 1))
        echo "ci: $name FAILED (log build/ci/$name.log)"
        tail -n 40 "build/ci/$name.log"
    fi
}

# a signoff run passes when it ends in PARTIAL, OPEN or PASS with exit 0
signoff_step() {
    local name=$1 config=$2
    shift 2
    signoff run "$config" "$@" > "build/ci/$name.log" 2>&1
    local status=$?
    grep -qE '^SIGNOFF (PASS|OPEN|PARTIAL)' "build/ci/$name.log" || status=1
    return $status
}

# a step run in the background writes its exit status to build/ci/NAME.status
background() {
    local name=$1
    shift
    { "$@"; echo $? > "build/ci/$name.status"; } &
}

# a background step at nice 10, which the processes that it starts inherit
low() {
    renice -n 10 -p "$BASHPID" > /dev/null
    "$@"
}

# the status that a background step wrote, or a failure when it wrote none
result() {
    local name=$1
    if [ -s "build/ci/$name.status" ]; then record "$name" "$(cat "build/ci/$name.status")"
    else echo "ci: $name did not run or wrote no status" >> "build/ci/$name.log"; record "$name" 1; fi
}

make g900-source > build/ci/g900-source.log 2>&1 || { echo "ci: g900-source FAILED"; cat build/ci/g900-source.log; }
make eco-source > build/ci/eco-source.log 2>&1 || { echo "ci: eco-source FAILED"; cat build/ci/eco-source.log; }

# Every step that reads only sources starts at once. The flows of release 1.0 and of the
# grade through placement (4 threads each) are the longest steps, so the function checks
# of both releases and of the grade run beside them at a lower priority (nice 10), and
# take the cores that the flows leave.
background function low signoff_step function signoff/hje.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci-function
background eco-function low signoff_step eco-function signoff/hje_eco.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/ci-eco
background g900-function low signoff_step g900-function signoff/hje_900.toml --only lock,design,bench,mutants -j 4 --out build/signoff/ci-g900

# the grade through placement, then its early sign-off
grade_flow() {
    make g900-place > build/ci/g900-flow.log 2>&1
    echo $? > build/ci/g900-flow.status
    [ "$(cat build/ci/g900-flow.status)" -eq 0 ] || return
    background g900-early signoff_step g900-early signoff/hje_900.toml --early build/hje_900/4_3_dplace.odb -j 6 --out build/signoff/ci-g900-early
    wait
}
grade_flow &

# Release 1.0 through placement, and then side by side: the flow's checks and the route
# retry's bad case, the early sign-off, the own checks of the placed database (scan shift
# beside its bad cases, since each compiles the netlist, then the Vt mix and its bad cases),
# and the cone copy's bad inputs, which read release 1.0's synthesis and release 1.1's.
release_flow() {
    make place > build/ci/flow.log 2>&1
    local status=$?
    if [ "$status" -ne 0 ]; then echo "$status" > build/ci/flow.status; return; fi
    background flow make -j 4 -O ci-flow >> build/ci/flow.log 2>&1
    background early signoff_step early signoff/hje.toml --early build/hje/4_3_dplace.odb -j 6 --out build/signoff/ci-early
    background own-scan-shift make -C tests scan-shift > build/ci/own-scan-shift.log 2>&1
    background own-db-checks make -k -C tests scan-shift-bad vt-mix vt-mix-bad > build/ci/own-db-checks.log 2>&1
    background eco-cones make eco-cones-bad > build/ci/eco-cones.log 2>&1
    wait
}
release_flow &

# the source checks of both releases: four-state reset and core reset stepping, with their
# bad cases for release 1.0 (these and the two steps on the placed database are the tests
# Makefile's own checks)
make -k -C tests reset-x reset-x-bad reset-step reset-step-bad > build/ci/own-rtl-checks.log 2>&1
record own-rtl-checks $?
make -C tests reset-x reset-step OUT=build/tests-eco-rtl DESIGN_JSON=eco/design.json > build/ci/eco-own-checks.log 2>&1
record eco-own-checks $?

wait
for name in function eco-function g900-function g900-flow g900-early flow early own-scan-shift own-db-checks eco-cones; do
    result "$name"
done

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
