#!/usr/bin/env bash
set -uo pipefail

if (($# < 2)); then
    echo "usage: $0 WORK_DIR RTL_FILE..."
    echo "RESET SIM FAIL: wrong arguments"
    exit 2
fi
work=$1
shift
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)

fail() {
    echo "RESET SIM FAIL: $*"
    exit 1
}

# INPUTS
command -v iverilog >/dev/null || fail "no iverilog on PATH"
command -v vvp >/dev/null || fail "no vvp on PATH"
for file in "$@"; do
    [[ -f $file ]] || fail "missing $file"
done
rm -rf "$work"
mkdir -p "$work"

# BUILD
# Icarus reports sensitivity lists that it widens as 'sorry' lines. They change
# nothing here, so only errors are shown.
timeout 300 iverilog -g2012 -o "$work/reset.vvp" -s reset_tb "$@" \
    "$root"/tb/models/fakeram7_64x256.v "$root"/tb/models/fakeram_256x64.v \
    "$here/icg_model.v" "$here/reset_tb.sv" > "$work/build.log" 2>&1
status=$?
if ((status != 0)); then
    grep -v "sorry: constant selects" "$work/build.log" | sort -u | head -40
    fail "Icarus could not compile the design (see $work/build.log)"
fi

# RUN
timeout 300 vvp -n "$work/reset.vvp" ${RESET_SIM_PLUSARGS:-} > "$work/sim.log" 2>&1
status=$?
grep -E "^(UNKNOWN|WRONG|STATUS|ERROR)" "$work/sim.log"
((status == 0)) || fail "vvp stopped with status $status (see $work/sim.log)"
if grep -q "^ERROR" "$work/sim.log"; then
    fail "an assertion of the design failed (see $work/sim.log)"
fi
verdict=$(grep -E "^RESET SIM (PASS|FAIL)" "$work/sim.log" | tail -1)
[[ -n $verdict ]] || fail "the simulation gave no verdict (see $work/sim.log)"
echo "$verdict"
[[ $verdict == "RESET SIM PASS"* ]]
