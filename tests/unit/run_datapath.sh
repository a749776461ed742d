#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/datapath}
count=${COUNT:-20000}
seed=${SEED:-1}
vectors=$build/vectors

python3 "$root/tests/unit/gen_datapath_vectors.py" --out "$vectors" --count "$count" --seed "$seed"

status=0

run_bench() {
  local name=$1
  local top=$2
  local vector_file=$3
  shift 3
  local objects=$build/obj_$name
  rm -rf "$objects"
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module "$top" --Mdir "$objects" -o "$name" "$@" \
    "$root/rtl/demosaic_pkg.sv" "$root/tests/unit/$top.sv" > "$build/$name.build.log" 2>&1
  "$objects/$name" +vectors="$vector_file" > "$build/$name.log" 2>&1 || true
  local verdict
  verdict=$(grep -E "^BENCH" "$build/$name.log" | tail -n 1)
  printf '%-18s %s\n' "$name" "$(grep -E '^(kernel|fusion|fallback)' "$build/$name.log" | tail -n 1)"
  if [ "$verdict" != "BENCH PASS" ]; then
    echo "$name: $verdict (see $build/$name.log)"
    status=1
  fi
}

for directions in 2 3 4 5 6 7 8; do
  run_bench "kernel_ed$directions" kernel_tb "$vectors/kernel_ed$directions.hex" \
    -GEDGE_DIRECTIONS=$directions "$root/rtl/edge_kernel.sv"
done
run_bench fusion fusion_tb "$vectors/fusion.hex" "$root/rtl/fusion.sv"
run_bench fallback fallback_tb "$vectors/fallback.hex" "$root/rtl/fallback.sv"

if [ $status -eq 0 ]; then
  echo "datapath benches: all passed"
else
  echo "datapath benches: FAILED"
fi
exit $status
