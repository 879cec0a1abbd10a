#!/usr/bin/env python3
# Workload power by group

import argparse
import csv
import fnmatch
import json
import math
import os
import re
import sys
import textwrap

UNITS = ["ingress", "popcount", "butterfly", "packer", "word_queue", "gather", "rob", "egress", "regs", "apb",
         "main_reset", "apb_reset", "ingress_port_reset", "egress_port_reset", "top"]
HOLD_CLASSES = ["scan", "port", "channel", "functional"]
FLAVOURS = [("L", "LVT"), ("R", "RVT"), ("SL", "SLVT")]
STANDARD_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(L|R|SL)$")
PHYSICAL_CELLS = ("FILLER", "TAPCELL", "DECAP")
REGISTER_CELLS = ("DFF", "SDF", "DHL", "DLL")
CLOCK_BUFFER_CELLS = ("BUF", "INV", "CKINV", "HB")
CLOCK_GATE_CELLS = ("ICG",)
SIGNOFF_ALLOWANCE_MW = 5.0
TOLERANCE_MW = 0.01

# Flat names that the flow's repair and scan steps give, by row
FLAT_ROWS = [
    ("port", re.compile(r"^(input|output)[0-9]+$|^scan_out_buffer_")),
    ("scan", re.compile(r"^scan_enable_l[0-9]+_|^scan_out_gate_")),
    ("repair_buffers", re.compile(r"^(rebuffer|split|wire|load_slew|max_cap|max_length|fanout)[0-9_]")),
    ("repair_logic", re.compile(r"^(remap|clone)[0-9_]")),
    ("spare", re.compile(r"^spare_")),
]
SYNTHESIS_FLAT_NAME = re.compile(r"^_[0-9]+_$")

# The flow settings, which hold the hold cells' name patterns
FLOW_SETTINGS = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "flow",
                                             "settings.tcl"))


class Refusal(Exception):
    pass


def progress(message):
    print(f"power_groups: {message}", flush=True)


def need_file(path, what):
    if not os.path.isfile(path):
        raise Refusal(f"no {what} at {path}")
    return path


# Liberty reader, enough for the macro view
def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)


def liberty_group(tokens, position, nested=False):
    # Returns the group's attributes and subgroups as a list of
    # (kind, name, arguments or value, subgroup) and the position after it
    items = []
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            if not nested:
                raise Refusal("the macro view closes a group that it never opened")
            return items, position + 1
        name = token
        position += 1
        if tokens[position] == ":":
            value = []
            position += 1
            while tokens[position] not in (";", "}") and not (value and tokens[position + 1:position + 2] == [":"]):
                value.append(tokens[position])
                position += 1
            if tokens[position] == ";":
                position += 1
            items.append(("attribute", name, " ".join(value).strip('"'), None))
        elif tokens[position] == "(":
            arguments = []
            position += 1
            while tokens[position] != ")":
                if tokens[position] != ",":
                    arguments.append(tokens[position].strip('"'))
                position += 1
            position += 1
            if position < len(tokens) and tokens[position] == "{":
                body, position = liberty_group(tokens, position + 1, nested=True)
                items.append(("group", name, arguments, body))
            else:
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                items.append(("complex", name, arguments, None))
        else:
            raise Refusal(f"unexpected '{token} {tokens[position]}' in the macro view")
    if nested:
        raise Refusal("the macro view ends inside a group")
    return items, position


def groups(items, name):
    return [item for item in items if item[0] == "group" and item[1] == name]


def attribute(items, name):
    for kind, item_name, value, _ in items:
        if kind == "attribute" and item_name == name:
            return value
    return None


def complex_attribute(items, name):
    for kind, item_name, value, _ in items:
        if kind == "complex" and item_name == name:
            return value
    return None


def table_mean(text):
    values = [float(value) for value in re.split(r"[,\s]+", text.strip()) if value]
    if not values:
        raise Refusal("an empty energy table in the macro view")
    return sum(values) / len(values)


def scaled(text, units):
    match = re.fullmatch(r"([0-9.eE+-]*)\s*([a-zA-Z]+)", text.strip())
    if not match or match.group(2).lower() not in units:
        raise Refusal(f"unit '{text}' of the macro view is not understood")
    return float(match.group(1) or 1) * units[match.group(2).lower()]


