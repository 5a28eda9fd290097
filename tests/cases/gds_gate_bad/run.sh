#!/usr/bin/env bash
# The gate of the base against release 2.0 on a start that changed: both levels are written and
# digested as a release's, the gate passes on them, then one M4 wire of the top moves by one
# database unit and the gate must fail on that layer of the top alone. With no GDS at all it must
# fail as well.
set -eu
out=${1:?folder}
rm -rf "$out"
mkdir -p "$out/start" "$out/changed" "$out/digests"
"${PYTHON_EXE:-python3}" - "$out" <<'PYTHON'
import os
import sys
import klayout.db as kdb

out = sys.argv[1]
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
    for level in ("lag_slice", "fundao_caf"):
        os.makedirs(f"{out}/{name}/{level}", exist_ok=True)
        options.clear_cells()
        options.add_cell(layout.cell(level).cell_index())
        layout.write(f"{out}/{name}/{level}/{level}.gds", options)
PYTHON
for level in lag_slice fundao_caf; do
    "${PYTHON_EXE:-python3}" scripts/release/gds_digest.py "$out/start/$level/$level.gds" \
        -o "$out/digests/release_2.0_gds_digest_$level.txt"
done
make --no-print-directory gds-gate GATE_FROM="$out/start" GATE_DIGESTS="$out/digests"
if make --no-print-directory gds-gate GATE_FROM="$out/none" GATE_DIGESTS="$out/digests"; then
    echo "gds gate passed without the GDS files"
    exit 2
fi
make --no-print-directory gds-gate GATE_FROM="$out/changed" GATE_DIGESTS="$out/digests" || exit 1
