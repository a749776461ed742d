#!/bin/sh
# Each fault damages a copy of one view, or builds it the wrong way; the
# view's check must fail on every one.
database=$1
views=$2
work=$3
gds=$4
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

lef_gds_check() {
  klayout -zz -r flow/views_lef_gds.py -rd lef="$1" -rd gds="$gds" -rd layer_map="$PLATFORM_DIR/sg13g2.map" -rd top="$DESIGN"
}

liberty_check() {
  model=${1%.lib}
  reference=${2:-${1%.lib}}
  env LIBERTY="$1" PINS="$views/$DESIGN"_pins.txt TOLERANCE="$LIBERTY_TOLERANCE" CELL_LIBERTY="$LIB_SLOW" \
    BUDGETS="$reference.budgets.sdc" REFERENCE="$reference.netlist_slack.txt" sta -no_init -exit flow/views_liberty_check.tcl
}

offstate_check() {
  env LIBERTY="$1" SIMULATION="$views/fourstate_offon.log" NETLIST="$views/$DESIGN.v" NETLIST_PG="$views/$DESIGN"_pg.v \
    SPEF_SLOW="$views/$DESIGN"_slow.spef CONSTRAINTS="$views/$DESIGN"_pyroff.sdc sta -no_init -exit flow/views_offstate_check.tcl
}

sdc_check() {
  env CONSTRAINTS="$1" NETLIST="$views/$DESIGN.v" SPEF_SLOW="$views/$DESIGN"_slow.spef sta -no_init -exit flow/views_sdc_check.tcl
}

# abstract as the tool writes it, pins and keep-out under whole-layer obstructions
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

# abstract without its Metal5 obstruction, against the layout
awk '/^    LAYER /{skip = ($2 == "Metal5")} !skip' "$views/$DESIGN.lef" > "$work/open_metal5.lef"
expect_failure lef_gds_open_metal5 "$work/open_metal5.lef" lef_gds_check "$work/open_metal5.lef"

# netlist without the port rgb_eol
sed 's/^ output rgb_eol;$/ wire rgb_eol;/' "$views/$DESIGN.v" > "$work/lost_port.v"
expect_failure netlist_lost_port "$work/lost_port.v" env NETLIST="$work/lost_port.v" PINS="$views/$DESIGN"_pins.txt \
  openroad -exit -no_init flow/views_netlist_check.tcl

# netlist without its antenna diodes, read with the SPEF that names them
grep -v '^ sg13g2_antennanp ' "$views/$DESIGN.v" > "$work/no_diodes.v"
if cmp -s "$work/no_diodes.v" "$views/$DESIGN.v"; then
  rm "$work/no_diodes.v"
fi
expect_failure netlist_no_diodes "$work/no_diodes.v" env CORNER=slow MODE=func NETLIST="$work/no_diodes.v" \
  CONSTRAINTS="$views/$DESIGN"_func.sdc OUTPUT="$work/no_diodes_slack.txt" sta -no_init -exit flow/views_port_slack.tcl

# corner parasitics left at the nominal extraction
cp "$views/$DESIGN.spef" "$work/nominal_slow.spef"
expect_failure spef_nominal "$work/nominal_slow.spef" python3 flow/views_spef_check.py "$views/$DESIGN.spef" slow \
  "$work/nominal_slow.spef" "$RC_SLOW_FACTOR"

# model without rgb_valid
sed 's/pin("rgb_valid")/pin("rgb_ready")/' "$views/$DESIGN"_on_slow.lib > "$work/renamed_pin.lib"
expect_failure liberty_renamed_pin "$work/renamed_pin.lib" liberty_check "$work/renamed_pin.lib" "$views/$DESIGN"_on_slow

