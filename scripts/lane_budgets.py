#!/usr/bin/env python3
# Lane port budgets

import argparse
import collections
import csv
import math
import re
import sys
import textwrap
import tomllib

ROUNDING_PS = 10
# Room added to each input transition budget for the next top layout, whose contexts move: run 014 drew
# budgets down to 40 ps (rst_n) from one layout, which any rebuilt top would have to meet to the picosecond.
# The lane is timed with the larger value, which is pessimistic for it.
TRANSITION_MARGIN_PS = 20
# Room added to each delay budget for the same reason: run 021's top moved the contexts of 118 lane pins by
# more than 40 ps beyond the budgets drawn from run 018's top (the per-lane reset copies and the routes round
# the channel corner south of u_lane5), against 16 pins on run 018 itself. The lane is timed against the larger
# value, and a flat slack that is better by the margin is stated in the entry's Spread line.
DELAY_MARGIN_PS = 30
# Room taken off each hold budget for the same reason, and for the lane's reference register, whose early and late
# arrivals lie a few ps either side of the mean from which the budgets count.
HOLD_MARGIN_PS = 20
GROUP_SPREAD_PS = 30
ALLOWED_PS = 40

# Interfaces in the order of the lane's constraints, with the patterns that name them whole
INTERFACES = [
    ("Reset and pass control", "input", ["rst_n", "ctl_*"]),
    ("Lane status", "output", ["sts_*"]),
    ("Unitary broadcast", "input", ["ub_*"]),
    ("Words in", "input", ["win_*"]),
    ("Words out", "output", ["wout_*"]),
    ("Scan chain inputs", "input", ["scan_in"]),
    ("Scan chain outputs", "output", ["scan_out"]),
]


def matches(patterns, name):
    """The sign-off rule: * is a wildcard, and a bus's name stands for its bits."""
    return any(re.fullmatch(".*".join(map(re.escape, pattern.split("*"))) + r"(\[\d+\])*", name) for pattern in patterns)


def bus_of(port):
    return re.sub(r"\[\d+\]$", "", port)


def fail(message):
    print(f"FAIL {'lane port budgets' if arguments.command == 'compare' else 'lane budgets'}: {message}", flush=True)
    sys.exit(1)


def read_csv(path):
    try:
        with open(path) as handle:
            rows = list(csv.DictReader(handle))
    except OSError as error:
        fail(f"{path} not readable: {error}")
    if not rows:
        fail(f"{path} holds no rows")
    return rows


def number(text, path):
    try:
        return float(text)
    except ValueError:
        fail(f"{path}: {text!r} is not a number")


# Budget file
def clock_arrival(path):
    try:
        return float(open(path).read().split()[0])
    except (OSError, ValueError, IndexError) as error:
        fail(f"{path} gives no mean clock arrival: {error}")


