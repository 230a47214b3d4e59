#!/usr/bin/env python3
import argparse
import collections
import math
import os
import re
import statistics
import sys


class InputError(Exception):
    pass


def fail(message):
    raise InputError(message)


def need(path):
    if not os.path.isfile(path):
        fail(f"missing input {path}")
    return path


# ACTIVITY

ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    applier_depth = None
    with open(need(path)) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")

            # The file ends with the loop that applies the array to the pins.
            if applier_depth is not None or line.startswith("foreach "):
                applier_depth = (applier_depth or 0) + line.count("{") - line.count("}")
                continue
            if not line.strip():
                continue

            match = ACTIVITY_LINE.match(line)
            if not match:
                fail(f"{path}:{number}: unparsed line: {line[:120]}")
            try:
                density = float(match.group(2))
                duty = float(match.group(3))
            except ValueError:
                fail(f"{path}:{number}: bad number: {line[:120]}")
            activity[match.group(1).replace("\\", "")] = (density, duty)
    if applier_depth not in (None, 0):
        fail(f"{path}: unbalanced braces in the closing loop")
    if not activity:
        fail(f"{path}: no activity lines")
    return activity


# POWER

POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def read_power(path):
    power = {}
    with open(need(path)) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != POWER_HEADER:
            fail(f"{path}:1: unexpected header {header}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: expected 6 fields: {line[:120]}")
            try:
                values = tuple(float(value) for value in fields[2:])
            except ValueError:
                fail(f"{path}:{number}: bad number: {line[:120]}")
            power[fields[0]] = (fields[1],) + values
    if not power:
        fail(f"{path}: no instances")
    return power


# NETLIST

NAME = r"(?:\\\S+|[A-Za-z_][\w$]*)"
NET = r"(?:\{[^{}]*\}|\\\S+\s?|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-F]+|)"
INSTANCE_START = re.compile(rf"^\s*([A-Za-z_]\w*)\s+({NAME})\s*\((.*)$", re.S)
CONNECTION = re.compile(rf"\s*\.(\w+)\(\s*({NET})\s*\)\s*(,|\);)?")
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\b[^;]*;\s*$")
ASSIGN = re.compile(rf"^\s*assign\s+({NET})\s*=\s*({NET})\s*;\s*$")
OUTPUT_PINS = {"Y", "GCLK", "Q", "QN", "CON", "SN"}


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def parse_connections(text, where):
    pins = {}
    position = 0
    while True:
        match = CONNECTION.match(text, position)
        if not match:
            fail(f"{where}: unparsed connection: {text[position:position + 80]}")
        pins[match.group(1)] = clean(match.group(2))
        position = match.end()
        if match.group(3) == ");":
            break
        if match.group(3) != ",":
            fail(f"{where}: unparsed connection: {text[position:position + 80]}")
    if text[position:].strip():
        fail(f"{where}: text after the instance: {text[position:position + 80]}")
    return pins


def read_netlist(path):
    cells = {}
    connections = {}
    aliases = {}
    ports = set()
    module = None
    statement = []
    start = 0
    with open(need(path)) as stream:
        for number, line in enumerate(stream, 1):
            stripped = line.strip()
            if not statement:
                if not stripped or stripped.startswith("//"):
                    continue
                if stripped == "endmodule":
                    continue
                start = number
            statement.append(line)
            if not stripped.endswith(";"):
                continue
            text = "".join(statement)
            statement = []
            where = f"{path}:{start}"

            if text.lstrip().startswith("module "):
                if module is not None:
                    fail(f"{where}: a second module; the netlist must be flat")
                match = re.match(r"\s*module\s+(\w+)\s*\((.*)\);\s*$", text, re.S)
                if not match:
                    fail(f"{where}: unparsed module header")
                module = match.group(1)
                ports.update(clean(word) for word in re.split(r"[,\s]+", match.group(2)) if word)
                continue
            if DECLARATION.match(text):
                continue
            match = ASSIGN.match(text)
            if match:
                aliases[clean(match.group(1))] = clean(match.group(2))
                continue
            match = INSTANCE_START.match(text)
            if not match:
                fail(f"{where}: unparsed line: {text.strip()[:120]}")
            name = clean(match.group(2))
            cells[name] = match.group(1)
            connections[name] = parse_connections(match.group(3), where)
    if statement:
        fail(f"{path}: file ends inside a statement")
    if module is None or not cells:
        fail(f"{path}: no module or no instances")
    return module, ports, cells, connections, aliases