# budgets whose last command stops the reader
cp "$views/$DESIGN"_on_slow.netlist_slack.txt "$work/stopped.netlist_slack.txt"
{ cat "$views/$DESIGN"_on_slow.budgets.sdc; echo 'set_input_delay -max [get_ports {raw_data[0]}]'; } > "$work/stopped.budgets.sdc"
expect_failure liberty_budgets_stop "$work/stopped.budgets.sdc" liberty_check "$views/$DESIGN"_on_slow.lib "$work/stopped"

# fast model written with both corners loaded
env INPUT="$database" CONSTRAINTS="$views/$DESIGN"_func.sdc OUTPUT="$work/two_corners.lib" \
  openroad -exit -no_init -threads "$THREADS" flow/views_fault_two_corners.tcl > "$work/two_corners.make.log" 2>&1
expect_failure liberty_two_corners "$work/two_corners.lib" env LIBERTY="$work/two_corners.lib" PINS="$views/$DESIGN"_pins.txt \
  TOLERANCE="$LIBERTY_TOLERANCE" CELL_LIBERTY="$LIB_FAST" BUDGETS="$views/$DESIGN"_on_fast.budgets.sdc \
  REFERENCE="$views/$DESIGN"_on_fast.netlist_slack.txt sta -no_init -exit flow/views_liberty_check.tcl

# off-state model whose clamped scan_out[0] is declared 1
awk '/pin\("scan_out\[0\]"\)/{found = 1} found && /function : "0"/{sub(/"0"/, "\"1\""); found = 0} 1' \
  "$views/$DESIGN"_off_slow.lib > "$work/clamp_one.lib"
if cmp -s "$work/clamp_one.lib" "$views/$DESIGN"_off_slow.lib; then
  rm "$work/clamp_one.lib"
fi
expect_failure liberty_clamp_value "$work/clamp_one.lib" offstate_check "$work/clamp_one.lib"

# the pyramid-on model handed over as the off-state one
expect_failure liberty_off_is_on "$views/$DESIGN"_on_slow.lib offstate_check "$views/$DESIGN"_on_slow.lib

# power intent with the output select in the switched domain
sed 's/-elements {u_pyramid}/-elements {u_pyramid u_output_select}/' "$views/$DESIGN.upf" > "$work/wrong_member.upf"
expect_failure upf_wrong_member "$work/wrong_member.upf" env INPUT="$database" UPF="$work/wrong_member.upf" \
  openroad -exit -no_init flow/views_upf_check.tcl

# a decap cell of the fence on the always-on rail
env INPUT="$database" OUTPUT="$work/decap_supply.odb" openroad -exit -no_init tests/faults/decap_supply.tcl > "$work/decap_supply.make.log" 2>&1
grep -q '^fault: ' "$work/decap_supply.make.log" || rm -f "$work/decap_supply.odb"
expect_failure upf_decap_supply "$work/decap_supply.odb" env INPUT="$work/decap_supply.odb" UPF="$views/$DESIGN.upf" \
  openroad -exit -no_init flow/views_upf_check.tcl

# constraints without the setup uncertainty of pclk
sed '/set_clock_uncertainty -setup .* pclk$/d' "$views/$DESIGN"_func.sdc > "$work/uncertainty.sdc"
cp "$views/$DESIGN"_func.sdc.slack "$work/uncertainty.sdc.slack"
expect_failure sdc_uncertainty "$work/uncertainty.sdc" sdc_check "$work/uncertainty.sdc"

# constraints without the output delays of rgb_valid
grep -v 'set_output_delay .*rgb_valid' "$views/$DESIGN"_func.sdc > "$work/unconstrained.sdc"
cp "$views/$DESIGN"_func.sdc.slack "$work/unconstrained.sdc.slack"
expect_failure sdc_unconstrained "$work/unconstrained.sdc" sdc_check "$work/unconstrained.sdc"

# the project's own constraints, which source a script of the sign-off tool
cp "$SDC" "$work/source.sdc"
cp "$views/$DESIGN"_func.sdc.slack "$work/source.sdc.slack"
expect_failure sdc_not_standalone "$work/source.sdc" sdc_check "$work/source.sdc"

exit $missed
