#!/usr/bin/env python3
"""Power of a sonora layout by group, by unit and by part of the clock network.

usage: power_report.py --instances instances.tsv --db layout.odb --activity activity.tcl|activity.tsv
                       --work FOLDER [--spef parasitics.spef] [--output report.txt] [--reference instances.tsv]
"""

import argparse
import json
import os
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

# Parts of the clock network, first match wins. A row takes an instance name
# pattern, a cell pattern or None, and the clocks that the cell may carry or
# None. Generic repair and load names count only on the trees that the tree
# builder made, so that one on clk_dsp stops the report.
CLOCK_PARTS = [
    ("controller", r"^u_occ_(dsp|afe)\.", None, None),
    ("controller", r"^clk_(dsp|afe)_controller_buffer\d*$", None, None),
    ("trunk", r"^clk_dsp_trunk_\d+$", None, None),
    ("drive", r"^clk_dsp_\w+?_(drive|pad_\d+(_\d+)?)$", None, None),
    ("gate", r"^clk_dsp_\w+?_gate$", None, None),
    ("gate", r"^u_\w+(\[\d+\])?\.\S*gate\S*$", r"^sg13g2_slgcp_1$", {"clk_dsp"}),
    ("root", r"^clk_dsp_\w+?_root(_\d+)?$", None, None),
    ("level", r"^clk_dsp_\w+?_l(\d+)_\d+$", None, None),
    ("other trees", r"^clkbuf_\w+_clk_(afe|ring)_root$", None, {"clk_afe", "clk_ring"}),
    ("other trees", r"^clk_ring_entry_buffer\d*$", None, None),
    ("other trees", r"^u_ring_mux\.", None, None),
    ("other trees", r"^scan_clk_", None, None),
    ("other trees", r"^(clkload|wire)\d+$", None, {"clk_afe", "clk_ring"}),
]
PART_ORDER = ["controller", "trunk", "drive", "gate", "root"]
BRANCH = re.compile(r"^clk_dsp_(\w+?)_(drive|pad_\d+(_\d+)?|gate|root(_\d+)?|l\d+_\d+)$")
GATE = re.compile(r"^u_\w+(\[\d+\])?\.\S*gate\S*$")
TREE_NAMES = re.compile(r"^(scan_clk_|clkbuf_|clk_ring_entry_buffer)")

# Units of instances without a unit prefix
TOP_UNITS = [
    ("spares", r"^spare_\d+_"),
    ("fill, tap, antenna", r"^(FILLER_|ANTENNA_|TAP_|PHY_)"),
    ("reset and scan enable trees", r"^(scan_en|rst_\w+?)_tree_"),
    ("top-level buffers and logic", r"."),
]

GROUPS = ["clock", "sequential", "combinational", "macro"]
# Sums may differ from the table's totals by rounding alone, a part in a million.
TOLERANCE = 1e-6


def fail(message):
    print(f"POWER FAIL: {message}")
    sys.exit(1)


def milliwatts(watts):
    return watts * 1e3


def read_instances(path, renamed):
    if not path.is_file():
        fail(f"cannot read {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{path} has no instances header")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        words = line.split("\t")
        try:
            name, cell = words[0], words[1]
            internal, switching, leakage, total = (float(word) for word in words[2:6])
        except (IndexError, ValueError):
            fail(f"{path}:{number}: cannot read '{line[:80]}'")
        if len(words) != 6:
            fail(f"{path}:{number}: {len(words)} columns")
        if abs(internal + switching + leakage - total) > 1e-6 * max(abs(total), 1e-9):
            fail(f"{path}:{number}: {name} parts do not add up to its total")
        rows[renamed.get(name, name)] = (cell, internal, switching, leakage, total)
    if not rows:
        fail(f"{path} lists no instance")
    return rows


