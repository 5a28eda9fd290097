#!/usr/bin/env python3
"""Port budgets of the partition at both grades, from both levels' shares and their references' offsets."""

import argparse
import csv
import math
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent.parent
PERIODS = {"1024": 976.5625, "1152": 868.0}
SETUP_UNCERTAINTY = 30.0
HOLD_UNCERTAINTY = 10.0
GROUPS = {
    "bc": ("in", {"rst_n", "bc_*"}),
    "rep_in": ("in", {"rep_in_*"}),
    "srf_in": ("in", {"srf_req", "srf_addr*"}),
    "rep_out": ("out", {"rep_out_*"}),
    "out": ("out", {"srf_rdata*", "srf_rexp*", "pk_*", "ctl_*"}),
}


class CannotRun(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except (TypeError, ValueError):
        raise CannotRun(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        raise CannotRun(f"{where}: '{text}' is not a number")
    return value


def rows(path, columns):
    try:
        with open(path) as handle:
            reader = csv.DictReader(handle, delimiter="\t")
            missing = [column for column in columns if column not in (reader.fieldnames or [])]
            if missing:
                raise CannotRun(f"{path} has no column {', '.join(missing)}")
            found = list(reader)
    except OSError as error:
        raise CannotRun(str(error))
    if not found:
        raise CannotRun(f"no rows in {path}")
    for line, row in enumerate(found, 2):
        if None in row or any(row[column] in (None, "") for column in columns):
            raise CannotRun(f"{path} line {line} is not a full row")
    return found


def by_group(path, found):
    groups = {}
    for row in found:
        if row["group"] not in GROUPS:
            raise CannotRun(f"{path} names a group '{row['group']}' that the partition does not have")
        if row["direction"] != GROUPS[row["group"]][0]:
            raise CannotRun(f"{path} gives {row['group']} the direction '{row['direction']}'")
        groups.setdefault(row["group"], []).append(row)
    missing = [group for group in GROUPS if group not in groups]
    if missing:
        raise CannotRun(f"{path} misses the group {', '.join(missing)}")
    return groups


def minimum_delays(sdc):
    """Each group's -min in the partition's constraints, from the line that names its ports."""
    try:
        text = sdc.read_text()
    except OSError as error:
        raise CannotRun(str(error))
    found = {}
    pattern = re.compile(r"^\s*set_(?:input|output)_delay\b.*\s-min\s+(-?[\d.]+)\s+\[get_ports\s+\{?([^}\]]+)\}?\]",
                         re.M)
    for value, ports in pattern.findall(text):
        for group, (direction, names) in GROUPS.items():
            if set(ports.split()) == names:
                found.setdefault(group, []).append(float(value))
    for group in GROUPS:
        if len(set(found.get(group, []))) != 1:
            raise CannotRun(f"{sdc} gives {group} {len(set(found.get(group, [])))} minimum delays, not one")
    return {group: values[0] for group, values in found.items()}


def constraint_budgets(sdc, outline):
    """{grade: {group: ps}} of the outline in the partition's constraints: the functional mode's
    blocks by outline and grade, and the shift mode's by outline, which holds the 1.024 GHz ones."""
    try:
        text = sdc.read_text()
    except OSError as error:
        raise CannotRun(str(error))
    found = {}
    for name, grade, values in re.findall(r"^\s*(\w+)(?:,(\d+))?\s*\{\s*array set budget \{([^}]*)\}", text, re.M):
        if name != outline:
            continue
        words = values.split()
        if len(words) % 2:
            raise CannotRun(f"{sdc}: unreadable budgets of {outline} {grade}")
        found[grade or "1024"] = {key: number(value, sdc) for key, value in zip(words[::2], words[1::2])}
    if not found:
        raise CannotRun(f"{sdc} has no budgets of the {outline} outline")
    return found


def budget_between(low, high):
    """The top's share plus half the rest, rounded to 10 ps, kept within the two limits; to 1 ps
    where no multiple of 10 lies between them."""
    middle = (low + high) / 2
    for step in (10, 1):
        budget = step * math.floor(middle / step + 0.5)
        if budget < low:
            budget += step
        elif budget > high:
            budget -= step
        if low <= budget <= high:
            return budget
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--outline", required=True, choices=["base", "square"])
    parser.add_argument("--measured", type=pathlib.Path, required=True,
                        help="folder of port_shares.tsv, top_clock.tsv, port_inside.tsv, partition_reference.tsv "
                             "and flat_arrivals.tsv")
    parser.add_argument("--arrivals", type=pathlib.Path,
                        help="the partition's register_arrivals.tsv, to compare the flat offsets with the taps' arrival "
                             "plus the partition's own")
    parser.add_argument("--sdc", type=pathlib.Path, default=ROOT / "constraints" / "lag_slice_func.sdc")
    parser.add_argument("--shift-sdc", type=pathlib.Path, default=ROOT / "constraints" / "lag_slice_shift.sdc")
    parser.add_argument("--check-constraints", action="store_true",
                        help="fail where the constraints' budgets of the outline differ from the derived ones")
    parser.add_argument("--compare", type=pathlib.Path, help="fail where this table differs from the derived one")
    parser.add_argument("-o", "--output", type=pathlib.Path, help="write the table here")
    args = parser.parse_args()
    try:
        status = derive(args)
    except CannotRun as error:
        print(f"derive: cannot run, {error}", file=sys.stderr)
        status = 2
    sys.exit(status)


def derive(args):
    measured = args.measured
    shares_path = measured / "port_shares.tsv"
    shares = by_group(shares_path, rows(shares_path, ["group", "direction", "instance", "setup_share_ps",
                                                      "hold_share_ps"]))
    inside_path = measured / "port_inside.tsv"
    inside = by_group(inside_path, rows(inside_path, ["group", "direction", "inside_ps"]))
    for group, found in inside.items():
        if len(found) != 1:
            raise CannotRun(f"{inside_path} gives {group} {len(found)} times")
    minimum = minimum_delays(args.sdc)

    # references and offsets
    clock_path = measured / "top_clock.tsv"
    clock = rows(clock_path, ["kind", "name", "slow_ps", "fast_ps"])
    top_reference = [row for row in clock if row["kind"] == "reference"]
    if len(top_reference) != 1:
        raise CannotRun(f"{clock_path} names {len(top_reference)} reference registers, not one")
    top_reference = top_reference[0]
    taps = {row["name"]: row for row in clock if row["kind"] == "tap"}
    partition_path = measured / "partition_reference.tsv"
    partition_reference = rows(partition_path, ["pin", "slow_ps", "fast_ps"])
    if len(partition_reference) != 1:
        raise CannotRun(f"{partition_path} names {len(partition_reference)} reference registers, not one")
    partition_reference = partition_reference[0]

    flat_path = measured / "flat_arrivals.tsv"
    flat = {row["instance"]: row for row in rows(flat_path, ["instance", "pin", "SS_ps", "FF_ps"])}
    if "top" not in flat or flat["top"]["pin"] != top_reference["name"]:
        raise CannotRun(f"{flat_path} does not time the top's reference {top_reference['name']}")
    instances = sorted((name for name in flat if name != "top"), key=lambda name: (len(name), name))
    if not instances or sorted(instances) != sorted(taps):
        raise CannotRun(f"{flat_path} and {clock_path} name different partition instances")
    offsets = {}
    for instance in instances:
        if flat[instance]["pin"] != partition_reference["pin"]:
            raise CannotRun(f"{flat_path} times {flat[instance]['pin']} in {instance}, not the partition's reference "
                            f"{partition_reference['pin']}")
        offsets[instance] = {corner: number(flat[instance][f"{corner}_ps"], flat_path)
                             - number(flat["top"][f"{corner}_ps"], flat_path) for corner in ("SS", "FF")}
    for group, found in shares.items():
        for row in found:
            if row["instance"] not in offsets:
                raise CannotRun(f"{shares_path} names {row['instance']}, which has no flat arrival")

    print(f"derive: top's reference {top_reference['name']}, partition's {partition_reference['pin']}")
    print("derive: offsets of the partitions' references from the top's, flat (ps)")
    for instance in instances:
        print(f"  {instance:9} SS {offsets[instance]['SS']:+6.1f}  FF {offsets[instance]['FF']:+6.1f}")

    # the same offsets from the taps' arrival plus the partition's own
    if args.arrivals:
        own = {row["pin"]: row for row in rows(args.arrivals, ["pin", "slow_ps", "fast_ps"])}
        if partition_reference["pin"] not in own:
            raise CannotRun(f"{args.arrivals} has no {partition_reference['pin']}")
        print("derive: the taps' arrival plus the partition's own, less the flat offset (ps)")
        for instance in instances:
            differences = []
            for corner, column in (("SS", "slow_ps"), ("FF", "fast_ps")):
                estimate = (number(taps[instance][column], clock_path)
                            + number(own[partition_reference["pin"]][column], args.arrivals)
                            - number(top_reference[column], clock_path))
                differences.append(f"{corner} {estimate - offsets[instance][corner]:+5.1f}")
            print(f"  {instance:9} {'  '.join(differences)}")

    # worst instance of each group, counted from the partition's reference
    worst = {}
    hold = {}
    for group, (direction, _) in GROUPS.items():
        sign = -1 if direction == "in" else 1
        for row in shares[group]:
            instance = row["instance"]
            share = number(row["setup_share_ps"], shares_path)
            effective = share + sign * offsets[instance]["SS"]
            if group not in worst or effective > worst[group][0]:
                worst[group] = (effective, share, instance)
            # inputs: the earliest arrival; outputs: the time the data must hold to
            late = number(row["hold_share_ps"], shares_path) - offsets[instance]["FF"]
            if group not in hold or (late < hold[group][0] if direction == "in" else late > hold[group][0]):
                hold[group] = (late, instance)
    partition = {group: number(inside[group][0]["inside_ps"], inside_path) for group in GROUPS}
    effective = {group: worst[group][0] for group in GROUPS}

    # The replica hop runs from lane 3 of one partition through the top to lane 0 of the next.
    # rep_in's share holds the launching neighbour's path and rep_out's the capturing one's, so
    # each side gives the hop (channel and the two references' skew) less the other partition's
    # share. Both groups take the worse of the two, so that the pair covers the hop when both
    # partitions use their budgets in full.
    hop = max(effective["rep_in"] - partition["rep_out"], effective["rep_out"] - partition["rep_in"])
    effective["rep_in"] = partition["rep_out"] + hop
    effective["rep_out"] = partition["rep_in"] + hop
    print(f"derive: replica hop {hop:.1f} ps, from rep_in {worst['rep_in'][0] - partition['rep_out']:.1f} ps "
          f"and from rep_out {worst['rep_out'][0] - partition['rep_in']:.1f} ps")

    header = ["grade", "group", "direction", "worst_instance", "top_share_ps"]
    header += [f"offset_SS_{instance}_ps" for instance in instances]
    header += [f"offset_FF_{instance}_ps" for instance in instances]
    header += ["replica_hop_ps", "effective_top_share_ps", "partition_share_ps", "remaining_ps", "budget_ps",
               "hold_instance", "hold_ps", "min_delay_ps", "hold_margin_ps"]
    lines = [f"# Generated by scripts/budgets/derive.py ({args.outline} outline) from the shares, references and flat "
             "arrivals measured on the final layouts; do not edit.", ",".join(header)]
    faults = []
    notes = []
    derived_budgets = {}
    for grade, period in PERIODS.items():
        budgets = derived_budgets[grade] = {}
        limits = {}
        for group in GROUPS:
            limits[group] = period - SETUP_UNCERTAINTY - partition[group]
            budgets[group] = None
            if limits[group] >= effective[group]:
                budgets[group] = budget_between(effective[group], limits[group])
            if budgets[group] is None:
                faults.append(f"{group} at {grade}: the top takes {effective[group]:.1f} ps and the partition "
                              f"{partition[group]:.1f} ps, {effective[group] - limits[group]:.1f} ps over the cycle "
                              f"less {SETUP_UNCERTAINTY:.0f}")

        # Where rounding leaves the pair short of the hop, the one with more room rounds up.
        need = period - SETUP_UNCERTAINTY + hop
        if budgets["rep_in"] is not None and budgets["rep_out"] is not None:
            pair = budgets["rep_in"] + budgets["rep_out"]
            if pair < need:
                roomier = max(("rep_in", "rep_out"), key=lambda group: limits[group] - budgets[group])
                raised = budgets[roomier] + 10 * math.ceil((need - pair) / 10)
                if raised <= limits[roomier]:
                    budgets[roomier] = raised
                    pair = budgets["rep_in"] + budgets["rep_out"]
            if pair < need:
                faults.append(f"rep_in and rep_out at {grade}: the budgets add up to {pair:g} ps, the hop needs "
                              f"{need:.1f} ps")

        for group, (direction, _) in GROUPS.items():
            # Inputs must arrive no earlier than the minimum delay plus the hold uncertainty. An
            # output's figure is listed against its own minimum delay in the same way, but the
            # partition's minimum output delays are not derived here, so it is only reported.
            late, hold_instance = hold[group]
            if direction == "in":
                margin = late - (minimum[group] + HOLD_UNCERTAINTY)
                if margin < 0:
                    faults.append(f"{group} at {grade}: earliest arrival {late:.1f} ps after the partition's "
                                  f"reference at FF ({hold_instance}), under the minimum delay {minimum[group]:g} ps "
                                  f"plus {HOLD_UNCERTAINTY:.0f}")
            else:
                margin = -minimum[group] - late - HOLD_UNCERTAINTY
                if margin < 0 and grade == "1152":
                    notes.append(f"{group}: the top needs the data held {late:.1f} ps after the partition's reference "
                                 f"at FF ({hold_instance}), {-margin:.1f} ps beyond the minimum output delay "
                                 f"{minimum[group]:g} ps less {HOLD_UNCERTAINTY:.0f}")
            budget = budgets[group]
            values = [grade, group, direction, worst[group][2], f"{worst[group][1]:.1f}"]
            values += [f"{offsets[name]['SS']:.1f}" for name in instances]
            values += [f"{offsets[name]['FF']:.1f}" for name in instances]
            values += [f"{hop:.1f}" if group in ("rep_in", "rep_out") else "", f"{effective[group]:.1f}",
                       f"{partition[group]:.1f}", f"{limits[group] - effective[group]:.1f}",
                       "" if budget is None else f"{budget:g}", hold_instance, f"{late:.1f}",
                       f"{minimum[group]:g}", f"{margin:.1f}"]
            lines.append(",".join(values))

    text = "\n".join(lines) + "\n"
    print(text, end="")
    for note in notes:
        print(f"derive: note, {note}")
    if args.check_constraints:
        for sdc in (args.sdc, args.shift_sdc):
            for grade, written in constraint_budgets(sdc, args.outline).items():
                for group in GROUPS:
                    derived = derived_budgets[grade][group]
                    if written.get(group) != derived:
                        given = f"{written[group]:g}" if group in written else "no budget"
                        faults.append(f"{group} at {grade}: {sdc.name} gives {given}, the derivation {derived:g}")
    if args.compare:
        try:
            committed = args.compare.read_text()
        except OSError as error:
            raise CannotRun(str(error))
        if committed != text:
            faults.append(f"{args.compare} is not the table that these measurements give")
    if faults:
        for fault in faults:
            print(f"derive: FAIL {fault}")
        return 1
    if args.output:
        args.output.write_text(text)
    return 0


if __name__ == "__main__":
    main()