# CLOCK TRACE

def is_flop(cell):
    return cell.startswith(("SDF", "DFF"))


def is_gate(cell):
    return cell.startswith("ICG")


def is_buffer(cell):
    return cell.startswith(("BUF", "HB", "INV", "CKINV"))


def gate_base(instance):
    return re.sub(r"_copy\d+$", "", instance)


class ClockTrace:
    """Follows a clock net up through buffers to a gate copy or a port."""

    def __init__(self, ports, cells, connections, aliases):
        self.ports = ports
        self.cells = cells
        self.connections = connections
        self.aliases = aliases
        self.driver = {}
        for instance, pins in connections.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS and net:
                    self.driver[net] = (instance, pin)
        self.memory = {}
        self.tree = collections.defaultdict(set)

    def source(self, net):
        path = []
        while True:
            if net in self.memory:
                found = self.memory[net]
                break
            path.append(net)
            if net in self.aliases:
                net = self.aliases[net]
                continue
            if net in self.ports:
                found = ("port", net)
                break
            if net not in self.driver:
                fail(f"clock net {net} has no driver")
            instance, pin = self.driver[net]
            cell = self.cells[instance]
            if is_gate(cell) and pin == "GCLK":
                found = ("gate", instance)
                break
            if is_buffer(cell) and pin == "Y":
                self.tree[instance].add(net)
                net = self.connections[instance].get("A")
                if not net:
                    fail(f"clock buffer {instance} has no input")
                continue
            fail(f"clock net {net} driven by {cell} {instance}.{pin}")
        for step in path:
            self.memory[step] = found
        return found

    def buffer_source(self, instance):
        return self.source(self.connections[instance]["A"])


# RTL

def read_rtl(folder):
    modules = {}
    for entry in sorted(os.listdir(folder)):
        if not entry.endswith(".sv"):
            continue
        path = os.path.join(folder, entry)
        with open(path) as stream:
            lines = stream.read().split("\n")
        text = "\n".join(lines)
        match = re.search(r"^module\s+(\w+)", text, re.M)
        if not match:
            continue
        instances = {}
        for found in re.finditer(r"^\s*(hra_\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(u_\w+)\s*\(", text, re.M):
            instances[found.group(2)] = found.group(1)
        modules[match.group(1)] = {"path": path, "lines": lines, "instances": instances}
    if not modules:
        fail(f"no modules in {folder}")
    return modules


def split_rtl_path(modules, top, components):
    """Returns the module, the instance chain and the rest of a flat name."""
    module = top
    chain = []
    rest = list(components)
    while rest:
        head = rest[0]
        if head in modules[module]["instances"]:
            module = modules[module]["instances"][head]
            chain.append(head)
            rest.pop(0)
            continue
        break
    return module, chain, rest


def gate_enable(modules, module, gate_instance, rtl_root):
    entry = modules.get(module)
    if entry is None:
        fail(f"no RTL for module {module}")
    lines = entry["lines"]
    start = None
    for index, line in enumerate(lines):
        if re.match(rf"^\s*hra_clock_gate\s+{gate_instance}\s*\(", line):
            start = index
            break
    if start is None:
        fail(f"{gate_instance} not found in {entry['path']}")
    for index in range(start, min(start + 12, len(lines))):
        match = re.match(r"^\s*\.enable\s*\((.*)\),?\s*$", lines[index])
        if match:
            where = f"{os.path.relpath(entry['path'], rtl_root)}:{index + 1}"
            return match.group(1).strip(), where
    fail(f"no enable for {gate_instance} in {entry['path']}")


def register_lines(modules, module, register, rtl_root):
    entry = modules[module]
    pattern = re.compile(rf"^\s*{re.escape(register)}\b[^;]*?<=")
    places = []
    for index, line in enumerate(entry["lines"]):
        if pattern.search(line):
            places.append(f"{index + 1}")
    if not places:
        return ""
    return f"{os.path.relpath(entry['path'], rtl_root)}:{','.join(places[:4])}"


# TABLES

