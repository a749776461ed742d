#!/usr/bin/env bash
# usage: tests/fourstate/run.sh [reset] [offon] [fault]
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/fourstate
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"
cd "$root"

# the bench needs Icarus 13 for its SystemVerilog
if ! iverilog -V 2>/dev/null | head -n 1 | grep -q "version 13\."; then
  echo "FOURSTATE FAIL: Icarus Verilog 13 not found (iverilog -V: $(iverilog -V 2>&1 | head -n 1))"
  exit 1
fi

modes=("${@:-reset offon fault}")
modes=(${modes[*]})

# compile the design under $1 into $2
compile() {
  local source=$1
  local out=$2
  local files
  files=$(cd "$source" && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || return 1
  mkdir -p "$out"
  (cd "$source" && iverilog -g2012 -DFUNCTIONAL -s fourstate_tb -o "$out/fourstate.vvp" \
    $files \
    "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$root/tests/fourstate/cells.v" \
    "$root/tests/fourstate/fourstate_tb.sv") > "$out/compile.log" 2>&1
  local status=$?
  if [ $status -ne 0 ]; then
    grep -v "sorry: constant selects" "$out/compile.log" | tail -n 20
    echo "FOURSTATE FAIL: compile of $source"
  fi
  return $status
}

# run one check, print its result lines and return 0 only on FOURSTATE PASS
check() {
  local out=$1
  local mode=$2
  local log=$out/$mode.log
  timeout 300 vvp -n "$out/fourstate.vvp" +mode="$mode" > "$log" 2>&1
  grep -v '\$finish called' "$log"
  local verdict
  verdict=$(grep "^FOURSTATE " "$log" | tail -n 1)
  [ -n "$verdict" ] || echo "FOURSTATE FAIL: no result line in $log"
  [ "$verdict" = "FOURSTATE PASS" ]
}

status=0
for mode in "${modes[@]}"; do
  case $mode in
    reset|offon)
      echo "== $mode"
      if [ -z "${compiled:-}" ]; then
        compile "$root" "$build/rtl" || { status=1; continue; }
        compiled=1
      fi
      check "$build/rtl" "$mode" || status=1
      ;;
    fault)
      patches=(tests/faults/fourstate_*.patch)
      if [ ! -f "${patches[0]}" ]; then
        echo "FOURSTATE FAIL: no patch in tests/faults"
        status=1
        continue
      fi
      for patch in "${patches[@]}"; do
        name=$(basename "$patch" .patch)
        target=${name#fourstate_}
        target=${target%%_*}
        echo "== fault $name ($target check, must fail)"
        copy=$build/$name
        rm -rf "$copy"
        mkdir -p "$copy"
        cp -r design.json rtl "$copy/"
        if ! patch -s -p1 -d "$copy" < "$patch"; then
          echo "FOURSTATE FAIL: $patch does not apply"
          status=1
          continue
        fi
        compile "$copy" "$copy" || { status=1; continue; }
        if check "$copy" "$target" | sed 's/^/  /'; then
          echo "fault $name: not detected"
          status=1
        else
          echo "fault $name: detected"
        fi
      done
      ;;
    *)
      echo "FOURSTATE FAIL: unknown mode $mode"
      status=1
      ;;
  esac
done

exit $status
