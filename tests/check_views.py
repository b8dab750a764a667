#!/usr/bin/env python3
"""Hand-off views of one revision against its routed database and port budgets."""

import argparse
import fnmatch
import gzip
import os
import re
import shutil
import struct
import subprocess
import sys
import tempfile
import tomllib

HERE = os.path.dirname(os.path.abspath(__file__))
PROJECT = os.path.dirname(HERE)
CORNERS = ("SS", "TT", "FF")
KIT_CORNERS = {"SS": "WC", "TT": "TC", "FF": "BC"}
VIEW_FILES = ("wishram_SS.lib", "wishram_TT.lib", "wishram_FF.lib", "wishram.lef", "wishram.v",
              "wishram_func.sdc", "wishram_shift.sdc", "wishram.gds", "wishram.spef")
OPENROAD = ["openroad", "-exit", "-no_init", "-no_splash", "-threads", "2"]
KNOWN_ARCS = {"setup_rising", "hold_rising", "rising_edge", "min_clock_tree_path", "max_clock_tree_path"}
# The STA cross-check reads the model's tables at the same loads; the two
# differ only by rounding in the report.
STA_TOLERANCE_PS = 0.05
# The models' arcs and the block's own timing come from the same delay
# calculation, and differ only by the rounding of the annotated delays and
# of the Liberty numbers (at most 0.001 ps on both revisions in run
# release_1_0_1). The derates moved every figure by 3.9 ps or more there,
# so a model without them fails.
OCV_TOLERANCE_PS = 0.5


class ViewError(Exception):
    pass


class Results:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def line(self, ok, text):
        print(("PASS: " if ok else "FAIL: ") + text, flush=True)
        if ok:
            self.passed += 1
        else:
            self.failed += 1

    def item(self, label, function, *args):
        """Runs one check; any exception is a FAIL on its label."""
        try:
            return function(*args)
        except ViewError as error:
            self.line(False, f"{label}: {error}")
        except Exception as error:
            self.line(False, f"{label}: {type(error).__name__} {error}")
        return None


def read_text(path):
    if not os.path.isfile(path):
        raise ViewError(f"{path} is missing")
    with open(path, encoding="utf-8", errors="strict") as file:
        text = file.read()
    if not text.strip():
        raise ViewError(f"{path} is empty")
    return text


def short(names, count=6):
    names = sorted(names)
    more = f" and {len(names) - count} more" if len(names) > count else ""
    return ", ".join(names[:count]) + more


def bit_name(port, index):
    return f"{port}[{index}]"


# LEF abstract

def parse_lef(path):
    text = read_text(path)
    macros = re.findall(r"^MACRO\s+(\S+)", text, re.M)
    if len(macros) != 1:
        raise ViewError(f"{path} holds {len(macros)} macros, not one")
    name = macros[0]
    body = re.search(rf"^MACRO\s+{re.escape(name)}\s*$(.*?)^END\s+{re.escape(name)}\s*$", text, re.M | re.S)
    if not body:
        raise ViewError(f"no END {name} in {path}")
    body = body.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        raise ViewError(f"no SIZE in {path}")
    macro_class = re.search(r"^\s*CLASS\s+(\w+)", body, re.M)
    pins = {}
    for match in re.finditer(r"^  PIN\s+(\S+)\s*$(.*?)^  END\s+(\S+)\s*$", body, re.M | re.S):
        pin, pin_body, closing = match.groups()
        if closing != pin:
            raise ViewError(f"pin {pin} closed by END {closing} in {path}")
        direction = re.search(r"DIRECTION\s+(\w+)\s*;", pin_body)
        use = re.search(r"USE\s+(\w+)\s*;", pin_body)
        shapes = set()
        layer = None
        for token in re.finditer(r"LAYER\s+(\S+)\s*;|RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", pin_body):
            if token.group(1):
                layer = token.group(1)
            elif layer is None:
                raise ViewError(f"pin {pin} has a RECT before any LAYER in {path}")
            else:
                shapes.add((layer,) + tuple(round(float(value), 3) for value in token.groups()[1:]))
        if not direction or not use or not shapes:
            raise ViewError(f"pin {pin} in {path} has no direction, use or shape")
        if re.search(r"\bPOLYGON\b", pin_body):
            raise ViewError(f"pin {pin} in {path} has a polygon, which this check does not read")
        pins[pin] = {"direction": direction.group(1), "use": use.group(1), "shapes": shapes}
    declared = re.findall(r"^  PIN\s+(\S+)", body, re.M)
    if len(declared) != len(pins) or not pins:
        raise ViewError(f"{len(declared)} pins declared in {path} but {len(pins)} read")
    return {"name": name, "size": (float(size.group(1)), float(size.group(2))),
            "class": macro_class.group(1) if macro_class else None, "pins": pins, "text": text}


# Block terminals of the database, from an OpenROAD session

def read_database_pins(odb, work):
    if not os.path.isfile(odb):
        raise ViewError(f"{odb} is missing")
    out = os.path.join(work, "database_pins.txt")
    log = os.path.join(work, "database_pins.log")
    environment = dict(os.environ, STEP="pins", ODB=odb, OUT=out)
    with open(log, "w") as file:
        status = subprocess.run(OPENROAD + [os.path.join(HERE, "check_views.tcl")], env=environment,
                                stdout=file, stderr=subprocess.STDOUT, timeout=900).returncode
    if status != 0 or not os.path.isfile(out):
        raise ViewError(f"the OpenROAD session on {odb} failed (status {status}, log {log})")
    terminals = {}
    die = None
    name = None
    complete = False
    for line in read_text(out).splitlines():
        fields = line.split()
        if fields[0] == "block":
            name = fields[1]
        elif fields[0] == "die":
            die = tuple(float(value) for value in fields[1:5])
        elif fields[0] == "bterm":
            terminals[fields[1]] = {"direction": fields[2], "use": fields[3], "shapes": set()}
        elif fields[0] == "box":
            terminals[fields[1]]["shapes"].add((fields[2],) + tuple(round(float(value), 3) for value in fields[3:7]))
        elif fields[0] == "end":
            complete = True
        else:
            raise ViewError(f"unexpected line in {out}: {line}")
    if not complete or die is None or not terminals:
        raise ViewError(f"{out} is incomplete")
    return {"name": name, "die": die, "terminals": terminals}


# Netlist

def parse_netlist(path):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = re.findall(r"^\s*module\s+(\S+)\s*\(", text, re.M)
    if len(modules) != 1:
        raise ViewError(f"{path} holds {len(modules)} modules, not one")
    ports = {}
    drivers = {}
    loaded = set()
    statements = text.split(";")
    for statement in statements:
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword in ("input", "output", "inout"):
            match = re.fullmatch(r"(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\S+)", statement)
            if not match:
                raise ViewError(f"unparsed port declaration in {path}: {statement[:80]}")
            direction, high, low, name = match.groups()
            width = abs(int(high) - int(low)) + 1 if high is not None else None
            ports[name] = {"direction": direction, "range": (int(high), int(low)) if high is not None else None,
                           "width": width}
        elif keyword == "assign":
            match = re.fullmatch(r"assign\s+(\S+(?:\s*\[\d+\])?)\s*=\s*(.+)", statement, re.S)
            if not match:
                raise ViewError(f"unparsed assign in {path}: {statement[:80]}")
            target = match.group(1).replace(" ", "")
            drivers[target] = ("assign", match.group(2).strip())
            loaded.update(net_names(match.group(2)))
        elif keyword in ("module", "wire", "endmodule", "supply0", "supply1"):
            continue
        else:
            match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                raise ViewError(f"unparsed statement in {path}: {statement[:80]}")
            cell = match.group(1)
            for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", match.group(3)):
                for name in net_names(net):
                    loaded.add(name)
                    if cell.startswith("TIE"):
                        drivers[name] = ("tie", cell)
    if not ports:
        raise ViewError(f"no ports in {path}")
    bits = {}
    for name, port in ports.items():
        if port["range"] is None:
            bits[name] = port["direction"]
        else:
            high, low = port["range"]
            for index in range(min(high, low), max(high, low) + 1):
                bits[bit_name(name, index)] = port["direction"]
    for name, port in ports.items():
        if port["range"] is not None and name in loaded:
            loaded.update(bit for bit in bits if bit.startswith(name + "["))
    return {"module": modules[0], "ports": ports, "bits": bits, "connected": loaded, "ties": drivers}


def net_names(expression):
    names = []
    for token in re.split(r"[{},]", expression):
        token = token.strip()
        if token and not re.fullmatch(r"\d*'[bhd][0-9a-fA-FxzXZ_]+", token):
            names.append(token.replace(" ", ""))
    return names


# Liberty

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.repeated = []
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


