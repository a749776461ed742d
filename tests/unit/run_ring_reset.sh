#!/usr/bin/env bash
# usage: tests/unit/run_ring_reset.sh [--fault]
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/ring_reset
time_limit=120
cd "$root"

faults=0
case "${1:-}" in
  "") ;;
  --fault) faults=1 ;;
  *)
    echo "RING RESET FAIL: unknown option $1"
    exit 1
    ;;
esac

if ! iverilog -V 2>/dev/null | head -n 1 | grep -q "version 13\."; then
  echo "RING RESET FAIL: Icarus Verilog 13 not found (iverilog -V: $(iverilog -V 2>&1 | head -n 1))"
  exit 1
fi
for tool in vvp timeout patch python3; do
  if ! command -v "$tool" > /dev/null; then
    echo "RING RESET FAIL: $tool not found"
    exit 1
  fi
done

# the RTL folder, taken from the design description
rtl=$(python3 -c 'import json, os, sys
files = [f for f in json.load(open(sys.argv[1]))["files"] if f.endswith("/config_sync.sv")]
print(os.path.dirname(files[0]))' design.json 2>/dev/null) || {
  echo "RING RESET FAIL: no config_sync.sv in design.json"
  exit 1
}

# run NAME RTL_FOLDER: prints the verdict line, returns 0 on BENCH PASS, 1 on BENCH FAIL and 2 when the
# bench could not give a verdict
run() {
  local name=$1
  local source=$2
  local out=$build/$name
  local files=()
  rm -rf "$out"
  mkdir -p "$out"
  for file in demosaic_pkg.sv sync_2ff.sv reset_sync.sv register_ring.sv config_sync.sv; do
    if [ ! -f "$source/$file" ]; then
      echo "$name: BENCH FAIL: $source/$file not found"
      return 2
    fi
    files+=("$source/$file")
  done
  if ! iverilog -g2012 -s ring_reset_tb -o "$out/ring_reset.vvp" "${files[@]}" tests/unit/ring_reset_tb.sv \
        > "$out/build.log" 2>&1; then
    grep -v "sorry: constant selects" "$out/build.log" | tail -n 20
    echo "$name: BENCH FAIL: build"
    return 2
  fi
  timeout "$time_limit" vvp -n "$out/ring_reset.vvp" > "$out/run.log" 2>&1
  local code=$?
  if [ $code -eq 124 ]; then
    echo "BENCH FAIL: vvp stopped after $time_limit s" >> "$out/run.log"
  elif [ $code -ne 0 ]; then
    echo "BENCH FAIL: vvp exit status $code" >> "$out/run.log"
  fi
  grep -E "^ERROR" "$out/run.log" | head -n 8 | sed "s/^/  /"
  grep -E "^(ready delay|  failing|ring reset:)" "$out/run.log" | sed "s/^/  /"
  local verdict
  verdict=$(grep "^BENCH" "$out/run.log" | tail -n 1)
  [ -n "$verdict" ] || verdict="BENCH FAIL: no result line in $out/run.log"
  echo "$name: $verdict"
  case $verdict in
    "BENCH PASS") return 0 ;;
    "BENCH FAIL") return 1 ;;
    *) return 2 ;;
  esac
}

status=0
begin=$SECONDS

run release "$rtl" || status=1

# a completion accepted in the cycle in which it is seen must fail
if [ $faults -eq 1 ]; then
  fault=tests/faults/ring_reset_unconfirmed.patch
  copy=$build/fault_rtl
  rm -rf "$copy"
  mkdir -p "$copy/$(dirname "$rtl")"
  if ! cp -r "$rtl" "$copy/$rtl"; then
    echo "RING RESET FAIL: no RTL in $rtl"
    exit 1
  fi
  if ! patch -s -p1 -d "$copy" < "$fault"; then
    echo "RING RESET FAIL: $fault does not apply"
    exit 1
  fi
  run fault_unconfirmed "$copy/$rtl"
  if [ $? -eq 1 ]; then
    echo "fault ring_reset_unconfirmed: detected"
  else
    echo "fault ring_reset_unconfirmed: not detected"
    status=1
  fi
fi

echo "ring reset: $((SECONDS - begin)) s"
if [ $status -eq 0 ]; then
  echo "RING RESET PASS"
else
  echo "RING RESET FAIL"
fi
exit $status
