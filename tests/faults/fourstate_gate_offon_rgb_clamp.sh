#!/usr/bin/env bash
# usage: fourstate_gate_offon_rgb_clamp.sh NETLIST OUT
# Deliberate test bug: the clamp of rgb bit 30 has its enable tied high, so
# that bit of the switched domain passes unclamped while VDD_PYR is off.
# detected by: u_iso_clamp.clamp_rgb[30].u_cell
set -euo pipefail

awk '
  /\\u_iso_clamp\.clamp_rgb\[30\]\.u_cell / { inside = 1 }
  inside && /\.B\(/ { changed += sub(/\.B\([^)]*\)/, ".B(1'"'"'b1)") }
  inside && /\);/ { inside = 0 }
  { print }
  END { if (changed != 1) { print "clamp_rgb[30] enable not found" > "/dev/stderr"; exit 1 } }
' "$1" > "$2"
