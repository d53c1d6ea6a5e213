#!/usr/bin/env bash
set -uo pipefail

work=${1:?usage: run.sh WORK_DIR DESIGN_JSON_OR_SOURCE...}
shift
[ $# -gt 0 ] || { echo "usage: run.sh WORK_DIR DESIGN_JSON_OR_SOURCE..."; exit 1; }
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)

fail() {
    echo "FAIL reset x: $*"
    exit 1
}

for tool in yosys iverilog vvp python3 timeout; do
    command -v "$tool" >/dev/null || fail "$tool not found"
done
rm -rf "$work"
mkdir -p "$work" || fail "cannot make $work"

# sources, with a design.json expanded to its file list, whose paths start at the project's root
sources=()
for source in "$@"; do
    if [[ "$source" == *.json ]]; then
        listed=$(python3 -c 'import json, os, sys
design = json.load(open(sys.argv[1]))
print("\n".join(os.path.join(sys.argv[2], name) for name in design["files"]))' "$source" "$root") \
            || fail "cannot read the file list of $source"
        mapfile -t -O "${#sources[@]}" sources <<< "$listed"
    else
        sources+=("$source")
    fi
done
for source in "${sources[@]}" "$root"/tb/models/*.v; do
    [ -f "$source" ] || fail "$source not found"
done

# Icarus 13 cannot parse the packed arrays and function selects of the RTL. The design is
# therefore elaborated by the synthesis front end into one flat module, without optimization.
# Every if and case becomes a mux there. An unknown select then gives an unknown result where
# the RTL would take the else or default branch, which makes the check stricter than the RTL.
timeout 120 yosys -q -l "$work/elaborate.log" -p "read_verilog -lib $(echo "$root"/tb/models/*.v); \
    read_slang -D SYNTHESIS --top hje --compat=vcs --ignore-assertions ${sources[*]}; setattr -unset init; \
    hierarchy -check -top hje; bwmuxmap; write_verilog -noattr $work/hje_flat.v" \
    > /dev/null 2>&1 || { grep -iE 'error' "$work/elaborate.log" | head -n 20; fail "elaboration failed"; }

timeout 120 iverilog -g2012 -o "$work/reset_x.vvp" -s reset_x_tb \
    "$here/reset_x_tb.sv" "$work/hje_flat.v" "$root"/tb/models/*.v > "$work/iverilog.log" 2>&1 \
    || { head -n 20 "$work/iverilog.log"; fail "iverilog failed"; }

timeout 120 vvp -n "$work/reset_x.vvp" > "$work/simulation.log" 2>&1
status=$?
grep -oE '(FAIL|ok   ).*|^op_tready.*' "$work/simulation.log"
[ "$status" -eq 0 ] || fail "simulation ended with status $status"
grep -q '^FAIL' "$work/simulation.log" && fail "simulation reported a failure but ended with status 0"
grep -q '^ok   reset x' "$work/simulation.log" || fail "simulation gave no verdict"
