#!/usr/bin/env bash
set -uo pipefail

if (($# < 2)); then
    echo "usage: $0 WORK_DIR RTL_FILE..."
    echo "RANDOM START FAIL: wrong arguments"
    exit 2
fi
work=$1
shift
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
seeds=${RANDOM_START_SEEDS:-1 2 3 4 5 6 7 8}
tests=${RANDOM_START_TESTS:-workload backpressure lazy_ready reset_compute reset_compute_bp reset_fabric status_poll order corners ahb packets}
bench=${RANDOM_START_BENCH:-$root/tb/giraffa_rpu_tb.sv}

fail() {
    echo "RANDOM START FAIL: $*"
    exit 1
}

# INPUTS
command -v verilator >/dev/null || fail "no verilator on PATH"
for file in "$@"; do
    [[ -f $file ]] || fail "missing $file"
done
rm -rf "$work"
mkdir -p "$work"

# BUILD
# Every flop and memory word starts from its own random value, and the
# design's assertions stay in. The C++ of the bench's test process is one
# coroutine of about 150,000 lines, which gcc cannot split: at Verilator's
# default OPT_FAST (-Os) it took over 900 s on one machine and 628 s at -O1,
# and 24 s at -O0, so the fast files are compiled at -O0.
timeout 900 verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique --timescale 1ns/1ps -O2 -j 4 \
    -MAKEFLAGS "OPT_FAST=-O0" \
    --top-module giraffa_rpu_tb --Mdir "$work/obj" -o bench \
    "$@" "$root"/tb/models/fakeram7_64x256.v "$root"/tb/models/fakeram_256x64.v \
    "$root"/scripts/reset_sim/icg_model.v "$bench" > "$work/build.log" 2>&1
status=$?
if ((status != 0)); then
    grep -E "%Error" "$work/build.log" | head -20
    fail "Verilator could not build the bench (see $work/build.log)"
fi

# RUNS
# The bench reads its vectors from tests/cases, relative to the project.
runs=0
failed=0
cd "$root" || fail "cannot enter $root"
for seed in $seeds; do
    for test in $tests; do
        log=$work/${test}_seed$seed.log
        timeout 600 "$work/obj/bench" +verilator+rand+reset+2 +verilator+seed+$seed +test=$test \
            > "$log" 2>&1
        status=$?
        runs=$((runs + 1))
        if grep -q "^BENCH PASS" "$log" && ! grep -qE "%Error|Assertion failed" "$log" && ((status == 0)); then
            echo "PASS  $test seed $seed"
        else
            failed=$((failed + 1))
            echo "FAIL  $test seed $seed (status $status, see $log)"
            grep -E "%Error|Assertion|^ERROR|BENCH" "$log" | head -4
        fi
    done
done

((runs > 0)) || fail "no run was made"
if ((failed > 0)); then
    echo "RANDOM START FAIL: $failed of $runs runs"
    exit 1
fi
echo "RANDOM START PASS: $runs runs"
