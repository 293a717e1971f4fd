#!/bin/sh
# Four-state reset simulation of arf_top in Icarus. FOUR_STATE_RTL may name a folder of
# replacement RTL files, matched by file name, to try the check on a damaged or patched copy, and
# FOUR_STATE_OUT the folder of its results.
set -e
cd "$(dirname "$0")/../.."
out=${FOUR_STATE_OUT:-build/four_state}
mkdir -p "$out"

files=""
for file in $(jq -r '.files[]' designs/arf_top.json); do
  if [ -n "$FOUR_STATE_RTL" ] && [ -f "$FOUR_STATE_RTL/$(basename "$file")" ]; then
    file="$FOUR_STATE_RTL/$(basename "$file")"
  fi
  files="$files $file"
done

iverilog -g2012 -o "$out/sim" -s arf_four_state_tb \
  tests/four_state/arf_four_state_tb.sv $files tb/models/fakeram_256x64.sv tests/four_state/icg_model.v
vvp -n "$out/sim" > "$out/sim.log"
cat "$out/sim.log"
grep -q "^FOUR STATE PASS" "$out/sim.log"