def write(arguments):
    contexts = read_csv(arguments.contexts)
    fast = read_csv(arguments.fast_contexts)
    lane_clock = clock_arrival(arguments.lane_clock)
    fast_clock = clock_arrival(arguments.fast_lane_clock)
    print(f"{len(contexts)} lane pin contexts from {arguments.contexts} and {len(fast)} from {arguments.fast_contexts}, "
          f"lane mean clock arrival {lane_clock:.1f} ps at SS and {fast_clock:.1f} ps at FF", flush=True)

    # Turn each context into the lane's input or output delay
    # The lane's own constraints count from the mean arrival at its registers, which lies lane_clock
    # after its clk pin, so that much comes off an input's context and onto an output's. The hold side
    # takes the earlier of the two corners, each with its own lane clock arrival.
    needs = collections.defaultdict(list)
    holds = collections.defaultdict(list)
    tied = []
    for rows, clock, corner in ((contexts, lane_clock, "SS"), (fast, fast_clock, "FF")):
        for row in rows:
            if row["context_ps"] == "constant":
                if corner == "SS":
                    tied.append(f"{row['instance']}/{row['port']}")
                continue
            sign = -1 if row["direction"] == "input" else 1
            if corner == "SS":
                needs[row["port"]].append((number(row["context_ps"], arguments.contexts) + sign * lane_clock, row))
            hold = number(row["hold_context_ps"], arguments.contexts if corner == "SS" else arguments.fast_contexts)
            holds[row["port"]].append((hold + sign * clock, corner, row))
    if set(holds) != set(needs):
        fail(f"the two corners list different ports: {sorted(set(holds) ^ set(needs))[:5]}")
    lanes = sorted({row["instance"] for row in contexts})
    print(f"{len(needs)} ports in {len(lanes)} lanes; tied off, left out: {', '.join(tied) or 'none'}", flush=True)

    # Sort the ports into their interfaces
    members = collections.defaultdict(dict)
    for port, found in needs.items():
        direction = found[0][1]["direction"]
        interface = next((i for i in INTERFACES if i[1] == direction and matches(i[2], port)), None)
        if interface is None:
            fail(f"{port} ({direction}) belongs to no interface")
        members[interface[0], direction].setdefault(bus_of(port), []).extend(found)

    lines = [
        f"# Generated by scripts/lane_budgets.py from the lane contexts of {arguments.source}; edit the generator, not this file",
        "",
        "# Each entry's second value is the most time that the top takes outside the lane in the functional mode at SS,",
        "# over the eight lanes in the top, the mirrored (MX) ones with their own pin positions and wires. It counts from",
        f"# the mean clock arrival at the lane's registers, has {DELAY_MARGIN_PS} ps added for the next top layout and is rounded up",
        f"# to the next {ROUNDING_PS} ps. The first value is the hold side: the least time outside on the earliest path, at SS",
        f"# or FF, less {HOLD_MARGIN_PS} ps and rounded down to the next {ROUNDING_PS} ps. It is negative where the top clocks its capture",
        "# register later than the lane's registers or launches from an early one. Buses share an entry where their",
        f"# worst setup contexts lie within {GROUP_SPREAD_PS} ps of each other. A Spread line gives the most by which a port's",
        "# flat setup slack can exceed its slack against the entry, and a Hold spread line the same for hold slack,",
        "# where that is over 40 ps. The shift mode keeps its shares of the 10 ns period and a minimum of 0 ps.",
    ]
    entries = 0
    for title, direction, patterns in INTERFACES:
        buses = members.get((title, direction))
        if not buses:
            continue

        # Group buses whose worst contexts lie close together
        worst = {bus: max(delay for delay, _ in found) for bus, found in buses.items()}
        groups = []
        for bus in sorted(worst, key=lambda b: (-worst[b], b)):
            if groups and worst[groups[-1][0]] - worst[bus] <= GROUP_SPREAD_PS:
                groups[-1].append(bus)
            else:
                groups.append([bus])

        lines += ["", f"# {title}"]
        for group in groups:
            found = [item for bus in group for item in buses[bus]]
            budget = math.ceil((max(delay for delay, _ in found) + DELAY_MARGIN_PS) / ROUNDING_PS) * ROUNDING_PS
            early = [item for bus in group for port in ports_of(holds, bus) for item in holds[port]]
            minimum = math.floor((min(delay for delay, _, _ in early) - HOLD_MARGIN_PS) / ROUNDING_PS) * ROUNDING_PS
            names = patterns if len(groups) == 1 else sorted(group)
            excess = max(budget - delay for delay, _ in found)
            if excess > ALLOWED_PS:
                lines += spread_line(found, budget, excess)
            hold_excess = max(delay - minimum for delay, _, _ in early)
            if hold_excess > ALLOWED_PS:
                lines += hold_spread_line(early, minimum, hold_excess)
            key = "input_ns" if direction == "input" else "output_ns"
            lines += [
                "[[timing.port]]",
                "name = [" + ", ".join(f'"{name}"' for name in names) + "]",
                'modes = ["func"]',
                f"{key} = [{minimum / 1000:.3f}, {budget / 1000:.3f}]",
            ]
            entries += 1
            print(f"{direction:6s} {', '.join(names):40s} {budget:4d} ps (contexts {min(d for d, _ in found):.1f} to "
                  f"{max(d for d, _ in found):.1f} ps), hold {minimum:4d} ps (contexts {min(d for d, _, _ in early):.1f} "
                  f"to {max(d for d, _, _ in early):.1f} ps)", flush=True)

    # Give each input bus its slowest transition
    transitions = collections.defaultdict(float)
    for row in contexts:
        if row["direction"] == "input":
            bus = bus_of(row["port"])
            transitions[bus] = max(transitions[bus], number(row["slew_ps"], arguments.contexts))
    if not transitions:
        fail(f"{arguments.contexts} gives no transition at a lane input")
    lines += [
        "",
        "# Transitions at the lane inputs",
        "# Each is the slowest transition at SS on any bit of the bus over the eight lanes in the top, tied-off pins",
        f"# included, plus {TRANSITION_MARGIN_PS} ps of room for the next top layout, rounded up to the next {ROUNDING_PS} ps. The lane's",
        "# timing views hold each pin of the bus to it at the top, and the lane's constraints give it to the BUFx4",
        "# that drives the bus. The table is [vars] because the sign-off configuration takes no other key here.",
        "[vars]",
    ]
    for bus in sorted(transitions):
        budget = math.ceil((transitions[bus] + TRANSITION_MARGIN_PS) / ROUNDING_PS) * ROUNDING_PS
        lines.append(f'{bus}_transition_ns = "{budget / 1000:.3f}"')
        print(f"input  {bus:40s} {budget:4d} ps transition (worst {transitions[bus]:.1f} ps)", flush=True)

    text = "\n".join(lines) + "\n"
    try:
        tomllib.loads(text)
    except ValueError as error:
        fail(f"the budget file would not parse: {error}")
    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(f"PASS lane budgets: {entries} entries written to {arguments.out}", flush=True)


