#!/usr/bin/env bash
# usage: tests/standby/run.sh [--fault]
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/standby
pdk=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
sram=$pdk/sg13g2_sram/verilog
macros=("$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
        "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
modes=(reset early dropout)
time_limit=300

faults=0
case "${1:-}" in
  "") ;;
  --fault) faults=1 ;;
  *)
    echo "STANDBY FAIL: unknown option $1"
    exit 1
    ;;
esac

if ! iverilog -V 2>/dev/null | head -n 1 | grep -q "version 13\."; then
  echo "STANDBY FAIL: Icarus Verilog 13 not found (iverilog -V: $(iverilog -V 2>&1 | head -n 1))"
  exit 1
fi
for tool in vvp timeout patch python3; do
  if ! command -v "$tool" > /dev/null; then
    echo "STANDBY FAIL: $tool not found"
    exit 1
  fi
done
for file in "${macros[@]}"; do
  if [ ! -f "$file" ]; then
    echo "STANDBY FAIL: SRAM model $file not found"
    exit 1
  fi
done

rm -rf "$build"
mkdir -p "$build"
cd "$root"

# the four-state simulation's frames: 128 x 32 with pyramid and fallback images from the model
frames=$build/frames
if ! python3 tests/fourstate/frames.py "$frames" > "$build/frames.log" 2>&1; then
  cat "$build/frames.log"
  echo "STANDBY FAIL: model frames"
  exit 1
fi

# compile the design under $1 into $2
compile() {
  local source=$1
  local out=$2
  local files
  files=$(cd "$source" && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || {
    echo "STANDBY FAIL: no file list in $source/design.json"; return 1; }
  mkdir -p "$out"
  if ! (cd "$source" && iverilog -g2012 -DFUNCTIONAL -s standby_tb -o "$out/standby.vvp" $files "${macros[@]}" \
          "$root/tests/fourstate/cells.v" "$root/tests/standby/standby_tb.sv") > "$out/compile.log" 2>&1; then
    grep -v "sorry: constant selects" "$out/compile.log" | tail -n 20
    echo "STANDBY FAIL: compile of $source"
    return 1
  fi
}

# run one mode in the background; its log ends with the bench's verdict or the script's
start() {
  local out=$1
  local mode=$2
  shift 2
  ( timeout "$time_limit" vvp -n "$out/standby.vvp" +mode="$mode" +frames="$frames" "$@" > "$out/$mode.log" 2>&1
    status=$?
    if [ $status -eq 124 ]; then
      echo "STANDBY FAIL: vvp stopped after $time_limit s" >> "$out/$mode.log"
    elif [ $status -ne 0 ]; then
      echo "STANDBY FAIL: vvp exit status $status" >> "$out/$mode.log"
    fi ) &
}

verdict() {
  local log=$1
  local line
  line=$(grep "^STANDBY " "$log" | tail -n 1)
  [ -n "$line" ] || line="STANDBY FAIL: no result line in $log"
  echo "$line"
}

status=0

# design as it stands: every mode must pass
compile "$root" "$build/rtl" || exit 1
begin=$SECONDS
for mode in "${modes[@]}"; do
  start "$build/rtl" "$mode"
done
wait
for mode in "${modes[@]}"; do
  log=$build/rtl/$mode.log
  echo "== $mode"
  grep -E "^(ERROR|FIGURE|output frame|ring |errors:|mode )" "$log" | sed 's/^/  /'
  result=$(verdict "$log")
  echo "$mode: $result"
  [ "$result" = "STANDBY PASS" ] || status=1
done
echo "modes: $((SECONDS - begin)) s"

# each fault is named standby_MODE_WHAT and must stop its mode at the error on its "detected by:" line
if [ $faults -eq 1 ]; then
  patches=(tests/faults/standby_*.patch)
  if [ ! -f "${patches[0]}" ]; then
    echo "STANDBY FAIL: no fault in tests/faults"
    exit 1
  fi
  names=()
  for fault in "${patches[@]}"; do
    name=$(basename "$fault" .patch)
    copy=$build/$name
    mkdir -p "$copy"
    cp -r design.json rtl "$copy/"
    sought=$(sed -n 's/^detected by: //p' "$fault")
    mode=${name#standby_}
    mode=${mode%%_*}
    if [ -z "$sought" ]; then
      echo "STANDBY FAIL: $fault has no detected by line"
      status=1
      continue
    fi
    if ! patch -s -p1 -d "$copy" < "$fault"; then
      echo "STANDBY FAIL: $fault does not apply"
      status=1
      continue
    fi
    compile "$copy" "$copy" || { status=1; continue; }
    echo "$mode" > "$copy/mode"
    echo "$sought" > "$copy/sought"
    start "$copy" "$mode" "+stop_at_error=$sought"
    names+=("$name")
  done
  wait
  for name in "${names[@]}"; do
    copy=$build/$name
    mode=$(cat "$copy/mode")
    echo "== fault $name ($mode mode, must stop at \"$(cat "$copy/sought")\")"
    grep -E "^(ERROR|STANDBY)" "$copy/$mode.log" | head -n 6 | sed 's/^/  /'
    if grep -q "^STANDBY FAIL: stopped at the error sought" "$copy/$mode.log"; then
      echo "fault $name: detected"
    else
      echo "fault $name: not detected"
      status=1
    fi
  done
fi

if [ $status -eq 0 ]; then
  echo "STANDBY PASS"
else
  echo "STANDBY FAIL"
fi
exit $status