class LibertyParser:
    NAME = re.compile(r"[A-Za-z_][\w.\[\]]*")

    def __init__(self, text, path):
        self.text = re.sub(r"/\*.*?\*/", lambda match: " " * len(match.group(0)), text, flags=re.S)
        self.text = self.text.replace("\\\n", "  ")
        self.path = path
        self.position = 0

    def fail(self, message):
        line = self.text.count("\n", 0, self.position) + 1
        raise ViewError(f"{self.path} line {line}: {message}")

    def skip(self):
        while self.position < len(self.text) and self.text[self.position].isspace():
            self.position += 1

    def arguments(self):
        end = self.position + 1
        in_string = False
        while end < len(self.text):
            character = self.text[end]
            if character == '"':
                in_string = not in_string
            elif character == ")" and not in_string:
                break
            end += 1
        else:
            self.fail("unterminated argument list")
        raw = self.text[self.position + 1:end]
        self.position = end + 1
        return [part.strip().strip('"').strip() for part in re.findall(r'"[^"]*"|[^,]+', raw)]

    def body(self, group):
        while True:
            self.skip()
            if self.position >= len(self.text):
                self.fail(f"group {group.kind} is not closed")
            if self.text[self.position] == "}":
                self.position += 1
                return group
            match = self.NAME.match(self.text, self.position)
            if not match:
                self.fail(f"unexpected text {self.text[self.position:self.position + 20]!r}")
            name = match.group(0)
            self.position = match.end()
            while self.position < len(self.text) and self.text[self.position] in " \t":
                self.position += 1
            character = self.text[self.position:self.position + 1]
            if character == ":":
                value = re.compile(r":\s*([^;\n]*?)\s*(;|\n|$)").match(self.text, self.position)
                group.attributes[name] = value.group(1).strip('"')
                self.position = value.end()
            elif character == "(":
                args = self.arguments()
                self.skip()
                if self.text[self.position:self.position + 1] == "{":
                    self.position += 1
                    group.groups.append(self.body(Group(name, args)))
                else:
                    if self.text[self.position:self.position + 1] == ";":
                        self.position += 1
                    group.attributes[name] = args
                    group.repeated.append((name, args))
            else:
                self.fail(f"attribute {name} has neither ':' nor '('")

    def library(self):
        self.skip()
        match = self.NAME.match(self.text, self.position)
        if not match or match.group(0) != "library":
            self.fail("no library group")
        self.position = match.end()
        self.skip()
        args = self.arguments()
        self.skip()
        if self.text[self.position:self.position + 1] != "{":
            self.fail("library group has no body")
        self.position += 1
        library = self.body(Group("library", args))
        self.skip()
        if self.position != len(self.text):
            self.fail("text after the library group")
        return library


def parse_liberty(path, cell_name):
    text = read_text(path)
    header = re.match(r"\s*/\*(.*?)\*/", text, re.S)
    library = LibertyParser(text, path).library()
    if library.attributes.get("time_unit") != "1ps":
        raise ViewError(f"{path} time_unit is {library.attributes.get('time_unit')}, not 1ps")
    if library.attributes.get("capacitive_load_unit") != ["1", "fF"]:
        raise ViewError(f"{path} capacitive_load_unit is not 1 fF")
    templates = {group.args[0]: group for group in library.children("lu_table_template")}
    bus_types = {}
    for group in library.children("type"):
        bus_types[group.args[0]] = (int(group.attributes["bit_from"]), int(group.attributes["bit_to"]),
                                    int(group.attributes["bit_width"]))
    cells = [group for group in library.children("cell") if group.args[0] == cell_name]
    if len(cells) != 1:
        raise ViewError(f"{path} has {len(cells)} cells named {cell_name}")
    cell = cells[0]
    pins = {}
    buses = {}
    supplies = {}
    for group in cell.groups:
        if group.kind == "pin":
            pins[group.args[0]] = pin_record(group, path)
        elif group.kind == "bus":
            name = group.args[0]
            bus_type = group.attributes.get("bus_type")
            if bus_type not in bus_types:
                raise ViewError(f"bus {name} in {path} has no type")
            bit_from, bit_to, width = bus_types[bus_type]
            members = group.children("pin")
            buses[name] = {"direction": group.attributes.get("direction"), "range": (bit_from, bit_to),
                           "width": width, "members": len(members)}
            for member in members:
                record = pin_record(member, path)
                if not record["direction"]:
                    record["direction"] = group.attributes.get("direction")
                pins[member.args[0]] = record
        elif group.kind == "pg_pin":
            supplies[group.args[0]] = {"pg_type": group.attributes.get("pg_type"),
                                       "voltage_name": group.attributes.get("voltage_name")}
        elif group.kind in ("bundle", "ff", "latch", "statetable", "test_cell"):
            raise ViewError(f"{path} has a {group.kind} group, which this check does not read")
    if not pins:
        raise ViewError(f"no pins in cell {cell_name} of {path}")
    voltages = {}
    for name, args in library.repeated:
        if name == "voltage_map":
            if len(args) != 2 or args[0] in voltages:
                raise ViewError(f"{path} has a voltage_map ({', '.join(args)}) that this check does not read")
            voltages[args[0]] = float(args[1])
    return {"library": library.args[0], "templates": templates, "pins": pins, "buses": buses, "supplies": supplies,
            "voltages": voltages, "header": header.group(1).strip() if header else None}


def pin_record(group, path):
    timings = []
    for timing in group.children("timing"):
        tables = {}
        for table in timing.groups:
            tables[table.kind] = {"template": table.args[0] if table.args else "scalar",
                                  "index_1": [float(value) for value in ",".join(table.attributes.get("index_1", [])).split(",") if value.strip()],
                                  "values": [float(value) for value in ",".join(table.attributes.get("values", [])).split(",") if value.strip()]}
        timings.append({"related_pin": timing.attributes.get("related_pin"),
                        "type": timing.attributes.get("timing_type", "combinational"),
                        "sense": timing.attributes.get("timing_sense"), "tables": tables})
    return {"direction": group.attributes.get("direction"), "clock": group.attributes.get("clock") == "true",
            "capacitance": float(group.attributes.get("capacitance", "nan")), "timings": timings,
            "power": group.attributes.get("related_power_pin"), "ground": group.attributes.get("related_ground_pin")}


def table_value(table, templates, load, what):
    """A scalar, or a one-axis table on output load read at load (linear, as OpenSTA reads it)."""
    values = table["values"]
    if table["template"] == "scalar":
        if len(values) != 1:
            raise ViewError(f"{what}: scalar table with {len(values)} values")
        return values[0]
    template = templates.get(table["template"])
    if template is None or template.attributes.get("variable_1") != "total_output_net_capacitance" \
            or "variable_2" in template.attributes:
        raise ViewError(f"{what}: table {table['template']} is not on output load alone")
    index = table["index_1"] or [float(value) for value in template.attributes["index_1"][0].split(",")]
    if len(index) != len(values) or len(index) < 2:
        raise ViewError(f"{what}: table has {len(index)} indices and {len(values)} values")
    segment = 0
    while segment < len(index) - 2 and load > index[segment + 1]:
        segment += 1
    x0, x1 = index[segment], index[segment + 1]
    y0, y1 = values[segment], values[segment + 1]
    return y0 + (y1 - y0) * (load - x0) / (x1 - x0)


# SDC view

