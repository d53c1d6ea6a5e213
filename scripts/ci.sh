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

# function checks and the flows of release 1.0 and the 900 MHz grade side by side
signoff_step function signoff/hje.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/ci-function &
function_job=$!
make g900-place > build/ci/g900-flow.log 2>&1 &
g900_flow_job=$!
make ci-flow > build/ci/flow.log 2>&1
record flow $?
wait $function_job
record function $?

# release 1.1's and the grade's function checks on their patched sources, while the grade's
# placement ends
make eco-source > build/ci/eco-source.log 2>&1 || { echo "ci: eco-source FAILED"; cat build/ci/eco-source.log; }
signoff_step eco-function signoff/hje_eco.toml --only lock,design,bench,coverage,mutants -j 5 --out build/signoff/ci-eco &
eco_function_job=$!
signoff_step g900-function signoff/hje_900.toml --only lock,design,bench,mutants -j 5 --out build/signoff/ci-g900
record g900-function $?
wait $eco_function_job
record eco-function $?
wait $g900_flow_job
record g900-flow $?

signoff_step early signoff/hje.toml --early build/hje/4_3_dplace.odb -j 8 --out build/signoff/ci-early
record early $?

signoff_step g900-early signoff/hje_900.toml --early build/hje_900/4_3_dplace.odb -j 8 --out build/signoff/ci-g900-early
record g900-early $?

make -C tests all > build/ci/own-checks.log 2>&1
record own-checks $?

# release 1.1: the four-state reset and reset step checks on its sources, and the cone
# copy's bad inputs
make -C tests reset-x reset-step OUT=build/tests-eco-rtl DESIGN_JSON=eco/design.json > build/ci/eco-own-checks.log 2>&1
record eco-own-checks $?

make eco-cones-bad > build/ci/eco-cones.log 2>&1
record eco-cones $?

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
