#!/usr/bin/env bash
# usage: tests/fourstate/run.sh [--netlist NETLIST | --design DESIGN_JSON] [--out DIR] [--expect-settle-failure]
#        [reset] [offon] [offon_settle] [fault]
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
pdk=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
sram=$pdk/sg13g2_sram/verilog
cells=$pdk/sg13g2_stdcell/verilog
macros=("$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v")

# A design that starts the domain clock or releases the domain reset before
# VDD_PYR has settled fails offon_settle with this text. With
# --expect-settle-failure a mode passes only if the bench stops at it.
settle_error="while VDD_PYR settles"

netlist=
design_file=
build=
expect_settle=0
while [ $# -gt 0 ]; do
  case $1 in
    --netlist)
      if [ -z "${2:-}" ]; then
        echo "FOURSTATE FAIL: --netlist needs a file"
        exit 1
      fi
      netlist=$(cd "$(dirname "$2")" 2>/dev/null && pwd)/$(basename "$2")
      shift 2
      if [ ! -f "$netlist" ]; then
        echo "FOURSTATE FAIL: netlist $netlist not found"
        exit 1
      fi
      ;;
    --design)
      if [ ! -f "${2:-}" ]; then
        echo "FOURSTATE FAIL: --design needs a design description, ${2:-none} not found"
        exit 1
      fi
      design_file=$(cd "$(dirname "$2")" && pwd)/$(basename "$2")
      shift 2
      ;;
    --out)
      if [ -z "${2:-}" ]; then
        echo "FOURSTATE FAIL: --out needs a folder"
        exit 1
      fi
      mkdir -p "$2" && build=$(cd "$2" && pwd) || { echo "FOURSTATE FAIL: cannot make $2"; exit 1; }
      shift 2
      ;;
    --expect-settle-failure) expect_settle=1; shift ;;
    -*) echo "FOURSTATE FAIL: unknown option $1"; exit 1 ;;
    *) break ;;
  esac
done

if [ -n "$netlist" ] && [ -n "$design_file" ]; then
  echo "FOURSTATE FAIL: --design names RTL, --netlist a netlist; give one of them"
  exit 1
fi

if [ -z "$build" ] && [ -n "$netlist" ]; then
  build=$root/build/fourstate_gate
elif [ -z "$build" ]; then
  build=$root/build/fourstate
fi
mkdir -p "$build"
cd "$root"

# the bench needs Icarus 13 for its SystemVerilog
if ! iverilog -V 2>/dev/null | head -n 1 | grep -q "version 13\."; then
  echo "FOURSTATE FAIL: Icarus Verilog 13 not found (iverilog -V: $(iverilog -V 2>&1 | head -n 1))"
  exit 1
fi

modes=("${@:-reset offon fault}")
modes=(${modes[*]})

# input frames and their pyramid and fallback images from the model
frames=$build/frames
if ! python3 tests/fourstate/frames.py "$frames" > "$build/frames.log" 2>&1; then
  cat "$build/frames.log"
  echo "FOURSTATE FAIL: model frames"
  exit 1
fi

report_compile() {
  local out=$1
  local what=$2
  grep -v "sorry: constant selects\|sorry: ifnone with an edge-sensitive path" "$out/compile.log" | tail -n 20
  echo "FOURSTATE FAIL: compile of $what"
}