def parse_sdc(path):
    text = read_text(path).replace("\\\n", " ")
    clocks = {}
    uncertainty = {}
    delays = []
    cases = {}
    loads = {}
    exceptions = []
    get_ports = r"\[get_ports \{([^}]*)\}\]"
    for line in text.splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        command = line.split()[0]
        if command == "create_clock":
            match = re.fullmatch(r"create_clock -name (\S+) -period ([\d.]+)(?: -waveform \{([\d. ]+)\})? " + get_ports, line)
            if not match:
                raise ViewError(f"unparsed create_clock in {path}: {line}")
            name, period, waveform, port = match.groups()
            if waveform and [float(value) for value in waveform.split()] != [0.0, float(period) / 2]:
                raise ViewError(f"clock {name} in {path} has a waveform this check does not read")
            clocks[name] = {"period": float(period), "ports": port.split()}
        elif command == "set_clock_uncertainty":
            match = re.fullmatch(r"set_clock_uncertainty -(setup|hold) ([\d.]+) (\S+)", line)
            if not match:
                raise ViewError(f"unparsed set_clock_uncertainty in {path}: {line}")
            uncertainty[(match.group(3), match.group(1))] = float(match.group(2))
        elif command in ("set_input_delay", "set_output_delay"):
            match = re.fullmatch(r"set_(input|output)_delay ([-\d.]+) -clock \[get_clocks \{(\S+)\}\]((?: -\w+)*)"
                                 r"(?: -reference_pin \[get_pins \{(.*)\}\])? " + get_ports, line)
            if not match:
                raise ViewError(f"unparsed {command} in {path}: {line[:120]}")
            kind, value, clock, flags, reference, ports = match.groups()
            flags = set(flags.split())
            if flags - {"-min", "-max", "-add_delay"} or len(flags & {"-min", "-max"}) != 1:
                raise ViewError(f"{command} in {path} has options this check does not read: {line[:120]}")
            side = "min" if "-min" in flags else "max"
            for port in ports.split():
                delays.append({"kind": kind, "port": port, "clock": clock, "side": side,
                               "value": float(value), "reference": reference})
        elif command == "set_case_analysis":
            match = re.fullmatch(r"set_case_analysis (\S+) " + get_ports, line)
            if not match:
                raise ViewError(f"unparsed set_case_analysis in {path}: {line}")
            for port in match.group(2).split():
                cases[port] = match.group(1)
        elif command == "set_load":
            match = re.fullmatch(r"set_load -pin_load ([\d.]+) " + get_ports, line)
            if not match:
                raise ViewError(f"unparsed set_load in {path}: {line}")
            for port in match.group(2).split():
                loads[port] = float(match.group(1))
        elif command in ("set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay"):
            exceptions.append((command, re.findall(get_ports, line)))
        elif command in ("set_clock_latency", "create_generated_clock"):
            raise ViewError(f"{path} has {command}, which this check does not read")
    if not clocks or not delays:
        raise ViewError(f"{path} has no clocks or no port delays")
    budgeted = {delay["port"] for delay in delays}
    for command, groups in exceptions:
        named = budgeted.intersection(port for group in groups for port in group.split())
        if named:
            raise ViewError(f"{command} on the budgeted ports {short(named)} in {path}, which this check does not read")
    budgets = {}
    references = {}
    for delay in delays:
        budget = budgets.setdefault(delay["port"], {"kind": delay["kind"], "clock": delay["clock"]})
        if budget["kind"] != delay["kind"] or budget["clock"] != delay["clock"] or delay["side"] in budget:
            raise ViewError(f"port {delay['port']} has more than one {delay['kind']} delay per side in {path}")
        budget[delay["side"]] = delay["value"]
        budget["from_registers"] = delay["reference"] is not None
        if delay["reference"] is not None:
            references.setdefault(delay["clock"], set()).add(delay["reference"])
    for port, budget in budgets.items():
        if "min" not in budget or "max" not in budget:
            raise ViewError(f"port {port} lacks a min or max delay in {path}")
    for name in clocks:
        for side in ("setup", "hold"):
            if (name, side) not in uncertainty:
                raise ViewError(f"clock {name} has no {side} uncertainty in {path}")
    for clock, pins in references.items():
        if len(pins) != 1:
            raise ViewError(f"clock {clock} has {len(pins)} reference pins in {path}, which this check does not read")
    return {"clocks": clocks, "uncertainty": uncertainty, "budgets": budgets, "cases": cases, "loads": loads,
            "references": {clock: pins.pop() for clock, pins in references.items()}}


# Checks

def check_files(results, views):
    missing = [name for name in VIEW_FILES if not os.path.isfile(os.path.join(views, name))
               or os.path.getsize(os.path.join(views, name)) == 0]
    results.line(not missing, f"view files in {views}: " + ("all nine present" if not missing else "missing or empty " + ", ".join(missing)))


def compare_pins(expected, actual, expected_label, actual_label, with_shapes):
    problems = []
    absent = set(expected) - set(actual)
    extra = set(actual) - set(expected)
    if absent:
        problems.append(f"not in {actual_label}: {short(absent)}")
    if extra:
        problems.append(f"not in {expected_label}: {short(extra)}")
    for key in ("direction", "use") + (("shapes",) if with_shapes else ()):
        differ = [pin for pin in set(expected) & set(actual) if expected[pin][key] != actual[pin][key]]
        if differ:
            problems.append(f"{key} differs on {short(differ)}")
    return problems


def check_lef_against_database(results, lef, database):
    problems = compare_pins(database["terminals"], lef["pins"], "the database", "the LEF", True)
    layers = sorted({shape[0] for pin in lef["pins"].values() for shape in pin["shapes"]})
    shapes = sum(len(pin["shapes"]) for pin in lef["pins"].values())
    results.line(not problems, f"LEF pins against the database: {len(lef['pins'])} pins, {shapes} shapes on {', '.join(layers)}"
                 + ("" if not problems else "; " + "; ".join(problems)))
    x0, y0, x1, y1 = database["die"]
    outline_ok = abs(lef["size"][0] - (x1 - x0)) < 0.0005 and abs(lef["size"][1] - (y1 - y0)) < 0.0005 \
        and x0 == 0 and y0 == 0 and lef["class"] == "BLOCK" and lef["name"] == database["name"]
    results.line(outline_ok, f"LEF outline against the database: macro {lef['name']} CLASS {lef['class']} SIZE "
                 f"{lef['size'][0]} BY {lef['size'][1]}, die of block {database['name']} {x1 - x0:.3f} x {y1 - y0:.3f} from ({x0}, {y0})")


def check_other_lef(results, lef, other_lef, other):
    problems = compare_pins(lef["pins"], other_lef["pins"], "this LEF", "the other LEF", True)
    results.line(not problems, f"LEF pins against {other}: {len(other_lef['pins'])} pins"
                 + (" identical" if not problems else "; " + "; ".join(problems)))
    same = lef["size"] == other_lef["size"] and lef["name"] == other_lef["name"] and lef["class"] == other_lef["class"]
    results.line(same, f"LEF outline against {other}: {lef['name']} {lef['size'][0]} BY {lef['size'][1]} here, "
                 f"{other_lef['name']} {other_lef['size'][0]} BY {other_lef['size'][1]} there")
    identical = lef["text"].split() == other_lef["text"].split()
    results.line(identical, f"LEF text against {other}: " + ("identical, obstructions included" if identical else "differs"))


def check_netlist_against_lef(results, netlist, lef):
    signal_pins = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    supplies = sorted(set(lef["pins"]) - set(signal_pins))
    problems = []
    if netlist["module"] != lef["name"]:
        problems.append(f"module {netlist['module']} against macro {lef['name']}")
    absent = set(signal_pins) - set(netlist["bits"])
    extra = set(netlist["bits"]) - set(signal_pins)
    if absent:
        problems.append(f"not in the netlist: {short(absent)}")
    if extra:
        problems.append(f"not in the LEF: {short(extra)}")
    differ = [name for name in set(signal_pins) & set(netlist["bits"])
              if signal_pins[name]["direction"].lower() != netlist["bits"][name]]
    if differ:
        problems.append(f"direction differs on {short(differ)}")
    results.line(not problems, f"netlist ports against the LEF: module {netlist['module']}, {len(netlist['ports'])} ports, "
                 f"{len(netlist['bits'])} bits (supplies {', '.join(supplies)} only in the LEF)"
                 + ("" if not problems else "; " + "; ".join(problems)))


