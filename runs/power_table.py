#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
import tomllib
from collections import Counter, defaultdict, deque
from pathlib import Path

TOLERANCE_PCT = 0.5
COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")

CLASSES = ("tree buffer", "clock gate", "flop", "hold buffer", "repeater", "logic", "macro")
TREE_PARTS = ("above the gates", "below a gate")
PHYSICAL = ("fill and decap", "tap")

# Names that the layout tool's repairs give their buffers, a prefix and a number
REPAIR_PREFIXES = ("rebuffer", "split", "load_slew", "max_length", "wire", "max_cap", "input", "output")
REPAIR_NAME = re.compile(r"^([a-z_]+?)_?(\d+)$")
SYNTH_NAME = re.compile(r"^_\d+_$")
BUFFER_CELL = re.compile(r"^(BUF|INV|HB\d|CKINV)")
TOP = "top"


class Unreadable(Exception):
    pass


# RUN FOLDER
def read_figures(run):
    path = run / "report.json"
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise Unreadable(f"{path} is not JSON: {error}")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise Unreadable(f"{path} has no figures section")
    values = {}
    for name in ("power_mw", "macro_power_mw"):
        value = figures.get(name)
        if not isinstance(value, (int, float)) or not math.isfinite(value):
            raise Unreadable(f"{path} has no figure {name}")
        values[name] = float(value)
    return values


def read_table(path):
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    text = path.read_text()
    if not text.endswith("\n"):
        raise Unreadable(f"{path} does not end with a newline, so it is cut short")
    lines = text.split("\n")[:-1]
    if not lines:
        raise Unreadable(f"{path} is empty")
    header = tuple(lines[0].split("\t"))
    missing = [name for name in COLUMNS if name not in header]
    if missing:
        raise Unreadable(f"{path} has no column {', '.join(missing)} (header {' '.join(header)})")
    index = [header.index(name) for name in COLUMNS]
    rows = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise Unreadable(f"{path} line {number} has {len(fields)} columns, not {len(header)}: {line!r}")
        name, cell, *numbers = (fields[i] for i in index)
        try:
            internal, switching, leakage, total = (float(value) for value in numbers)
        except ValueError:
            raise Unreadable(f"{path} line {number} has a power that is no number: {line!r}")
        parts = (internal, switching, leakage, total)
        if not all(math.isfinite(value) and value >= 0.0 for value in parts):
            raise Unreadable(f"{path} line {number} has a power that is negative or not finite: {line!r}")
        if not name or not cell:
            raise Unreadable(f"{path} line {number} has no instance or cell: {line!r}")
        # The total column must be the sum of its parts, so that a changed total is seen on its row.
        if not math.isclose(internal + switching + leakage, total, rel_tol=1e-6, abs_tol=1e-15):
            raise Unreadable(f"{path} line {number}: total {total:.6g} W is not the sum of its parts "
                             f"{internal + switching + leakage:.6g} W ({name})")
        if name in rows:
            raise Unreadable(f"{path} line {number} repeats instance {name}")
        rows[name] = (cell, total)
    if not rows:
        raise Unreadable(f"{path} holds no instance")
    return rows


# Each macro's charge comes from the sign-off configuration, which may hold it in an included file.
def read_config(path, seen=None):
    seen = seen or set()
    if not path.is_file():
        raise Unreadable(f"sign-off configuration {path} is missing")
    if path.resolve() in seen:
        raise Unreadable(f"{path} includes itself")
    seen.add(path.resolve())
    try:
        config = tomllib.loads(path.read_text())
    except tomllib.TOMLDecodeError as error:
        raise Unreadable(f"{path} is not TOML: {error}")
    charges = {}
    macros = set()
    for entry in config.get("macro", []):
        macros.add(entry.get("name"))
    for cell, value in config.get("power", {}).get("macro_mw", {}).items():
        if not isinstance(value, (int, float)):
            raise Unreadable(f"{path}: power.macro_mw.{cell} is no number")
        charges[cell] = float(value)
    includes = config.get("include", [])
    for name in [includes] if isinstance(includes, str) else includes:
        more_charges, more_macros = read_config(Path(name), seen)
        charges.update(more_charges)
        macros |= more_macros
    return charges, macros


def read_lef_files(run):
    path = run / "layout" / "export.tcl"
    if not path.is_file():
        raise Unreadable(f"{path} is missing, so the run's LEF files are unknown")
    match = re.search(r"set ::so::lefs \[list ([^\]]*)\]", path.read_text())
    if not match:
        raise Unreadable(f"{path} names no LEF files")
    files = [Path(name) for name in re.findall(r'"([^"]+)"', match.group(1))]
    for name in files:
        if not name.is_file():
            raise Unreadable(f"LEF file {name} of the run is missing")
    return files


