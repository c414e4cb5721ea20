#!/usr/bin/env bash
# Canceller convergence on random paths, with the prefilter adapting and held
#
# Usage: scripts/canceller_paths.sh [PATHS [SEED]]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
paths=${1:-50}
seed=${2:-1}
out=$root/build/canceller_paths
mkdir -p "$out"
cd "$root"

verilator --binary -j 3 -Wno-fatal --top-module canceller_paths -Mdir "$out/obj" \
    tb/wf_model.sv scripts/canceller_paths.sv > "$out/compile.log" 2>&1 \
    || { tail -20 "$out/compile.log"; echo "canceller_paths: verilator failed"; exit 1; }

# one simulation per setting, on the same paths and inputs
pids=()
for adapt_p in 1 0; do
    "$out/obj/Vcanceller_paths" +seed=$seed +paths=$paths +adapt_p=$adapt_p > "$out/adapt_p$adapt_p.log" 2>&1 &
    pids+=($!)
done
status=0
for pid in "${pids[@]}"; do
    wait $pid || status=1
done
[ $status = 0 ] || { echo "canceller_paths: a simulation failed, see $out"; exit 1; }

for adapt_p in 1 0; do
    grep -v '^- ' "$out/adapt_p$adapt_p.log"
    echo
done
grep -h '^SUMMARY' "$out/adapt_p1.log" "$out/adapt_p0.log"
