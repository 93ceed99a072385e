#!/bin/sh
# Build the top-level testbench with the occupancy probes and print each run's figures.
# Usage: tb/occupancy.sh [build folder] [runs...]
set -e
out=${1:-build/occupancy}
[ $# -gt 0 ] && shift
runs=${*:-"workload,1 gen2,3 retrain,4 stall,10 skew_fec,7 lanes,12"}

rtl=$(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')

echo "building the bench with probes in $out"
mkdir -p "$out"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  --x-initial unique --x-assign unique --top-module brubru_tb -j 4 --Mdir "$out/obj" -o bench \
  -Irtl -Itb macros/fakeregfile_64x64.sv tests/unit/ICGx1_ASAP7_75t_R.sv $rtl tb/occupancy_probes.sv > "$out/build.log" 2>&1

for run in $runs; do
  test=${run%,*}
  seed=${run#*,}
  echo "run $test, seed $seed"
  "$out/obj/bench" +test="$test" +seed="$seed" +period_ns=0.941 > "$out/$test.log" 2>&1 || true
  grep -E "^FIGURE|BENCH" "$out/$test.log" | sed "s/^/  /"
done