def read_lef(files):
    directions = defaultdict(dict)
    kinds = {}
    for path in files:
        macro = pin = None
        for line in path.read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pin = words[1], None
            elif macro and words[0] == "CLASS" and pin is None:
                kinds[macro] = " ".join(word for word in words[1:] if word != ";")
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION":
                directions[macro][pin] = words[1]
                directions[macro][pin.split("[", 1)[0]] = words[1]
            elif macro and words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return directions, kinds


# NETLIST
def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path, directions):
    if not path.is_file():
        raise Unreadable(f"netlist {path} is missing")
    text = path.read_text()
    if "endmodule" not in text:
        raise Unreadable(f"netlist {path} has no endmodule, so it is cut short")
    if len(re.findall(r"^\s*module\s", text, re.M)) != 1:
        raise Unreadable(f"netlist {path} does not hold exactly one module")
    instances = {}
    drivers = {}
    loads = defaultdict(list)
    statement = re.compile(r"^\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^()\s]*)\s*\)")
    bit = re.compile(r"\\\S+\s|[^,\s{}]+")
    pin_start = re.compile(r"\.\w+\s*\(")
    body = text.split(");", 1)[1].rsplit("endmodule", 1)[0]
    for chunk in body.split(";"):
        if not chunk.strip():
            continue
        words = chunk.split(None, 1)
        if words[0] in ("input", "output", "inout", "wire"):
            continue
        if words[0] == "assign":
            raise Unreadable(f"netlist {path} joins nets by assign ({chunk.strip()[:80]}), which is not traced")
        match = statement.match(chunk)
        if not match:
            raise Unreadable(f"netlist {path}: cannot read statement {chunk.strip()[:120]!r}")
        cell, name, pins = match.group(1), unescape(match.group(2)), match.group(3)
        if cell not in directions:
            raise Unreadable(f"netlist {path}: cell {cell} of {name} is in no LEF file of the run")
        if name in instances:
            raise Unreadable(f"netlist {path} repeats instance {name}")
        instances[name] = cell
        connections = connection.findall(pins)
        if len(connections) != len(pin_start.findall(pins)):
            raise Unreadable(f"netlist {path}: cannot read the pins of {name}")
        for pin, value in connections:
            direction = directions[cell].get(pin)
            if direction is None:
                raise Unreadable(f"netlist {path}: {cell} has no pin {pin} ({name})")
            for net in bit.findall(value) if value.startswith("{") else [value]:
                net = unescape(net)
                if not net or net.startswith(("1'b", "1'h")):
                    continue
                if direction == "OUTPUT":
                    if net in drivers:
                        raise Unreadable(f"netlist {path}: net {net} has two drivers, {drivers[net][0]} and {name}")
                    drivers[net] = (name, pin)
                else:
                    loads[net].append((name, pin))
    if not instances:
        raise Unreadable(f"netlist {path} holds no instance")
    outputs = defaultdict(list)
    inputs = defaultdict(list)
    for net, (name, pin) in drivers.items():
        outputs[name].append(net)
    for net, sinks in loads.items():
        for name, pin in sinks:
            inputs[name].append(net)
    return instances, drivers, loads, outputs, inputs


# CLASSES
def unit_of(name):
    return name.split(".", 1)[0] if "." in name else None


def classify(name, cell, macros, repeater_prefixes):
    last = name.rsplit(".", 1)[-1]
    if cell in macros:
        return "macro"
    if name.startswith("clkbuf_") or "_clock_feed" in name or "_clock_driver" in name:
        return "tree buffer"
    if cell.startswith("ICG") or last.startswith("u_icg"):
        return "clock gate"
    if cell.startswith(("DFF", "SDF")):
        return "flop"
    if unit_of(name) is None:
        if name.startswith("hold"):
            return "hold buffer"
        if added_prefix(name) in repeater_prefixes:
            return "repeater"
    return "logic"


# A name of a prefix and a number, outside every unit, is one that the layout tool gave to a cell that
# it added. A prefix whose cells are all buffers or inverters counts as a repair's too.
def added_prefix(name):
    if unit_of(name) or SYNTH_NAME.match(name) or name.startswith(("clkbuf_", "hold")):
        return None
    match = REPAIR_NAME.match(name)
    return match.group(1) if match else name


def find_repeater_prefixes(instances):
    cells = defaultdict(set)
    for name, cell in instances.items():
        prefix = added_prefix(name)
        if prefix:
            cells[prefix].add(cell)
    return {prefix for prefix, kinds in cells.items()
            if prefix in REPAIR_PREFIXES or all(BUFFER_CELL.match(cell) for cell in kinds)}


