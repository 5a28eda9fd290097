#!/bin/sh
# Flat timing in laypnr's timer, four sessions of one thread at once. Arguments go on to
# scripts/flat_timing.py (--modes, --corners, --sdc MODE=FILE, the netlists and parasitics, --chain,
# --logs DIR to judge saved logs, --out DIR).
exec python3 "$(dirname "$0")/../scripts/flat_timing.py" --timer "laypnr -exit -no_splash -threads 1" --jobs 4 "$@"