def check_liberty_against_netlist(results, corner, liberty, netlist, lef):
    supplies = {name for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    problems = []
    pins = liberty["pins"]
    supply_pins = set(pins) & supplies
    forms = [f"{name} ({'pg_pin' if name in liberty['supplies'] else 'plain pin' if name in pins else 'absent'})"
             for name in sorted(supplies)]
    for name in supply_pins:
        if pins[name]["timings"] or pins[name]["capacitance"] != 0.0:
            problems.append(f"supply pin {name} carries timing or capacitance")
    signal = {name: pin for name, pin in pins.items() if name not in supplies}
    absent = set(netlist["bits"]) - set(signal)
    extra = set(signal) - set(netlist["bits"])
    if absent:
        problems.append(f"not in the Liberty: {short(absent)}")
    if extra:
        problems.append(f"not in the netlist: {short(extra)}")
    differ = [name for name in set(signal) & set(netlist["bits"]) if signal[name]["direction"] != netlist["bits"][name]]
    if differ:
        problems.append(f"direction differs on {short(differ)}")
    for name, port in netlist["ports"].items():
        bus = liberty["buses"].get(name)
        if port["range"] is None:
            if bus:
                problems.append(f"{name} is a bus in the Liberty only")
            continue
        if not bus:
            problems.append(f"bus {name} is not a bus in the Liberty")
        elif bus["range"] != port["range"] or bus["members"] != port["width"] or bus["direction"] != port["direction"]:
            problems.append(f"bus {name} is [{bus['range'][0]}:{bus['range'][1]}] {bus['direction']} with {bus['members']} pins "
                            f"in the Liberty, [{port['range'][0]}:{port['range'][1]}] {port['direction']} in the netlist")
    results.line(not problems, f"{corner} Liberty pins against the netlist: {liberty['library']}, {len(signal)} signal pins, "
                 f"{len(liberty['buses'])} buses, supplies {', '.join(forms) or 'none'}"
                 + ("" if not problems else "; " + "; ".join(problems)))


def check_other_ports(results, netlist, other_netlist, liberties, other_liberties, other):
    same = netlist["ports"] == other_netlist["ports"] and netlist["module"] == other_netlist["module"]
    results.line(same, f"netlist ports against {other}: " + ("identical" if same else "differ"))
    for corner in CORNERS:
        if corner not in liberties or corner not in other_liberties:
            results.line(False, f"{corner} Liberty pins against {other}: a Liberty view was not read")
            continue
        here = {name: pin["direction"] for name, pin in liberties[corner]["pins"].items()}
        there = {name: pin["direction"] for name, pin in other_liberties[corner]["pins"].items()}
        results.line(here == there, f"{corner} Liberty pins against {other}: " + ("identical" if here == there else
                     f"differ on {short(set(here.items()) ^ set(there.items()))}"))


def check_budgets_against_limits(results, sdc, netlist, limits_path):
    with open(limits_path, "rb") as file:
        limits = tomllib.load(file)
    entries = [entry for entry in limits["timing"]["port"] if "func" in entry.get("modes", ["func"])]
    clocks = [entry for entry in limits["timing"]["clock"] if "func" in entry.get("modes", ["func"])]
    problems = []
    for name, clock in sdc["clocks"].items():
        match = [entry for entry in clocks if fnmatch.fnmatchcase(name, entry["name"])]
        if not match:
            problems.append(f"clock {name} has no limits entry")
            continue
        entry = match[0]
        hold, setup = (value * 1000 for value in entry["uncertainty_ns"])
        if abs(clock["period"] - entry["period_ns"] * 1000) > 0.01 \
                or abs(sdc["uncertainty"][(name, "setup")] - setup) > 0.01 \
                or abs(sdc["uncertainty"][(name, "hold")] - hold) > 0.01:
            problems.append(f"clock {name} period or uncertainty differs from the limits")
    checked = 0
    unlisted = []
    for bit, direction in netlist["bits"].items():
        kind = "input" if direction == "input" else "output"
        entry = next((entry for entry in entries if fnmatch.fnmatchcase(bit, entry["name"])
                      and (f"{kind}_ns" in entry or f"{kind}_pct" in entry)), None)
        budget = sdc["budgets"].get(bit)
        if entry is None:
            if budget:
                unlisted.append(bit)
            continue
        if budget is None:
            problems.append(f"{bit} has a limits budget but no SDC delay")
            continue
        if budget["kind"] != kind:
            problems.append(f"{bit} is an {direction} with an {budget['kind']} delay")
            continue
        if f"{kind}_ns" in entry:
            low, high = (value * 1000 for value in entry[f"{kind}_ns"])
        else:
            period = sdc["clocks"][budget["clock"]]["period"]
            low, high = (value / 100 * period for value in entry[f"{kind}_pct"])
        if abs(budget["min"] - low) > 0.01 or abs(budget["max"] - high) > 0.01:
            problems.append(f"{bit} is [{budget['min']}, {budget['max']}] ps in the SDC, [{low:g}, {high:g}] in the limits")
        checked += 1
    results.line(not problems and checked > 0,
                 f"SDC port budgets against {os.path.basename(limits_path)}: {checked} port bits agree, clocks "
                 + ", ".join(f"{name} {clock['period']:g} ps" for name, clock in sdc["clocks"].items())
                 + (f"; SDC delays without a limits budget on {short(unlisted)}" if unlisted else "")
                 + ("" if not problems else "; " + "; ".join(problems[:6])))


# Timing rules (item 3). OpenSTA's write_timing_model writes, with the
# port delays and port loads of the SDC set aside, and with the block's
# derates in its annotated delays (flow/write_views.tcl):
#   setup_rising  max over paths of late data arrival - early clock latency
#                 at the register + setup time, from an ideal edge at the
#                 input pin at time 0 and the clock edge at the clock pin at 0
#   hold_rising   max over paths of late clock latency - early data arrival
#                 + hold time
#   rising_edge   latest arrival at the output after the clock pin's edge,
#                 a table on the whole load of the block's output driver, so
#                 it is read at the SDC load plus the pin's own capacitance
#                 (the block's wire), as OpenSTA reads it
#   min/max_clock_tree_path  earliest and latest clock latency to the
#                 registers
# The budgets of wishram_func.sdc count from the clock arrival at one
# reference register (-reference_pin), which lies between the two clock
# tree path values. The setup rules take the end that is worse for them
# (L_late for input setup, L_early for output setup). Input hold reads the
# reference register's own early arrival R_early with the derates, from
# the own timing of the database: with OCV the earliest register arrival
# lies about 40 ps before it at SS, and that bound alone failed a hold
# budget that the block meets. With T the period, U the uncertainty:
#   input setup   L_late + input max + setup_rising <= T - U_setup
#   input hold    R_early + input min >= hold_rising + U_hold
#   output setup  rising_edge(SDC load) + output max <= T + L_early - U_setup
# A delay without a reference pin counts from the clock pin (L = R = 0).
# The model has no minimum clock-to-output, so output hold is not judged.
def check_timing(results, corner, liberty, sdc, netlist, reference_arrivals):
    pins = liberty["pins"]
    clock_ports = {port: name for name, clock in sdc["clocks"].items() for port in clock["ports"]}
    declared = {name for name, pin in pins.items() if pin["clock"]}
    unknown = sorted({(name, timing["type"]) for name, pin in pins.items() for timing in pin["timings"]
                      if timing["type"] not in KNOWN_ARCS})
    results.line(not unknown, f"{corner} arc types: " + (", ".join(sorted(KNOWN_ARCS)) if not unknown else
                 "not interpreted: " + ", ".join(f"{kind} on {name}" for name, kind in unknown[:6])))

    insertion = {}
    problems = []
    for port in clock_ports:
        pin = pins.get(port)
        trees = {timing["type"]: timing for timing in pin["timings"] if timing["sense"] in (None, "positive_unate")} if pin else {}
        if not pin or "min_clock_tree_path" not in trees or "max_clock_tree_path" not in trees:
            problems.append(f"{port} has no clock tree paths")
            continue
        early = table_value(trees["min_clock_tree_path"]["tables"]["cell_rise"], liberty["templates"], 0, port)
        late = table_value(trees["max_clock_tree_path"]["tables"]["cell_rise"], liberty["templates"], 0, port)
        insertion[clock_ports[port]] = (early, late)
    results.line(declared == set(clock_ports) and not problems,
                 f"{corner} clock pins: {', '.join(sorted(declared))} declared as clocks, SDC clocks on {', '.join(sorted(clock_ports))}; "
                 + ", ".join(f"{clock} latency {early:.1f} to {late:.1f} ps" for clock, (early, late) in insertion.items())
                 + ("" if not problems else "; " + "; ".join(problems)))

    worst = {"input setup": None, "input hold": None, "output setup": None}
    counts = dict.fromkeys(worst, 0)
    failures = {key: [] for key in worst}
    unbudgeted = set()
    untimed = []
    exempt = []
    misclocked = []

    def note(kind, margin, where):
        if margin != margin:
            raise ViewError(f"no margin for {where}")
        counts[kind] += 1
        if worst[kind] is None or margin < worst[kind][0]:
            worst[kind] = (margin, where)
        if margin < 0:
            failures[kind].append(where)

    for name, pin in pins.items():
        if name in clock_ports or name not in netlist["bits"]:
            continue
        budget = sdc["budgets"].get(name)
        checks = [timing for timing in pin["timings"] if timing["type"] in ("setup_rising", "hold_rising", "rising_edge")]
        if budget is None:
            if checks:
                unbudgeted.add(name)
            continue
        if not checks:
            if name in sdc["cases"]:
                exempt.append(f"{name} (case {sdc['cases'][name]})")
            elif pin["direction"] == "input" and name not in netlist["connected"]:
                exempt.append(f"{name} (no load)")
            elif pin["direction"] == "output" and netlist["ties"].get(name, ("",))[0] == "tie":
                exempt.append(f"{name} ({netlist['ties'][name][1]})")
            else:
                untimed.append(name)
            continue
        clock = budget["clock"]
        period = sdc["clocks"][clock]["period"]
        early, late = insertion.get(clock, (None, None)) if budget["from_registers"] else (0.0, 0.0)
        reference = reference_arrivals.get(clock, (None, None))[0] if budget["from_registers"] else 0.0
        if early is None or reference is None:
            misclocked.append(name)
            continue
        setup_margin = period - sdc["uncertainty"][(clock, "setup")]
        for timing in checks:
            if timing["related_pin"] not in sdc["clocks"][clock]["ports"]:
                misclocked.append(f"{name} ({timing['type']} on {timing['related_pin']}, budget on {clock})")
                continue
            for table_name, table in timing["tables"].items():
                if table_name.endswith("transition"):
                    continue
                edge = "rise" if "rise" in table_name else "fall"
                where = f"{name} {edge}"
                if timing["type"] == "setup_rising" and pin["direction"] == "input":
                    value = table_value(table, liberty["templates"], 0, where)
                    note("input setup", setup_margin - (late + budget["max"] + value), where)
                elif timing["type"] == "hold_rising" and pin["direction"] == "input":
                    value = table_value(table, liberty["templates"], 0, where)
                    note("input hold", reference + budget["min"] - (value + sdc["uncertainty"][(clock, "hold")]), where)
                elif timing["type"] == "rising_edge" and pin["direction"] == "output":
                    load = sdc["loads"].get(name)
                    if load is None:
                        raise ViewError(f"{name} has no set_load in the SDC")
                    value = table_value(table, liberty["templates"], load + pin["capacitance"], where)
                    note("output setup", setup_margin + early - (value + budget["max"]), where)
                else:
                    misclocked.append(f"{name} ({timing['type']} on an {pin['direction']})")
    results.line(not untimed and not misclocked,
                 f"{corner} budgeted ports with arcs: {len(exempt)} without an arc are constant or unconnected ({short(exempt, 8)})"
                 + (f"; no arc on {short(untimed)}" if untimed else "")
                 + (f"; arcs that do not fit the budget's clock: {short(misclocked)}" if misclocked else "")
                 + (f"; arcs without a port budget, not judged: {short(unbudgeted)}" if unbudgeted else ""))
    margins = {}
    for kind in worst:
        if worst[kind] is None:
            results.line(False, f"{corner} {kind}: no arc found to judge")
            continue
        margin, where = worst[kind]
        margins[kind] = margin
        results.line(not failures[kind], f"{corner} {kind}: {counts[kind]} arcs, worst margin {margin:.1f} ps ({where})"
                     + (f"; over budget on {short(failures[kind])}" if failures[kind] else ""))
    return {"margins": margins, "insertion": insertion, "references": reference_arrivals}


# The views read as a macro (item 4)

def kit_files(work):
    """The kit's and macros' LEF and Liberty files, as flow/config.mk sets them."""
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    names = ["TECH_LEF", "SC_LEF", "ADDITIONAL_LEFS", "ADDITIONAL_LIBS"] + [f"{tag}_NLDM_LIB_FILES" for tag in KIT_CORNERS.values()]
    command = ["make", "-s", "--no-print-directory", "-C", flow_home, f"DESIGN_CONFIG={os.path.join(PROJECT, 'flow', 'config.mk')}",
               f"WORK_HOME={os.path.join(work, 'flow')}"] + [f"print-{name}" for name in names]
    output = subprocess.run(command, capture_output=True, text=True, timeout=300)
    values = {}
    for line in output.stdout.splitlines():
        name, _, value = line.partition(": ")
        if name in names:
            values[name] = value.split()
    missing = [name for name in names if not values.get(name)]
    if output.returncode != 0 or missing:
        raise ViewError(f"the platform did not give {', '.join(missing) or 'its files'} (make status {output.returncode})")
    for files in values.values():
        for path in files:
            if not os.path.isfile(path):
                raise ViewError(f"kit file {path} is missing")
    return values


def write_top(work, netlist):
    names = list(netlist["ports"])
    block = netlist["module"]
    lines = [f"module {block}_top ({', '.join(names)});"]
    for name, port in netlist["ports"].items():
        width = f" [{port['range'][0]}:{port['range'][1]}]" if port["range"] else ""
        lines.append(f"  {port['direction']}{width} {name};")
    connections = ",\n    ".join(f".{name}({name})" for name in names)
    lines += [f"  {block} u_slice (\n    {connections});", "endmodule", ""]
    path = os.path.join(work, "top.v")
    with open(path, "w") as file:
        file.write("\n".join(lines))
    return path


def write_top_sdc(work, corner, sdc, insertion, reference_arrivals):
    # With an ideal clock, OpenSTA takes the top's clock edge as the edge at
    # the model's registers. It moves the clock pin's edge earlier by the
    # min_clock_tree_path for a setup check at an input, and by the
    # max_clock_tree_path for a hold check and for the launch of an output.
    # These port delays undo that shift, so the slacks equal the margins of
    # check_timing.
    lines = []
    for name, clock in sdc["clocks"].items():
        lines.append(f"create_clock -name {name} -period {clock['period']} [get_ports {{{' '.join(clock['ports'])}}}]")
        lines.append(f"set_clock_uncertainty -setup {sdc['uncertainty'][(name, 'setup')]} [get_clocks {name}]")
        lines.append(f"set_clock_uncertainty -hold {sdc['uncertainty'][(name, 'hold')]} [get_clocks {name}]")
    for port, value in sdc["cases"].items():
        lines.append(f"set_case_analysis {value} [get_ports {{{port}}}]")
    for port, budget in sdc["budgets"].items():
        tree_early, tree_late = insertion[budget["clock"]]
        early, late = (tree_early, tree_late) if budget["from_registers"] else (0.0, 0.0)
        reference = reference_arrivals[budget["clock"]][0] if budget["from_registers"] else 0.0
        if budget["kind"] == "input":
            lines.append(f"set_input_delay -clock {budget['clock']} -max {budget['max'] + late - tree_early:.5f} [get_ports {{{port}}}]")
            lines.append(f"set_input_delay -clock {budget['clock']} -min {budget['min'] + reference - tree_late:.5f} [get_ports {{{port}}}]")
        else:
            lines.append(f"set_output_delay -clock {budget['clock']} -max {budget['max'] - early + tree_late:.5f} [get_ports {{{port}}}]")
            lines.append(f"set_load {sdc['loads'].get(port, 0.0)} [get_ports {{{port}}}]")
    path = os.path.join(work, f"top_{corner}.sdc")
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")
    return path


def check_macro_read(results, corner, views, work, kit, netlist, lef, sdc, timing):
    top = write_top(work, netlist)
    block = netlist["module"]
    top_sdc = write_top_sdc(work, corner, sdc, timing["insertion"], timing["references"])
    tag = KIT_CORNERS[corner]
    environment = dict(os.environ, STEP="macro", TECH_LEF=kit["TECH_LEF"][0],
                       CELL_LEFS=" ".join(kit["SC_LEF"] + kit["ADDITIONAL_LEFS"]),
                       CELL_LIBS=" ".join(kit[f"{tag}_NLDM_LIB_FILES"] + kit["ADDITIONAL_LIBS"]),
                       BLOCK_LEF=os.path.join(views, "wishram.lef"), BLOCK_LIB=os.path.join(views, f"wishram_{corner}.lib"),
                       BLOCK=block, TOP=f"{block}_top", TOP_VERILOG=top, TOP_SDC=top_sdc)
    log = os.path.join(work, f"macro_{corner}.log")
    run = subprocess.run(OPENROAD + [os.path.join(HERE, "check_views.tcl")], env=environment,
                         capture_output=True, text=True, timeout=1800)
    output = run.stdout + run.stderr
    with open(log, "w") as file:
        file.write(output)
    problems = []
    if run.returncode != 0:
        problems.append(f"status {run.returncode}")
    errors = [line for line in output.splitlines() if re.search(r"\bERROR\b|^Error", line)]
    if errors:
        problems.append(f"{len(errors)} error lines, first: {errors[0].strip()[:120]}")
    warnings = [line for line in output.splitlines() if "WARNING" in line
                and re.search(r"not found|no liberty|missing|undefined|unknown|black box", line, re.I)]
    if warnings:
        problems.append(f"{len(warnings)} warnings of missing cells or pins, first: {warnings[0].strip()[:120]}")
    reported = dict(re.findall(r"^VIEWS: (\w+) ?(.*)$", output, re.M))
    for line in re.findall(r"^VIEWS: FAIL (.*)$", output, re.M):
        problems.append(line)
    master = reported.get("master", "").split()
    if len(master) != 3 or master[0] != "BLOCK" or abs(float(master[1]) - lef["size"][0]) > 0.0005 \
            or abs(float(master[2]) - lef["size"][1]) > 0.0005:
        problems.append(f"master reads {' '.join(master) or 'nothing'}")
    if reported.get("libcells") != "1":
        problems.append(f"{reported.get('libcells', 'no')} Liberty cells named {block}")
    placed = reported.get("placed", "").split()
    if len(placed) != 6 or placed[0] != block or placed[1] != "FIRM":
        problems.append(f"instance placed as {' '.join(placed) or 'nothing'}")
    if reported.get("cell") != f"wishram_{corner}/{block}":
        problems.append(f"instance cell is {reported.get('cell', 'not found')}")
    if "done" not in reported:
        problems.append("the session did not finish")
    if "No paths found" in output:
        problems.append("report_checks found no paths")
    slacks = {}
    for kind in ("input setup", "input hold", "output setup"):
        value = reported.get(kind.replace(" ", "_"), "none")
        if not re.fullmatch(r"-?[\d.]+", value):
            problems.append(f"no {kind} path reported")
        else:
            slacks[kind] = float(value)
    results.line(not problems, f"{corner} macro read: {block} placed at {', '.join(placed[2:4]) or '?'} in a top, "
                 f"linked to wishram_{corner}, report_checks without error (log {log})"
                 + ("" if not problems else "; " + "; ".join(problems)))
    if slacks:
        differ = [kind for kind in slacks if kind not in timing["margins"]
                  or abs(slacks[kind] - timing["margins"][kind]) > STA_TOLERANCE_PS]
        results.line(len(slacks) == 3 and not differ, f"{corner} top-level STA against the rules: "
                     + ", ".join(f"{kind} {slacks[kind]:.2f} ps (rules {timing['margins'].get(kind, float('nan')):.2f})" for kind in slacks))
    return {name: (use, direction, flag) for name, use, direction, flag
            in re.findall(r"^VIEWS: supply (\S+) (\S+) (\S+) (\S+)$", output, re.M)}


# Own timing with OCV

def port_groups(sdc):
    """Budgeted ports by interface (the name up to its first underscore), direction and clock."""
    groups = {}
    for port, budget in sdc["budgets"].items():
        if port in sdc["cases"]:
            continue
        name = f"{port.split('_')[0]}:{'in' if budget['kind'] == 'input' else 'out'}/{budget['clock']}"
        group = groups.setdefault(name, {"kind": budget["kind"], "clock": budget["clock"], "ports": []})
        group["ports"].append(port)
    return groups


def start_own_timing(corner, views, odb, sdc_path, kit, sdc, groups, work):
    """Starts the session of tests/check_views.tcl (STEP own) at one corner."""
    ports = os.path.join(work, f"own_ports_{corner}.txt")
    with open(ports, "w") as file:
        for name, group in sorted(groups.items()):
            for port in group["ports"]:
                file.write(f"{name} {group['kind']} {group['clock']} {sdc['loads'].get(port, 0.0)} {{{port}}}\n")
    references = os.path.join(work, f"own_references_{corner}.txt")
    with open(references, "w") as file:
        for clock, pin in sorted(sdc["references"].items()):
            file.write(f"{clock} {{{pin}}}\n")
    out = os.path.join(work, f"own_{corner}.txt")
    log = os.path.join(work, f"own_{corner}.log")
    if os.path.exists(out):
        os.remove(out)
    tag = KIT_CORNERS[corner]
    environment = dict(os.environ, STEP="own", CELL_LIBS=" ".join(kit[f"{tag}_NLDM_LIB_FILES"] + kit["ADDITIONAL_LIBS"]),
                       ODB=odb, SPEF=os.path.join(views, "wishram.spef"), FUNC_SDC=sdc_path, PORTS=ports,
                       REFERENCES=references, OUT=out)
    # The three corners run at once, on one thread each
    command = OPENROAD[:-2] + ["-threads", "1", os.path.join(HERE, "check_views.tcl")]
    file = open(log, "w")
    process = subprocess.Popen(command, env=environment, stdout=file, stderr=subprocess.STDOUT)
    return {"process": process, "log": log, "out": out, "file": file}


def finish_own_timing(session, sdc, groups):
    """Waits for a session; returns {label: {group: {side: (slack, arrival)}}}."""
    try:
        status = session["process"].wait(timeout=1800)
    except subprocess.TimeoutExpired:
        session["process"].kill()
        raise ViewError(f"the own timing session timed out (log {session['log']})")
    finally:
        session["file"].close()
    if status != 0 or not os.path.isfile(session["out"]):
        raise ViewError(f"the own timing session failed (status {status}, log {session['log']})")
    figures = {}
    complete = False
    for line in read_text(session["out"]).splitlines():
        fields = line.split()
        if fields == ["end"]:
            complete = True
        elif len(fields) == 4 and fields[0] == "reference":
            figures.setdefault("reference", {})[fields[1]] = (float(fields[2]), float(fields[3]))
        elif len(fields) == 5 and fields[4] == "none":
            figures.setdefault(fields[0], {}).setdefault(fields[1], {})[fields[3]] = None
        elif len(fields) == 7:
            figures.setdefault(fields[0], {}).setdefault(fields[1], {})[fields[3]] = (float(fields[4]), float(fields[5]))
        else:
            raise ViewError(f"unexpected line in {session['out']}: {line}")
    if not complete:
        raise ViewError(f"{session['out']} is incomplete (log {session['log']})")
    missing = set(sdc["references"]) - set(figures.get("reference", {}))
    if missing:
        raise ViewError(f"no reference register arrival for {', '.join(sorted(missing))} in {session['out']}")
    return figures


def own_figures(figures, label, name, group, sdc):
    """The group's worst setup and hold arcs, or its latest and earliest clock-to-output, from the own timing."""
    entry = figures.get(label, {}).get(name, {})
    clock = group["clock"]
    period = sdc["clocks"][clock]["period"]
    result = {}
    for side in ("max", "min"):
        value = entry.get(side)
        if value is None:
            continue
        slack, arrival = value
        if group["kind"] == "input":
            if side == "max":
                result["setup"] = period - sdc["uncertainty"][(clock, "setup")] - slack
            else:
                result["hold"] = -slack - sdc["uncertainty"][(clock, "hold")]
        else:
            result["latest" if side == "max" else "earliest"] = arrival
    return result


def model_figures(liberty, group, clock_ports):
    """The group's worst setup and hold arcs, or latest clock-to-output at the pin's own load, from a model."""
    result = {}
    for port in group["ports"]:
        pin = liberty["pins"].get(port)
        if pin is None:
            continue
        for timing in pin["timings"]:
            if timing["related_pin"] not in clock_ports:
                continue
            kind = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "latest"}.get(timing["type"])
            if kind is None:
                continue
            for table_name, table in timing["tables"].items():
                if table_name.endswith("transition"):
                    continue
                value = table_value(table, liberty["templates"], pin["capacitance"], f"{port} {table_name}")
                result[kind] = max(result.get(kind, value), value)
    return result