# An instance without a unit takes the unit that most of the first instances with one, found forward
# through its fan-out, belong to. Ports end the search.
def assign_units(instances, loads, outputs):
    units = {}
    for name in instances:
        unit = unit_of(name)
        if unit:
            units[name] = unit
    for name in instances:
        if name in units:
            continue
        found = Counter()
        seen = {name}
        queue = deque([name])
        while queue:
            current = queue.popleft()
            for net in outputs.get(current, ()):
                for sink, pin in loads.get(net, ()):
                    if sink in seen:
                        continue
                    seen.add(sink)
                    unit = unit_of(sink)
                    if unit:
                        found[unit] += 1
                    else:
                        queue.append(sink)
        units[name] = max(sorted(found), key=found.get) if found else TOP
    return units


# A tree buffer stands below a gate when a clock gate drives it, directly or through other buffers.
def tree_parts(names, instances, drivers, inputs, gate_names):
    parts = {}
    for name in names:
        current = name
        part = "above the gates"
        steps = 0
        while True:
            nets = inputs.get(current, ())
            if len(nets) != 1:
                break
            driver = drivers.get(nets[0])
            if driver is None:
                break
            current = driver[0]
            if current in gate_names:
                part = "below a gate"
                break
            if not BUFFER_CELL.match(instances[current]):
                break
            steps += 1
            if steps > 1000:
                raise Unreadable(f"the clock path above {name} loops")
        parts[name] = part
    return parts


class Result:
    def __init__(self, run, config):
        self.run = run
        figures = read_figures(run)
        self.signoff_mw = figures["power_mw"]
        self.signoff_macro_mw = figures["macro_power_mw"]
        rows = read_table(run / "power" / "instances.tsv")
        charges, macros = read_config(config)
        macros |= set(charges)
        directions, kinds = read_lef(read_lef_files(run))
        netlist = run / "layout" / "final.v"
        instances, drivers, loads, outputs, inputs = read_netlist(netlist, directions)

        # table against netlist
        physical = {}
        for name, (cell, total) in rows.items():
            kind = kinds.get(cell)
            if kind is None:
                raise Unreadable(f"cell {cell} of {name} is in no LEF file of the run")
            if name not in instances:
                if kind == "CORE SPACER":
                    physical[name] = "fill and decap"
                elif kind == "CORE WELLTAP":
                    physical[name] = "tap"
                else:
                    raise Unreadable(f"{name} ({cell}) is in the power table but not in the netlist {netlist}")
            elif instances[name] != cell:
                raise Unreadable(f"{name} is {cell} in the power table and {instances[name]} in the netlist")
        absent = [name for name in instances if name not in rows]
        if absent:
            raise Unreadable(f"the power table lacks {len(absent)} instances of the netlist, such as {absent[0]}")

        used = Counter(cell for cell in instances.values() if cell in macros)
        for cell in charges:
            if not used[cell]:
                raise Unreadable(f"the configuration charges macro {cell}, which the netlist does not hold")

        self.units = assign_units(instances, loads, outputs)
        self.repeater_prefixes = find_repeater_prefixes(instances)
        self.classes = {name: classify(name, cell, macros, self.repeater_prefixes) for name, cell in instances.items()}
        gate_names = {name for name, kind in self.classes.items() if kind == "clock gate"}
        trees = [name for name, kind in self.classes.items() if kind == "tree buffer"]
        self.parts = tree_parts(trees, instances, drivers, inputs, gate_names)

        # power in mW; each macro carries its charge on top of its own pins
        self.power = {}
        self.charge_mw = 0.0
        for name, cell in instances.items():
            self.power[name] = rows[name][1] * 1e3 + charges.get(cell, 0.0)
            self.charge_mw += charges.get(cell, 0.0)
        self.macro_pins_mw = sum(rows[name][1] * 1e3 for name, kind in self.classes.items() if kind == "macro")
        self.physical = Counter(physical.values())
        self.physical_mw = defaultdict(float)
        for name, kind in physical.items():
            self.physical_mw[kind] += rows[name][1] * 1e3
        self.total_mw = sum(self.power.values()) + sum(self.physical_mw.values())
        self.macro_mw = self.macro_pins_mw + self.charge_mw
        self.charges = charges
        self.macro_count = sum(used.values())
        self.cells = instances

    def check(self):
        misses = []
        for label, ours, theirs in (("total", self.total_mw, self.signoff_mw),
                                    ("macro", self.macro_mw, self.signoff_macro_mw)):
            off = 100.0 * (ours - theirs) / theirs
            if abs(off) > TOLERANCE_PCT:
                misses.append(f"{label} power {ours:.2f} mW differs from sign-off's {theirs:.2f} mW by "
                              f"{off:+.2f}% (limit {TOLERANCE_PCT}%)")
        return misses

    def by(self, key):
        power = defaultdict(float)
        cells = Counter()
        for name in self.cells:
            group = key(name)
            power[group] += self.power[name]
            cells[group] += 1
        return power, cells


