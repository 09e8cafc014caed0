#!/usr/bin/env python3
"""How often each register group of sonora loads on the bench's workload run."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

TAG = "LOADS"
DESIGN_FILE = "designs/sonora.json"
DOMAINS = ("clk_dsp", "clk_afe", "clk_ring")
TEST_CLOCK = "scan_clk"
THRESHOLDS = (0.1, 0.25, 0.5)
SUMMARY_ROWS = 40

# Yosys flip-flop cells and the pins that carry their state
FLOP_TYPES = {"$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$aldff", "$aldffe"}
KIT_FLOPS = {"sg13g2_sdfrbpq_1"}
# Kit cells on clock paths: output pin and the inputs that pass a clock
CLOCK_CELLS = {
    "sg13g2_slgcp_1": ("GCLK", ("CLK",)),
    "sg13g2_lgcp_1": ("GCLK", ("CLK",)),
    "sg13g2_or2_2": ("X", ("A", "B")),
    "sg13g2_mux2_2": ("X", ("A0", "A1")),
}
# The clock_gate wrapper's cell; its parent instance names the gate
GATE_CELL = "sg13g2_slgcp_1"
MACRO_PREFIX = "RM_IHPSG13_"
CELL_OUTPUTS = {"Y", "Q", "X", "CO"}


def fail(message):
    print(f"{TAG} FAIL: {message}", flush=True)
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as channel:
            return channel.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def write_text(path, text):
    with open(path, "w") as channel:
        channel.write(text)


def run(command, log, environment=None, limit=None):
    with open(log, "w") as channel:
        try:
            return subprocess.run(command, stdout=channel, stderr=subprocess.STDOUT,
                                  env=environment, timeout=limit).returncode
        except subprocess.TimeoutExpired:
            return None


# RTLIL signals, as lists of bits, least significant first. A bit is
# (wire, index) or a one-character constant.
class Module:
    def __init__(self, name):
        self.name = name
        self.wires = {}
        self.inputs = set()
        self.outputs = set()
        self.cells = []
        self.connections = []


def parse_constant(token):
    match = re.fullmatch(r"(\d+)'([01xzm-]*)", token)
    if match:
        width, digits = int(match.group(1)), match.group(2)
        if len(digits) > width:
            return None
        # Short constants extend with their leading x or z, else with 0
        extension = digits[0] if digits and digits[0] in "xz" else "0"
        return list(reversed(extension * (width - len(digits)) + digits))
    if re.fullmatch(r"-?\d+", token):
        value = int(token) & 0xFFFFFFFF
        return ["1" if value >> bit & 1 else "0" for bit in range(32)]
    return None


def parse_signal(module, tokens, position):
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            part, position = parse_signal(module, tokens, position)
            bits = part + bits
        return bits, position + 1
    if token[0] in "\\$":
        if token not in module.wires:
            raise ValueError(f"unknown wire {token}")
        width = module.wires[token]
        indices = list(range(width))
        position += 1
        if position < len(tokens):
            match = re.fullmatch(r"\[(\d+)(?::(\d+))?\]", tokens[position])
            if match:
                high = int(match.group(1))
                low = int(match.group(2)) if match.group(2) is not None else high
                if not low <= high < width:
                    raise ValueError(f"slice {tokens[position]} outside {token}")
                indices = list(range(low, high + 1))
                position += 1
        return [(token, index) for index in indices], position
    bits = parse_constant(token)
    if bits is None:
        raise ValueError(f"unexpected signal token {token}")
    return bits, position + 1


def parse_rtlil(text):
    modules = {}
    module = None
    cell = None
    blackbox_pending = False
    for number, line in enumerate(text.split("\n"), 1):
        stripped = line.strip()
        if not stripped or stripped.startswith("#") or stripped.startswith("autoidx"):
            continue
        tokens = stripped.split()
        keyword = tokens[0]
        try:
            if module is None:
                if keyword == "attribute":
                    blackbox_pending |= tokens[1] == "\\blackbox"
                elif keyword == "module":
                    module = Module(tokens[1])
                    module.blackbox = blackbox_pending
                    blackbox_pending = False
                else:
                    raise ValueError("outside a module")
            elif cell is not None:
                if keyword == "parameter":
                    cell["parameters"][tokens[-2]] = tokens[-1]
                elif keyword == "connect":
                    pin = plain(tokens[1])
                    cell["text"][pin] = " ".join(tokens[2:])
                    if not module.blackbox:
                        bits, end = parse_signal(module, tokens, 2)
                        if end != len(tokens):
                            raise ValueError("text after the signal")
                        cell["pins"][pin] = bits
                elif keyword == "end":
                    module.cells.append(cell)
                    cell = None
                else:
                    raise ValueError("unexpected line in a cell")
            elif keyword == "attribute":
                continue
            elif keyword == "wire":
                name = tokens[-1]
                width = 1
                options = tokens[1:-1]
                index = 0
                while index < len(options):
                    option = options[index]
                    if option == "width":
                        width = int(options[index + 1])
                        index += 2
                    elif option in ("input", "output", "inout"):
                        (module.inputs if option == "input" else module.outputs).add(name)
                        index += 2
                    elif option == "signed":
                        index += 1
                    else:
                        raise ValueError(f"wire option {option} not handled")
                module.wires[name] = width
            elif keyword == "cell":
                cell = {"type": tokens[1].lstrip("\\"), "name": tokens[2], "parameters": {},
                        "pins": {}, "text": {}, "line": number}
            elif keyword == "connect":
                left, end = parse_signal(module, tokens, 1)
                right, end = parse_signal(module, tokens, end)
                if end != len(tokens) or len(left) != len(right):
                    raise ValueError("connection of unequal widths")
                module.connections.append((left, right))
            elif keyword == "end":
                modules[module.name.lstrip("\\")] = module
                module = None
            else:
                raise ValueError(f"{keyword} is not expected after proc and memory mapping")
        except (ValueError, IndexError) as error:
            fail(f"unparsed line {number} of the netlist ({error}): {stripped[:100]}")
    if module is not None or cell is not None:
        fail("the netlist ends inside a module")
    return modules


def plain(name):
    return name[1:] if name.startswith("\\") else name


# Splits a.b[2].c into its parts, keeping dots inside brackets
def path_parts(name):
    parts = []
    depth = 0
    current = ""
    for character in name:
        if character == "[":
            depth += 1
        elif character == "]":
            depth -= 1
        if character == "." and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += character
    parts.append(current)
    return parts


def bit_text(module, bit):
    if isinstance(bit, str):
        return f"1'{bit}"
    wire, index = bit
    return wire if module.wires[wire] == 1 else f"{wire} [{index}]"


def register_name(module, cell):
    bits = cell["pins"]["Q"]
    wires = []
    for bit in bits:
        if isinstance(bit, str):
            fail(f"flop {cell['name']} drives a constant")
        if not wires or wires[-1][0] != bit[0]:
            wires.append([bit[0], []])
        wires[-1][1].append(bit[1])
    names = []
    for wire, indices in wires:
        text = plain(wire)
        if indices != list(range(module.wires[wire])):
            contiguous = indices == list(range(indices[0], indices[-1] + 1))
            if contiguous and len(indices) > 1:
                text += f"[{indices[-1]}:{indices[0]}]"
            elif contiguous:
                text += f"[{indices[0]}]"
            else:
                text += "[" + ",".join(str(index) for index in reversed(indices)) + "]"
        names.append(text)
    if wires[0][0].startswith("$"):
        names = [plain(cell["name"])]
    parts = path_parts(names[0])
    path = ".".join(parts[:-1])
    register = "+".join([parts[-1]] + [path_parts(name)[-1] for name in names[1:]])
    return path, register


class ClockTracer:
    def __init__(self, module, kit_ports):
        self.module = module
        self.alias = {}
        for left, right in module.connections:
            for target, source in zip(left, right):
                if not isinstance(target, str):
                    self.alias[target] = source
        self.driver = {}
        for cell in module.cells:
            outputs = kit_ports.get(cell["type"], CELL_OUTPUTS if cell["type"].startswith("$") else set())
            for pin, bits in cell["pins"].items():
                if pin in outputs:
                    for bit in bits:
                        self.driver[bit] = (cell, pin)

    def resolve(self, bit):
        seen = set()
        while bit in self.alias and bit not in seen:
            seen.add(bit)
            bit = self.alias[bit]
        return bit

    # Top clock ports and clock gates behind one flop clock pin
    def trace(self, bit):
        ports = set()
        gates = []
        pending = [bit]
        while pending:
            bit = self.resolve(pending.pop())
            if isinstance(bit, str):
                return None, None, f"clock tied to {bit}"
            if bit[0] in self.module.inputs:
                ports.add(plain(bit[0]))
                continue
            if bit not in self.driver:
                return None, None, f"clock {bit_text(self.module, bit)} has no driver"
            cell, pin = self.driver[bit]
            if cell["type"] not in CLOCK_CELLS or CLOCK_CELLS[cell["type"]][0] != pin:
                return None, None, f"clock driven by {cell['type']} {plain(cell['name'])}"
            if cell["type"] == GATE_CELL:
                gates.append(".".join(path_parts(plain(cell["name"]))[:-1]))
            for clock_pin in CLOCK_CELLS[cell["type"]][1]:
                pending.extend(cell["pins"][clock_pin])
        return ports, gates, None


def verilog_constant(text):
    bits = parse_constant(text)
    if bits is None:
        fail(f"unexpected constant {text}")
    return f"{len(bits)}'b{''.join(reversed(bits))}"


def classify(module, kit_ports):
    tracer = ClockTracer(module, kit_ports)
    groups = []
    clocks = {}
    problems = []

    # Each domain's port is counted too, as the reference for gated clocks
    for domain in DOMAINS:
        port = "\\" + domain
        if port not in module.inputs:
            fail(f"the top has no input {domain}")
        clocks[((port, 0), "1")] = {"index": len(clocks), "bit": (port, 0), "polarity": "1",
                                     "domain": domain, "gate": "", "port": True}
    for cell in module.cells:
        kind = cell["type"]
        if kind in CLOCK_CELLS or kind.startswith(MACRO_PREFIX) or not (kind in FLOP_TYPES or kind in KIT_FLOPS):
            if kind.startswith("$") and re.search(r"ff|latch|sr$|mem", kind) and kind not in FLOP_TYPES:
                problems.append(f"{plain(cell['name'])} is a {kind}, which this report does not classify")
            elif not kind.startswith("$") and kind not in CLOCK_CELLS and not kind.startswith(MACRO_PREFIX) \
                    and kind not in KIT_FLOPS:
                problems.append(f"kit cell {plain(cell['name'])} ({kind}) is not classified")
            continue
        parameters = cell["parameters"]
        if kind in KIT_FLOPS:
            polarity = "1"
            reset = "async"
            enable = False
        else:
            polarity = parameters.get("\\CLK_POLARITY", "1")
            if kind.startswith("$ad") or kind.startswith("$al"):
                reset = "async"
            elif kind.startswith("$sd"):
                reset = "sync"
            else:
                reset = "none"
            enable = kind.endswith("e")
        clock_bits = cell["pins"].get("CLK", [])
        if len(clock_bits) != 1:
            problems.append(f"{plain(cell['name'])} has no one-bit clock")
            continue
        ports, gates, problem = tracer.trace(clock_bits[0])
        if problem:
            problems.append(f"{plain(cell['name'])}: {problem}")
            continue
        functional = sorted(ports - {TEST_CLOCK})
        if len(functional) != 1 or functional[0] not in DOMAINS or len(gates) > 1:
            problems.append(f"{plain(cell['name'])}: clock reaches {sorted(ports)} through gates {gates}")
            continue
        clock_key = (tracer.resolve(clock_bits[0]), polarity)
        if clock_key not in clocks:
            clocks[clock_key] = {"index": len(clocks), "bit": clock_key[0], "polarity": polarity,
                                 "domain": functional[0], "gate": gates[0] if gates else "", "port": False}
        path, register = register_name(module, cell)
        condition = " | ".join(f"{pin} {plain(cell['text'][pin])}" for pin in ("EN", "SRST") if pin in cell["text"])
        groups.append({
            "cell": cell, "kind": kind, "path": path, "register": register,
            "unit": path_parts(path)[0] if path else "sonora", "width": len(cell["pins"]["Q"]),
            "domain": functional[0], "gate": gates[0] if gates else "", "reset": reset, "enable": enable,
            "clock": clocks[clock_key]["index"], "condition": condition or "-",
        })
    if problems:
        for problem in problems[:20]:
            print(f"  {problem}")
        fail(f"{len(problems)} cells could not be classified")
    return groups, clocks


# Probe wires and their connections, appended to the top module's RTLIL
PROBE_PINS = {"D": "d", "Q": "q", "EN": "enable", "SRST": "sync_reset", "ARST": "async_reset",
              "ALOAD": "async_load", "RESET_B": "async_reset", "SCD": "scan_data", "SCE": "scan_enable"}


def probe_rtlil(module, groups, clocks, fault):
    lines = ["  # load report probes, generated by scripts/load_report.py"]
    probes = []
    for clock in clocks.values():
        name = f"load_clock_{clock['index']}"
        lines.append(f"  wire \\{name}")
        lines.append(f"  connect \\{name} {bit_text(module, clock['bit'])}")
        probes.append(name)
    for index, group in enumerate(groups):
        cell = group["cell"]
        group["probes"] = {}
        for pin, role in PROBE_PINS.items():
            if pin not in cell["pins"]:
                continue
            name = f"load_{role}_{index}"
            lines.append(f"  wire width {len(cell['pins'][pin])} \\{name}")
            if fault == "drop-probe" and index == fault_group(groups) and pin == "EN":
                group["probes"][pin] = name
                probes.append(name)
                continue
            lines.append(f"  connect \\{name} {cell['text'][pin]}")
            group["probes"][pin] = name
            probes.append(name)
    return lines, probes


# The fault target works on the report register's first enabled group.
def fault_group(groups):
    for index, group in enumerate(groups):
        if group["unit"] == "u_rpt" and group["enable"] and group["domain"] == "clk_dsp":
            return index
    fail("no enabled group in u_rpt for the fault")


# The held flop takes its own output as its input, so it never loads again.
def hold_register(text, cell):
    lines = text.split("\n")
    for number in range(cell["line"], len(lines)):
        if lines[number].strip() == "end":
            break
        if lines[number].strip().startswith("connect \\D "):
            lines[number] = f"    connect \\D {cell['text']['Q']}"
            return "\n".join(lines)
    fail(f"cannot find the input of {plain(cell['name'])} for the fault")


def group_expressions(group):
    cell = group["cell"]
    parameters = cell["parameters"]
    probe = group["probes"]
    kind = group["kind"]
    d, q = probe["D"], probe["Q"]

    def active(pin, parameter):
        return f"({probe[pin]} == 1'b{parameters.get(parameter, '1')})"

    if kind in KIT_FLOPS:
        load = "1'b1"
        following = f"({probe['SCE']} ? {probe['SCD']} : {d})"
        held = f"!{probe['RESET_B']}"
        return load, following, held

    enabled = active("EN", "\\EN_POLARITY") if "EN" in probe else None
    reset = active("SRST", "\\SRST_POLARITY") if "SRST" in probe else None
    reset_value = verilog_constant(parameters["\\SRST_VALUE"]) if reset else None
    if kind in ("$dff", "$adff", "$aldff"):
        load, following = "1'b1", d
    elif kind in ("$dffe", "$adffe", "$aldffe"):
        load, following = enabled, f"({enabled} ? {d} : {q})"
    elif kind == "$sdff":
        load, following = "1'b1", f"({reset} ? {reset_value} : {d})"
    elif kind == "$sdffe":
        load = f"({enabled} || {reset})"
        following = f"({reset} ? {reset_value} : ({enabled} ? {d} : {q}))"
    elif kind == "$sdffce":
        load = enabled
        following = f"({enabled} ? ({reset} ? {reset_value} : {d}) : {q})"
    else:
        fail(f"no expressions for {kind}")
    if kind.startswith("$ad"):
        held = active("ARST", "\\ARST_POLARITY")
    elif kind.startswith("$al"):
        held = active("ALOAD", "\\ALOAD_POLARITY")
    else:
        held = "1'b0"
    return load, following, held


# Counting code placed inside the netlist's top module. At each edge of a
# flop's own clock it samples the values before the edge, as the flops do.
def counting_verilog(groups, clocks):
    lines = ["", "  // load counts, generated by scripts/load_report.py",
             f"  longint load_edges [0:{len(clocks) - 1}];",
             f"  longint load_enables [0:{len(groups) - 1}];",
             f"  longint load_changes [0:{len(groups) - 1}];",
             f"  longint load_moves [0:{len(groups) - 1}];"]
    for index, group in enumerate(groups):
        lines.append(f"  logic [{group['width'] - 1}:0] load_last_{index};")
    lines.append("")
    lines.append("  initial begin")
    lines.append(f"    for (int i = 0; i < {len(clocks)}; i++) load_edges[i] = 0;")
    lines.append(f"    for (int i = 0; i < {len(groups)}; i++) begin")
    lines.append("      load_enables[i] = 0;")
    lines.append("      load_changes[i] = 0;")
    lines.append("      load_moves[i] = 0;")
    lines.append("    end")
    lines.append("  end")
    for clock in clocks.values():
        edge = "posedge" if clock["polarity"] == "1" else "negedge"
        lines.append("")
        lines.append(f"  always @({edge} load_clock_{clock['index']}) begin")
        lines.append(f"    load_edges[{clock['index']}] = load_edges[{clock['index']}] + 1;")
        for index, group in enumerate(groups):
            if group["clock"] != clock["index"]:
                continue
            load, following, held = group_expressions(group)
            q = group["probes"]["Q"]
            lines.append(f"    if ({load}) load_enables[{index}] = load_enables[{index}] + 1;")
            lines.append(f"    if (!{held} && ({following} != {q})) load_changes[{index}] = load_changes[{index}] + 1;")
            lines.append(f"    if ({q} != load_last_{index}) load_moves[{index}] = load_moves[{index}] + 1;")
            lines.append(f"    load_last_{index} = {q};")
        lines.append("  end")
    lines.append("")
    lines.append("  final begin : load_dump")
    lines.append("    string path;")
    lines.append("    integer channel;")
    lines.append("    if (!$value$plusargs(\"load_counts=%s\", path))")
    lines.append("      path = \"load_counts.txt\";")
    lines.append("    channel = $fopen(path, \"w\");")
    lines.append("    $fdisplay(channel, \"end %0.3f\", $realtime);")
    lines.append(f"    for (int i = 0; i < {len(clocks)}; i++)")
    lines.append("      $fdisplay(channel, \"edges %0d %0d\", i, load_edges[i]);")
    lines.append(f"    for (int i = 0; i < {len(groups)}; i++)")
    lines.append("      $fdisplay(channel, \"group %0d %0d %0d %0d\", i, load_enables[i], load_changes[i], load_moves[i]);")
    lines.append("    $fclose(channel);")
    lines.append("  end")
    return lines


def kit_models(design):
    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    cell_dir = f"{pdk_root}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
    sram_dir = f"{pdk_root}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    models = [f"{cell_dir}/sg13g2_udp.v", f"{cell_dir}/sg13g2_stdcell.v"]
    models += [f"{sram_dir}/{macro}.v" for macro in design.get("macros") or []]
    models += [f"{sram_dir}/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
               f"{sram_dir}/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
    for model in models:
        if not os.path.isfile(model):
            fail(f"kit model {model} missing")
    return models


def bench_verdict(log_path, status):
    lines = [line for line in read_text(log_path).split("\n") if line.strip() and not line.startswith("- ")]
    if status is None:
        return "time-out"
    if any("BENCH FAIL" in line for line in lines):
        return "BENCH FAIL"
    if any(line.startswith("%Error") or "Assertion failed" in line for line in lines):
        return "error or failed assertion"
    if status != 0:
        return f"exit status {status}"
    if not lines or lines[-1].strip() != "BENCH PASS":
        return f"last line '{lines[-1].strip() if lines else ''}'"
    return None


def read_counts(path, groups, clocks):
    edges = {}
    counts = {}
    finish = None
    for number, line in enumerate(read_text(path).split("\n"), 1):
        fields = line.split()
        if not fields:
            continue
        try:
            if fields[0] == "end" and len(fields) == 2:
                finish = float(fields[1])
            elif fields[0] == "edges" and len(fields) == 3:
                edges[int(fields[1])] = int(fields[2])
            elif fields[0] == "group" and len(fields) == 5:
                counts[int(fields[1])] = tuple(int(field) for field in fields[2:])
            else:
                raise ValueError
        except ValueError:
            fail(f"unparsed line {number} of {path}: {line[:80]}")
    missing = [index for index in range(len(groups)) if index not in counts]
    if missing or len(edges) != len(clocks) or finish is None:
        fail(f"{path} lacks counts ({len(missing)} groups, {len(clocks) - len(edges)} clocks)")
    return edges, counts, finish


def ratio(part, whole):
    return part / whole if whole else 0.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=os.environ.get("LOAD_BUILD", "build/loads"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--fault", choices=("drop-probe", "hold-register"))
    parser.add_argument("--limit", type=int, default=900, help="seconds for the bench run")
    arguments = parser.parse_args()
    build = arguments.build
    started = time.time()

    for tool in ("yosys", "verilator", "make"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")
    for variable in ("FLOW_HOME", "PDK_ROOT"):
        if not os.environ.get(variable):
            fail(f"{variable} is not set (make sets it)")
    try:
        design = json.loads(read_text(DESIGN_FILE))
        bench = design["bench"]
        workload = bench["plusargs"][0]
        period = design["clocks"][0]["period_ns"]
        top = design["top"]
    except (ValueError, KeyError, IndexError) as error:
        fail(f"{DESIGN_FILE} does not name the bench and its first run ({error})")
    if "workload" not in workload:
        fail(f"the bench's first run is {workload}, not the workload")
    models = kit_models(design)
    os.makedirs(build, exist_ok=True)

    # Flat word-level netlist
    environment = dict(os.environ, LOAD_BUILD=build, YOSYS_MAX_THREADS="1")
    flat = f"{build}/flat.il"
    if os.path.exists(flat):
        os.remove(flat)
    status = run(["yosys", "-q", "-l", f"{build}/netlist.log", "-c", "scripts/load_netlist.tcl"],
                 f"{build}/netlist.out", environment)
    if status != 0 or not os.path.isfile(flat):
        fail(f"yosys did not write the netlist, log in {build}/netlist.log")
    text = read_text(flat)
    modules = parse_rtlil(text)
    if top not in modules:
        fail(f"the netlist has no module {top}")
    module = modules[top]
    kit_ports = {name: {plain(wire) for wire in other.outputs}
                 for name, other in modules.items() if other.blackbox}
    for name in module.wires:
        if plain(name).startswith("load_"):
            fail(f"the netlist already has a wire {plain(name)}, which the probes would take")

    # Groups, clocks and probes
    groups, clocks = classify(module, kit_ports)
    probe_lines, probes = probe_rtlil(module, groups, clocks, arguments.fault)
    if arguments.fault == "hold-register":
        text = hold_register(text, groups[fault_group(groups)]["cell"])
    end = text.rfind("\nend\n", text.find(f"module \\{top}\n"))
    if end < 0:
        fail("cannot find the end of the top module")
    write_text(f"{build}/probed.il", text[:end] + "\n" + "\n".join(probe_lines) + text[end:])
    netlist = f"{build}/sonora_loads.sv"
    status = run(["yosys", "-q", "-p", f"read_rtlil {build}/probed.il; write_verilog -noattr {netlist}"],
                 f"{build}/write.log")
    if status != 0 or not os.path.isfile(netlist):
        fail(f"yosys did not write the probed netlist, log in {build}/write.log")
    verilog = read_text(netlist)
    driven = set(re.findall(r"^\s*assign\s+\\?(load_\w+)\s*=", verilog, re.MULTILINE))
    undriven = [probe for probe in probes if probe not in driven]
    if undriven:
        fail(f"probe {undriven[0]} is not driven in the netlist ({len(undriven)} probes)")
    start = verilog.find(f"module {top}(")
    end = verilog.find("\nendmodule", start)
    if start < 0 or end < 0:
        fail(f"cannot find module {top} in {netlist}")
    verilog = verilog[:end] + "\n" + "\n".join(counting_verilog(groups, clocks)) + verilog[end:]
    write_text(netlist, "// Generated by scripts/load_report.py\n" + verilog)

    # Bench on the probed netlist
    objects = f"{build}/obj"
    shutil.rmtree(objects, ignore_errors=True)
    bench_files = bench["files"]
    command = ["verilator", "--binary", "--timing", "-j", str(arguments.threads), "--top-module", bench["top"],
               "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--Mdir", objects,
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O0"]
    command += [f"-I{folder}" for folder in (design.get("inc") or []) + (bench.get("inc") or [])]
    command += models + [netlist] + bench_files
    built = time.time()
    status = run(command, f"{build}/verilator.log")
    binary = f"{objects}/V{bench['top']}"
    if status != 0 or not os.path.isfile(binary):
        fail(f"verilator did not build the bench, log in {build}/verilator.log")
    counts_file = f"{build}/counts.txt"
    if os.path.exists(counts_file):
        os.remove(counts_file)
    simulated = time.time()
    log = f"{build}/workload.log"
    status = run([binary] + workload.split() + [f"+period_ns={period}", f"+load_counts={counts_file}"],
                 log, limit=arguments.limit)
    verdict = bench_verdict(log, status)
    if verdict:
        fail(f"the bench run {workload} on the probed netlist did not pass ({verdict}), log in {log}")
    edges, counts, finish = read_counts(counts_file, groups, clocks)
    finished = time.time()

    # Fractions, of the group's own clock and of its domain's port
    reference = {clock["domain"]: edges[clock["index"]] for clock in clocks.values() if clock["port"]}
    disagreements = []
    for index, group in enumerate(groups):
        loads, changes, moves = counts[index]
        own = edges[group["clock"]]
        domain_edges = reference[group["domain"]]
        group.update(edges=own, loads=loads, changes=changes, moves=moves,
                     enable_fraction=ratio(loads, own), change_fraction=ratio(changes, own),
                     enable_domain=ratio(loads, domain_edges), change_domain=ratio(changes, domain_edges),
                     stoppable=group["width"] * ratio(own - loads, reference["clk_dsp"])
                     if group["domain"] == "clk_dsp" else 0.0)
        if changes > own or loads > own or abs(moves - changes) > 2:
            disagreements.append(f"{group['path']}.{group['register']}: {loads} loads, {changes} changes, "
                                 f"{moves} output changes, {own} edges")
    if disagreements:
        for line in disagreements[:20]:
            print(f"  {line}")
        fail(f"{len(disagreements)} groups whose counted changes disagree with their outputs")

    write_tables(build, groups, clocks, edges, reference, finish, workload)
    print(read_text(f"{build}/summary.txt"), end="")
    flops = sum(group["width"] for group in groups)
    print(f"{TAG} PASS: {len(groups)} groups, {flops} flops, bench passed on the probed netlist "
          f"(netlist {built - started:.0f} s, build {simulated - built:.0f} s, run {finished - simulated:.0f} s)")


def write_tables(build, groups, clocks, edges, reference, finish, workload):
    columns = ["unit", "path", "register", "width", "clock", "gated_by", "reset", "enable", "cell",
               "clock_edges", "enable_edges", "change_edges", "enable_fraction", "change_fraction",
               "enable_fraction_clk_dsp", "change_fraction_clk_dsp", "stoppable_flops", "load_condition"]
    rows = ["\t".join(columns)]
    for group in groups:
        rows.append("\t".join(str(value) for value in [
            group["unit"], group["path"] or "sonora", group["register"], group["width"], group["domain"],
            group["gate"] or "-", group["reset"], "yes" if group["enable"] else "no", group["kind"].lstrip("$"),
            group["edges"], group["loads"], group["changes"],
            f"{group['enable_fraction']:.4f}", f"{group['change_fraction']:.4f}",
            f"{group['enable_domain']:.4f}" if group["domain"] == "clk_dsp" else "-",
            f"{group['change_domain']:.4f}" if group["domain"] == "clk_dsp" else "-",
            f"{group['stoppable']:.2f}" if group["domain"] == "clk_dsp" else "-", group["condition"]]))
    write_text(f"{build}/groups.tsv", "# Generated by scripts/load_report.py\n" + "\n".join(rows) + "\n")

    lines = [f"Register loads on the bench run {workload}, generated by scripts/load_report.py",
             f"Counted over the whole run, 0 to {finish / 1000:.1f} us, at every rising edge of each group's own clock.",
             "", "Clock edges"]
    names = {}
    for clock in sorted(clocks.values(), key=lambda clock: clock["index"]):
        if clock["port"]:
            names[clock["index"]] = f"{clock['domain']} (port)"
        elif clock["gate"]:
            names[clock["index"]] = f"{clock['domain']} gated by {clock['gate']}"
        else:
            names[clock["index"]] = f"{clock['domain']} at the flops"
    width = max(len(name) for name in names.values())
    for clock in sorted(clocks.values(), key=lambda clock: clock["index"]):
        share = ratio(edges[clock["index"]], reference[clock["domain"]])
        lines.append(f"  {names[clock['index']]:<{width}} {edges[clock['index']]:>9}  {share:.3f} of the port")

    lines += ["", "Units (flops with an enable fraction below each limit, of their own clock)",
              f"  {'unit':<14} {'clock':<22} {'groups':>6} {'flops':>6} "
              + " ".join(f"{'<' + str(limit):>6}" for limit in THRESHOLDS)]
    units = {}
    for group in groups:
        clock = group["domain"] + (" gated" if group["gate"] else "")
        units.setdefault((group["unit"], clock), []).append(group)
    total = [0, 0] + [0] * len(THRESHOLDS)
    for (unit, clock), members in sorted(units.items()):
        flops = sum(member["width"] for member in members)
        below = [sum(member["width"] for member in members if member["enable_fraction"] < limit)
                 for limit in THRESHOLDS]
        total = [a + b for a, b in zip(total, [len(members), flops] + below)]
        lines.append(f"  {unit:<14} {clock:<22} {len(members):>6} {flops:>6} "
                     + " ".join(f"{count:>6}" for count in below))
    lines.append(f"  {'all':<14} {'':<22} {total[0]:>6} {total[1]:>6} "
                 + " ".join(f"{count:>6}" for count in total[2:]))

    dsp = sorted((group for group in groups if group["domain"] == "clk_dsp"),
                 key=lambda group: -group["stoppable"])
    stoppable = sum(group["stoppable"] for group in dsp)
    gate_width = max([len("gated by")] + [len(group["gate"]) for group in dsp[:SUMMARY_ROWS]])
    lines += ["", f"clk_dsp groups by the flops a clock gate could stop, width x (1 - enable fraction), "
              f"per clk_dsp edge (all {len(dsp)} groups: {stoppable:.0f} of "
              f"{sum(group['width'] for group in dsp)} flops)",
              f"  {'rank':>4} {'register':<44} {'width':>5} {'reset':<5} {'enable':<6} {'gated by':<{gate_width}} "
              f"{'en':>6} {'chg':>6} {'en/dsp':>6} {'stop':>7}"]
    for rank, group in enumerate(dsp[:SUMMARY_ROWS], 1):
        name = f"{group['path']}.{group['register']}" if group["path"] else group["register"]
        lines.append(f"  {rank:>4} {name:<44} {group['width']:>5} {group['reset']:<5} "
                     f"{'yes' if group['enable'] else 'no':<6} {group['gate'] or '-':<{gate_width}} "
                     f"{group['enable_fraction']:>6.4f} {group['change_fraction']:>6.4f} "
                     f"{group['enable_domain']:>6.4f} {group['stoppable']:>7.1f}")
    write_text(f"{build}/summary.txt", "\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
