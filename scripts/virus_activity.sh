#!/usr/bin/env bash
# Unit activity of the power-virus run against the specification's ceilings
set -euo pipefail
probe=${1:-tb/activity_probe.sv}
out=${2:-build/virus_activity}
spec=${3:-doc/specification.rst}
mkdir -p "$out"

# Build the bench with the probe bound into the design, as the sign-off builds it
files=$(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
echo "building the bench with $probe"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -j 3 --Mdir "$out/obj" --top-module tonatiuh_ibc_tb -o bench \
  tb/models/*.sv tb/cells/ICGx1_ASAP7_75t_R.v $files "$probe" > "$out/build.log" 2>&1 \
  || { tail -30 "$out/build.log"; echo "virus-activity: the build failed, see $out/build.log"; exit 1; }

# Run the power-virus run
echo "running +test=workload"
start=$(date +%s.%N)
status=0
"$out/obj/bench" +verilator+seed+1 +test=workload +period_ns=0.943 > "$out/workload.log" 2>&1 || status=$?
echo "run time $(python3 -c "import sys; print(f'{float(sys.argv[2]) - float(sys.argv[1]):.2f}')" "$start" "$(date +%s.%N)") s"
grep -E '^(block period|FIGURE|summary|BENCH|ERROR)' "$out/workload.log" || true
if [ "$status" -ne 0 ]; then
  echo "virus-activity: the run stopped with exit $status, see $out/workload.log"
  exit 1
fi

# Compare the counts with the ceilings
python3 scripts/virus_activity.py --log "$out/workload.log" --spec "$spec" | tee "$out/activity.txt"
