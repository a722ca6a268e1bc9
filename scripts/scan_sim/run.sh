#!/usr/bin/env bash
set -uo pipefail

if (($# != 3)); then
    echo "usage: $0 DATABASE.odb SCAN_CHAINS.txt WORK_DIR"
    echo "SCAN SIM FAIL: wrong arguments"
    exit 2
fi
odb=$1
chain_file=$2
work=$3
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
threads=${SCAN_SIM_THREADS:-2}

fail() {
    echo "SCAN SIM FAIL: $*"
    exit 1
}

# INPUTS
[[ -n ${FLOW_HOME:-} ]] || fail "FLOW_HOME is not set"
for tool in yosys openroad verilator; do
    command -v "$tool" >/dev/null || fail "no $tool on PATH"
done
for file in "$odb" "$chain_file"; do
    [[ -f $file ]] || fail "missing $file"
done
rm -rf "$work"
mkdir -p "$work"

# CELL MODELS
# Generated from the slow Liberty of every threshold voltage the flow may use.
liberty_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
reads=""
for vt in LVT SLVT RVT; do
    for family in AO OA INVBUF SIMPLE SEQ; do
        library=$(ls "$liberty_dir"/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib* 2>/dev/null | head -1)
        [[ -n $library ]] || fail "no $family $vt SS Liberty in $liberty_dir"
        reads+="read_liberty -ignore_miss_func $library; "
    done
done
timeout 300 yosys -q -l "$work/cells.log" -p "$reads write_verilog -noattr $work/cells.v" >/dev/null \
    || fail "yosys could not write the cell models (see $work/cells.log)"

# NETLIST AND CHAIN TRACE
SCAN_SIM_ODB=$odb SCAN_CHAIN_FILE=$chain_file SCAN_SIM_WORK=$work \
    timeout 600 openroad -exit -no_splash -no_init -threads "$threads" "$here/netlist.tcl" \
    > "$work/netlist.log" 2>&1
status=$?
grep -E "^(chain |TRACE|traced|edit:)|ERROR" "$work/netlist.log"
((status == 0)) || fail "openroad could not write the netlist (see $work/netlist.log)"
chains=$(wc -l < "$work/expect.hex")

# BUILD
# The C++ is compiled without optimization. The shift itself takes about a
# second, and -Os stretched the compile of the flat netlist from 40 s to 5 minutes.
timeout 1800 verilator --binary --timing -j "$threads" --verilate-jobs "$threads" \
    --top-module scan_tb -GCHAINS="$chains" -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --Mdir "$work/obj" \
    "$here/scan_tb.sv" "$work/netlist.v" "$work/cells.v" "$work/clock_gates.v" \
    "$root"/tb/models/fakeram7_64x256.v "$root"/tb/models/fakeram_256x64.v \
    > "$work/build.log" 2>&1 \
    || fail "verilator could not build the netlist (see $work/build.log)"

# SHIFT
timeout 900 "$work/obj/Vscan_tb" +expect="$work/expect.hex" > "$work/sim.log" 2>&1
status=$?
grep -E "^(PASS|FAIL)  chain" "$work/sim.log"
((status == 0)) || fail "the simulation stopped with status $status (see $work/sim.log)"
verdict=$(grep -E "^SCAN SIM (PASS|FAIL)" "$work/sim.log" | tail -1)
[[ -n $verdict ]] || fail "the simulation gave no verdict (see $work/sim.log)"
echo "$verdict"
[[ $verdict == "SCAN SIM PASS"* ]]
