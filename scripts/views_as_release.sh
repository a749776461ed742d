#!/bin/sh
# The abstract's PIN sections and the pin order against release 1.2's
# (tests/cases), byte for byte. With --fault, one pin of a copy of the
# abstract is moved by one grid step and the compare must fail.
set -e
fault=0
if [ "$1" = "--fault" ]; then
  fault=1
  shift
fi
lef=$1
pins=$2
work=$3
mkdir -p "$work"

if [ $fault -eq 1 ]; then
  awk '/^  PIN / { pin = 1 } pin && !done && $1 == "RECT" { $2 = $2 + 0.005; done = 1 } { print }' "$lef" > "$work/fault.lef"
  cmp -s "$lef" "$work/fault.lef" && { echo "views as release fault: the copy was not changed"; exit 1; }
  if "$0" "$work/fault.lef" "$pins" "$work/fault"; then
    echo "views as release fault: the moved pin was not seen"
    exit 1
  fi
  echo "views as release fault: the moved pin was seen"
  exit 0
fi

awk '/^  PIN /,/^  END /' "$lef" > "$work/lef_pins.txt"
grep -q '^  PIN ' "$work/lef_pins.txt" || { echo "views as release: no PIN section in $lef"; exit 1; }
grep -v '^#' tests/cases/release12_lef_pins.txt > "$work/release_lef_pins.txt"
grep -v '^#' tests/cases/release12_pins.txt > "$work/release_pins.txt"
status=0
if cmp "$work/release_lef_pins.txt" "$work/lef_pins.txt"; then
  echo "views as release: $(grep -c '^  PIN ' "$work/lef_pins.txt") PIN sections equal release 1.2's"
else
  echo "views as release: PIN sections differ from release 1.2's"
  status=1
fi
if cmp "$work/release_pins.txt" "$pins"; then
  echo "views as release: pin order equals release 1.2's"
else
  echo "views as release: pin order differs from release 1.2's"
  status=1
fi
exit $status