# Each figure of the model must agree with the own timing with derates, and
# the derates must move the own figure by more than the tolerance, so the
# comparison tells a model with OCV from one without. The latest
# clock-to-output is compared at the pin's own load, which is where
# write_timing_model anchors its load table; at the SDC load the table misses
# the load's delay along the block's output wire.
def check_ocv(results, corner, liberty, sdc, groups, figures):
    compared = []
    problems = []
    shifts = []
    for name, group in sorted(groups.items()):
        clock_ports = sdc["clocks"][group["clock"]]["ports"]
        model = model_figures(liberty, group, clock_ports)
        own = own_figures(figures, "ocv", name, group, sdc)
        loaded = own_figures(figures, "ocv_load", name, group, sdc)
        nominal = own_figures(figures, "nominal_load", name, group, sdc)
        kinds = ("setup", "hold") if group["kind"] == "input" else ("latest",)
        for kind in kinds:
            label = f"{name} {'clock-to-output' if kind == 'latest' else kind}"
            if kind not in model or kind not in own:
                problems.append(f"{label} {'not in the model' if kind not in model else 'not in the own timing'}")
                continue
            difference = model[kind] - own[kind]
            compared.append((abs(difference), label))
            if abs(difference) > OCV_TOLERANCE_PS:
                problems.append(f"{label} model {model[kind]:.2f} ps, own {own[kind]:.2f} ps")
            derated = loaded if kind == "latest" else own
            if kind not in derated or kind not in nominal:
                problems.append(f"{label} has no nominal figure")
                continue
            shift = abs(derated[kind] - nominal[kind])
            shifts.append(shift)
            if shift <= OCV_TOLERANCE_PS:
                problems.append(f"{label} moves only {shift:.2f} ps with the derates")
        nan = float("nan")
        if group["kind"] == "input":
            print(f"INFO: {corner} {name}: setup model {model.get('setup', nan):.2f}, own {own.get('setup', nan):.2f} "
                  f"(nominal {nominal.get('setup', nan):.2f}); hold model {model.get('hold', nan):.2f}, own "
                  f"{own.get('hold', nan):.2f} (nominal {nominal.get('hold', nan):.2f}) ps", flush=True)
        else:
            print(f"INFO: {corner} {name}: clock-to-output at the pin's own load model {model.get('latest', nan):.2f}, "
                  f"own {own.get('latest', nan):.2f}; at the SDC load own {loaded.get('latest', nan):.2f} (nominal "
                  f"{nominal.get('latest', nan):.2f}), earliest {loaded.get('earliest', nan):.2f} ps", flush=True)
    worst = max(compared) if compared else (float("nan"), "none")
    results.line(compared and not problems,
                 f"{corner} OCV agreement: {len(compared)} figures of {len(groups)} port groups within {OCV_TOLERANCE_PS} ps "
                 f"of the own timing with derates (largest difference {worst[0]:.3f} ps, {worst[1]}); the derates move them "
                 + (f"{min(shifts):.1f} to {max(shifts):.1f} ps" if shifts else "by nothing")
                 + ("" if not problems else f"; off ({len(problems)}): " + "; ".join(problems[:6])))
    earliest = []
    for name, group in sorted(groups.items()):
        if group["kind"] == "output":
            value = own_figures(figures, "ocv_load", name, group, sdc).get("earliest")
            earliest.append(f"{name} {value:.1f}" if value is not None else f"{name} none")
    print(f"INFO: {corner} earliest clock-to-output with OCV at the SDC load (not in the models), ps: {', '.join(earliest)}", flush=True)


