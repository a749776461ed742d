#!/bin/sh
# Each fault damages a copy of one view, or builds it the wrong way; the
# view's check must fail on every one.
database=$1
views=$2
work=$3
mkdir -p "$work"
missed=0

# a fault input that could not be made counts as missed
expect_failure() {
  name=$1
  input=$2
  shift 2
  if [ ! -s "$input" ]; then
    echo "fault $name: could not be made"
    missed=$((missed + 1))
    return
  fi
  if "$@" > "$work/$name.log" 2>&1; then
    echo "fault $name: check passed, fault missed"
    missed=$((missed + 1))
  elif grep -q '^FAIL' "$work/$name.log"; then
    echo "fault $name: $(grep '^FAIL' "$work/$name.log" | head -3 | tr '\n' ' ')"
  else
    echo "fault $name: $(grep -i 'error' "$work/$name.log" | tail -1)"
  fi
}

lef_check() {
  env LEF="$1" PINS="$2" openroad -exit -no_init flow/views_lef_check.tcl
}

liberty_check() {
  env LIBERTY="$1" PINS="$views/$DESIGN"_pins.txt ${2:+SLOW_CHECK=$2} sta -no_init -exit flow/views_liberty_check.tcl
}

# abstract as the tool writes it, pins under whole-layer obstructions
echo "read_db $database" > "$work/covered.tcl"
echo "write_abstract_lef -bloat_occupied_layers $work/covered.lef" >> "$work/covered.tcl"
openroad -exit -no_init "$work/covered.tcl" > "$work/covered.make.log" 2>&1
expect_failure lef_covered "$work/covered.lef" lef_check "$work/covered.lef" "$views/$DESIGN"_pins.txt

# abstract without rgb_valid
sed '/^  PIN rgb_valid$/,/^  END rgb_valid$/d' "$views/$DESIGN.lef" > "$work/missing_pin.lef"
expect_failure lef_missing_pin "$work/missing_pin.lef" lef_check "$work/missing_pin.lef" "$views/$DESIGN"_pins.txt

# rgb_data[0] moved to the west edge after the abstract was written
openroad -exit -no_init -python tests/faults/move_pin.py "$database" "$work/moved.odb" > "$work/moved.make.log" 2>&1
env INPUT="$work/moved.odb" OUTPUT="$work/moved_pins.txt" openroad -exit -no_init flow/views_pins.tcl > "$work/moved_pins.log" 2>&1
expect_failure lef_moved_pin "$work/moved_pins.txt" lef_check "$views/$DESIGN.lef" "$work/moved_pins.txt"

# netlist without the port rgb_eol
sed 's/^ output rgb_eol;$/ wire rgb_eol;/' "$views/$DESIGN.v" > "$work/lost_port.v"
expect_failure netlist_lost_port "$work/lost_port.v" env NETLIST="$work/lost_port.v" PINS="$views/$DESIGN"_pins.txt \
  openroad -exit -no_init flow/views_netlist_check.tcl

# model without rgb_valid
sed 's/pin("rgb_valid")/pin("rgb_ready")/' "$views/$DESIGN"_on_slow.lib > "$work/renamed_pin.lib"
expect_failure liberty_renamed_pin "$work/renamed_pin.lib" liberty_check "$work/renamed_pin.lib"

# fast model written with both corners loaded
env INPUT="$database" MODE=func OUTPUT="$work/two_corners.lib" \
  openroad -exit -no_init -threads "$THREADS" flow/views_fault_two_corners.tcl > "$work/two_corners.make.log" 2>&1
expect_failure liberty_two_corners "$work/two_corners.lib" liberty_check "$work/two_corners.lib" "$views/$DESIGN"_on_slow_check.txt

# constraints without the setup uncertainty of pclk
sed '/set_clock_uncertainty -setup .* pclk$/d' "$views/$DESIGN"_func.sdc > "$work/uncertainty.sdc"
cp "$views/$DESIGN"_func.sdc.slack "$work/uncertainty.sdc.slack"
expect_failure sdc_uncertainty "$work/uncertainty.sdc" env MODE=func CONSTRAINTS="$work/uncertainty.sdc" openroad -exit -no_init -threads "$THREADS" flow/views_sdc_check.tcl

exit $missed
