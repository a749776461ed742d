#!/usr/bin/env bash
# usage: scripts/ir_drop.sh [--fault] DATABASE NETLIST OUT
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

fault_mode=0
if [ "${1:-}" = "--fault" ]; then
  fault_mode=1
  shift
fi
if [ $# -ne 3 ]; then
  echo "IR FAIL: usage: scripts/ir_drop.sh [--fault] DATABASE NETLIST OUT"
  exit 1
fi
database=$1
netlist=$2
out=$3
threads=${THREADS:-2}
scale=1.25
config=${IR_CONFIG:-signoff/demosaic.toml}
design=${IR_DESIGN:-design.json}

pdk=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
sram=$pdk/sg13g2_sram/verilog
macros=("$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v")

# tools and inputs
for tool in verilator yosys openroad python3; do
  command -v $tool > /dev/null || { echo "IR FAIL: $tool not found"; exit 1; }
done
for name in LIB_TYP MACRO_LIBS_TYP RCX_RULES TECH_LEF TAP_SIZE SDC; do
  [ -n "${!name:-}" ] || { echo "IR FAIL: $name is not set (run through make ir)"; exit 1; }
done
for file in "$database" "$netlist" "$config" "$design" $LIB_TYP $MACRO_LIBS_TYP "$RCX_RULES" "$TECH_LEF" "${macros[@]}" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" tests/fourstate/cells.v; do
  [ -f "$file" ] || { echo "IR FAIL: $file not found"; exit 1; }
done
mkdir -p "$out"

# one OpenROAD session on the database with taps $1 and pin table $2, logged to $3
session() {
  env INPUT="$database" TAPS="$1" PINS="$2" SCALE=$scale STAGE_DIR="$out" \
    openroad -exit -no_init -threads "$threads" scripts/ir_drop.tcl > "$3" 2>&1
}

python3 scripts/ir_drop.py taps "$config" > "$out/taps.txt" || { cat "$out/taps.txt"; exit 1; }

if [ $fault_mode -eq 1 ]; then
  for file in "$out/pins.tsv" "$out/ir.log"; do
    [ -f "$file" ] || { echo "IR FAIL: $file not found, the faults need a run of make ir first"; exit 1; }
  done
  missed=0

  # the first VDD tap moved 10 um east, between two straps
  awk '$1 == "VDD" && !moved { $2 += 10; moved = 1 } { print }' "$out/taps.txt" > "$out/fault_taps.txt"
  if session "$out/fault_taps.txt" "$out/pins.tsv" "$out/fault_tap.log"; then
    echo "fault tap_off_strap: the session passed, fault missed"
    missed=$((missed + 1))
  elif grep -q "lies on no TopMetal1 strap" "$out/fault_tap.log"; then
    echo "fault tap_off_strap: detected: $(grep -m1 -o 'ir: the .* strap of [A-Z_]*' "$out/fault_tap.log")"
  else
    echo "fault tap_off_strap: failed for another reason: $(grep -m1 -E 'ERROR|Error' "$out/fault_tap.log")"
    missed=$((missed + 1))
  fi

  # a pin table without its duration line
  tail -n +2 "$out/pins.tsv" > "$out/fault_pins.tsv" 2>/dev/null
  if session "$out/taps.txt" "$out/fault_pins.tsv" "$out/fault_pins.log"; then
    echo "fault pin_table_header: the session passed, fault missed"
    missed=$((missed + 1))
  elif grep -q "no duration at the head" "$out/fault_pins.log"; then
    echo "fault pin_table_header: detected: $(grep -m1 -o 'ir: no duration.*' "$out/fault_pins.log")"
  else
    echo "fault pin_table_header: failed for another reason: $(grep -m1 -E 'ERROR|Error' "$out/fault_pins.log")"
    missed=$((missed + 1))
  fi

  # a report with a line of PSM's table missing
  grep -v "^Percentage drop" "$out/ir.log" > "$out/fault_report.log" 2>/dev/null
  if python3 scripts/ir_drop.py report "$out/fault_report.log" signoff/demosaic.limits.toml $scale /dev/null \
      > "$out/fault_report.txt" 2>&1 || ! grep -q "no 'percent'" "$out/fault_report.txt"; then
    echo "fault report_line: not detected: $(tail -n 1 "$out/fault_report.txt")"
    missed=$((missed + 1))
  else
    echo "fault report_line: detected: $(tail -n 1 "$out/fault_report.txt")"
  fi
  exit $missed
fi

# Gate-level models from the typical Liberty, as the sign-off simulation
# takes them. Yosys leaves the statetable clock gate empty, so its model
# comes from the four-state checks.
yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_data_latch $LIB_TYP; write_verilog -noattr $out/cells.v" \
  > "$out/cells.log" 2>&1 || { cat "$out/cells.log"; echo "IR FAIL: cell models"; exit 1; }
awk '/^module sg13g2_slgcp_1 /,/^endmodule/' tests/fourstate/cells.v > "$out/clock_gate.v"
grep -q endmodule "$out/clock_gate.v" || { echo "IR FAIL: no sg13g2_slgcp_1 model in tests/fourstate/cells.v"; exit 1; }

# workload on the netlist, with a SAIF of every cell pin
plusargs=$(python3 scripts/ir_drop.py workload "$config" "$design") || { echo "$plusargs"; exit 1; }
defines=$(python3 scripts/ir_drop.py defines "$design") || { echo "$defines"; exit 1; }
rm -rf "$out/obj"
verilator --binary --timing --trace-saif --trace-underscore -Wno-fatal -Wno-lint -Wno-style \
  --top-module ir_trace -j "$threads" --Mdir "$out/obj" $defines \
  "$netlist" "$out/cells.v" "$out/clock_gate.v" "${macros[@]}" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  tb/demosaic_tb.sv scripts/ir_trace.sv > "$out/build.log" 2>&1 || { tail -n 20 "$out/build.log"; echo "IR FAIL: bench build"; exit 1; }
# shellcheck disable=SC2086
timeout 1200 "$out/obj/Vir_trace" $plusargs +saif="$out/workload.saif" > "$out/workload.log" 2>&1
if ! grep -q "^BENCH PASS$" "$out/workload.log" || grep -q "BENCH FAIL" "$out/workload.log"; then
  tail -n 5 "$out/workload.log"
  echo "IR FAIL: the workload run does not pass on $netlist"
  exit 1
fi
grep -E "^(FIGURE|workload:)" "$out/workload.log"
python3 scripts/ir_drop.py pins "$out/workload.saif" ir_trace/bench/dut "$out/pins.tsv" || exit 1

# drop of each rail at the workload and at 1.25 times its power
if ! session "$out/taps.txt" "$out/pins.tsv" "$out/ir.log"; then
  grep -E "ERROR|Error" "$out/ir.log" | head -n 5
  echo "IR FAIL: the analysis stopped (log $out/ir.log)"
  exit 1
fi
python3 scripts/ir_drop.py report "$out/ir.log" signoff/demosaic.limits.toml $scale "$out/ir.rpt"