# Supplies

def kit_voltages(paths):
    voltages = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        found = {}
        with opener(path, "rt") as file:
            for line in file:
                if re.match(r"\s*cell\s*\(", line):
                    break
                match = re.match(r"\s*voltage_map\s*\(\s*(\w+)\s*,\s*([-\d.eE+]+)\s*\)", line)
                if match:
                    found[match.group(1)] = float(match.group(2))
        if voltages and found != voltages:
            raise ViewError(f"the kit's libraries disagree on their voltage_map ({path})")
        voltages = found
    return voltages


def check_supply(results, corner, liberty, lef, kit, read):
    supplies = {name: pin["use"] for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    voltages = kit_voltages(kit[f"{KIT_CORNERS[corner]}_NLDM_LIB_FILES"])
    problems = []
    header = liberty["header"] or ""
    if not re.search(r"\bgenerated\b.*liberty_supply\.py", header, re.I | re.S):
        problems.append("no comment at the top naming the script that generated it")
    if sorted(supplies.values()) != ["GROUND", "POWER"]:
        problems.append(f"the LEF's supplies are {supplies}")
    for name in set(liberty["supplies"]) - set(supplies):
        problems.append(f"pg_pin {name} is no supply in the LEF")
    described = []
    for name, use in sorted(supplies.items()):
        kind = "primary_power" if use == "POWER" else "primary_ground"
        pg_pin = liberty["supplies"].get(name)
        if name in liberty["pins"]:
            problems.append(f"{name} is a signal pin")
        if pg_pin is None:
            problems.append(f"no pg_pin {name}")
            continue
        voltage_name = pg_pin["voltage_name"]
        voltage = liberty["voltages"].get(voltage_name)
        if pg_pin["pg_type"] != kind:
            problems.append(f"{name} is {pg_pin['pg_type']}, not {kind}")
        if voltage is None or voltage_name not in voltages or abs(voltage - voltages[voltage_name]) > 1e-6:
            problems.append(f"{name} is at {voltage_name} {voltage} V in the model, {voltages.get(voltage_name)} V in the kit")
        direction = "power" if use == "POWER" else "ground"
        if read.get(name) != (use, direction, "1"):
            problems.append(f"OpenROAD reads {name} as {' '.join(read.get(name, ('nothing',)))}")
        described.append(f"{name} {kind} at {voltage} V")
    power = [name for name, use in supplies.items() if use == "POWER"]
    ground = [name for name, use in supplies.items() if use == "GROUND"]
    unrelated = [name for name, pin in liberty["pins"].items()
                 if name not in supplies and ([pin["power"]] != power or [pin["ground"]] != ground)]
    if unrelated:
        problems.append(f"no related_power_pin or related_ground_pin of the supplies on {short(unrelated)}")
    signal = [name for name in liberty["pins"] if name not in supplies]
    results.line(not problems, f"{corner} supply pins: {', '.join(described) or 'none'} as in the kit's {corner} libraries, "
                 f"related to {len(signal) - len(unrelated)} of {len(signal)} signal pins, read by OpenROAD as supply pins of the macro"
                 + ("" if not problems else "; " + "; ".join(problems[:6])))


# GDS and SPEF

def check_gds(results, views, lef):
    path = os.path.join(views, "wishram.gds")
    with open(path, "rb") as file:
        data = file.read()
    structures = set()
    references = set()
    position = 0
    record = None
    while position + 4 <= len(data):
        length, record = struct.unpack(">HB", data[position:position + 3])
        if length < 4:
            break
        if record == 0x06:
            structures.add(data[position + 4:position + length].rstrip(b"\0").decode())
        elif record == 0x12:
            references.add(data[position + 4:position + length].rstrip(b"\0").decode())
        elif record == 0x04:
            break
        position += length
    if record != 0x04:
        raise ViewError(f"{path} ends without ENDLIB")
    tops = structures - references
    undefined = references - structures
    strange = [name for name in undefined if not name.startswith("fake")]
    results.line(tops == {lef["name"]} and not strange,
                 f"GDS top cell {', '.join(sorted(tops))} with {len(structures)} cells; referenced without layout: "
                 f"{', '.join(sorted(undefined)) or 'none'}")


def check_spef(results, views, netlist):
    path = os.path.join(views, "wishram.spef")
    names = {}
    ports = {}
    design = None
    section = None
    with open(path, encoding="utf-8") as file:
        for line in file:
            if line.startswith("*DESIGN "):
                design = line.split(None, 1)[1].strip().strip('"')
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*PORTS"):
                section = "ports"
            elif line.startswith("*D_NET") or line.startswith("*POWER_NETS") or line.startswith("*GROUND_NETS"):
                break
            elif section == "map" and line.startswith("*"):
                key, value = line.split(None, 1)
                names[key] = value.strip().replace("\\", "")
            elif section == "ports" and line.strip():
                name, direction = line.split()[:2]
                ports[names.get(name, name)] = {"I": "input", "O": "output", "B": "inout"}[direction]
    problems = []
    if design != netlist["module"]:
        problems.append(f"design {design}")
    if ports != netlist["bits"]:
        problems.append(f"ports differ on {short(set(ports.items()) ^ set(netlist['bits'].items()))}")
    results.line(not problems, f"SPEF design {design} with {len(ports)} ports against the netlist"
                 + ("" if not problems else "; " + "; ".join(problems)))


# Damaged copies

def damage_lef_pin(folder):
    edit(folder, "wishram.lef", r"(?m)^(  (?:PIN|END) )egr_credit$", r"\1egr_credit_spare", 2)


def damage_lef_macro(folder):
    edit(folder, "wishram.lef", r"(?m)^(MACRO|END|  FOREIGN) wishram\b", r"\1 wishram_old", 3)


def damage_lib_pin(folder):
    edit(folder, "wishram_TT.lib", r'(?s)\n    pin\("enq_valid"\) \{.*?\n    \}', "", 1)


def damage_slow_output(folder):
    path = os.path.join(folder, "wishram_SS.lib")
    with open(path) as file:
        text = file.read()
    start = text.index('pin("egr_valid")')
    end = text.index("\n    }", start)

    def slower(match):
        values = ",".join(f"{float(value) + 600:.5f}" for value in match.group(2).split(","))
        return f'{match.group(1)}values("{values}")'

    block, count = re.subn(r'((?:cell_rise|cell_fall)\(template_\d+\) \{\s*index_1\("[^"]*"\);\s*)values\("([^"]*)"\)',
                           slower, text[start:end])
    if count != 2:
        raise ViewError("the egr_valid arc was not slowed")
    with open(path, "w") as file:
        file.write(text[:start] + block + text[end:])


def damage_arc_type(folder):
    edit(folder, "wishram_FF.lib", r'(pin\("rpt_valid"\) \{.*?timing_type : )setup_rising', r"\1recovery_rising", 1, re.S)


def damage_other_outline(folder):
    edit(folder, "wishram.lef", r"SIZE 326.16 BY 81.54", "SIZE 326.16 BY 82.62", 1)
    edit(folder, "wishram.lef", r"(PIN egr_credit\n(?:.*\n){4}\s+RECT\s+)204.48 0 204.504", r"\g<1>204.768 0 204.792", 1)


def damage_no_supply(folder):
    path = os.path.join(folder, "wishram_TT.lib")
    with open(path) as file:
        text = file.read()
    text, header = re.subn(r"\A/\*.*?\*/\n", "", text, flags=re.S)
    text, maps = re.subn(r"(?m)^\s*voltage_map \(.*\);\n", "", text)
    text, pg_pins = re.subn(r'(?m)^(\s*)pg_pin\("(\w+)"\) \{\n(?:\s*(?:voltage_name|pg_type) : \w+;\n)+\s*\}\n',
                            r'\1pin("\2") {\n\1  direction : input;\n\1  capacitance : 0.0000;\n\1}\n', text)
    text, related = re.subn(r"(?m)^\s*related_(?:power|ground)_pin : \w+;\n", "", text)
    if (header, maps, pg_pins) != (1, 2, 2) or related == 0:
        raise ViewError(f"the supply pins of {path} were not removed ({header}, {maps}, {pg_pins}, {related})")
    with open(path, "w") as file:
        file.write(text)


def damage_no_derate(folder, odb, sdc_path, work):
    """The SS model as write_timing_model writes it from the SDC, with the supply pins added."""
    kit = kit_files(work)
    libraries = kit["WC_NLDM_LIB_FILES"]
    path = os.path.join(folder, "wishram_SS.lib")
    os.remove(path)
    log = os.path.join(work, "underated_SS.log")
    environment = dict(os.environ, STEP="underated", CELL_LIBS=" ".join(libraries + kit["ADDITIONAL_LIBS"]), ODB=odb,
                       FUNC_SDC=sdc_path, SPEF=os.path.join(folder, "wishram.spef"), LIBRARY="wishram_SS", BLOCK="wishram",
                       OUT=path)
    with open(log, "w") as file:
        status = subprocess.run(OPENROAD + [os.path.join(HERE, "check_views.tcl")], env=environment,
                                stdout=file, stderr=subprocess.STDOUT, timeout=1800).returncode
    if status != 0 or not os.path.isfile(path):
        raise ViewError(f"the model without derates was not written (status {status}, log {log})")
    subprocess.run(["python3", os.path.join(PROJECT, "flow", "liberty_supply.py"), path] + libraries, check=True)


def edit(folder, name, pattern, replacement, expected, flags=0):
    path = os.path.join(folder, name)
    with open(path) as file:
        text = file.read()
    text, count = re.subn(pattern, replacement, text, flags=flags)
    if count != expected:
        raise ViewError(f"damage of {name} changed {count} places, not {expected}")
    with open(path, "w") as file:
        file.write(text)


DAMAGES = {
    "lef-pin": damage_lef_pin,
    "lef-macro": damage_lef_macro,
    "lib-pin": damage_lib_pin,
    "slow-output": damage_slow_output,
    "arc-type": damage_arc_type,
    "other-outline": damage_other_outline,
    "no-supply": damage_no_supply,
    "no-derate": damage_no_derate,
}


def damaged_copy(views, kind, work, odb, sdc_path):
    folder = os.path.join(work, f"damaged_{kind}")
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    for name in VIEW_FILES:
        source = os.path.join(views, name)
        if name.endswith((".gds", ".spef")):
            os.symlink(os.path.abspath(source), os.path.join(folder, name))
        else:
            shutil.copy(source, folder)
    if kind == "no-derate":
        damage_no_derate(folder, odb, sdc_path, work)
    else:
        DAMAGES[kind](folder)
    print(f"damaged copy {folder} ({kind})", flush=True)
    return folder


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views against the routed database.")
    parser.add_argument("views")
    parser.add_argument("odb")
    parser.add_argument("--other", help="views folder of the other revision")
    parser.add_argument("--limits", default=os.path.join(PROJECT, "signoff", "wishram.limits.toml"))
    parser.add_argument("--sdc", default=os.path.join(PROJECT, "constraints", "func.sdc"),
                        help="the functional SDC that the block was signed off with")
    parser.add_argument("--work", help="folder for session files (default: a temporary folder)")
    parser.add_argument("--damage", choices=sorted(DAMAGES), help="check a damaged copy, written under --work")
    arguments = parser.parse_args()

    work = arguments.work or tempfile.mkdtemp(prefix="check_views_")
    os.makedirs(work, exist_ok=True)
    views = arguments.views
    other = arguments.other
    results = Results()
    if arguments.damage == "other-outline":
        other = damaged_copy(views, arguments.damage, work, arguments.odb, arguments.sdc)
    elif arguments.damage:
        views = damaged_copy(views, arguments.damage, work, arguments.odb, arguments.sdc)

    check_files(results, views)
    lef = results.item("LEF pins against the database", parse_lef, os.path.join(views, "wishram.lef"))
    database = results.item("LEF pins against the database", read_database_pins, arguments.odb, work)
    if lef and database:
        check_lef_against_database(results, lef, database)

    netlist = results.item("netlist ports against the LEF", parse_netlist, os.path.join(views, "wishram.v"))
    if netlist and lef:
        check_netlist_against_lef(results, netlist, lef)
    cell_name = netlist["module"] if netlist else "wishram"
    liberties = {}
    for corner in CORNERS:
        liberty = results.item(f"{corner} Liberty pins against the netlist", parse_liberty,
                               os.path.join(views, f"wishram_{corner}.lib"), cell_name)
        if liberty:
            liberties[corner] = liberty
            if netlist and lef:
                check_liberty_against_netlist(results, corner, liberty, netlist, lef)

    sdc = results.item("SDC port budgets", parse_sdc, os.path.join(views, "wishram_func.sdc"))
    if sdc and netlist:
        results.item("SDC port budgets against the limits", check_budgets_against_limits, results, sdc, netlist, arguments.limits)
    # The own timing sessions run beside the checks of the model
    kit = results.item("macro read", kit_files, work)
    sessions = {}
    groups = port_groups(sdc) if sdc else {}
    for corner in CORNERS:
        if kit and sdc and corner in liberties:
            sessions[corner] = results.item(f"{corner} OCV agreement", start_own_timing, corner, views, arguments.odb,
                                            arguments.sdc, kit, sdc, groups, work)
    own = {}
    for corner in CORNERS:
        if corner not in sessions:
            results.line(False, f"{corner} OCV agreement: the model, SDC or kit was not read")
        elif sessions[corner]:
            own[corner] = results.item(f"{corner} OCV agreement", finish_own_timing, sessions[corner], sdc, groups)

    timings = {}
    for corner in CORNERS:
        if corner in liberties and sdc and netlist and own.get(corner):
            timing = results.item(f"{corner} timing against the budgets", check_timing, results, corner, liberties[corner], sdc,
                                  netlist, own[corner]["reference"])
            if timing:
                timings[corner] = timing
        else:
            results.line(False, f"{corner} timing against the budgets: the Liberty, SDC, netlist or own timing was not read")

    supplies_read = {}
    for corner in CORNERS:
        if kit and netlist and lef and sdc and corner in timings:
            supplies_read[corner] = results.item(f"{corner} macro read", check_macro_read, results, corner, views, work, kit,
                                                 netlist, lef, sdc, timings[corner])
        else:
            results.line(False, f"{corner} macro read: the views it needs were not read")

    for corner in CORNERS:
        if own.get(corner):
            results.item(f"{corner} OCV agreement", check_ocv, results, corner, liberties[corner], sdc, groups, own[corner])

    for corner in CORNERS:
        if corner in liberties and lef and kit and supplies_read.get(corner) is not None:
            results.item(f"{corner} supply pins", check_supply, results, corner, liberties[corner], lef, kit, supplies_read[corner])
        else:
            results.line(False, f"{corner} supply pins: the model, the abstract or the macro read is missing")

    if lef:
        results.item("GDS", check_gds, results, views, lef)
    if netlist:
        results.item("SPEF", check_spef, results, views, netlist)

    if other:
        other_lef = results.item(f"LEF pins against {other}", parse_lef, os.path.join(other, "wishram.lef"))
        if lef and other_lef:
            check_other_lef(results, lef, other_lef, other)
        other_netlist = results.item(f"netlist ports against {other}", parse_netlist, os.path.join(other, "wishram.v"))
        other_liberties = {}
        for corner in CORNERS:
            liberty = results.item(f"{corner} Liberty pins against {other}", parse_liberty,
                                   os.path.join(other, f"wishram_{corner}.lib"), cell_name)
            if liberty:
                other_liberties[corner] = liberty
        if netlist and other_netlist:
            check_other_ports(results, netlist, other_netlist, liberties, other_liberties, other)

    print(f"{results.passed} passed, {results.failed} failed", flush=True)
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