# TABLES
NUMBER = re.compile(r"^[+-]?[\d,.]+%?$")


def rst_table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    numeric = [all(NUMBER.match(str(row[i])) or not str(row[i]) for row in rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = [str(value).rjust(width) if right else str(value).ljust(width)
                 for value, width, right in zip(row, widths, numeric)]
        return "  ".join(cells).rstrip()

    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def section(title):
    return f"{title}\n{'-' * len(title)}\n"


def mw(value):
    return f"{value:,.2f}"


def share(value, total):
    return f"{100.0 * value / total:.1f}%"


def unit_order(units):
    return sorted(units, key=lambda unit: (unit == TOP, unit))


def single_report(result, source):
    total = result.total_mw
    out = [f"Generated by runs/power_table.py from {source}.", ""]
    charges = ", ".join(f"{value} mW for each {cell}" for cell, value in sorted(result.charges.items()))
    # adding 0.0 turns a rounded -0.0 into 0.0
    off = round(100.0 * (total - result.signoff_mw) / result.signoff_mw, 3) + 0.0
    out.append(f"The table adds up to {mw(total)} mW, {off:+.3f}% "
               f"from sign-off's power_mw of {result.signoff_mw:.2f} mW on the same run. The sign-off configuration "
               f"charges the {result.macro_count} macros {mw(result.charge_mw)} mW in all ({charges}) on top of "
               "the power at their own pins.")
    out.append("")

    power, cells = result.by(lambda name: result.classes[name])
    tree_power, tree_cells = result.by(lambda name: result.parts.get(name))
    rows = []
    for kind in CLASSES:
        rows.append([kind, f"{cells[kind]:,}", mw(power[kind]), share(power[kind], total)])
        if kind == "tree buffer":
            for part in TREE_PARTS:
                rows.append([f"tree {part}", f"{tree_cells[part]:,}", mw(tree_power[part]), share(tree_power[part], total)])
        if kind == "macro":
            rows.append(["macro pins", "", mw(result.macro_pins_mw), share(result.macro_pins_mw, total)])
            rows.append(["macro charge", "", mw(result.charge_mw), share(result.charge_mw, total)])
    for kind in PHYSICAL:
        rows.append([kind, f"{result.physical[kind]:,}", mw(result.physical_mw[kind]), ""])
    rows.append(["total", f"{sum(cells.values()):,}", mw(total), "100.0%"])
    out += [section("By class"), rst_table(["Class", "Cells", "mW", "Share"], rows), ""]
    out.append("The tree buffers above the gates form the shared tree. Those rows and the macro's pins and "
               "charge split the class above them. The cell count of the total leaves out fill, decap and tap cells.")
    out.append("")

    prefix_power = defaultdict(float)
    prefix_cells = Counter()
    for name in result.cells:
        prefix = added_prefix(name)
        if prefix:
            prefix_power[prefix] += result.power[name]
            prefix_cells[prefix] += 1
    rows = [[prefix, "repeater" if prefix in result.repeater_prefixes else "logic", f"{prefix_cells[prefix]:,}", mw(prefix_power[prefix]), share(prefix_power[prefix], total)]
            for prefix in sorted(prefix_cells, key=lambda prefix: -prefix_power[prefix])]
    out += [section("Cells added by the layout tool, by name prefix"),
            rst_table(["Prefix", "Class", "Cells", "mW", "Share"], rows), ""]
    out.append("These are the instances outside every unit that the layout tool named with a prefix and a number, "
               "other than the clock tree and hold buffers. "
               "A prefix counts as a repeater when the repairs use it for their buffers, or when all its cells "
               "are buffers or inverters.")
    out.append("")

    power, cells = result.by(lambda name: result.units[name])
    rows = [[unit, f"{cells[unit]:,}", mw(power[unit]), share(power[unit], total)] for unit in unit_order(power)]
    rows.append(["total", f"{sum(cells.values()):,}", mw(sum(power.values())), share(sum(power.values()), total)])
    out += [section("By unit"), rst_table(["Unit", "Cells", "mW", "Share"], rows), ""]
    out.append("An instance without a unit in its name (tree, repair and hold buffers, and the synthesized logic) "
               "takes the unit of most of the first named instances that its output reaches through the netlist. "
               f"One that reaches only ports is counted under {TOP}. Fill, decap and tap cells are left out.")
    out.append("")

    power, cells = result.by(lambda name: (result.units[name], result.classes[name]))
    units = unit_order({unit for unit, kind in power})
    header = ["Unit"] + list(CLASSES) + ["total"]
    rows = []
    for unit in units:
        values = [power.get((unit, kind), 0.0) for kind in CLASSES]
        rows.append([unit] + [mw(value) for value in values] + [mw(sum(values))])
    sums = [sum(power.get((unit, kind), 0.0) for unit in units) for kind in CLASSES]
    rows.append(["total"] + [mw(value) for value in sums] + [mw(sum(sums))])
    out += [section("By unit and class, mW"), rst_table(header, rows), ""]

    power, cells = result.by(lambda name: (result.units[name], result.parts.get(name)))
    rows = []
    for unit in units:
        values = [power.get((unit, part), 0.0) for part in TREE_PARTS]
        counts = [cells.get((unit, part), 0) for part in TREE_PARTS]
        if sum(counts):
            rows.append([unit] + [f"{count:,}" for count in counts] + [mw(value) for value in values])
    out += [section("Tree buffers by unit"),
            rst_table(["Unit", "Cells above the gates", "Cells below a gate", "mW above", "mW below"], rows), ""]
    return "\n".join(out)


def group_rows(before, after, key, order):
    (power_a, cells_a), (power_b, cells_b) = before.by(key(before)), after.by(key(after))
    rows = []
    for group in order(set(power_a) | set(power_b)):
        a, b = power_a.get(group, 0.0), power_b.get(group, 0.0)
        rows.append([group, f"{cells_a.get(group, 0):,}", f"{cells_b.get(group, 0):,}", mw(a), mw(b),
                     f"{b - a:+,.2f}", f"{100.0 * (b - a) / a:+.1f}%" if a else ""])
    a, b = sum(power_a.values()), sum(power_b.values())
    rows.append(["total", f"{sum(cells_a.values()):,}", f"{sum(cells_b.values()):,}", mw(a), mw(b),
                 f"{b - a:+,.2f}", f"{100.0 * (b - a) / a:+.1f}%"])
    return rows


def compare_report(before, after, source):
    out = [f"Generated by runs/power_table.py from {source}.", ""]
    out.append(f"Before: {before.run}, {mw(before.total_mw)} mW. After: {after.run}, {mw(after.total_mw)} mW. "
               "Fill, decap and tap cells are left out of the cell counts.")
    out.append("")
    header = ["Cells before", "Cells after", "mW before", "mW after", "Change mW", "Change"]

    def by_class(result):
        return lambda name: result.classes[name]

    def by_unit(result):
        return lambda name: result.units[name]

    def class_order(groups):
        return [kind for kind in CLASSES if kind in groups]

    out += [section("By class"), rst_table(["Class"] + header, group_rows(before, after, by_class, class_order)), ""]
    out += [section("By unit"), rst_table(["Unit"] + header, group_rows(before, after, by_unit, unit_order)), ""]
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off run by class and unit")
    parser.add_argument("runs", nargs="+", type=Path, help="sign-off run folder; two with --compare")
    parser.add_argument("--compare", action="store_true", help="compare a run before and after")
    parser.add_argument("--config", type=Path, default=Path("signoff/hopak_hra.toml"))
    parser.add_argument("--source", help="what the header line names as the run")
    parser.add_argument("-o", "--output", type=Path)
    args = parser.parse_args()
    if len(args.runs) != (2 if args.compare else 1):
        parser.error("give one run folder, or two with --compare")

    results = []
    failed = False
    for run in args.runs:
        try:
            result = Result(run, args.config)
        except Unreadable as error:
            print(f"FAIL {error}", file=sys.stderr)
            return 1
        for miss in result.check():
            print(f"FAIL {run}: {miss}", file=sys.stderr)
            failed = True
        results.append(result)
    if failed:
        return 1

    source = args.source or " and ".join(str(run) for run in args.runs)
    text = compare_report(*results, source) if args.compare else single_report(results[0], source)
    if args.output:
        args.output.write_text(text)
    else:
        print(text, end="")
    for result in results:
        print(f"power table of {result.run}: {result.total_mw:.2f} mW against sign-off's {result.signoff_mw:.2f} mW, "
              f"macros {result.macro_mw:.2f} mW against {result.signoff_macro_mw:.2f} mW", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
