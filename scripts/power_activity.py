#!/usr/bin/env python3
"""Net activity of a stage netlist on the workload, from a Verilator SAIF trace.

usage: power_activity.py --netlist NETLIST.v --work FOLDER --output activity.tsv [--test workload] [--break-unit u_rpt]
"""

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
CELL_LIBERTY = FLOW_HOME / "platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
SRAM_DIR = PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
SRAM_MODELS = ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist",
               "RM_IHPSG13_1P_core_behavioral_bm_bist", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal"]
HAND_MODELS = Path(__file__).with_name("power_cells.v")
THREADS = os.environ.get("THREADS", "4")
TIME_LIMIT_S = 3600


def fail(message):
    print(f"POWER FAIL: {message}")
    sys.exit(1)


def run(command, log):
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=TIME_LIMIT_S)
    except FileNotFoundError:
        fail(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} ran past {TIME_LIMIT_S} s, log in {log}")
    return result.returncode


def cell_models(work):
    """Kit cells from their Liberty functions, less the ones modelled by hand."""
    script = work / "cells.ys"
    models = work / "cells.v"
    script.write_text(f"read_liberty -ignore_miss_func -ignore_miss_data_latch {CELL_LIBERTY}\n"
                      f"write_verilog -noattr {models}\n")
    if run(["yosys", "-q", "-s", str(script)], work / "cells.log") != 0:
        fail(f"yosys did not model the cells, log in {work / 'cells.log'}")
    by_hand = set(re.findall(r"^module (\w+)", HAND_MODELS.read_text(), re.M))
    text = models.read_text()
    kept = [block for block in re.split(r"(?m)^(?=module )", text)
            if not (match := re.match(r"module (\w+)", block)) or match[1] not in by_hand]
    models.write_text("".join(kept))
    return models


