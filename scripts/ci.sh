#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
failures=""

record() {
    local name=$1 status=$2
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        echo "ci: $name passed"
    else
        failed=$((failed + 1))
        failures="$failures $name"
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
    grep -E '^(PASS|FAIL|OPEN|N/A|SIGNOFF)' "build/ci/$name.log"
    return $status
}

make g900-source > build/ci/g900-source.log 2>&1 || { echo "ci: g900-source FAILED"; cat build/ci/g900-source.log; }
make eco-source > build/ci/eco-source.log 2>&1 || { echo "ci: eco-source FAILED"; cat build/ci/eco-source.log; }

# Each step starts as soon as what it reads is there, within about 15 cores: first release
# 1.0's function checks beside the flows of release 1.0 and the grade through placement.
signoff_step function signoff/hje.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/ci-function &
function_job=$!
make g900-place > build/ci/g900-flow.log 2>&1 &
g900_flow_job=$!
make ci-flow > build/ci/flow.log 2>&1 &
flow_job=$!

# release 1.1's function checks on its patched sources, in the cores of release 1.0's
wait $function_job
record function $?
signoff_step eco-function signoff/hje_eco.toml --only lock,design,bench,coverage,mutants -j 5 --out build/signoff/ci-eco &
eco_function_job=$!

# the grade's function checks and its early sign-off, once its placement is there
wait $g900_flow_job
record g900-flow $?
signoff_step g900-function signoff/hje_900.toml --only lock,design,bench,mutants -j 4 --out build/signoff/ci-g900 &
g900_function_job=$!
signoff_step g900-early signoff/hje_900.toml --early build/hje_900/4_3_dplace.odb -j 2 --out build/signoff/ci-g900-early &
g900_early_job=$!

# release 1.0's early sign-off and the own checks, once its placement is there; then
# release 1.1's four-state reset and reset step checks on its sources, and the cone copy's
# bad inputs, which read release 1.0's synthesis
wait $flow_job
record flow $?
signoff_step early signoff/hje.toml --early build/hje/4_3_dplace.odb -j 2 --out build/signoff/ci-early &
early_job=$!
make -C tests all > build/ci/own-checks.log 2>&1 &
own_checks_job=$!
make -C tests reset-x reset-step OUT=build/tests-eco-rtl DESIGN_JSON=eco/design.json > build/ci/eco-own-checks.log 2>&1
record eco-own-checks $?
make eco-cones-bad > build/ci/eco-cones.log 2>&1
record eco-cones $?

wait $early_job
record early $?
wait $own_checks_job
record own-checks $?
wait $eco_function_job
record eco-function $?
wait $g900_function_job
record g900-function $?
wait $g900_early_job
record g900-early $?

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
