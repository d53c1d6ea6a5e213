#!/usr/bin/env bash
set -uo pipefail

usage="usage: run.sh WORK_DIR RELEASE_JSON GRADE_JSON [GRADE_FILE REPLACEMENT]... [+seed=N] [+cycles=N]"
work=${1:?$usage}
release_json=${2:?$usage}
grade_json=${3:?$usage}
shift 3
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)

fail() {
    echo "FAIL grade equal: $*"
    exit 1
}

plusargs=()
replaced=()
while [ $# -gt 0 ]; do
    if [[ "$1" == +* ]]; then
        plusargs+=("$1")
        shift
    else
        [ $# -ge 2 ] || fail "$usage"
        replaced+=("$1" "$2")
        shift 2
    fi
done

for tool in yosys iverilog vvp python3 timeout; do
    command -v "$tool" >/dev/null || fail "$tool not found"
done
rm -rf "$work"
mkdir -p "$work" || fail "cannot make $work"

file_list() {
    python3 -c 'import json, os, sys
design = json.load(open(sys.argv[1]))
print("\n".join(os.path.join(sys.argv[2], name) for name in design["files"]))' "$1" "$root"
}

listed=$(file_list "$release_json") || fail "cannot read the file list of $release_json"
mapfile -t release_sources <<< "$listed"
listed=$(file_list "$grade_json") || fail "cannot read the file list of $grade_json"
mapfile -t grade_sources <<< "$listed"

# a replacement takes the place of the grade file with the same path or name
for ((i = 0; i < ${#replaced[@]}; i += 2)); do
    original=${replaced[i]}
    replacement=${replaced[i + 1]}
    [ -f "$replacement" ] || fail "$replacement not found"
    found=0
    for j in "${!grade_sources[@]}"; do
        if [ "${grade_sources[j]}" -ef "$original" ] || [ "$(basename "${grade_sources[j]}")" = "$original" ]; then
            grade_sources[j]=$(cd "$(dirname "$replacement")" && pwd)/$(basename "$replacement")
            found=1
        fi
    done
    [ "$found" -eq 1 ] || fail "$original is not in the file list of $grade_json"
    echo "grade file $original replaced by $replacement"
done

for source in "${release_sources[@]}" "${grade_sources[@]}" "$root"/tb/models/*.v; do
    [ -f "$source" ] || fail "$source not found"
done

# Each copy is elaborated into one flat module without optimization, as Icarus cannot parse
# the RTL, and renamed so that the testbench can hold both side by side.
elaborate() {
    local name=$1
    shift
    timeout 120 yosys -q -l "$work/elaborate_$name.log" -p "read_verilog -lib $(echo "$root"/tb/models/*.v); \
        read_slang -D SYNTHESIS --top hje --compat=vcs --ignore-assertions $*; setattr -unset init; \
        hierarchy -check -top hje; bwmuxmap; rename hje hje_$name; write_verilog -noattr $work/hje_$name.v" \
        > /dev/null 2>&1 || { grep -iE 'error' "$work/elaborate_$name.log" | head -n 20; fail "elaboration of the $name failed"; }
}
elaborate release "${release_sources[@]}"
elaborate grade "${grade_sources[@]}"

timeout 300 iverilog -g2012 -o "$work/grade_equal.vvp" -s grade_equal_tb \
    "$here/grade_equal_tb.sv" "$work/hje_release.v" "$work/hje_grade.v" "$root"/tb/models/*.v \
    > "$work/iverilog.log" 2>&1 || { head -n 20 "$work/iverilog.log"; fail "iverilog failed"; }

start=$SECONDS
timeout 400 vvp -n "$work/grade_equal.vvp" "${plusargs[@]}" > "$work/simulation.log" 2>&1
status=$?
grep -vE '^(VCD|WARNING)' "$work/simulation.log" | grep -E '^(  |mismatch|seed|FAIL|ok   )'
echo "simulation took $((SECONDS - start)) s"
[ "$status" -eq 0 ] || fail "simulation ended with status $status"
grep -q '^FAIL' "$work/simulation.log" && exit 1
grep -q '^ok   grade equal' "$work/simulation.log" || fail "simulation gave no verdict"
