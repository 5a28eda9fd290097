#!/usr/bin/env bash
# The check of each outline against its release's committed digests, on a start that changed:
# both levels of both outlines are written and digested as the release's (RELEASE in the
# Makefile), the check passes on them, then one M4 wire of each top moves by one database unit and the check must fail on that
# layer of the top alone. With no GDS at all it must fail as well.
set -eu
release=$(make -s --no-print-directory --eval='release: ; @echo $(RELEASE)' release)
out=${1:?folder}
rm -rf "$out"
mkdir -p "$out/start" "$out/changed" "$out/digests"
"${PYTHON_EXE:-python3}" - "$out" <<'PYTHON'
import os
import sys
import klayout.db as kdb

out = sys.argv[1]
folders = {"base": ("lag_slice", "fundao_caf"), "square": ("lag_slice_tall", "fundao_caf_square")}
for name, shift in (("start", 0), ("changed", 1)):
    layout = kdb.Layout()
    layout.dbu = 0.00025
    metal2 = layout.layer(20, 0)
    metal4 = layout.layer(40, 0)
    metal5 = layout.layer(50, 0)
    partition = layout.create_cell("lag_slice")
    partition.shapes(metal2).insert(kdb.Box(0, 0, 4000, 288))
    partition.shapes(metal4).insert(kdb.Box(0, 1000, 4000, 1384))
    top = layout.create_cell("fundao_caf")
    top.insert(kdb.CellInstArray(partition.cell_index(), kdb.Trans(8000, 8000)))
    top.shapes(metal4).insert(kdb.Box(0, 20000, 16000 + shift, 20384))
    top.shapes(metal5).insert(kdb.Box(2000, 0, 2384, 24000))
    options = kdb.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    for outline, (partition_folder, top_folder) in folders.items():
        for level, folder in (("lag_slice", partition_folder), ("fundao_caf", top_folder)):
            os.makedirs(f"{out}/{name}/{folder}", exist_ok=True)
            options.clear_cells()
            options.add_cell(layout.cell(level).cell_index())
            layout.write(f"{out}/{name}/{folder}/{level}.gds", options)
PYTHON
for folder in lag_slice fundao_caf lag_slice_tall fundao_caf_square; do
    level=${folder%%_tall}
    level=${level%%_square}
    "${PYTHON_EXE:-python3}" scripts/release/gds_digest.py "$out/start/$folder/$level.gds" \
        -o "$out/digests/release_${release}_gds_digest_$folder.txt"
done
status=0
for outline in base square; do
    make --no-print-directory OUTLINE=$outline gds-check CHECK_FROM="$out/start" CHECK_DIGESTS="$out/digests"
    if make --no-print-directory OUTLINE=$outline gds-check CHECK_FROM="$out/none" CHECK_DIGESTS="$out/digests"; then
        echo "gds check passed without the GDS files"
        exit 2
    fi
    make --no-print-directory OUTLINE=$outline gds-check CHECK_FROM="$out/changed" CHECK_DIGESTS="$out/digests" \
        || status=1
done
exit $status
