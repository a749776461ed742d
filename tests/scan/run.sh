#!/usr/bin/env bash
# usage: tests/scan/run.sh [--fault] [--chains CHAINS_LOG] [--out DIR] [NETLIST]
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/scan_sim
pdk=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
cells=$pdk/sg13g2_stdcell/verilog
sram=$pdk/sg13g2_sram/verilog
macros=("$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v")
faults=$root/tests/faults/scan_faults.txt
time_limit=${SCAN_TIME_LIMIT:-170}

fault_mode=0
chains=$root/build/demosaic/5_place/chains.log
while [ $# -gt 0 ]; do
  case $1 in
    --fault) fault_mode=1; shift ;;
    --chains)
      [ $# -ge 2 ] || { echo "SCAN FAIL: --chains needs the flow's chain log"; exit 1; }
      chains=$2
      shift 2
      ;;
    --out)
      [ $# -ge 2 ] || { echo "SCAN FAIL: --out needs a folder"; exit 1; }
      build=$2
      shift 2
      ;;
    -*) echo "SCAN FAIL: unknown option $1"; exit 1 ;;
    *) break ;;
  esac
done
netlist=${1:-$root/build/demosaic/final/demosaic.v}
mkdir -p "$build" && build=$(cd "$build" && pwd) || { echo "SCAN FAIL: cannot make $build"; exit 1; }

# tools and inputs
if ! iverilog -V 2>/dev/null | head -n 1 | grep -q "version 13\."; then
  echo "SCAN FAIL: Icarus Verilog 13 not found (iverilog -V: $(iverilog -V 2>&1 | head -n 1))"
  exit 1
fi
for tool in vvp python3 timeout; do
  command -v $tool > /dev/null || { echo "SCAN FAIL: $tool not found"; exit 1; }
done
for file in "$netlist" "$chains" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" "${macros[@]}" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"; do
  [ -f "$file" ] || { echo "SCAN FAIL: $file not found"; exit 1; }
done
mkdir -p "$build"

# Icarus runs the zero-delay netlist in delta steps, so a flop behind a longer
# clock path could take the new Q of a flop on a shorter one. A run-time copy
# of the cell models gives every flop and latch output 0.1 ns instead.
models=$build/cells
mkdir -p "$models"
sed -E 's/^(\s*)buf \((Q|Q_N), (int_fwire_IQN?)\);/\1buf #(0.1) (\2, \3);/' \
  "$cells/sg13g2_stdcell.v" > "$models/sg13g2_stdcell.v"
delayed=$(grep -c 'buf #(0.1) (Q' "$models/sg13g2_stdcell.v")
if [ "$delayed" -lt 16 ]; then
  echo "SCAN FAIL: only $delayed flop outputs delayed in the cell model copy"
  exit 1
fi

# trace, compile and shift one netlist in $2; prints its lines, returns 0 on SCAN PASS
check() {
  local design=$1
  local out=$2
  mkdir -p "$out"
  rm -f "$out/plusargs" "$out/trace.log" "$out/scan.vvp" "$out/shift.log"

  echo "-- trace"
  python3 "$root/tests/scan/trace_chains.py" "$design" --log "$chains" --plusargs "$out/plusargs" \
    --models "$cells/sg13g2_stdcell.v" "${macros[@]}" > "$out/trace.log" 2>&1
  local traced=$?
  cat "$out/trace.log"
  if [ ! -s "$out/plusargs" ]; then
    echo "SCAN FAIL: no chain traced"
    return 1
  fi
  local verdict=fail
  [ $traced -eq 0 ] && grep -q "^TRACE PASS$" "$out/trace.log" && verdict=pass

  echo "-- shift"
  iverilog -g2012 -DFUNCTIONAL -s scan_tb -o "$out/scan.vvp" \
    "$cells/sg13g2_udp.v" "$models/sg13g2_stdcell.v" "${macros[@]}" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$design" "$root/tests/scan/scan_tb.sv" > "$out/compile.log" 2>&1
  if [ $? -ne 0 ]; then
    grep -v "sorry: ifnone with an edge-sensitive path" "$out/compile.log" | tail -n 20
    echo "SCAN FAIL: compile of $design"
    return 1
  fi
  timeout "$time_limit" vvp -n "$out/scan.vvp" $(cat "$out/plusargs") +trace=$verdict > "$out/shift.log" 2>&1
  local code=$?
  grep -v '\$finish called' "$out/shift.log"
  if [ $code -eq 124 ]; then
    echo "SCAN FAIL: shift simulation stopped after $time_limit s"
    return 1
  fi
  if ! grep -q "^SCAN PASS$" "$out/shift.log"; then
    grep -q "^SCAN FAIL$" "$out/shift.log" || echo "SCAN FAIL: no result line in $out/shift.log"
    return 1
  fi
  [ $verdict = pass ]
}

start=$SECONDS
echo "== $netlist"
check "$netlist" "$build/netlist"
status=$?
echo "time $((SECONDS - start)) s"
if [ $fault_mode -eq 0 ]; then
  exit $status
fi

# every fault must turn a passing netlist into a failing one
if [ $status -ne 0 ]; then
  echo "SCAN FAIL: the netlist fails without a fault, so no fault can be judged"
  exit 1
fi
[ -f "$faults" ] || { echo "SCAN FAIL: $faults not found"; exit 1; }
missed=0
for name in $(grep -v '^\s*#' "$faults" | awk 'NF { print $1 }'); do
  out=$build/fault_$name
  mkdir -p "$out"
  echo "== fault $name (must fail)"
  if ! python3 "$root/tests/scan/inject_fault.py" "$netlist" "$faults" "$name" "$out/demosaic.v" \
    --models "$cells/sg13g2_stdcell.v" "${macros[@]}"; then
    echo "fault $name: could not be made"
    missed=$((missed + 1))
    continue
  fi
  if check "$out/demosaic.v" "$out" | sed 's/^/  /'; then
    echo "fault $name: not detected"
    missed=$((missed + 1))
  else
    echo "fault $name: detected"
  fi
done
echo "time $((SECONDS - start)) s"
[ $missed -eq 0 ]
