#!/bin/sh
# Scrubber test of arf_top over 64 epochs, too long for the sign-off bench. SCRUB_SOURCES may name another
# source root laid out like build/r12/src, to run the test on an unpatched or damaged copy, and SCRUB_OUT the
# folder of its results.
set -e
cd "$(dirname "$0")/../.."
out=${SCRUB_OUT:-build/scrub}
mkdir -p "$out"

files=""
for file in $(jq -r '.files[], .bench.files[]' designs/arf_top.json); do
  if [ -n "$SCRUB_SOURCES" ]; then
    file="$SCRUB_SOURCES/$(basename "$(dirname "$file")")/$(basename "$file")"
  fi
  files="$files $file"
done

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 --Mdir "$out/obj" \
  --top-module arf_tb -o arf_tb $files tb/models/fakeram_256x64.sv tests/four_state/icg_model.v > "$out/build.log" 2>&1
"$out/obj/arf_tb" +test=scrub +epochs=64 > "$out/sim.log"
cat "$out/sim.log"

# Verilator adds its own lines, which begin with a dash, after the bench's last line.
[ "$(grep -v '^- ' "$out/sim.log" | tail -n 1)" = "BENCH PASS" ]