def read_network(path, renamed):
    if not path.is_file():
        fail(f"cannot read {path}")
    network = {"clock_cell": {}, "register": {}, "macro": {}, "sink": {}, "net": {}, "clock_pin_power": {}, "total": None}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("#"):
            continue
        words = line.split("\t")
        kind = words[0]
        try:
            if kind == "total":
                network["total"] = (float(words[1]), int(words[2]))
            elif kind == "clock_cell":
                name, cell, clocks, inputs, outputs, every = words[1:7]
                network[kind][renamed.get(name, name)] = {
                    "cell": cell, "clocks": set(clocks.split(",")), "inputs": [net for net in inputs.split(",") if net],
                    "outputs": [net for net in outputs.split(",") if net and net != "-"], "every_output": every == "1"}
            elif kind in ("register", "macro", "sink"):
                name, cell = words[1:3]
                inputs = words[3] if len(words) > 3 else ""
                network[kind][name] = {"cell": cell, "inputs": [net for net in inputs.split(",") if net]}
            elif kind == "net":
                name, driver, pin_cap, wire_cap = words[1:5]
                network[kind][name] = {"driver": renamed.get(driver, driver), "pin": float(pin_cap), "wire": float(wire_cap)}
            elif kind == "clock_pin_power":
                network[kind][words[1]] = tuple(float(word) for word in words[2:6])
            else:
                raise ValueError(kind)
        except (IndexError, ValueError):
            fail(f"{path}:{number}: cannot read '{line[:80]}'")
    if network["total"] is None or not network["clock_cell"] or not network["net"]:
        fail(f"{path} is incomplete")
    return network


def run_network(args, work):
    network = work / "network.tsv"
    if args.network:
        return Path(args.network)
    for path in (args.db, args.activity, args.spef):
        if path and not Path(path).is_file():
            fail(f"cannot read {path}")
    environment = dict(os.environ, POWER_DB=args.db, POWER_ACTIVITY=args.activity, POWER_OUT=str(work))
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    environment.setdefault("PDK_ROOT", "/opt/pdk")
    if args.spef:
        environment["POWER_SPEF"] = args.spef
    log = work / "network.log"
    threads = environment.get("THREADS", "4")
    try:
        with open(log, "w") as output:
            result = subprocess.run(["openroad", "-no_splash", "-threads", threads, "-exit", "scripts/power_network.tcl"],
                                    stdout=output, stderr=subprocess.STDOUT, env=environment, timeout=3600)
    except FileNotFoundError:
        fail("openroad is not installed")
    except subprocess.TimeoutExpired:
        fail(f"the clock network session ran out of time, log in {log}")
    if result.returncode != 0 or "POWER NETWORK written" not in log.read_text():
        tail = "\n".join(log.read_text().splitlines()[-5:])
        fail(f"the clock network session failed, log in {log}\n{tail}")
    return network


def clock_part(name, facts):
    for part, pattern, cell, clocks in CLOCK_PARTS:
        found = re.search(pattern, name)
        if not found or (cell and not re.search(cell, facts["cell"])):
            continue
        if clocks is not None and not facts["clocks"] <= clocks:
            continue
        if part == "level":
            return "leaf" if found[1] == "1" else f"level {found[1]}"
        return part
    return None


def unit_of(name, group):
    if group == "clock":
        return "clock tree"
    if "." in name:
        return name.split(".", 1)[0]
    return next(unit for unit, pattern in TOP_UNITS if re.search(pattern, name))


def add(total, values):
    for index, value in enumerate(values):
        total[index] += value


def table(lines, header, rows, widths):
    lines.append("  ".join(f"{word:>{width}}" if index else f"{word:<{width}}" for index, (word, width) in enumerate(zip(header, widths))))
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(f"{word:>{width}}" if index else f"{word:<{width}}" for index, (word, width) in enumerate(zip(row, widths))))