def table(headers, rows, widths=None):
    out = [".. list-table::", "   :header-rows: 1"]
    if widths:
        out.append("   :widths: " + " ".join(str(width) for width in widths))
    out.append("")
    for row in [headers] + rows:
        for column, value in enumerate(row):
            out.append(("   * - " if column == 0 else "     - ") + str(value))
    out.append("")
    return out


# CANDIDATES
# Registers clocked every cycle that load seldom. Each gets a gate of its own, or one per entry
# where the RTL loads by entry, with the enable below and test_enable on scan_en as the other
# gates. The load condition and the enable are counted cycle by cycle in the workload run by
# runs/gating_probe.sv. An enable whose cone holds the tracker's hash compare or the arbiter's
# choice is replaced by a wider one built from registers, because it would not reach the latch.
CANDIDATES = [
    {"registers": [r"u_tracker\.hash_q"],
     "condition": "``a_valid & offer_onehot[e]`` (hra_tracker.sv:353)",
     "exact": "u_tracker hash_q exact: a_valid & offer_onehot",
     "enable": "``a_valid & offer_onehot[e]``, a gate per entry",
     "proposed": "u_tracker hash_q exact: a_valid & offer_onehot",
     "reuse": "``a_valid`` is ``hp_place``, the enable of u_placer.u_hp_desc_gate",
     "risk": "low: two flops and the decode of offer_q"},
    {"registers": [r"u_tracker\.tag_in_q"],
     "condition": "a join by A or B (hash compare), the pending entry, or the clear after a free (hra_tracker.sv:297-308, 338)",
     "exact": "u_tracker tag_in_q exact: tag_in_d != tag_in_q",
     "enable": "``~rst_n | a_valid | b_valid | pending_q | release_table_q``",
     "proposed": "u_tracker tag_in_q proposed: ~rst_n | a_valid | b_valid | pending_q | release_table_q",
     "reuse": "``a_valid`` and ``b_valid`` are the enables of the two placer descriptor gates",
     "risk": "high for the exact condition (32-bit hash compare), low for the proposed one (flops only)"},
    {"registers": [r"u_tracker\.tag_out_q"],
     "condition": "a release of the entry, ``r_valid & (r_index == e)`` (hra_tracker.sv:294, 339)",
     "exact": "u_tracker tag_out_q exact: tag_out_d != tag_out_q",
     "enable": "``~rst_n | r_valid``",
     "proposed": "u_tracker tag_out_q proposed: ~rst_n | r_valid",
     "reuse": "``r_valid`` is ``leave``, a flop in u_egress",
     "risk": "low: one flop, but it comes from the egress across the block"},
    {"registers": [r"u_ahb_regs\.status_hold"],
     "condition": "``status_load`` (hra_ahb_regs.sv:338)",
     "exact": "u_ahb_regs status_hold exact and proposed: status_load",
     "enable": "``status_load``",
     "proposed": "u_ahb_regs status_hold exact and proposed: status_load",
     "reuse": "existing signal (hra_ahb_regs.sv:325)",
     "risk": "low: three flops"},
    {"registers": [r"u_queueN\.waiting_slot"],
     "condition": "``in_held & ~waiting_both`` (hra_queue.sv:419)",
     "exact": [f"u_queue{queue} waiting_slot exact: in_held & ~waiting_both" for queue in range(4)],
     "enable": "the same, a gate per queue",
     "proposed": [f"u_queue{queue} waiting_slot exact: in_held & ~waiting_both" for queue in range(4)],
     "reuse": "``in_held`` (hra_queue.sv:359) and ``waiting_both`` (hra_queue.sv:380)",
     "risk": "low: the placer's descriptor flops, ``held_done`` (a flop) and two small compares"},
    {"registers": [r"u_arbiter\.reader_(user|tag|recirculated)"],
     "condition": "``grant`` (hra_arbiter.sv:411)",
     "exact": "u_arbiter reader_* exact: grant",
     "enable": "``~active | final_segment``",
     "proposed": "u_arbiter reader_* proposed: ~active | final_segment",
     "reuse": "both are existing signals (hra_arbiter.sv:117, 149)",
     "risk": "high for ``grant`` (eligibility and credit compare), low for the proposed one"},
    {"registers": [r"u_nt_ingress\.packet_(user|last_keep|segments)"],
     "condition": "``head_first`` (hra_nt_ingress.sv:246)",
     "exact": "u_nt_ingress packet_* exact and proposed: head_first",
     "enable": "``head_first``",
     "proposed": "u_nt_ingress packet_* exact and proposed: head_first",
     "reuse": "existing signal, ``expected_index == 0`` (hra_nt_ingress.sv:229)",
     "risk": "low: a 5-bit compare of a flop"},
    {"registers": [r"u_hp_ingress\.packet_(last_keep|segments)"],
     "condition": "``in_valid & in_sop`` (hra_hp_ingress.sv:113)",
     "exact": "u_hp_ingress packet_* exact and proposed: in_valid & in_sop",
     "enable": "``sop_valid``",
     "proposed": "u_hp_ingress packet_* exact and proposed: in_valid & in_sop",
     "reuse": "``sop_valid`` (hra_hp_ingress.sv:98); u_key_gate's ``in_valid`` would pass 0.47 of cycles",
     "risk": "low: two flops"},
    {"registers": [r"u_tracker\.overflow_(in|out)_q"],
     "condition": "a join of the bucket, a release of its overflow entry, or the cycle after a release that empties it (hra_tracker.sv:366, 384-388)",
     "exact": "u_tracker overflow_*_q exact: next != current",
     "enable": "``~rst_n | (|overflow_a_join_q) | (|overflow_b_join_q) | (|overflow_clear_q) | r_valid``",
     "proposed": "u_tracker overflow_*_q proposed: ~rst_n | a/b join_q | clear_q | r_valid",
     "reuse": "flops only",
     "risk": "low"},
    {"registers": [r"u_loopback\.packet_user"],
     "condition": "``in_valid & in_sop`` (hra_loopback.sv:52)",
     "exact": "u_loopback packet_user exact and proposed: in_valid & in_sop",
     "enable": "``in_valid & in_sop``",
     "proposed": "u_loopback packet_user exact and proposed: in_valid & in_sop",
     "reuse": "u_first_gate's ``in_valid`` would pass 0.47 of cycles",
     "risk": "low: two flops"},
    {"registers": [r"u_arbiter\.flight_index"],
     "condition": "``pick_queue && flight_write == i`` (hra_arbiter.sv:189)",
     "exact": "u_arbiter flight_index exact: pick_queue",
     "enable": "``~active | final_segment``",
     "proposed": "u_arbiter reader_* proposed: ~active | final_segment",
     "reuse": "shares the gate of the reader registers",
     "risk": "high for ``pick_queue``, low for the proposed one"},
    {"registers": [r"u_ahb_regs\.status_snapshot"],
     "condition": "``status_request_sync & !status_ack`` (hra_ahb_regs.sv:370)",
     "exact": "u_ahb_regs status_snapshot exact and proposed: status_request_sync & ~status_ack",
     "enable": "``status_request_sync & ~status_ack``",
     "proposed": "u_ahb_regs status_snapshot exact and proposed: status_request_sync & ~status_ack",
     "reuse": "flops only, on hclk",
     "risk": "low"},
    {"registers": [r"u_queueN\.(read|write|written)_pointer"],
     "condition": "reset, ``clear`` or a ring move (hra_queue.sv:465-474)",
     "exact": "u_queue0 *_pointer exact and proposed: reset, clear or a ring move",
     "enable": "``~rst_n | clear | in_valid | ring_drain | ring_direct | ring_bypass | ring_read``",
     "proposed": "u_queue0 *_pointer exact and proposed: reset, clear or a ring move",
     "reuse": "existing signals, a gate per queue (share counted in u_queue0)",
     "risk": "medium: ``ring_read`` and ``ring_bypass`` compare 9-bit pointers"},
]

