#!/usr/bin/env bash
set -euo pipefail

# Only for the copy that signoff makes: the bad case of check-floorplan-bad
# overwrites the floorplan and final databases and flow/config.mk there.
results=build/flow/results/asap7/giraffa_rpu/${FAULT_VARIANT:-base}
make --no-print-directory bad-database
cp build/flow/bad/bad.odb build/flow/results/asap7/giraffa_rpu/base/2_floorplan.odb
cp build/flow/bad/bad.odb "$results/6_final.odb"
cp tests/cases/bad_floorplan.mk flow/config.mk
rm -f "$results/4_scan_chains.txt"