def spread_line(found, budget, excess):
    """The reason why a port's flat slack can run ahead of its slack against budget."""
    by_lane = {}
    for delay, row in found:
        lane = row["instance"]
        if lane not in by_lane or delay > by_lane[lane][0]:
            by_lane[lane] = (delay, row)
    far_lane = max(by_lane, key=lambda lane: by_lane[lane][0])
    near_lane = min(by_lane, key=lambda lane: by_lane[lane][0])
    far, near = by_lane[far_lane], by_lane[near_lane]
    units = collections.Counter(source_of(row["far_end"]) for _, row in found)
    unit = units.most_common(1)[0][0]
    bits = collections.defaultdict(float)
    for delay, row in found:
        bits[row["port"]] = max(bits[row["port"]], delay)
    text = (f"Spread: the worst contexts run from {near[0]:.0f} ps ({near_lane}, {near[1]['orient']}) to {far[0]:.0f} ps "
            f"({far_lane}, {far[1]['orient']}), as the lanes lie at different distances from {unit}")
    if max(bits.values()) - min(bits.values()) > ROUNDING_PS:
        text += f", and the ports' own worst differ by {max(bits.values()) - min(bits.values()):.0f} ps"
    text += f", so a port's flat slack can exceed its slack against budget by up to {math.ceil(excess)} ps."
    return textwrap.wrap(text, 108, initial_indent="# ", subsequent_indent="# ")


def hold_spread_line(early, minimum, excess):
    """The reason why a port's flat hold slack can run ahead of its hold slack against budget."""
    least = min(early, key=lambda item: item[0])
    most = max(early, key=lambda item: item[0])
    text = (f"Hold spread: the hold contexts run from {least[0]:.0f} ps ({least[2]['instance']}/{least[2]['port']}, "
            f"{least[1]}) to {most[0]:.0f} ps ({most[2]['instance']}/{most[2]['port']}, {most[1]}), so a port's flat hold "
            f"slack can exceed its hold slack against budget by up to {math.ceil(excess)} ps.")
    return textwrap.wrap(text, 108, initial_indent="# ", subsequent_indent="# ")