def figures(values):
    return [f"{milliwatts(value) + 0.0:.3f}" if abs(value) >= 5e-7 else "0.000" for value in values]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True)
    parser.add_argument("--db", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--spef")
    parser.add_argument("--work", required=True)
    parser.add_argument("--network", help="a network.tsv written before, in place of a new session")
    parser.add_argument("--output")
    parser.add_argument("--rename", action="append", default=[], help="OLD=NEW, an instance renamed on reading")
    parser.add_argument("--label", default="")
    parser.add_argument("--reference", help="another instances table of the same layout, compared by group")
    parser.add_argument("--figures", help="the sign-off's report.json, whose power figures the groups must repeat")
    args = parser.parse_args()

    renamed = dict(item.split("=", 1) for item in args.rename)
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    rows = read_instances(Path(args.instances), renamed)
    network = read_network(run_network(args, work), renamed)
    clock_cells = network["clock_cell"]

    # Groups as the sign-off takes them: macro, then clock (any output on a
    # clock), then registers and latches, then the rest
    group_of = {}
    for name, (cell, *_) in rows.items():
        if name in network["macro"]:
            group_of[name] = "macro"
        elif name in clock_cells:
            group_of[name] = "clock"
        elif name in network["register"]:
            group_of[name] = "sequential"
        else:
            group_of[name] = "combinational"
    missing = [name for name in list(clock_cells) + list(network["register"]) + list(network["macro"]) if name not in rows]
    if missing:
        fail(f"{len(missing)} instances of the database are not in the table: {', '.join(missing[:5])}")

    groups = defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
    for name, (cell, *values) in rows.items():
        add(groups[group_of[name]], values)
    total = [sum(row[index] for row in rows.values()) for index in range(1, 5)]
    grouped = sum(groups[group][3] for group in GROUPS)
    if abs(grouped - total[3]) > TOLERANCE * total[3] or set(groups) - set(GROUPS):
        fail("the groups do not add up to the total")
    session_total, session_count = network["total"]
    session_error = (session_total - total[3]) / total[3]
    if abs(session_error) > 0.01:
        fail(f"the clock network session computes {milliwatts(session_total):.3f} mW against the table's "
             f"{milliwatts(total[3]):.3f} mW, so they did not read the same design and activity")

    # OpenSTA's report_power counts a cell as clock only if every output is
    # on a clock, so cells without outputs join it there.
    report_power_moved = sum(rows[name][4] for name, facts in clock_cells.items() if not facts["every_output"])
    report_power_moved -= sum(values[4] for name, values in rows.items()
                              if name not in clock_cells and name not in network["macro"] and values[0].startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna")))

    # Parts of the clock network
    unclassified = []
    part_of = {}
    for name, facts in clock_cells.items():
        part = clock_part(name, facts)
        if part is None:
            unclassified.append(f"{name} ({facts['cell']}, {','.join(sorted(facts['clocks']))})")
        part_of[name] = part
    if unclassified:
        fail(f"{len(unclassified)} clock cells match no part: {', '.join(unclassified[:10])}")
    if network["sink"]:
        fail(f"{len(network['sink'])} cells other than registers and memories load a clock: {', '.join(list(network['sink'])[:10])}")

    # A driver's switching power is split between wire and pins as its clock
    # nets' capacitance is.
    wire_share = {}
    for name, facts in clock_cells.items():
        nets = [network["net"][net] for net in facts["outputs"] if net in network["net"]]
        load = sum(net["pin"] + net["wire"] for net in nets)
        wire_share[name] = sum(net["wire"] for net in nets) / load if load > 0 else 0.0

    parts = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0])
    for name in clock_cells:
        _, internal, switching, leakage, _ = rows[name]
        wire = switching * wire_share[name]
        add(parts[part_of[name]], [1, internal, switching - wire, wire, leakage, internal + switching - wire + leakage])
    levels = sorted((part for part in parts if part.startswith("level ")), key=lambda part: -int(part.split()[1]))
    order = [part for part in PART_ORDER + levels + ["leaf", "other trees"] if part in parts]
    parts_cells = sum(parts[part][5] for part in order)
    parts_wires = sum(parts[part][3] for part in order)
    if abs(parts_cells + parts_wires - groups["clock"][3]) > TOLERANCE * total[3]:
        fail("the parts of the clock network do not add up to the clock group")

    clock_pins = {"register": [0, 0.0], "macro": [0, 0.0]}
    for kind in clock_pins:
        for name, facts in network[kind].items():
            if facts["inputs"]:
                if name not in network["clock_pin_power"]:
                    fail(f"no clock pin power for {name}")
                clock_pins[kind][0] += 1
                clock_pins[kind][1] += network["clock_pin_power"][name][0]

    off_network = [name for name in rows if TREE_NAMES.search(name) and name not in clock_cells]
    off_power = sum(rows[name][4] for name in off_network)

    # Branches of clk_dsp: every sink and tree cell traced up to its branch
    driver_of = {net: facts["driver"] for net, facts in network["net"].items()}

    def ancestry(nets):
        chain, seen = [], set()
        queue = list(nets)
        while queue:
            net = queue.pop(0)
            driver = driver_of.get(net)
            if driver is None or driver in seen or driver not in clock_cells:
                continue
            seen.add(driver)
            chain.append(driver)
            queue.extend(clock_cells[driver]["inputs"])
        return chain

    def branch_of(name, nets):
        chain = ([name] if name in clock_cells else []) + ancestry(nets)
        branch = next((BRANCH.match(cell)[1] for cell in chain if BRANCH.match(cell)), None)
        if branch is None and any("clk_dsp" in clock_cells[cell]["clocks"] for cell in chain):
            branch = "none"
        gate = next((cell for cell in chain if GATE.match(cell) and part_of.get(cell) == "gate"), "")
        return branch, gate

    branches = defaultdict(lambda: {"flops": 0, "srams": 0, "tree": 0, "tree_w": 0.0, "flops_w": 0.0, "pins_w": 0.0, "srams_w": 0.0})
    for name, facts in clock_cells.items():
        if "clk_dsp" in facts["clocks"] and part_of[name] not in ("controller", "trunk"):
            branch, gate = branch_of(name, facts["inputs"])
            if branch:
                branches[(branch, gate)]["tree"] += 1
                branches[(branch, gate)]["tree_w"] += rows[name][4]
    for kind, count, power in (("register", "flops", "flops_w"), ("macro", "srams", "srams_w")):
        for name, facts in network[kind].items():
            branch, gate = branch_of(name, facts["inputs"])
            if branch:
                branches[(branch, gate)][count] += 1
                branches[(branch, gate)][power] += rows[name][4]
                if kind == "register":
                    branches[(branch, gate)]["pins_w"] += network["clock_pin_power"].get(name, (0.0,))[0]

    # Units
    units = defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
    for name, (cell, *values) in rows.items():
        add(units[unit_of(name, group_of[name])], values)
    if abs(sum(unit[3] for unit in units.values()) - total[3]) > TOLERANCE * total[3]:
        fail("the units do not add up to the total")

    lines = [f"Power of {args.label or args.db}, generated by scripts/power_report.py",
             f"Instances {args.instances} ({len(rows)} rows), activity {args.activity}",
             f"Parasitics {args.spef or 'placement estimate'}",
             f"Clock network session {milliwatts(session_total):.3f} mW ({100 * session_error:+.3f}% against the table), "
             f"with the functional constraints and the kit's own SRAM Liberty",
             "", "Groups (mW)"]
    table(lines, ["Group", "Internal", "Switching", "Leakage", "Total", "Share"],
          [[group] + figures(groups[group]) + [f"{100 * groups[group][3] / total[3]:.1f}%"] for group in GROUPS]
          + [["total"] + figures(total) + ["100.0%"]], [14, 9, 9, 9, 9, 6])
    lines.append(f"report_power would move {milliwatts(report_power_moved):+.4f} mW out of the clock group "
                 "(cells with an output off the clock, less cells with no output)")

    lines += ["", "Units (mW)"]
    unit_rows = sorted(units.items(), key=lambda item: -item[1][3])
    table(lines, ["Unit", "Internal", "Switching", "Leakage", "Total", "Share"],
          [[unit] + figures(values) + [f"{100 * values[3] / total[3]:.1f}%"] for unit, values in unit_rows], [28, 9, 9, 9, 9, 6])

    lines += ["", "Clock network by part (mW)"]
    part_rows = [[part, str(parts[part][0])] + figures(parts[part][1:5] + [parts[part][5] + parts[part][3]]) for part in order]
    part_rows.append(["clock group", str(len(clock_cells))] + figures([groups["clock"][0], groups["clock"][1] - parts_wires,
                                                                       parts_wires, groups["clock"][2], groups["clock"][3]]))
    for label, kind in (("register clock pins", "register"), ("SRAM clock pins", "macro")):
        part_rows.append([label, str(clock_pins[kind][0])] + figures([clock_pins[kind][1], 0.0, 0.0, 0.0, clock_pins[kind][1]]))
    table(lines, ["Part", "Cells", "Internal", "Pins", "Wires", "Leakage", "Total"], part_rows, [20, 6, 9, 9, 9, 9, 9])
    lines.append("Pins and Wires part each cell's switching power as its clock nets' capacitance lies in pins and in wires.")
    lines.append("Register and SRAM clock pins are their internal power with only the clock network toggling, which the")
    lines.append("sequential and macro groups hold.")
    if "trunk" not in parts:
        lines.append("This database has no clk_dsp tree, so its clocks are ideal: the clock group holds the controllers and gates")
        lines.append("with the unbuffered nets they drive, and the registers' clock pins take the simulated activity with an ideal edge.")
    if off_network:
        lines.append(f"Tree cells off the clock network in this mode: {len(off_network)}, {milliwatts(off_power):.4f} mW (combinational)")

    lines += ["", "clk_dsp branches (mW)"]
    branch_rows = []
    for (branch, gate), values in sorted(branches.items()):
        branch_rows.append([branch, gate or "-", str(values["tree"]), str(values["flops"]), str(values["srams"])]
                           + figures([values["tree_w"], values["flops_w"], values["pins_w"], values["srams_w"]]))
    table(lines, ["Branch", "Below gate", "Tree", "Flops", "SRAMs", "Tree", "Flops", "Pins", "SRAMs"],
          branch_rows, [8, 38, 5, 6, 5, 8, 8, 8, 8])
    lines.append("Counts of tree cells (buffers and gates), flip-flops and SRAMs, then their power. Pins is the part of the")
    lines.append("flip-flops' power drawn by their clock pins. A gate's row holds the gate and everything below it. Branch none")
    lines.append("holds what the trunk or the controller drives straight, such as the controller's own flip-flops.")

    if args.reference:
        reference = read_instances(Path(args.reference), {})
        if reference.keys() != rows.keys():
            fail(f"{args.reference} lists other instances than {args.instances}")
        theirs = defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
        for name, (cell, *values) in reference.items():
            add(theirs[group_of[name]], values)
        theirs["total"] = [sum(row[index] for row in reference.values()) for index in range(1, 5)]
        groups["total"] = total
        lines += ["", f"Against {args.reference} (mW)"]
        compared = []
        for group in GROUPS + ["total"]:
            ours, base = groups[group][3], theirs[group][3]
            compared.append([group, f"{milliwatts(base):.3f}", f"{milliwatts(ours):.3f}", f"{milliwatts(ours - base):+.3f}",
                             f"{100 * (ours - base) / base:+.1f}%" if base else "-"]
                            + [f"{milliwatts(groups[group][index] - theirs[group][index]):+.3f}" for index in range(3)])
        table(lines, ["Group", "Reference", "This", "Change", "Change", "Internal", "Switching", "Leakage"], compared,
              [14, 9, 9, 8, 7, 9, 9, 8])

    if args.figures:
        if not Path(args.figures).is_file():
            fail(f"cannot read {args.figures}")
        stated = json.loads(Path(args.figures).read_text()).get("figures", {})
        ours = {"power_mw": total[3], "clock_power_mw": groups["clock"][3], "sequential_power_mw": groups["sequential"][3],
                "combinational_power_mw": groups["combinational"][3], "macro_power_mw": groups["macro"][3],
                "internal_power_mw": total[0], "switching_power_mw": total[1], "leakage_power_mw": total[2]}
        lines += ["", f"Against the figures of {args.figures} (mW)"]
        compared = []
        for key, watts in ours.items():
            if key not in stated:
                fail(f"{args.figures} has no {key}")
            compared.append([key, f"{stated[key]:.4f}", f"{milliwatts(watts):.4f}", f"{milliwatts(watts) - stated[key]:+.4f}"])
            if abs(milliwatts(watts) - stated[key]) > 0.001 * max(stated["power_mw"], 1e-9):
                fail(f"{key} is {milliwatts(watts):.4f} mW here and {stated[key]:.4f} mW in {args.figures}")
        table(lines, ["Figure", "Sign-off", "This", "Change"], compared, [24, 9, 9, 8])

    lines += ["", f"POWER PASS: {milliwatts(total[3]):.2f} mW, clock {milliwatts(groups['clock'][3]):.2f} mW, "
              f"{len(clock_cells)} clock cells in {len(order)} parts"]
    text = "\n".join(lines) + "\n"
    if args.output:
        Path(args.output).parent.mkdir(parents=True, exist_ok=True)
        Path(args.output).write_text(text)
    print(text, end="")


if __name__ == "__main__":
    main()