PROBE_LINE = re.compile(r"^PROBE (\d+) (\d+) (\S+) (.+)$")
PROBE_MISSED = re.compile(r"^PROBE MISSED (\d+) (.+)$")


def read_probe(path):
    shares = {}
    missed = {}
    with open(need(path)) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if not line.startswith("PROBE"):
                continue
            match = PROBE_MISSED.match(line)
            if match:
                missed[match.group(2)] = int(match.group(1))
                continue
            match = PROBE_LINE.match(line)
            if not match or int(match.group(2)) == 0:
                fail(f"{path}:{number}: unparsed line: {line[:120]}")
            shares[match.group(4)] = int(match.group(1)) / int(match.group(2))
    if not shares:
        fail(f"{path}: no PROBE lines")
    for name, count in missed.items():
        if count:
            fail(f"{path}: {count} cycles of {name}; the proposed enable is too narrow")
    return shares


def milliwatts(watts):
    return f"{watts * 1e3:.3f}"


def main():
    parser = argparse.ArgumentParser(description="Clock gating tables from a sign-off run's activity, "
                                     "power and routed netlist, with the load conditions of runs/gating_probe.sv.")
    parser.add_argument("--build", default="build")
    parser.add_argument("--rtl", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl"))
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "doc", "clock_gating_tables.inc"))
    parser.add_argument("--probe", default="build/gating/workload.log", help="log of the workload run with runs/gating_probe.sv")
    parser.add_argument("--top", type=int, default=40, help="register groups listed")
    arguments = parser.parse_args()

    activity = read_activity(os.path.join(arguments.build, "signoff/full/activity/activity.tcl"))
    power = read_power(os.path.join(arguments.build, "signoff/full/power/instances.tsv"))
    top, ports, cells, connections, aliases = read_netlist(os.path.join(arguments.build, "layout/final.v"))
    rtl_root = os.path.normpath(os.path.join(arguments.rtl, ".."))
    modules = read_rtl(arguments.rtl)
    shares = read_probe(arguments.probe)
    if top not in modules:
        fail(f"top module {top} not in {arguments.rtl}")

    def act(instance, pin):
        key = f"{instance}.{pin}"
        if key not in activity:
            fail(f"no activity for {key}")
        return activity[key]

    def watts(instance, column=4):
        if instance not in power:
            fail(f"no power for {instance}")
        return power[instance][column]

    for instance, cell in cells.items():
        if (is_flop(cell) or is_gate(cell)) and instance not in power:
            fail(f"{instance} of the netlist is not in the power table")

    # CLOCK SOURCES
    trace = ClockTrace(ports, cells, connections, aliases)
    roots = {}
    for name in ("core_clk", "hclk"):
        density = activity.get(name, (0, 0))[0]
        if density <= 0:
            fail(f"no activity for clock port {name}")
        roots[name] = density

    gates = collections.defaultdict(lambda: {"copies": [], "flops": [], "root": None})
    for instance, cell in cells.items():
        if is_gate(cell):
            kind, root = trace.source(connections[instance]["CLK"])
            if kind != "port":
                fail(f"gate {instance} is clocked by another gate")
            entry = gates[gate_base(instance)]
            entry["copies"].append(instance)
            entry["root"] = root

    free = collections.defaultdict(list)
    flop_count = 0
    for instance, cell in cells.items():
        if not is_flop(cell):
            continue
        flop_count += 1
        kind, source = trace.source(connections[instance]["CLK"])
        if kind == "gate":
            gates[gate_base(source)]["flops"].append(instance)
        else:
            free[source].append(instance)

    # Every clock sink is traced before the buffers are summed, so the macro branches count too.
    sinks_by_net = collections.defaultdict(list)
    for instance, pins in connections.items():
        cell = cells[instance]
        clock_pin = "CLK" if (is_flop(cell) or is_gate(cell)) else ("clk" if "clk" in pins else None)
        if clock_pin and pins.get(clock_pin):
            sinks_by_net[pins[clock_pin]].append(cell)
    root_sinks = collections.Counter()
    leaf_switching = collections.Counter()
    leaf_sinks = collections.Counter()
    for net, sink_cells in sinks_by_net.items():
        kind, source = trace.source(net)
        if kind != "port":
            continue
        root_sinks[source] += len(sink_cells)

        # The leaf figure is taken from nets of the tree builder's buffers with flops and gates alone.
        driver = trace.driver.get(net, ("", ""))[0]
        if driver.startswith("clkbuf") and all(is_flop(cell) or is_gate(cell) for cell in sink_cells):
            leaf_switching[source] += watts(driver, 2)
            leaf_sinks[source] += len(sink_cells)

    tree_power = collections.Counter()
    tree_count = collections.Counter()
    for instance in trace.tree:
        kind, source = trace.buffer_source(instance)
        key = source if kind == "port" else "gated"
        if not instance.startswith("clkbuf"):
            key = "feed"
        tree_power[key] += watts(instance)
        tree_count[key] += 1

    # FLOP CLOCK PIN POWER
    def output_density(instance):
        pins = connections[instance]
        pin = "QN" if "QN" in pins else "Q"
        return act(instance, pin)[0]

    clock_pin_power = {}
    quiet_count = {}
    tree_per_sink = {}
    for root in roots:
        quiet = [watts(instance) - watts(instance, 3) for instance in free[root]
                 if output_density(instance) == 0 and act(instance, "CLK")[0] >= 0.99 * roots[root]]
        if len(quiet) < 10 or not leaf_sinks[root]:
            fail(f"too few quiet full-rate flops or no leaf buffers on {root}")
        clock_pin_power[root] = statistics.median(quiet)
        quiet_count[root] = len(quiet)
        tree_per_sink[root] = leaf_switching[root] / leaf_sinks[root]
    core = roots["core_clk"]
    closed_copies = [watts(copy, 1) for entry in gates.values() for copy in entry["copies"]
                     if entry["root"] == "core_clk" and act(copy, "GCLK")[0] < 0.1 * core]
    copy_internal = statistics.median(closed_copies)

    out = []
    out.append(".. Generated by runs/gating_table.py; edit the generator, not this file.")
    out.append("")

    # SUMMARY
    gated_flops = sum(len(entry["flops"]) for entry in gates.values())
    copy_count = sum(len(entry["copies"]) for entry in gates.values())
    gate_power = sum(watts(copy) for entry in gates.values() for copy in entry["copies"])
    flop_power = sum(watts(instance) for instance in cells if is_flop(cells[instance]))
    cell_power = sum(values[4] for values in power.values())

    def passed_share(entry):
        return statistics.mean(act(copy, "GCLK")[0] for copy in entry["copies"]) / roots[entry["root"]]

    seldom = [entry for entry in gates.values() if passed_share(entry) < 0.1]
    summary = [
        ["Cells, all", f"{len(power):,}", milliwatts(cell_power)],
        ["Flops", f"{flop_count:,}", milliwatts(flop_power)],
        ["Flops behind a clock gate", f"{gated_flops:,}",
         milliwatts(sum(watts(instance) for entry in gates.values() for instance in entry["flops"]))],
        ["Flops on core_clk, ungated", f"{len(free['core_clk']):,}", milliwatts(sum(watts(i) for i in free["core_clk"]))],
        ["Flops on hclk, ungated", f"{len(free['hclk']):,}", milliwatts(sum(watts(i) for i in free["hclk"]))],
        [f"Clock gates ({len(gates)} in the RTL), copies", f"{copy_count:,}", milliwatts(gate_power)],
        [f"Flops behind the {len(seldom)} gates that pass under 10% of cycles",
         f"{sum(len(entry['flops']) for entry in seldom):,}",
         milliwatts(sum(watts(instance) for entry in seldom for instance in entry["flops"]))],
        [f"Copies of those {len(seldom)} gates", f"{sum(len(entry['copies']) for entry in seldom):,}",
         milliwatts(sum(watts(copy) for entry in seldom for copy in entry["copies"]))],
        ["Tree buffers under core_clk", f"{tree_count['core_clk']:,}", milliwatts(tree_power["core_clk"])],
        ["Tree buffers under hclk", f"{tree_count['hclk']:,}", milliwatts(tree_power["hclk"])],
        ["Tree buffers under a gate", f"{tree_count['gated']:,}", milliwatts(tree_power["gated"])],
        ["Macro clock feed buffers", f"{tree_count['feed']:,}", milliwatts(tree_power["feed"])],
    ]
    out.append("Summary")
    out.append("~~~~~~~")
    out.append("")
    out += table(["Group", "Instances", "Power (mW)"], summary)
    flops_per_copy = gated_flops / copy_count
    constants = []
    for root in roots:
        constants.append([f"Flop clock pin on {root} (median over {quiet_count[root]:,} ungated flops "
                          "with a quiet output, less leakage)", f"{clock_pin_power[root] * 1e6:.3f} uW"])
        constants.append([f"Leaf net of the {root} tree per sink, switching ({leaf_sinks[root]:,} sinks)",
                          f"{tree_per_sink[root] * 1e6:.3f} uW"])
    constants.append(["Whole core_clk tree per sink", f"{tree_power['core_clk'] / root_sinks['core_clk'] * 1e6:.3f} uW"])
    constants.append([f"Gate copy passing under 10% of cycles, internal (median of {len(closed_copies):,})",
                      f"{copy_internal * 1e6:.3f} uW"])
    constants.append(["Flops per copy in the existing gates", f"{flops_per_copy:.1f}"])
    out += table(["Estimate", "Value"], constants)

    # Each copy is a sink of the full-rate tree, whatever its gate passes.
    seldom_copies = sum(len(entry["copies"]) for entry in seldom)
    seldom_copy_power = sum(watts(copy) for entry in seldom for copy in entry["copies"])
    wider = sum(max(1, math.ceil(len(entry["flops"]) / 32)) for entry in seldom)
    out.append(f"The {seldom_copies:,} copies of the {len(seldom)} gates that pass under 10% of cycles take "
               f"{milliwatts(seldom_copy_power)} mW and {milliwatts(seldom_copies * tree_per_sink['core_clk'])} mW "
               f"of leaf nets. With one copy per 32 flops they would be {wider:,}, about "
               f"{milliwatts((seldom_copies - wider) * (seldom_copy_power / seldom_copies + tree_per_sink['core_clk']))} mW less.")
    out.append("")

    # EXISTING GATES
    rows = []
    for base, entry in gates.items():
        components = base.split(".")
        module, chain, rest = split_rtl_path(modules, top, components[:-2])
        if components[-1] != "u_icg" or any(not part.startswith("g_") for part in rest):
            fail(f"cannot place gate {base} in the RTL")
        expression, where = gate_enable(modules, module, components[-2], rtl_root)
        if base not in cells:
            fail(f"gate {base} has copies but no original")
        enable_duty = act(base, "ENA")[1]
        duties = [act(copy, "ENA")[1] for copy in entry["copies"]]
        if max(duties) - min(duties) > 1e-3:
            fail(f"copies of {base} disagree on the enable")
        passed = passed_share(entry)
        flops_w = sum(watts(instance) for instance in entry["flops"])
        copies_w = sum(watts(copy) for copy in entry["copies"])
        rows.append((flops_w + copies_w, [
            base.replace(".u_icg", ""), module, f"``{expression}`` ({where})",
            f"{enable_duty:.4f}", f"{passed:.4f}", len(entry["flops"]), len(entry["copies"]),
            milliwatts(flops_w), milliwatts(copies_w), milliwatts(flops_w + copies_w)]))
    rows.sort(key=lambda row: -row[0])
    out.append("Existing clock gates")
    out.append("~~~~~~~~~~~~~~~~~~~~")
    out.append("")
    out += table(["Gate", "Module", "Enable (RTL)", "ENA duty", "Cycles passed", "Flops", "Copies",
                  "Flops (mW)", "Copies (mW)", "Total (mW)"],
                 [row[1] for row in rows], [18, 8, 30, 6, 6, 5, 5, 6, 6, 6])

    # UNGATED REGISTER GROUPS
    groups = collections.defaultdict(lambda: {"flops": [], "root": None})
    for root, instances in free.items():
        for instance in instances:
            if act(instance, "CLK")[0] < 0.99 * roots[root]:
                fail(f"ungated flop {instance} runs below its clock")
            bare = re.sub(r"\$.*$", "", instance)
            components = re.sub(r"\[\d+\]", "", bare).split(".")
            numbered = [re.sub(r"^(u_[a-z_]*[a-z_])\d+$", r"\1N", part) for part in components]
            name = ".".join(numbered)
            entry = groups[name]
            entry["flops"].append(instance)
            entry["root"] = root
            entry["components"] = components

    rows = []
    for name, entry in groups.items():
        flops = entry["flops"]
        cycles = roots[entry["root"]] / 2
        rates = [output_density(instance) / cycles for instance in flops]
        module, chain, rest = split_rtl_path(modules, top, entry["components"])
        register = [part for part in rest if not part.startswith("g_")]
        where = register_lines(modules, module, register[-1], rtl_root) if register else ""
        total = sum(watts(instance) for instance in flops)
        rows.append((total, [
            name, entry["root"], len(flops), milliwatts(total),
            f"{statistics.mean(rates):.4f}", f"{max(rates):.4f}", f"{min(1.0, sum(rates)):.4f}",
            where or "(not found)"]))
    rows.sort(key=lambda row: -row[0])
    listed = rows[:arguments.top]
    rest_flops = sum(row[1][2] for row in rows[arguments.top:])
    rest_power = sum(row[0] for row in rows[arguments.top:])
    out.append("Ungated register groups")
    out.append("~~~~~~~~~~~~~~~~~~~~~~~")
    out.append("")
    out.append(f"The {len(listed)} groups of most power out of {len(rows)}. The other "
               f"{len(rows) - len(listed)} hold {rest_flops:,} flops and {milliwatts(rest_power)} mW.")
    out.append("")
    out += table(["Register", "Clock", "Flops", "Power (mW)", "Q toggles per flop and cycle",
                  "Busiest bit, toggles per cycle", "Sum over bits, at most 1", "Assigned (RTL)"],
                 [row[1] for row in listed], [22, 6, 5, 6, 6, 6, 6, 18])

    # CANDIDATES
    numbers = []
    words = []
    total_saving = 0.0
    for candidate in CANDIDATES:
        # A condition counted in each queue is taken at its busiest queue.
        share_of = {}
        for key in ("exact", "proposed"):
            labels = candidate[key] if isinstance(candidate[key], list) else [candidate[key]]
            for label in labels:
                if label not in shares:
                    fail(f"no probe count for {label}")
            share_of[key] = max(shares[label] for label in labels)
        members = [name for name in groups
                   if any(re.fullmatch(pattern, name) for pattern in candidate["registers"])]
        if not members:
            fail(f"no ungated registers match {candidate['registers']}")
        roots_seen = {groups[name]["root"] for name in members}
        if len(roots_seen) != 1:
            fail(f"{members} span two clocks")
        root = roots_seen.pop()
        flops = [instance for name in members for instance in groups[name]["flops"]]
        count = len(flops)
        now = sum(watts(instance) for instance in flops)
        cycles = roots[root] / 2
        lower = max(output_density(instance) / cycles for instance in flops)
        share = share_of["proposed"]
        copies = max(1, round(count / flops_per_copy))
        scale = roots[root] / core
        saving = (count * clock_pin_power[root] * (1 - share)
                  + (count - copies) * tree_per_sink[root]
                  - count * share * tree_per_sink[root]
                  - copies * copy_internal * scale)
        total_saving += saving
        label = ", ".join(sorted(members))
        numbers.append((saving, [label, root, count, milliwatts(now), f"{lower:.4f}",
                                 f"{share_of['exact']:.4f}", f"{share:.4f}", copies, milliwatts(saving)]))
        words.append((saving, [label, candidate["condition"], candidate["enable"], candidate["reuse"], candidate["risk"]]))
    numbers.sort(key=lambda row: -row[0])
    words.sort(key=lambda row: -row[0])
    out.append("Candidates")
    out.append("~~~~~~~~~~")
    out.append("")
    out.append(f"Estimated saving of all {len(numbers)}: {milliwatts(total_saving)} mW.")
    out.append("")
    out += table(["Registers", "Clock", "Flops", "Power now (mW)", "Busiest bit, toggles per cycle",
                  "Load condition, share of cycles", "Proposed enable, share of cycles", "Copies",
                  "Saving (mW)"], [row[1] for row in numbers], [22, 6, 5, 6, 6, 6, 6, 5, 6])
    out += table(["Registers", "Load condition (RTL)", "Proposed enable", "Existing signal or gate", "Timing risk"],
                 [row[1] for row in words], [18, 24, 20, 20, 18])

    with open(arguments.out, "w") as stream:
        stream.write("\n".join(out))
    print(f"gating_table: {len(gates)} gates, {copy_count} copies, {gated_flops} gated flops, "
          f"{len(rows)} ungated groups, written to {arguments.out}")


if __name__ == "__main__":
    try:
        main()
    except InputError as error:
        print(f"gating_table: {error}", file=sys.stderr)
        sys.exit(1)
