#!/bin/sh
# Model check in laypnr's timer, four sessions of one thread at once. Arguments go on to
# scripts/model_check.py (--corners, --model CORNER=FILE, the netlists and parasitics, --tolerance,
# --logs DIR to judge saved logs, --out DIR).
exec python3 "$(dirname "$0")/../scripts/model_check.py" --timer "laypnr -exit -no_splash -threads 1" --jobs 4 "$@"
