#!/usr/bin/env bash
# usage: tests/unit/run_pyramid.sh [directions ...]   (QUICK=1 runs the Bayer frames only)
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/pyramid
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"
cd "$root"

# behavioural clock gate cell: latch open while CLK is low
cat > "$build/sg13g2_slgcp_1.v" <<'EOF'
module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
  reg enable_latch;
  always @(CLK or GATE or SCE)
    if (!CLK) enable_latch <= GATE | SCE;
  assign GCLK = CLK & enable_latch;
endmodule
EOF

sources=(
  rtl/demosaic_pkg.sv
  rtl/clock_gate.sv
  rtl/sram_256x48.sv
  rtl/sram_256x32.sv
  rtl/edge_kernel.sv
  rtl/fusion.sv
  rtl/pyramid_builder.sv
  rtl/line_store_l1.sv
  rtl/line_store_l2.sv
  rtl/chroma_l2.sv
  rtl/correct_l1.sv
  rtl/correct_l0.sv
  rtl/pyramid.sv
  tests/unit/pyramid_tb.sv
  "$build/sg13g2_slgcp_1.v"
  "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)

quick=()
if [ "${QUICK:-0}" = 1 ]; then
  quick=(--quick)
fi

status=0
for directions in "${@:-2 4 8}"; do
  for n in $directions; do
    vectors=$build/d$n
    python3 tests/unit/gen_pyramid_vectors.py --out "$vectors" --directions "$n" "${quick[@]}"
    verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
      +define+FUNCTIONAL -GEDGE_DIRECTIONS="$n" --top-module pyramid_tb \
      -Mdir "$build/obj_d$n" -o pyramid_tb "${sources[@]}" > "$build/verilate_d$n.log" 2>&1 \
      || { tail -n 30 "$build/verilate_d$n.log"; exit 1; }
    "$build/obj_d$n/pyramid_tb" +vectors="$vectors" | tee "$build/run_d$n.log"
    grep -q "^BENCH PASS" "$build/run_d$n.log" || status=1
  done
done
exit $status
