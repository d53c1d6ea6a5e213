#!/usr/bin/env bash
set -uo pipefail

usage="usage: run.sh WORK_DIR DESIGN_JSON [MODULE_SOURCE...] [+PLUSARG...]"
work=${1:?$usage}
design=${2:?$usage}
shift 2
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)

fail() {
    echo "FAIL reset step: $*"
    exit 1
}

for tool in yosys iverilog vvp python3 timeout; do
    command -v "$tool" >/dev/null || fail "$tool not found"
done
replacements=()
plusargs=()
for arg in "$@"; do
    if [[ "$arg" == +* ]]; then plusargs+=("$arg"); else replacements+=("$arg"); fi
done
[ -f "$design" ] || fail "$design not found"
rm -rf "$work"
mkdir -p "$work" || fail "cannot make $work"

# the design's file list, in which a given source takes the place of the file that defines the same module
listed=$(python3 - "$design" "$root" "${replacements[@]}" <<'EOF'
import json, os, re, sys

design, root, replacements = sys.argv[1], sys.argv[2], sys.argv[3:]
names = [os.path.join(root, name) for name in json.load(open(design))["files"]]

def modules(path):
    return set(re.findall(r"^\s*module\s+(\w+)", open(path).read(), re.M))

for replacement in replacements:
    wanted = modules(replacement)
    if not wanted:
        sys.exit(f"{replacement} defines no module")
    kept = [name for name in names if not modules(name) & wanted]
    if len(kept) != len(names) - 1:
        sys.exit(f"{replacement} does not match exactly one file of {design}")
    names = kept + [os.path.abspath(replacement)]
print("\n".join(names))
EOF
) || fail "cannot make the file list from $design"
mapfile -t sources <<< "$listed"
for source in "${sources[@]}" "$root"/tb/models/*.v; do
    [ -f "$source" ] || fail "$source not found"
done
printf '%s\n' "${sources[@]}" > "$work/sources.txt"

# the design's core period, unless one is given
period=$(python3 -c 'import json, sys
print(next(clock["period_ns"] for clock in json.load(open(sys.argv[1]))["clocks"] if clock["port"] == "core_clk"))' "$design") \
    || fail "no core_clk period in $design"
[[ " ${plusargs[*]} " == *" +period_ns="* ]] || plusargs+=("+period_ns=$period")

# Icarus cannot parse the RTL, so the synthesis front end flattens it first, as for the reset x check.
timeout 120 yosys -q -l "$work/elaborate.log" -p "read_verilog -lib $(echo "$root"/tb/models/*.v); \
    read_slang -D SYNTHESIS --top hje --compat=vcs --ignore-assertions ${sources[*]}; setattr -unset init; \
    hierarchy -check -top hje; bwmuxmap; write_verilog -noattr $work/hje_flat.v" \
    > /dev/null 2>&1 || { grep -iE 'error' "$work/elaborate.log" | head -n 20; fail "elaboration failed"; }

timeout 120 iverilog -g2012 -o "$work/reset_step.vvp" -s reset_step_tb \
    "$here/reset_step_tb.sv" "$work/hje_flat.v" "$root"/tb/models/*.v > "$work/iverilog.log" 2>&1 \
    || { head -n 20 "$work/iverilog.log"; fail "iverilog failed"; }

timeout 300 vvp -n "$work/reset_step.vvp" "${plusargs[@]}" > "$work/simulation.log" 2>&1
status=$?
grep -E '^(FAIL|ok   |core period|reads failed|op_tready)' "$work/simulation.log"
[ "$status" -eq 124 ] && fail "simulation timed out"
[ "$status" -eq 0 ] || fail "simulation ended with status $status"
grep -q '^FAIL' "$work/simulation.log" && fail "simulation reported a failure but ended with status 0"
grep -q '^ok   reset step' "$work/simulation.log" || fail "simulation gave no verdict"