def read_macro_view(path):
    try:
        items, _ = liberty_group(liberty_tokens(open(path).read()), 0)
    except IndexError:
        raise Refusal(f"{path} ends inside a statement")
    libraries = groups(items, "library")
    if len(libraries) != 1:
        raise Refusal(f"{path} holds {len(libraries)} libraries, not one")
    library = libraries[0][3]

    # Energy of a table entry is capacitance times voltage squared
    capacitance = complex_attribute(library, "capacitive_load_unit")
    voltage = attribute(library, "voltage_unit")
    leakage = attribute(library, "leakage_power_unit")
    if capacitance is None or voltage is None or leakage is None:
        raise Refusal(f"{path} lacks a capacitance, voltage or leakage unit")
    farad = float(capacitance[0]) * scaled(capacitance[1], {"ff": 1e-15, "pf": 1e-12})
    volt = scaled(voltage, {"v": 1.0, "mv": 1e-3})
    energy_unit = farad * volt * volt
    leakage_unit = scaled(leakage, {"w": 1.0, "mw": 1e-3, "uw": 1e-6, "nw": 1e-9, "pw": 1e-12})

    views = {}
    for _, _, arguments, cell in groups(library, "cell"):
        clock_pins = [pin for pin in groups(cell, "pin") if attribute(pin[3], "clock") == "true"]
        if len(clock_pins) != 1:
            raise Refusal(f"{arguments[0]} of {path} has {len(clock_pins)} clock pins, not one")
        pin_name, pin = clock_pins[0][2][0], clock_pins[0][3]
        energies = []
        for _, _, _, power in groups(pin, "internal_power"):
            for edge in ("rise_power", "fall_power"):
                tables = groups(power, edge)
                values = complex_attribute(tables[0][3], "values") if len(tables) == 1 else None
                if not values:
                    raise Refusal(f"the {pin_name} pin of {arguments[0]} lacks its {edge} table")
                energies.append(table_mean(",".join(values)))
        if not energies:
            raise Refusal(f"the {pin_name} pin of {arguments[0]} has no internal power")
        cell_leakage = attribute(cell, "cell_leakage_power")
        if cell_leakage is None:
            raise Refusal(f"{arguments[0]} of {path} has no cell_leakage_power")
        views[arguments[0]] = {
            "clock_pin": pin_name,
            "clock_energy_j": sum(energies) / len(energies) * energy_unit,
            "leakage_w": float(cell_leakage) * leakage_unit,
        }
    if not views:
        raise Refusal(f"{path} holds no cell")
    return views


# Hold cells' name patterns as the layout scripts match them with Tcl's string
# match, which fnmatch reads alike for words, *, ? and ranges in brackets
def read_hold_name(path):
    match = re.search(r"^set hold_cell_patterns \{([^{}]*)\}$", open(need_file(path, "flow settings")).read(), re.M)
    patterns = match.group(1).split() if match else []
    if not patterns:
        raise Refusal(f"{path} sets no hold_cell_patterns")
    for pattern in patterns:
        if not re.fullmatch(r"[\w*?\[\]-]+", pattern):
            raise Refusal(f"the hold cell pattern {pattern} of {path} holds more than words, *, ? and ranges")
    return re.compile("|".join(fnmatch.translate(pattern) for pattern in patterns))