def ports_of(table, bus):
    return [port for port in table if bus_of(port) == bus]


def source_of(pin):
    """The top unit, register or port at the far end of a lane pin's worst path."""
    if "/" not in pin:
        return "the cluster's ports"
    first = pin.split("/")[0]
    return first if first.startswith("u_") else "the top's " + re.sub(r"\[.*", "", first) + " registers"


# Flat slack against budget slack
def judge(flat_slack, budget_slack, spread):
    """A pin's verdict on one check, and its difference in ps where both sides are timed."""
    if flat_slack == "untimed" and budget_slack == "untimed":
        return "untimed in both", ""
    if flat_slack == "constant":
        return "tied off", ""
    if "untimed" in (flat_slack, budget_slack) or budget_slack == "missing":
        return "untimed on one side", ""
    difference = float(flat_slack) - float(budget_slack)
    if -ALLOWED_PS <= difference <= ALLOWED_PS:
        return "within 40 ps", f"{difference:.1f}"
    if ALLOWED_PS < difference <= spread + ALLOWED_PS:
        return "spread stated", f"{difference:.1f}"
    return "outside", f"{difference:.1f}"


def compare(arguments):
    flat = {corner: read_csv(path) for corner, path in (("SS", arguments.flat), ("FF", arguments.flat_fast))}
    alone = {corner: {row["port"]: row for row in read_csv(path)}
             for corner, path in (("SS", arguments.lane), ("FF", arguments.lane_fast))}
    fast_flat = {(row["instance"], row["port"]): row for row in flat["FF"]}
    try:
        text = open(arguments.budgets).read()
        entries = tomllib.loads(text).get("timing", {}).get("port", [])
    except (OSError, ValueError) as error:
        fail(f"{arguments.budgets} not readable: {error}")
    if not entries:
        fail(f"{arguments.budgets} holds no [[timing.port]] entry")

    # Read each entry's stated spreads, from the comment lines above it
    spreads = []
    comments = []
    for line in text.splitlines():
        if line.startswith("#"):
            comments.append(line.lstrip("# "))
        elif line.strip() == "[[timing.port]]":
            joined = " ".join(comments)
            setup = re.search(r"(?<!Hold )Spread:.*?up to (\d+(?:\.\d+)?) ps", joined)
            hold = re.search(r"Hold spread:.*?up to (\d+(?:\.\d+)?) ps", joined)
            spreads.append((float(setup.group(1)) if setup else 0.0, float(hold.group(1)) if hold else 0.0))
            comments = []
        elif not line.strip():
            comments = []
    if len(spreads) != len(entries):
        fail(f"{arguments.budgets}: {len(spreads)} entry headers for {len(entries)} entries")
    print(f"{len(flat['SS'])} lane pins flat, {len(alone['SS'])} ports alone, {len(entries)} budget entries; "
          f"setup compared at SS, hold at SS and FF", flush=True)

    # Judge setup at SS and hold at both corners
    checks = (("setup", "SS", "setup_slack_ps", 0), ("hold", "SS", "hold_slack_ps", 1), ("hold", "FF", "hold_slack_ps", 1))
    rows = []
    problems = []
    for row in flat["SS"]:
        port, lane = row["port"], row["instance"]
        index = next((i for i, entry in enumerate(entries) if matches(entry.get("name", []), port)
                      and "func" in entry.get("modes", ["func"])), None)
        result = {"group": ", ".join(entries[index]["name"]) if index is not None else "none", "instance": lane,
                  "port": port}
        verdicts = []
        for check, corner, column, side in checks:
            flat_row = row if corner == "SS" else fast_flat.get((lane, port))
            own = alone[corner].get(port)
            flat_slack = flat_row[column] if flat_row else "missing"
            budget_slack = own[column] if own else "missing"
            if index is None:
                verdict, difference = "no budget", ""
            elif flat_slack == "missing":
                verdict, difference = "untimed on one side", ""
            else:
                verdict, difference = judge(flat_slack, budget_slack, spreads[index][side])
            key = f"{check}_{corner}"
            result |= {f"{key}_flat_ps": flat_slack, f"{key}_budget_ps": budget_slack, f"{key}_difference_ps": difference,
                       f"{key}_verdict": verdict}
            if verdict in ("outside", "untimed on one side", "no budget"):
                problems.append(f"{lane}/{port} {check} at {corner}: flat {flat_slack} ps, against budget "
                                f"{budget_slack} ps ({verdict})")
            verdicts.append(verdict)
        result["transition_ps"] = row["slew_ps"]
        rows.append(result)

    with open(f"{arguments.out}/port_budgets.csv", "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)

    # Summarize by check, group and lane
    summary = ["Lane ports: slack flat and against budget (ps); setup at SS, hold at SS and FF"]
    for check, corner, _, _ in checks:
        key = f"{check}_{corner}"
        summary += ["", f"{check} at {corner}",
                    f"{'group':34s} {'lane':8s} {'ports':>5s} {'flat':>8s} {'budget':>8s} {'least':>8s} {'most':>8s}  verdicts"]
        table = collections.defaultdict(list)
        for row in rows:
            table[row["group"], row["instance"]].append(row)
        for (group, lane), members in sorted(table.items()):
            timed = [r for r in members if r[f"{key}_difference_ps"]]
            differences = [float(r[f"{key}_difference_ps"]) for r in timed]
            counts = collections.Counter(r[f"{key}_verdict"] for r in members)
            summary.append(f"{group[:34]:34s} {lane:8s} {len(members):5d} "
                           f"{min((float(r[f'{key}_flat_ps']) for r in timed), default=float('nan')):8.1f} "
                           f"{min((float(r[f'{key}_budget_ps']) for r in timed), default=float('nan')):8.1f} "
                           f"{min(differences, default=float('nan')):8.1f} {max(differences, default=float('nan')):8.1f}  "
                           + ", ".join(f"{count} {verdict}" for verdict, count in sorted(counts.items())))
        counts = collections.Counter(row[f"{key}_verdict"] for row in rows)
        summary += ["", f"{check} at {corner}: " + ", ".join(f"{count} {verdict}" for verdict, count in sorted(counts.items()))]
    summary += ["", f"{len(problems)} misses"] + [f"  {problem}" for problem in problems[:30]]
    with open(f"{arguments.out}/port_budgets.txt", "w") as handle:
        handle.write("\n".join(summary) + "\n")
    print("\n".join(summary), flush=True)

    if problems:
        pins = len({problem.split(" ")[0] for problem in problems})
        print(f"FAIL lane port budgets: {pins} of {len(rows)} lane pins ({len(problems)} checks) neither within "
              f"{ALLOWED_PS} ps nor explained, first {problems[0]}", flush=True)
        sys.exit(1)
    print(f"PASS lane port budgets: {len(rows)} lane pins within {ALLOWED_PS} ps or explained, setup at SS and hold at "
          f"SS and FF", flush=True)


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
writer = commands.add_parser("write")
writer.add_argument("--contexts", required=True)
writer.add_argument("--fast-contexts", required=True)
writer.add_argument("--lane-clock", required=True)
writer.add_argument("--fast-lane-clock", required=True)
writer.add_argument("--source", required=True)
writer.add_argument("--out", required=True)
comparer = commands.add_parser("compare")
comparer.add_argument("--flat", required=True)
comparer.add_argument("--flat-fast", required=True)
comparer.add_argument("--lane", required=True)
comparer.add_argument("--lane-fast", required=True)
comparer.add_argument("--budgets", required=True)
comparer.add_argument("--out", required=True)
arguments = parser.parse_args()
write(arguments) if arguments.command == "write" else compare(arguments)
