#!/bin/sh
# Scan shift simulation of a placed level: laypnr traces the chains and writes the netlist, and
# poppy shifts it from X with the kit's cell models and timing off, then applies the resets with
# scan_en low. Arguments go on to scripts/scan_shift.py (LEVEL, then --db, --partition-db,
# --edit FILE, --out DIR, --resets both|core).
exec python3 "$(dirname "$0")/../scripts/scan_shift.py" \
  --layout "laypnr -exit -no_splash -threads 4" \
  --sim "poppy sim --threads 4 -nospecify --timescale 1ns/10ps --top scan_tb -f" "$@"
