#!/usr/bin/env python3
"""The work list of a reading at a new clock: the worst setup slack at SS of each named group of
paths (the specification's timing section names them), from read_timing.tcl's tables of every
endpoint.

    work_list.py DIR [DIR ...]

reads DIR/LEVEL_STAGE_all.tsv of each folder and writes DIR/work_list.rst (of the first folder)
as a list-table: group, then for each folder and stage the worst slack and the endpoints below
zero. Endpoints that no group names are counted in a last row, so that none is lost. A missing
table or a line that does not parse stops the script."""
import re
import sys
from pathlib import Path

# (group, level, start pattern, end pattern); the first that matches an endpoint's path takes it.
GROUPS = [
    ("butterfly products (twiddle weight x operand)", "lag_slice", None,
     r"^u_fft\.u_butterfly\.(high|low)_(ii|iq|qi|qq)_q"),
    ("butterfly sums and rounding (carry chains)", "lag_slice", None,
     r"^u_fft\.u_butterfly\.(real_q|imag_q|sum_q|difference_b_q|operand_q|rounded_a_q|wr_data)"),
    ("twiddle to butterfly weights", "lag_slice", r"twiddle", r"^u_fft\.u_butterfly\.weight_"),
    ("lane multipliers", "lag_slice", None, r"^u_lane\d\.product_"),
    ("lane final adders and sums", "lag_slice", None, r"^u_lane\d\.(term_|sum_|dump_)"),
    ("peak tracker", "lag_slice", None, r"^u_peak\.(?!u_bank)"),
    ("corner turn write path", "lag_slice", None, r"^u_cturn\.(?!u_bank)"),
    ("macro read data to registers", "lag_slice", r"u_macro/", None),
    ("macro write pins", "lag_slice", None, r"u_macro/"),
    ("clock gate enables", "lag_slice", None, r"/ENA$"),
    ("replica input (rep_in)", "lag_slice", r"^rep_in", None),
    ("replica output", "lag_slice", None, r"^rep_out"),
    ("sample broadcast and reset (bc_*, rst_n)", "lag_slice", r"^(bc_|rst_n)", None),
    ("surface read port and status outputs", "lag_slice", r"^srf_", r"^(srf_|pk_|ctl_)"),
    ("other partition paths", "lag_slice", None, r""),
    ("merger divider", "fundao_caf", None, r"^u_merger\.u_divider\."),
    ("merger fit and threshold", "fundao_caf", None, r"^u_merger\.(fit_|peak_|below_threshold)"),
    ("sequencer", "fundao_caf", None, r"^u_sequencer\."),
    ("clock gate enables", "fundao_caf", None, r"/ENA$"),
    ("sample port (440 ps)", "fundao_caf", r"^smp_", r"^smp_ready"),
    ("result port (490 ps)", "fundao_caf", r"^res_ready", r"^res_"),
    ("register port crossings (one core period)", "fundao_caf", r"^u_regs\.(hold_|host_|reg_)",
     r"^(u_regs\.(hold_|host_|reg_|access_|core_)|reg_)"),
    ("broadcast to the partitions", "fundao_caf", None, r"^u_slice\d/(bc_|rst_n)"),
    ("replica hop between partitions (models)", "fundao_caf", None, r"^u_slice\d/rep_in"),
    ("merger from the partitions", "fundao_caf", r"^u_slice\d/", None),
    ("other top paths", "fundao_caf", None, r""),
]


def read(table):
    if not table.is_file():
        sys.exit(f"work_list: no table {table}")
    lines = table.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["slack_ps", "start", "end", "depth"]:
        sys.exit(f"work_list: {table}: unexpected header")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 4:
            sys.exit(f"work_list: {table}:{number}: {line!r} does not parse")
        rows.append((float(fields[0]), fields[1], fields[2]))
    return rows


def group_of(level, start, end):
    for index, (name, group_level, start_re, end_re) in enumerate(GROUPS):
        if group_level != level:
            continue
        start_ok = start_re is None or re.search(start_re, start)
        end_ok = end_re is None or re.search(end_re, end)
        if start_re is not None and end_re is not None:
            # either end names the group (a port pair or a crossing)
            if re.search(start_re, start) or re.search(end_re, end):
                return index
        elif start_ok and end_ok:
            return index
    return None


def main():
    folders = [Path(arg) for arg in sys.argv[1:]]
    if not folders:
        sys.exit("usage: work_list.py DIR [DIR ...]")
    columns = []
    for folder in folders:
        for stage in ("place", "final"):
            figures = {}
            for level in ("lag_slice", "fundao_caf"):
                for slack, start, end in read(folder / f"{level}_{stage}_all.tsv"):
                    index = group_of(level, start, end)
                    if index is None:
                        sys.exit(f"work_list: {level} {start} -> {end} matches no group")
                    worst, failing = figures.get(index, (None, 0))
                    worst = slack if worst is None else min(worst, slack)
                    figures[index] = (worst, failing + (slack < 0))
            columns.append((f"{folder.name} {stage}", figures))
    out = [".. list-table::", "   :header-rows: 1", "", "   * - level", "     - group"]
    out += [f"     - {title}: worst ps (ends below 0)" for title, _ in columns]
    for index, (name, level, _, _) in enumerate(GROUPS):
        out += [f"   * - {level}", f"     - {name}"]
        for _, figures in columns:
            if index in figures:
                worst, failing = figures[index]
                out.append(f"     - {worst:+.1f} ({failing})")
            else:
                out.append("     - no path")
    text = "\n".join(out) + "\n"
    (folders[0] / "work_list.rst").write_text(text)
    print(text)


if __name__ == "__main__":
    main()