def read_figures(path):
    try:
        figures = json.load(open(need_file(path, "sign-off report")))["figures"]
    except (ValueError, KeyError) as error:
        raise Refusal(f"{path} cannot be read: {error}")
    names = ["power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
             "leakage_power_mw"]
    missing = [name for name in names if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise Refusal(f"{path} has no {', '.join(missing)}")
    return {name: float(figures[name]) for name in names}


def read_instances(path):
    columns = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    instances = {}
    with open(need_file(path, "instance power table")) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != columns:
            raise Refusal(f"{path} has the columns {header}, not {columns}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise Refusal(f"{path} line {number} has {len(fields)} fields, not 6")
            name, cell = fields[0], fields[1]
            try:
                internal, switching, leakage, total = (float(field) for field in fields[2:])
            except ValueError:
                raise Refusal(f"{path} line {number} has a power that is not a number")
            # Internal power can be slightly negative, as some cells' tables are
            if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
                raise Refusal(f"{path} line {number} has a power that is not finite")
            if switching < 0 or leakage < 0:
                raise Refusal(f"{path} line {number} has a negative switching or leakage power")
            if not math.isclose(internal + switching + leakage, total, rel_tol=1e-6, abs_tol=1e-15):
                raise Refusal(f"{path} line {number}: the parts of {name} do not add up to its total")
            if name in instances:
                raise Refusal(f"{path} holds {name} twice")
            instances[name] = (cell, internal, switching, leakage, total)
    if not instances:
        raise Refusal(f"{path} holds no instance")
    return instances


# The sign-off's clock and register groups, from its clock log
def read_clock_groups(path):
    clock, sequential = set(), set()
    finished = False
    for line in open(need_file(path, "clock log")):
        fields = line.split()
        if fields[:1] == ["GROUP"]:
            if len(fields) != 3 or fields[1] not in ("clock", "sequential"):
                raise Refusal(f"{path}: cannot read '{line.strip()}'")
            (clock if fields[1] == "clock" else sequential).add(fields[2])
        elif line.strip() == "SCRIPT FINISHED":
            finished = True
    if not finished or not clock or not sequential:
        raise Refusal(f"{path} is incomplete: no clock or register group, or no end")
    return clock, sequential


def read_clock_rates(path, pins):
    line_format = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    rates = {}
    with open(need_file(path, "activity")) as activity:
        for number, line in enumerate(activity, 1):
            if not line.startswith('set "::so::activity('):
                continue
            match = line_format.match(line.rstrip("\n"))
            if not match:
                raise Refusal(f"{path} line {number} cannot be read")
            try:
                rate, probability = float(match.group(2)), float(match.group(3))
            except ValueError:
                raise Refusal(f"{path} line {number} has a toggle rate or probability that is not a number")
            if not (math.isfinite(rate) and rate >= 0 and 0 <= probability <= 1):
                raise Refusal(f"{path} line {number} has a toggle rate or probability out of range")
            pin = match.group(1).replace("\\", "")
            if pin in pins:
                rates[pin] = rate
    missing = sorted(pins - rates.keys())
    if missing:
        raise Refusal(f"{path} has no toggle rate for {missing[0]}" +
                      (f" and {len(missing) - 1} other macro clock pins" if len(missing) > 1 else ""))
    return rates


def read_hold_table(path):
    classes = {}
    with open(need_file(path, "hold cell table (make hold-cells writes it)")) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "class"]:
            raise Refusal(f"{path} has the columns {header}, not instance, cell, class")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or fields[2] not in HOLD_CLASSES:
                raise Refusal(f"{path} line {number} cannot be read")
            if fields[0] in classes:
                raise Refusal(f"{path} holds {fields[0]} twice")
            classes[fields[0]] = (fields[1], fields[2])
    return classes


def unit_of(name):
    unit = name.split(".", 1)[0] if "." in name else "top"
    if unit not in UNITS:
        raise Refusal(f"{name} belongs to no known unit ({unit})")
    return unit


# The row of one instance, other than a macro
def row_of(name, cell, clock, sequential, hold_classes, hold_name):
    match = STANDARD_CELL.match(cell)
    if not match:
        raise Refusal(f"{name} is a {cell}, which is neither a standard cell nor a macro with a view")
    base = match.group(1)
    if base.startswith(PHYSICAL_CELLS):
        return "physical"

    if name in clock:
        if base.startswith(CLOCK_GATE_CELLS):
            return "clock_gates"
        if base.startswith(CLOCK_BUFFER_CELLS):
            return "clock_tree"
        raise Refusal(f"{name} ({cell}) drives a clock but is no buffer, inverter or clock gate")
    if name.startswith(("clkbuf", "macro_clock_")):
        raise Refusal(f"{name} ({cell}) is named as a clock tree cell but drives no clock")
    if base.startswith(CLOCK_GATE_CELLS):
        raise Refusal(f"{name} ({cell}) is a clock gate that drives no clock")

    register = base.startswith(REGISTER_CELLS)
    if register != (name in sequential):
        raise Refusal(f"{name} ({cell}) is " + ("a flip-flop or latch outside the sign-off's register group"
                                                 if register else "in the sign-off's register group but no "
                                                 "flip-flop or latch"))
    if register:
        return "register:" + unit_of(name)

    if hold_name.match(name):
        if name not in hold_classes:
            raise Refusal(f"{name} ({cell}) is a hold cell missing from the hold cell table")
        return "hold:" + hold_classes[name][1]
    if "." in name:
        return "logic:" + unit_of(name)
    for row, pattern in FLAT_ROWS:
        if pattern.match(name):
            return row
    if SYNTHESIS_FLAT_NAME.match(name):
        return "logic:top"
    raise Refusal(f"{name} ({cell}) has a flat name that no group takes")


ROW_LABELS = {
    "macro_clock": ("Macros", "clock pin"),
    "macro_access": ("Macros", "access (other pins, read data)"),
    "macro_leakage": ("Macros", "leakage"),
    "macro_allowance": ("Macros", "sign-off allowance, 5 mW each"),
    "clock_tree": ("Clock", "tree buffers and inverters"),
    "clock_gates": ("Clock", "clock gates"),
    "port": ("Flat cells", "port buffers"),
    "scan": ("Flat cells", "scan enable tree, scan-out gates"),
    "repair_buffers": ("Flat cells", "timing repair buffers"),
    "repair_logic": ("Flat cells", "timing repair logic (remap, clone)"),
    "spare": ("Flat cells", "spare gates and tie cells (flip-flops under registers, top)"),
    "physical": ("Physical", "fill, tap and end caps"),
}
for unit in UNITS:
    ROW_LABELS["register:" + unit] = ("Registers", unit)
for unit in UNITS:
    ROW_LABELS["logic:" + unit] = ("Logic", unit)
for hold_class in HOLD_CLASSES:
    ROW_LABELS["hold:" + hold_class] = ("Hold cells", hold_class)
ROW_ORDER = ["macro_clock", "macro_access", "macro_leakage", "macro_allowance", "clock_tree", "clock_gates"] + \
    ["register:" + unit for unit in UNITS] + ["logic:" + unit for unit in UNITS] + \
    ["port", "scan", "repair_buffers", "repair_logic", "spare"] + ["hold:" + c for c in HOLD_CLASSES] + ["physical"]


def breakdown(signoff_dir, hold_table):
    power_dir = os.path.join(signoff_dir, "power")
    figures = read_figures(os.path.join(signoff_dir, "report.json"))
    progress(f"sign-off figures: {figures['power_mw']:.2f} mW in all, {figures['macro_power_mw']:.2f} mW in macros")
    views = read_macro_view(need_file(os.path.join(power_dir, "macro0.lib"), "macro view"))
    instances = read_instances(os.path.join(power_dir, "instances.tsv"))
    progress(f"read {len(instances)} instances")
    clock, sequential = read_clock_groups(os.path.join(power_dir, "clocks.log"))
    hold_classes = read_hold_table(hold_table)
    progress(f"read {len(hold_classes)} hold cells of the hold cell table")
    hold_name = read_hold_name(FLOW_SETTINGS)

    # Check each hold cell of the table against the layout
    for name, (cell, _) in hold_classes.items():
        if name not in instances:
            raise Refusal(f"the hold cell table holds {name}, which the instance power table lacks")
        if not hold_name.match(name):
            raise Refusal(f"the hold cell table holds {name}, which is not named as a hold cell")
        if instances[name][0] != cell:
            raise Refusal(f"{name} is a {instances[name][0]}, but the hold cell table has it as a {cell}")

    macros = {name: record for name, record in instances.items() if record[0] in views}
    clock_pins = {f"{name}.{views[record[0]]['clock_pin']}" for name, record in macros.items()}
    rates = read_clock_rates(os.path.join(signoff_dir, "activity", "activity.tcl"), clock_pins)

    rows = {key: [0, 0.0, 0.0, 0.0, 0.0] for key in ROW_ORDER}
    flavours = {key: [0, 0.0] for key in [name for _, name in FLAVOURS] + ["Macros", "Physical"]}

    # Macros: the clock pin's energy per transition (mean of its rise and fall
    # tables) times the pin's transition rate, and the rest of their internal
    # and switching power as access
    for name, (cell, internal, switching, leakage, total) in macros.items():
        view = views[cell]
        clock_mw = view["clock_energy_j"] * rates[f"{name}.{view['clock_pin']}"] * 1e3
        access_internal_mw = internal * 1e3 - clock_mw
        if access_internal_mw < -TOLERANCE_MW / len(macros):
            raise Refusal(f"the clock pin estimate of {name}, {clock_mw:.4f} mW, exceeds its internal power "
                          f"{internal * 1e3:.4f} mW")
        if abs(view["leakage_w"] - leakage) * 1e3 > TOLERANCE_MW / len(macros):
            raise Refusal(f"{name} leaks {leakage * 1e3:.4f} mW, but its view gives {view['leakage_w'] * 1e3:.4f} mW")
        for key, parts in (("macro_clock", (clock_mw, 0.0, 0.0)),
                           ("macro_access", (access_internal_mw, switching * 1e3, 0.0)),
                           ("macro_leakage", (0.0, 0.0, leakage * 1e3)),
                           ("macro_allowance", (0.0, 0.0, 0.0))):
            row = rows[key]
            row[0] += 1
            for index, part in enumerate(parts):
                row[1 + index] += part
            row[4] += sum(parts) + (SIGNOFF_ALLOWANCE_MW if key == "macro_allowance" else 0.0)
        flavours["Macros"][0] += 1
        flavours["Macros"][1] += leakage * 1e3

    # Every other instance
    for name, (cell, internal, switching, leakage, total) in instances.items():
        if name in macros:
            continue
        key = row_of(name, cell, clock, sequential, hold_classes, hold_name)
        if key == "physical" and total != 0.0:
            raise Refusal(f"{name} ({cell}) is a physical cell that draws {total * 1e3:.6f} mW")
        row = rows[key]
        row[0] += 1
        row[1] += internal * 1e3
        row[2] += switching * 1e3
        row[3] += leakage * 1e3
        row[4] += total * 1e3
        flavour = "Physical" if key == "physical" else dict(FLAVOURS)[STANDARD_CELL.match(cell).group(2)]
        flavours[flavour][0] += 1
        flavours[flavour][1] += leakage * 1e3

    clock_notes = []
    for cell in sorted({record[0] for record in macros.values()}):
        view = views[cell]
        cell_rates = [rates[f"{name}.{view['clock_pin']}"] for name, record in macros.items() if record[0] == cell]
        low, high = min(cell_rates), max(cell_rates)
        rate = f"{low:.3e}" if low == high else f"{low:.3e} to {high:.3e}"
        power = " to ".join(sorted({f"{view['clock_energy_j'] * value * 1e3:.3f}" for value in (low, high)}))
        clock_notes.append(f"The {view['clock_pin']} pin of {cell} takes {view['clock_energy_j'] * 1e12:.3f} pJ "
                           f"per transition at {rate} transitions per second, so {power} mW for each macro.")
    return figures, rows, flavours, len(instances), len(macros), " ".join(clock_notes)


def check_totals(figures, rows, flavours, instance_count, macro_count):
    counted = sum(row[0] for key, row in rows.items() if not key.startswith("macro_")) + macro_count
    if counted != instance_count:
        raise Refusal(f"{counted} instances placed in groups, but the table holds {instance_count}")

    def total(prefixes):
        return sum(row[4] for key, row in rows.items() if key.startswith(prefixes))

    comparisons = [
        ("all groups", total(("",)), "power_mw"),
        ("macros", total(("macro_",)), "macro_power_mw"),
        ("clock tree and gates", total(("clock_",)), "clock_power_mw"),
        ("registers", total(("register:",)), "sequential_power_mw"),
        ("logic, flat cells, hold cells", total(("logic:", "port", "scan", "repair_", "spare", "hold:", "physical")),
         "combinational_power_mw"),
        ("leakage by flavour", sum(value for _, value in flavours.values()), "leakage_power_mw"),
    ]
    faults = []
    for label, value, figure in comparisons:
        if abs(value - figures[figure]) > TOLERANCE_MW:
            faults.append(f"{label} add up to {value:.4f} mW, but the sign-off's {figure} is {figures[figure]:.4f}")
    if faults:
        raise Refusal("; ".join(faults))
    return comparisons


def rst_table(header, body, right):
    widths = [max(len(str(line[column])) for line in [header] + body) for column in range(len(header))]

    def line(cells):
        return "  ".join(str(cell).rjust(width) if column in right else str(cell).ljust(width)
                         for column, (cell, width) in enumerate(zip(cells, widths))).rstrip()

    rule = "  ".join("=" * width for width in widths)
    return "\n".join([rule, line(header), rule] + [line(cells) for cells in body] + [rule])


def write_outputs(out_dir, signoff_dir, figures, rows, flavours, comparisons, instance_count, clock_notes):
    total_mw = figures["power_mw"]
    power_body = []
    tsv = [["table", "group", "row", "instances", "internal_mw", "switching_mw", "leakage_mw", "total_mw"]]
    for key in ROW_ORDER:
        count, internal, switching, leakage, total = rows[key]
        group, label = ROW_LABELS[key]
        parts = [internal, switching, leakage]
        shown = ["", "", ""] if key == "macro_allowance" else \
            [f"{internal:.3f}", f"{switching:.3f}", f"{leakage:.4f}"]
        power_body.append([group, label, count, *shown, f"{total:.3f}", f"{100 * total / total_mw:.1f}"])
        exact = ["", "", ""] if key == "macro_allowance" else [f"{part:.6f}" for part in parts]
        tsv.append(["power", group, label, count, *exact, f"{total:.6f}"])
    power_body.append(["Total", "", instance_count, "", "", "", f"{comparisons[0][1]:.3f}", "100.0"])
    tsv.append(["power", "Total", "", instance_count, "", "", "", f"{comparisons[0][1]:.6f}"])

    leakage_total = sum(value for _, value in flavours.values())
    leakage_body = []
    for name, (count, value) in flavours.items():
        share = 100 * value / leakage_total if leakage_total else 0.0
        leakage_body.append([name, count, f"{value:.4f}", f"{share:.1f}"])
        tsv.append(["leakage", "Leakage", name, count, "", "", f"{value:.6f}", f"{value:.6f}"])
    leakage_body.append(["Total", instance_count, f"{leakage_total:.4f}", "100.0"])

    check_body = [[label, f"{value:.3f}", figure, f"{figures[figure]:.3f}"] for label, value, figure in comparisons]

    title = "Workload power of scg by group"
    method = (f"Power at TT in the workload, from the sign-off folder {signoff_dir}. A macro's clock pin power is "
              "the clock pin's energy per transition in the macro view, the mean of its rise and fall tables, "
              f"times the pin's transition rate in the activity. {clock_notes} The rest of the macro's internal "
              "power and the switching power of its read data make up access. The macro rows split the power of "
              "the same macros.")
    text = "\n\n".join([
        title + "\n" + "=" * len(title),
        textwrap.fill(method, width=110),
        rst_table(["Group", "Row", "Instances", "Internal mW", "Switching mW", "Leakage mW", "Total mW", "Share %"],
                  power_body, right={2, 3, 4, 5, 6, 7}),
        "Leakage by threshold flavour\n----------------------------",
        rst_table(["Flavour", "Instances", "Leakage mW", "Share %"], leakage_body, right={1, 2, 3}),
        "Agreement with the sign-off\n---------------------------",
        rst_table(["Groups", "Sum mW", "Sign-off figure", "mW"], check_body, right={1, 3}),
    ]) + "\n"

    os.makedirs(out_dir, exist_ok=True)
    with open(os.path.join(out_dir, "power_groups.rst"), "w") as output:
        output.write(text)
    with open(os.path.join(out_dir, "power_groups.tsv"), "w", newline="") as output:
        csv.writer(output, delimiter="\t", lineterminator="\n").writerows(tsv)
    return text


def main():
    parser = argparse.ArgumentParser(description="Workload power of a sign-off run by group")
    parser.add_argument("signoff_dir", help="sign-off folder of the block (holds report.json, power/, activity/)")
    parser.add_argument("hold_table", help="hold cell table (instance, cell, class)")
    parser.add_argument("out_dir", help="folder for power_groups.rst and power_groups.tsv")
    arguments = parser.parse_args()

    # Remove older results first, so that a refusal leaves none behind
    for name in ("power_groups.rst", "power_groups.tsv"):
        path = os.path.join(arguments.out_dir, name)
        if os.path.exists(path):
            os.remove(path)

    try:
        figures, rows, flavours, instance_count, macro_count, clock_notes = breakdown(arguments.signoff_dir,
                                                                                     arguments.hold_table)
        comparisons = check_totals(figures, rows, flavours, instance_count, macro_count)
        text = write_outputs(arguments.out_dir, arguments.signoff_dir, figures, rows, flavours, comparisons,
                             instance_count, clock_notes)
    except Refusal as refusal:
        print(f"power_groups: FAIL, {refusal}", flush=True)
        return 1
    except (OSError, UnicodeDecodeError) as error:
        print(f"power_groups: FAIL, {error}", flush=True)
        return 1
    print(text)
    progress(f"PASS, {instance_count} instances in groups, {comparisons[0][1]:.2f} mW in all, "
             f"as the sign-off's {figures['power_mw']:.2f} mW; written to {arguments.out_dir}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
