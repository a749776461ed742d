#!/bin/sh
# Each fault script damages a copy of the placed database; the floorplan
# check must fail on every copy.
database=$1
work=$2
mkdir -p "$work"
missed=0
for fault in tests/faults/*.py; do
  name=$(basename "$fault" .py)
  openroad -exit -no_init -python "$fault" "$database" "$work/$name.odb" > "$work/$name.make.log" 2>&1 || {
    echo "fault $name: could not be made"; missed=$((missed + 1)); continue; }
  if openroad -exit -no_init -python scripts/check_floorplan.py "$work/$name.odb" > "$work/$name.log" 2>&1; then
    echo "fault $name: check passed, fault missed"
    missed=$((missed + 1))
  else
    echo "fault $name: $(grep '^FAIL' "$work/$name.log" | tr '\n' ' ')"
  fi
done
exit $missed
