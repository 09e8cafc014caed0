#!/usr/bin/env python3
"""Latencies of a set's results from latency_monitor's event logs, held to the
specification's table (Lane controller) and the settings transfer bound
(Settings). usage: latency_check.py RUN_DIR..."""

import re
import sys
from collections import Counter

RING_NS = 50.0

# Cycles from the lanes' start of a set, first cycle holding the result
EXPECTED = {
    "sets counted": (1, 1),
    "baseline flag cleared": (25, 25),
    "baseline words written": (32, 46),
    "noise words written": (38, 52),
    "baseline flag set": (50, 50),
    "rpt_valid rises": (192, 192),
    "lane start after the FIFO write": (4, 5),
}


def fail(text):
    print(f"LATENCY FAIL: {text}")
    sys.exit(1)


def read_run(run_dir):
    match = re.search(r"_(\d+\.\d+)_(\d+\.\d+)$", run_dir)
    if not match:
        fail(f"no clock periods in the run name {run_dir}")
    period, ratio = float(match.group(1)), float(match.group(2))
    try:
        lines = open(f"{run_dir}/events.txt").read().split("\n")
    except OSError:
        fail(f"no event log in {run_dir}")
    figures = {name: [] for name in EXPECTED}
    settings = []
    writes = []
    last_start = last_start_time = None
    listen_end = idle_end = group15_end = scan_first = None
    settings_events = []
    for line in lines:
        fields = line.split()
        if not fields:
            continue
        kind = fields[0]
        if kind in ("RD", "RA"):
            writes = []
            last_start = last_start_time = listen_end = idle_end = group15_end = scan_first = None
        elif kind == "W":
            # The lanes keep up with a set written into an empty FIFO that
            # finds them free, 42 cycles after they started the one before,
            # by the time the read side can see it
            time = float(fields[1])
            free = last_start_time is None or last_start_time + 42 * period <= time + 5 * period
            writes.append((time, len(writes) == 0 and free))
        elif kind == "S":
            cycle, time = int(fields[1]), float(fields[2])
            group, window, index, last, calibrate = (int(x) for x in fields[3:8])
            if writes:
                written, alone = writes.pop(0)
                if alone:
                    figures["lane start after the FIFO write"].append(round((time - written) / period))
            last_start = cycle
            last_start_time = time
            if window == 1 and last == 1:
                listen_end = cycle
                if group == 15:
                    group15_end = (cycle, calibrate)
            if window == 2 and last == 1:
                idle_end = cycle
            if group == 0 and window == 0 and index == 0:
                scan_first = (cycle, calibrate)
        elif kind == "C" and last_start is not None:
            figures["sets counted"].append(int(fields[1]) - last_start)
        elif kind == "B" and listen_end is not None:
            figures["baseline words written"].append(int(fields[1]) - listen_end)
        elif kind == "N" and idle_end is not None:
            figures["noise words written"].append(int(fields[1]) - idle_end)
        elif kind == "F":
            cycle, before, after = int(fields[1]), fields[2], fields[3]
            cleared = any(b == "1" and a == "0" for b, a in zip(before, after))
            raised = any(b == "0" and a == "1" for b, a in zip(before, after))
            if cleared and scan_first and scan_first[1]:
                figures["baseline flag cleared"].append(cycle - scan_first[0])
            if raised and group15_end and group15_end[1]:
                figures["baseline flag set"].append(cycle - group15_end[0])
        elif kind == "R" and group15_end is not None:
            figures["rpt_valid rises"].append(int(fields[1]) - group15_end[0])
        elif kind in ("SW", "SL", "SC", "RR"):
            settings_events.append((kind, float(fields[1])))
        else:
            fail(f"unparsed line in {run_dir}: {line}")

    # A write reaches the shadow copy at the first capture after the first load after it
    for position, (kind, time) in enumerate(settings_events):
        if kind != "SW":
            continue
        later = settings_events[position + 1:]
        if any(k == "RR" for k, _ in later[:4]):
            continue
        load = next((t for k, t in later if k == "SL" and t > time), None)
        capture = next((t for k, t in later if k == "SC" and load is not None and t > load), None)
        if capture is not None:
            settings.append(capture - time)
    bound = 10 * RING_NS + 9 * ratio * period
    return figures, settings, bound


if len(sys.argv) < 2:
    fail("no run folders given")
status = 0
seen_anywhere = set()
for run_dir in sys.argv[1:]:
    figures, settings, bound = read_run(run_dir)
    seen_anywhere.update(name for name, values in figures.items() if values)
    if settings:
        seen_anywhere.add("settings")
    name = run_dir.rstrip("/").split("/")[-1]
    for figure, (low, high) in EXPECTED.items():
        values = figures[figure]
        if not values:
            continue
        outside = [v for v in values if v < low or v > high]
        seen = f"{min(values)} to {max(values)}" if min(values) != max(values) else f"{min(values)}"
        if outside:
            status = 1
            print(f"LATENCY FAIL: {name}: {figure}: {len(outside)} of {len(values)} outside {low} to {high}"
                  f" (seen {seen}, most often {Counter(outside).most_common(3)})")
        else:
            print(f"LATENCY {name}: {figure}: {len(values)} seen, {seen} cycles")
    if settings:
        longest = max(settings)
        if longest > bound:
            status = 1
            print(f"LATENCY FAIL: {name}: settings write to shadow copy {longest:.1f} ns, over {bound:.1f} ns")
        else:
            print(f"LATENCY {name}: settings write to shadow copy: {len(settings)} writes, longest {longest:.1f} ns"
                  f" (bound {bound:.1f} ns)")

for figure in list(EXPECTED) + ["settings"]:
    if figure not in seen_anywhere:
        status = 1
        print(f"LATENCY FAIL: {figure}: not seen in any run")
if status == 0:
    print(f"LATENCY PASS: {len(sys.argv) - 1} runs within the specification's latencies")
sys.exit(status)