def used_cells(netlist):
    text = netlist.read_text()
    modules = re.findall(r"^module (\w+)", text, re.M)
    if len(modules) != 1:
        fail(f"{netlist} holds {len(modules)} modules, and only a flat netlist is simulated")
    return set(re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", text, re.M)) - {"module", "input", "output", "wire", "assign"}


IDENTIFIER = r"\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-FxzXZ]+"


def plain(name):
    return name.strip().lstrip("\\")


def connections(netlist):
    """{(instance, pin): net}, a bus pin taken bit by bit."""
    text = netlist.read_text()
    found = {}
    nets = set()
    for cell, instance, body in re.findall(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", text, re.M | re.S):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        for pin, expression in re.findall(r"\.(\w+)\(((?:\\\S+\s|[^()])*)\)", body):
            expression = expression.strip()
            if not expression:
                continue
            if expression.startswith("{"):
                parts = [plain(part) for part in re.findall(IDENTIFIER, expression[1:-1])]
                for index, net in enumerate(reversed(parts)):
                    found[(plain(instance), f"{pin}[{index}]")] = net
                    nets.add(net)
            else:
                found[(plain(instance), pin)] = plain(expression)
                nets.add(plain(expression))
    if not found:
        fail(f"no cell connection read in {netlist}")
    return found, {net for net in nets if "'" not in net}


def parse_saif(path, scope, wiring):
    """{net: (density per second, duty)}, from the nets of the scope and the pins of its cells."""
    text = path.read_text()
    timescale = re.search(r"\(TIMESCALE\s+(\d+)\s*(s|ms|us|ns|ps|fs)\)", text)
    duration = re.search(r"\(DURATION\s+(\d+)\)", text)
    if not timescale or not duration:
        fail(f"{path} has no TIMESCALE or DURATION")
    unit = int(timescale[1]) * {"s": 1, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}[timescale[2]]
    ticks = int(duration[1])
    seconds = ticks * unit
    activity = {}
    path_now = []
    in_net = 0
    for line in text.splitlines():
        words = line.strip()
        if words.startswith("(INSTANCE "):
            path_now.append(words.split(None, 1)[1].strip())
            continue
        if words == "(NET":
            in_net = len(path_now)
            continue
        if words == ")":
            if in_net and in_net == len(path_now):
                in_net = 0
            elif path_now:
                path_now.pop()
            continue
        if not in_net or path_now[:len(scope)] != scope or len(path_now) > len(scope) + 1 or not words.startswith("("):
            continue
        match = re.match(r"\((\S+)\s+(.*)\)$", words)
        if not match:
            fail(f"{path}: cannot read '{words[:80]}'")
        counts = dict(re.findall(r"\((T0|T1|TZ|TX|TB|TC|IG)\s+(\d+)\)", match[2]))
        if "T1" not in counts or "TC" not in counts:
            fail(f"{path}: no T1 or TC in '{words[:80]}'")
        name = match[1].replace("\\", "")
        if len(path_now) > len(scope):
            name = wiring.get((path_now[-1], name))
            if name is None:
                continue
        activity.setdefault(name, (int(counts["TC"]) / seconds, int(counts["T1"]) / ticks))
    if not activity:
        fail(f"{path} has no net in {'/'.join(scope)}")
    return activity, seconds


def broken_copy(netlist, unit, work):
    prefix = re.escape(f"\\{unit}.")
    text, count = re.subn(rf"(^\s*sg13g2_s?dfr\w*\s+{prefix}\S+\s*\((?:[^;]*?))\.D\((?:\\\S+\s|[^()])*\)",
                          r"\1.D(1'b0)", netlist.read_text(), flags=re.M)
    if count == 0:
        fail(f"no flip-flop of {unit} in {netlist}")
    copy = work / f"broken_{netlist.name}"
    copy.write_text(text)
    print(f"{count} flip-flops of {unit} take D low in {copy}")
    return copy


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--test", default="workload")
    parser.add_argument("--break-unit", help="tie low the D input of every flip-flop of this unit, in a copy of the netlist")
    args = parser.parse_args()

    netlist = Path(args.netlist).resolve()
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    if not netlist.is_file():
        fail(f"cannot read {netlist}")
    if args.break_unit:
        netlist = broken_copy(netlist, args.break_unit, work)
    design = json.loads(Path("designs/sonora.json").read_text())
    bench = design["bench"]
    if f"+test={args.test}" not in bench["plusargs"]:
        fail(f"the bench has no run +test={args.test}")

    # Models
    models = cell_models(work)
    modelled = set(re.findall(r"^module (\w+)", models.read_text() + HAND_MODELS.read_text(), re.M))
    modelled |= set(SRAM_MODELS)
    missing = used_cells(netlist) - modelled
    if missing:
        fail(f"no simulation model for {', '.join(sorted(missing))}")

    tracer = work / "trace.sv"
    saif = work / "activity.saif"
    tracer.write_text("module power_trace;\n"
                      f"  initial begin\n    $dumpfile(\"{saif}\");\n    $dumpvars(0, {bench['top']}.dut);\n  end\n"
                      "endmodule\n\n"
                      f"bind {bench['top']} power_trace power_trace();\n")

    sram_files = [str(SRAM_DIR / f"{name}.v") for name in SRAM_MODELS]
    bench_files = [str(Path(file).resolve()) for file in bench["files"]]
    build = work / "obj"
    command = ["verilator", "--binary", "--timing", "--trace-saif", "--trace-underscore", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-DFUNCTIONAL",
               "--x-initial", "unique", "--x-assign", "unique", "--output-split", "20000",
               "-j", THREADS, "--Mdir", str(build), "--top-module", bench["top"], "-o", "bench",
               *bench_files, str(netlist), str(models), str(HAND_MODELS), *sram_files, str(tracer)]
    (work / "build.cmd").write_text(" ".join(command) + "\n")
    if run(command, work / "build.log") != 0:
        tail = "\n".join((work / "build.log").read_text().splitlines()[-10:])
        fail(f"verilator did not build the bench, log in {work / 'build.log'}\n{tail}")

    log = work / "run.log"
    saif.unlink(missing_ok=True)
    run([str(build / "bench"), f"+test={args.test}"], log)
    verdicts = [line for line in log.read_text().splitlines() if re.match(r"^BENCH (PASS|FAIL)", line)]
    if not verdicts or verdicts[-1] != "BENCH PASS":
        fail(f"the +test={args.test} run on {netlist.name} did not pass, log in {log}")
    if not saif.is_file():
        fail(f"the run wrote no {saif}")

    wiring, nets = connections(netlist)
    activity, seconds = parse_saif(saif, [bench["top"], "dut"], wiring)
    unknown = nets - set(activity)
    if len(unknown) > 0.01 * len(nets):
        fail(f"the trace gives no activity for {len(unknown)} of {len(nets)} nets, such as {', '.join(sorted(unknown)[:5])}")
    with open(args.output, "w") as output:
        output.write(f"# generated by scripts/power_activity.py from {netlist} on +test={args.test}, {seconds * 1e9:.1f} ns\n")
        output.write("net\tdensity\tduty\n")
        for name, (density, duty) in sorted(activity.items()):
            output.write(f"{name}\t{density:.6g}\t{duty:.6g}\n")
    print(f"POWER ACTIVITY {len(activity)} nets over {seconds * 1e9:.1f} ns ({len(unknown)} connected nets without), "
          f"BENCH PASS, in {args.output}")


if __name__ == "__main__":
    main()
