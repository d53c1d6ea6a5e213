#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/signoff-run
passed=0
failed=0

step() {
    local name=$1
    shift
    if "$@" > "build/signoff-run/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "signoff: $name passed"
    else
        failed=$((failed + 1))
        echo "signoff: $name FAILED (log build/signoff-run/$name.log)"
    fi
    grep -E '^(PASS|FAIL|OPEN|N/A|SIGNOFF|ok|FAIL|core_clk|[0-9]+ passed)' "build/signoff-run/$name.log" | head -n 60
}

# hand-off views, which sign-off holds to the committed copies
step views make views

# the sign-off command, every check of the level (SIGNOFF_ARGS=--record renews runs/signoff.csv)
step signoff signoff run signoff/hje.toml -j 8 ${SIGNOFF_ARGS:-}

# own checks on the final layout and netlist
step clock make clock-check
step clock-bad make clock-check-bad
step eco-bad make eco-check-bad
step own-checks make -C tests all DB=build/hje/6_final.odb
step views-check make views-check CHECKED_VIEWS=views
step views-check-bad make views-check-bad

# release 1.1, the ECO on release 1.0's final database, with the same checks
step eco make eco
step eco-views make eco-views
step eco-signoff signoff run signoff/hje_eco.toml -j 8 ${SIGNOFF_ARGS:-}
step eco-clock make eco-clock-check
step eco-own-checks make eco-own-checks
step eco-views-check make eco-views-check
step eco-views-check-bad make eco-views-check-bad

# release 2.0, the 900 MHz grade, whose [frozen] check reads release 1.1's final database
step g900 make g900-gds
step g900-views make g900-views
step g900-signoff signoff run signoff/hje_900.toml -j 8 ${SIGNOFF_ARGS:-}
step g900-clock make g900-clock-check
step g900-clock-bad make g900-clock-check-bad
step g900-own-checks make g900-own-checks
step g900-views-check make g900-views-check CHECKED_VIEWS=views/g900
step g900-views-check-bad make g900-views-check-bad

echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
