#!/usr/bin/env bash
# usage: tests/standby/run.sh [--design DESIGN_JSON] [--out DIR] [--fault]
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
pdk=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
sram=$pdk/sg13g2_sram/verilog
macros=("$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
        "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
modes=(reset early dropout)
time_limit=300

design_file=$root/design.json
build=$root/build/standby
faults=0
while [ $# -gt 0 ]; do
  case $1 in
    --design)
      if [ ! -f "${2:-}" ]; then
        echo "STANDBY FAIL: --design needs a design description, ${2:-none} not found"
        exit 1
      fi
      design_file=$(cd "$(dirname "$2")" && pwd)/$(basename "$2")
      shift 2
      ;;
    --out)
      if [ -z "${2:-}" ]; then
        echo "STANDBY FAIL: --out needs a folder"
        exit 1
      fi
      mkdir -p "$2" && build=$(cd "$2" && pwd) || { echo "STANDBY FAIL: cannot make $2"; exit 1; }
      shift 2
      ;;
    --fault) faults=1; shift ;;
    *)
      echo "STANDBY FAIL: unknown option $1"
      exit 1
      ;;
  esac
done

# the fault patches are written against rtl/
if [ $faults -eq 1 ] && [ "$design_file" != "$root/design.json" ]; then
  echo "STANDBY FAIL: --fault runs on rtl/ (design.json) only, not on $design_file"
  exit 1
fi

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

mkdir -p "$build"
rm -rf "$build/rtl" "$build"/standby_*
cd "$root"

# the four-state simulation's frames: 128 x 32 with pyramid and fallback images from the model
frames=$build/frames
if ! python3 tests/fourstate/frames.py "$frames" > "$build/frames.log" 2>&1; then
  cat "$build/frames.log"
  echo "STANDBY FAIL: model frames"
  exit 1
fi

# compile the design that $3 describes, with its files under $1, into $2
compile() {
  local source=$1
  local out=$2
  local description=$3
  local files
  local defines
  files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$description") || {
    echo "STANDBY FAIL: no file list in $description"; return 1; }
  defines=$(python3 -c 'import json, sys
defines = json.load(open(sys.argv[1]))["bench"]["defines"]
print(" ".join(f"-D{name}={value}" for name, value in defines.items()))' "$description") || {
    echo "STANDBY FAIL: no bench defines in $description"; return 1; }
  for file in $files; do
    if [ ! -f "$source/$file" ]; then
      echo "STANDBY FAIL: $file of $description not found under $source"
      return 1
    fi
  done
  mkdir -p "$out"
  echo "compile of ${description#$root/}: $defines"
  if ! (cd "$source" && iverilog -g2012 -DFUNCTIONAL $defines -s standby_tb -o "$out/standby.vvp" $files "${macros[@]}" \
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

# the named design: every mode must pass
compile "$root" "$build/rtl" "$design_file" || exit 1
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
    compile "$copy" "$copy" "$copy/design.json" || { status=1; continue; }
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