# compile the design under $1 into $2
compile_rtl() {
  local source=$1
  local out=$2
  local description=${3:-design.json}
  local files
  files=$(cd "$source" && python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$description") || return 1
  mkdir -p "$out"
  (cd "$source" && iverilog -g2012 -DFUNCTIONAL -s fourstate_tb -o "$out/fourstate.vvp" \
    $files \
    "${macros[@]}" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$root/tests/fourstate/cells.v" \
    "$root/tests/fourstate/fourstate_tb.sv") > "$out/compile.log" 2>&1
  local status=$?
  [ $status -eq 0 ] || report_compile "$out" "$source"
  return $status
}

# compile the netlist $1 into $2, with the kit's cell and SRAM models
compile_gate() {
  local design=$1
  local out=$2
  local models=$build/models
  mkdir -p "$out" "$models"
  if [ ! -f "$models/sg13g2_stdcell.v" ]; then
    python3 tests/fourstate/gate_setup.py models "$cells/sg13g2_stdcell.v" "$models/sg13g2_stdcell.v" || {
      echo "FOURSTATE FAIL: cell models"; return 1; }
  fi
  python3 tests/fourstate/gate_setup.py domain "$design" "$out/domain.vh" \
    "$models/sg13g2_stdcell.v" "${macros[@]}" || { echo "FOURSTATE FAIL: force list of $design"; return 1; }
  iverilog -g2012 -DFUNCTIONAL -DGATE_LEVEL -I "$out" -s fourstate_tb -o "$out/fourstate.vvp" \
    "$design" \
    "$models/sg13g2_stdcell.v" \
    "$cells/sg13g2_udp.v" \
    "${macros[@]}" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    tests/fourstate/fourstate_tb.sv > "$out/compile.log" 2>&1
  local status=$?
  [ $status -eq 0 ] || report_compile "$out" "$design"
  return $status
}

compile() {
  if [ -n "$netlist" ]; then
    compile_gate "$@"
  else
    compile_rtl "$@"
  fi
}

# run one check, print its result lines and return 0 only on FOURSTATE PASS
check() {
  local out=$1
  local mode=$2
  local log=$out/$mode.log
  local start=$SECONDS
  timeout 600 vvp -n "$out/fourstate.vvp" +mode="$mode" +frames="$frames" "${@:3}" > "$log" 2>&1
  grep -v '\$finish called' "$log"
  local verdict
  verdict=$(grep "^FOURSTATE " "$log" | tail -n 1)
  [ -n "$verdict" ] || echo "FOURSTATE FAIL: no result line in $log"
  echo "$mode: $((SECONDS - start)) s"
  [ "$verdict" = "FOURSTATE PASS" ]
}

# the fault name gives the check that must fail: fourstate_[gate_]CHECK_WHAT
fault_target() {
  local name=${1#fourstate_}
  name=${name#gate_}
  echo "${name%%_*}"
}

# A fault counts as detected only when the bench stops at the error that the
# fault's "detected by" line names, or at any error when it names none.
fault_detected() {
  local design=$1
  local copy=$2
  local name=$3
  local sought=$4
  local target
  target=$(fault_target "$name")
  echo "== fault $name ($target check, must fail${sought:+ at $sought})"
  compile "$design" "$copy" || return 1
  check "$copy" "$target" "+stop_at_error${sought:+=$sought}" | sed 's/^/  /'
  if grep -q "^FOURSTATE FAIL: stopped at the error sought" "$copy/$target.log"; then
    echo "fault $name: detected"
  else
    echo "fault $name: not detected"
    return 1
  fi
}

# a design description names its files from its own folder, as design.json
# does from the checkout, so that a patched copy of design.json and rtl/ runs
if [ -n "$netlist" ]; then
  design=$netlist
  out=$build/netlist
elif [ -n "$design_file" ]; then
  design=$(dirname "$design_file")
  out=$build/rtl
else
  design=$root
  out=$build/rtl
fi

# the run must stop at the settle error, and at no other
expected_failure() {
  local out=$1
  local mode=$2
  check "$out" "$mode" "+stop_at_error=$settle_error" > "$out/$mode.expected"
  grep -v "^FOURSTATE " "$out/$mode.expected"
  local stop
  stop=$(grep "^FOURSTATE FAIL: stopped at the error sought: .*$settle_error" "$out/$mode.log")
  if [ -n "$stop" ] && [ "$(grep -c "^ERROR " "$out/$mode.log")" -eq 1 ]; then
    echo "$mode: failed as expected (${stop#*sought: })"
    return 0
  fi
  grep "^FOURSTATE " "$out/$mode.log"
  echo "FOURSTATE FAIL: $mode did not fail at the error \"$settle_error\" alone"
  return 1
}

status=0
for mode in "${modes[@]}"; do
  case $mode in
    reset|offon|offon_settle)
      echo "== $mode${netlist:+ on $netlist}"
      if [ -z "${compiled:-}" ]; then
        compile "$design" "$out" "${design_file:-design.json}" || { status=1; continue; }
        compiled=1
      fi
      if [ $expect_settle -eq 1 ]; then
        expected_failure "$out" "$mode" || status=1
      else
        check "$out" "$mode" || status=1
      fi
      ;;
    fault)
      if [ $expect_settle -eq 1 ] || [ -n "$design_file" ]; then
        echo "FOURSTATE FAIL: --expect-settle-failure and --design apply to the simulation modes only"
        status=1
        continue
      fi
      if [ -n "$netlist" ]; then
        faults=(tests/faults/fourstate_gate_*.sh)
      else
        faults=(tests/faults/fourstate_*.patch)
      fi
      if [ ! -f "${faults[0]}" ]; then
        echo "FOURSTATE FAIL: no fault in tests/faults"
        status=1
        continue
      fi
      for fault in "${faults[@]}"; do
        name=$(basename "${fault%.*}")
        copy=$build/$name
        rm -rf "$copy"
        mkdir -p "$copy"
        if [ -n "$netlist" ]; then
          if ! bash "$fault" "$netlist" "$copy/demosaic.v"; then
            echo "FOURSTATE FAIL: $fault does not apply to $netlist"
            status=1
            continue
          fi
          sought=$(sed -n 's/^# detected by: //p' "$fault")
          fault_detected "$copy/demosaic.v" "$copy" "$name" "$sought" || status=1
        else
          cp -r design.json rtl "$copy/"
          if ! patch -s -p1 -d "$copy" < "$fault"; then
            echo "FOURSTATE FAIL: $fault does not apply"
            status=1
            continue
          fi
          fault_detected "$copy" "$copy" "$name" "" || status=1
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
