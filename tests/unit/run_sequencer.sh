#!/usr/bin/env bash
# usage: tests/unit/run_sequencer.sh [--fault]
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/sequencer
cd "$root"

faults=0
case "${1:-}" in
  "") ;;
  --fault) faults=1 ;;
  *)
    echo "SEQUENCER FAIL: unknown option $1"
    exit 1
    ;;
esac

for tool in verilator python3; do
  if ! command -v "$tool" > /dev/null; then
    echo "SEQUENCER FAIL: $tool not found"
    exit 1
  fi
done

# the settle wait that the design description gives the bench, and the folder of its RTL
design_settle() {
  python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["defines"]["SETTLE_CYCLES"])' "$1"
}
design_rtl() {
  python3 -c 'import json, os, sys
files = [f for f in json.load(open(sys.argv[1]))["files"] if f.endswith("/power_sequencer.sv")]
print(os.path.dirname(files[0]))' "$1"
}

# run NAME RTL_FOLDER SETTLE: prints the verdict line, returns 0 on BENCH PASS
run() {
  local name=$1
  local rtl=$2
  local settle=$3
  local out=$build/$name
  rm -rf "$out"
  mkdir -p "$out"
  for file in demosaic_pkg.sv sync_2ff.sv reset_sync.sv power_sequencer.sv; do
    if [ ! -f "$rtl/$file" ]; then
      echo "$name: SEQUENCER FAIL: $rtl/$file not found"
      return 1
    fi
  done
  if ! python3 tests/unit/gen_sequencer_vectors.py --settle "$settle" --out "$out/vectors.hex" > "$out/vectors.log" 2>&1; then
    echo "$name: SEQUENCER FAIL: model vectors: $(tail -n 1 "$out/vectors.log")"
    return 1
  fi
  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DSETTLE_CYCLES="$settle" \
        --top-module sequencer_tb --Mdir "$out/obj" -o sequencer_tb \
        "$rtl/demosaic_pkg.sv" "$rtl/sync_2ff.sv" "$rtl/reset_sync.sv" "$rtl/power_sequencer.sv" \
        tests/unit/sequencer_tb.sv > "$out/build.log" 2>&1; then
    tail -n 20 "$out/build.log"
    echo "$name: SEQUENCER FAIL: build"
    return 1
  fi
  timeout 120 "$out/obj/sequencer_tb" +vectors="$out/vectors.hex" > "$out/run.log" 2>&1
  grep -E "^(ERROR|rise|sequencer:)" "$out/run.log" | head -n 12 | sed "s/^/  /"
  local verdict
  verdict=$(grep "^BENCH" "$out/run.log" | tail -n 1)
  [ -n "$verdict" ] || verdict="BENCH FAIL: no result line in $out/run.log"
  echo "$name: $verdict"
  [ "$verdict" = "BENCH PASS" ]
}

status=0

settle=$(design_settle design.json) || { echo "SEQUENCER FAIL: no bench SETTLE_CYCLES in design.json"; exit 1; }
rtl=$(design_rtl design.json) || { echo "SEQUENCER FAIL: no power_sequencer.sv in design.json"; exit 1; }
run release "$rtl" "$settle" || status=1

# the RTL with a wait one cycle short must fail
if [ $faults -eq 1 ]; then
  copy=$build/fault_rtl
  rm -rf "$copy"
  mkdir -p "$copy"
  cp "$rtl"/*.sv "$copy/" 2>/dev/null || { echo "SEQUENCER FAIL: no RTL in $rtl"; exit 1; }
  sed -i "s/SETTLE_CYCLES = $settle;/SETTLE_CYCLES = $((settle - 1));/" "$copy/demosaic_pkg.sv"
  if ! grep -q "SETTLE_CYCLES = $((settle - 1));" "$copy/demosaic_pkg.sv"; then
    echo "SEQUENCER FAIL: the fault does not apply to $copy/demosaic_pkg.sv"
    exit 1
  fi
  echo "fault: SETTLE_CYCLES one short, checked against $settle"
  if run fault_short_wait "$copy" "$settle"; then
    echo "fault short_wait: not detected"
    status=1
  else
    echo "fault short_wait: detected"
  fi
fi

if [ $status -eq 0 ]; then
  echo "SEQUENCER PASS"
else
  echo "SEQUENCER FAIL"
fi
exit $status
