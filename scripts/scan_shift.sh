#!/usr/bin/env bash
# Scan shift simulation through every chain of a placed or routed database
set -euo pipefail
database=${1:-build/tonatiuh_ibc/6_final.odb}
chains=${2:-build/tonatiuh_ibc/reports/scan_chains.txt}
out=${3:-build/scan_shift}
mkdir -p "$out"
test -f "$database"
test -f "$chains"

# Write the netlist of the database
echo "writing the netlist of $database"
cat > "$out/netlist.tcl" <<TCL
read_db $database
write_verilog $out/netlist.v
TCL
openroad -no_init -exit "$out/netlist.tcl" > "$out/netlist.log" 2>&1

# Drop the physical-only cells, which have no function and no Liberty
sed -i -E '/^ *(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]* [^ ]+ \(\);$/d' "$out/netlist.v"

# Make cell models from the slow-corner Liberty of every flavor
echo "making cell models from Liberty"
libraries=$(ls $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_SS_nldm_2*.lib* 2>/dev/null)
script=""
for library in $libraries; do
  script="$script read_liberty -ignore_miss_func $library;"
done
yosys -q -p "$script write_verilog -noattr $out/cells.v" > "$out/cells.log" 2>&1

# Shift through every chain
echo "simulating the shift in Icarus"
iverilog -g2012 -o "$out/scan_shift.vvp" -s scan_shift_tb "$out/netlist.v" "$out/cells.v" \
  tb/cells/ICGx1_ASAP7_75t_R.v tb/models/*.sv tb/scan_shift_tb.sv > "$out/compile.log" 2>&1
vvp -n "$out/scan_shift.vvp" | tee "$out/scan_shift.log"

# Compare each chain with the stitching report
python3 - "$out/scan_shift.log" "$chains" <<'PY'
import re
import sys
measured = {}
for line in open(sys.argv[1]):
    match = re.match(r"chain\s+(\d+) length (\d+) inverted (\d+)", line)
    if match:
        measured[int(match.group(1))] = (int(match.group(2)), int(match.group(3)))
failures = 0
stitched = 0
for line in open(sys.argv[2]):
    match = re.match(r"chain\s+(\d+)\s+\S+\s+(\d+)\s+(\d+)\s", line)
    if not match:
        continue
    stitched += 1
    chain, length, inversions = (int(group) for group in match.groups())
    expected = (length, inversions % 2)
    if measured.get(chain) != expected:
        print(f"chain {chain}: stitched {expected}, simulated {measured.get(chain)}")
        failures += 1
if stitched == 0:
    print("no chain in the stitching report")
    failures += 1
print(f"{stitched - failures} chains agree with the stitching report, {failures} do not")
sys.exit(1 if failures else 0)
PY
grep -q "^SCAN SHIFT PASS" "$out/scan_shift.log"
