#!/usr/bin/env python3
# Power and cell area by unit and kind

import argparse
import collections
import gzip
import json
import math
import os
import re
import subprocess
import sys
import tomllib

TOLERANCE_PCT = 0.5
HERE = os.path.dirname(os.path.abspath(__file__))
CELLS_TCL = os.path.join(HERE, "power_breakdown_cells.tcl")
TABLE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
KIT_FILES = ("asap7sc7p5t_AO_{vt}_TT_nldm_211120.lib.gz", "asap7sc7p5t_INVBUF_{vt}_TT_nldm_220122.lib.gz",
             "asap7sc7p5t_OA_{vt}_TT_nldm_211120.lib.gz", "asap7sc7p5t_SEQ_{vt}_TT_nldm_220123.lib",
             "asap7sc7p5t_SIMPLE_{vt}_TT_nldm_211120.lib.gz")
VT_LIBRARY = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
VTS = ("L", "R", "SL")

KINDS = ("clock", "hold_scan", "hold_other", "scan", "sequential", "data", "sram", "partition", "fill")
OWN_KINDS = ("clock", "hold_scan", "hold_other", "scan", "sequential", "data")
KIND_TITLES = {
    "clock": "clock tree", "hold_scan": "hold buffers, scan-shift hops", "hold_other": "hold buffers, other",
    "scan": "scan nets and ports", "sequential": "sequential (flops)", "data": "data path logic",
    "sram": "SRAMs (macros)", "partition": "partitions (macros)", "fill": "fill and taps",
}
KIND_COLUMNS = {"clock": "clock tree", "hold_scan": "hold/scan hops", "hold_other": "hold/other", "scan": "scan",
                "sequential": "sequential", "data": "data path"}
HOLD_CLASSES = ("scan_in", "register", "gate", "logic", "sram", "partition", "sram_output", "input_port", "port")
HOLD_TITLES = {
    "scan_in": "other, at scan inputs (scan-shift hops)", "register": "other, at other register inputs",
    "gate": "other, at clock gate enables", "logic": "other, at logic only", "sram": "into SRAM inputs",
    "partition": "across the partition boundary", "sram_output": "from SRAM outputs",
    "input_port": "from input ports", "port": "into output ports",
}
DATA_SORTS = ("gates", "port buffers", "other buffers/inverters", "ties")
CLOCK_ROLES = (
    (r"^clock_balance", "balance buffers"), (r"^(clkbuf_leaf_|clock_leaf_split)", "leaf buffers"),
    (r"^clkload", "dummy loads"), (r"^clock_sram", "SRAM clock feeds"),
    (r"^(clock_trunk|clock_spine|clock_eco|clock_root)", "trunk and spines"),
    (r"^clkbuf_.*(u_\w+|\.u_\w+)/", "gated clock subtrees"), (r"^clkbuf_", "upper tree levels"),
)
SHARED = "(shared by several)"

SEQUENTIAL = re.compile(r"(SDF|DFF|DHL|DLL|ASYNC)")
REPEATER = re.compile(r"(BUF|INV|CKINV|HB)")
HOLD_NAME = re.compile(r"(^|/)hold\d+$")
SCAN_PINS = {"SI", "SE"}
SCAN_MACRO_PIN = re.compile(r"scan_(in|en)(\[\d+\])?$")
SCAN_OUT_PORT = re.compile(r"scan_out(\[\d+\])?$")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R)$")
DRIVE = re.compile(r"^([A-Z0-9]+?)x(\d+(?:p\d+)?)(f|DC)?_")
UNIT_NAME = re.compile(r"u_\w+|gen_\w+\[\d+\]\.u_\w+")
NESTED_UNITS = {"u_mask_compactor", "u_write_fifo"}


class BreakdownError(Exception):
    pass


def say(text):
    print(f"power_breakdown: {text}", flush=True)


def milliwatts(watts):
    return f"{watts * 1e3:.4f}"


def percent_off(found, expected):
    if expected == 0:
        return 0.0 if found == 0 else math.inf
    return 100.0 * (found - expected) / expected


class Level:
    def __init__(self, key, name, unit_word, build, db, chains, partition_masters):
        self.key, self.name, self.unit_word, self.db, self.chains = key, name, unit_word, db, chains
        self.checkout = os.path.dirname(build)
        self.power_dir = os.path.join(build, key, "signoff", "power")
        self.table = os.path.join(self.power_dir, "instances.tsv")
        self.report = os.path.join(build, key, "signoff", "report.json")
        self.partition_masters = partition_masters
        self.failures = []

    def shown(self, path):
        return os.path.relpath(path, self.checkout)


# Read the inputs

def read_figures(path):
    if not os.path.isfile(path):
        raise BreakdownError(f"{path} is missing")
    with open(path) as handle:
        figures = json.load(handle).get("figures")
    if not isinstance(figures, dict):
        raise BreakdownError(f"{path} has no figures section")
    return figures


def figure(figures, name, path):
    value = figures.get(name)
    if not isinstance(value, (int, float)):
        raise BreakdownError(f"{path} gives no figure {name}")
    return float(value)


def read_power_table(path):
    if not os.path.isfile(path):
        raise BreakdownError(f"{path} is missing")
    rows = {}
    with open(path) as handle:
        if handle.readline().rstrip("\n").split("\t") != TABLE_HEADER:
            raise BreakdownError(f"{path}: the header is not {' '.join(TABLE_HEADER)}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6 or not line.endswith("\n"):
                    raise ValueError
                values = tuple(float(field) for field in fields[2:])
                if not all(math.isfinite(value) and value >= 0 for value in values):
                    raise ValueError
            except ValueError:
                raise BreakdownError(f"{path} line {number} cannot be read: {line.rstrip()[:120]!r}") from None
            if fields[0] in rows:
                raise BreakdownError(f"{path} line {number}: {fields[0]} has a second row")
            rows[fields[0]] = (fields[1],) + values
    if not rows:
        raise BreakdownError(f"{path} has no rows")
    return rows


def read_groups(path):
    if not os.path.isfile(path):
        raise BreakdownError(f"{path} is missing")
    groups, finished = {}, False
    with open(path) as handle:
        for line in handle:
            if line.startswith("GROUP "):
                words = line.split()
                if len(words) != 3:
                    raise BreakdownError(f"{path}: cannot read {line.strip()!r}")
                groups[words[2]] = words[1]
            finished |= line.startswith("SCRIPT FINISHED")
    if not finished or not groups:
        raise BreakdownError(f"{path} did not finish or names no group")
    return groups


def read_chains(path):
    if not os.path.isfile(path):
        raise BreakdownError(f"{path} is missing")
    flops = set()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and not words[0].startswith("#") and words[0] != "chain":
                flops.add(words[-1].replace("\\", ""))
    if not flops:
        raise BreakdownError(f"{path} lists no flop")
    return flops


def read_macro_mw(checkout, top):
    config = os.path.join(checkout, "signoff", f"{top}.toml")
    if not os.path.isfile(config):
        raise BreakdownError(f"{config} is missing")
    with open(config, "rb") as handle:
        parts = [tomllib.load(handle)]
    includes = parts[0].get("include", [])
    for path in [includes] if isinstance(includes, str) else includes:
        with open(os.path.join(checkout, path), "rb") as handle:
            parts.append(tomllib.load(handle))
    declared = {}
    for part in parts:
        declared.update(part.get("power", {}).get("macro_mw", {}))
    return declared


class Netlist:
    def __init__(self, path, db):
        self.masters, self.ports, self.clock_nets, self.instances = {}, {}, set(), {}
        self.loads = collections.defaultdict(list)
        self.drivers = collections.defaultdict(list)
        self.net_ports = collections.defaultdict(list)
        dbu = None
        with open(path) as handle:
            if db not in handle.readline():
                raise BreakdownError(f"{path} was not written from {db}")
            for number, line in enumerate(handle, 2):
                tag, *words = line.rstrip("\n").split("\t")
                if tag == "block":
                    dbu = int(words[1])
                elif tag == "master":
                    name, kind, width, height, *pins = words
                    self.masters[name] = (kind, int(width) * int(height) / dbu**2, dict(pin.split("=", 1) for pin in pins))
                elif tag == "port":
                    self.ports[words[0]] = (words[1], words[2])
                    self.net_ports[words[2]].append(words[0])
                elif tag == "net":
                    self.clock_nets.add(words[0])
                elif tag == "instance":
                    name, master, status, *pins = words
                    pins = dict(pin.split("=", 1) for pin in pins)
                    self.instances[name] = (master, status, pins)
                    for pin, net in pins.items():
                        side = self.drivers if self.masters[master][2][pin] == "OUTPUT" else self.loads
                        side[net].append((name, pin))
                else:
                    raise BreakdownError(f"{path} line {number} cannot be read")
        if dbu is None or not self.instances:
            raise BreakdownError(f"{path} names no block or no instance")

    def master_of(self, instance):
        return self.instances[instance][0]

    def output_nets(self, instance):
        master, _, pins = self.instances[instance]
        return [net for pin, net in pins.items() if self.masters[master][2][pin] == "OUTPUT"]

    def input_nets(self, instance):
        master, _, pins = self.instances[instance]
        return [net for pin, net in pins.items() if self.masters[master][2][pin] != "OUTPUT"]


def write_cell_list(level, work, openroad, reuse):
    path = os.path.join(work, f"{level.key}_cells.tsv")
    if reuse and os.path.isfile(path) and os.path.getmtime(path) >= os.path.getmtime(level.db):
        say(f"{level.name}: reusing {path}")
        return path
    say(f"{level.name}: writing the cell list of {level.db}")
    try:
        result = subprocess.run([openroad, "-exit", "-no_init", "-threads", "2", CELLS_TCL], capture_output=True, text=True,
                                env=os.environ | {"CHECK_DB": level.db, "CELL_LIST": path})
    except OSError as error:
        raise BreakdownError(f"cannot run {openroad}: {error}") from None
    if result.returncode != 0 or "instances written" not in result.stdout:
        raise BreakdownError(f"{CELLS_TCL} failed on {level.db}:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    return path


# Read the kit's Liberty

def read_liberty_cells(kit, wanted):
    found = {}
    for vt in VTS:
        for pattern in KIT_FILES:
            path = os.path.join(kit, pattern.format(vt=VT_LIBRARY[vt]))
            if not os.path.isfile(path):
                raise BreakdownError(f"{path} is missing")
            with (gzip.open if path.endswith(".gz") else open)(path, "rt") as handle:
                text = handle.read()
            for match in re.finditer(r"^\s*cell \((\w+)\) \{", text, re.M):
                if match[1] not in wanted:
                    continue
                end = text.find("\n  cell (", match.end())
                body = text[match.end():end if end > 0 else len(text)]
                area = float(re.search(r"\barea : ([\d.eE+-]+)", body)[1])
                leakage = [float(value) for value in re.findall(r"leakage_power \(\) \{\s*value : ([\d.eE+-]+)", body)]
                found[match[1]] = (area, sum(leakage) / len(leakage) if leakage else 0.0, internal_power(match[1], body))
    return found


def internal_power(cell, body):
    # Only the table entries at slews up to 40 ps and loads up to 5.76 fF count: the flavours part most at the far
    # corners, which a routed block does not reach. A register draws mostly at its clock pin, every cycle.
    pins = re.split(r"\n\s*pin \((\w+)\)", body)
    total = 0.0
    for pin, text in zip(pins[1::2], pins[2::2]):
        if SEQUENTIAL.match(cell) and pin != "CLK":
            continue
        for group in re.split(r"internal_power \(\)", text)[1:]:
            for values in re.findall(r"values \(([^;]*)\);", re.split(r"\btiming \(\)", group)[0]):
                for row in re.findall(r'"([^"]*)"', values)[:4]:
                    total += sum(float(value) for value in row.split(",")[:4])
    return total


def vt_of(master):
    match = VT_SUFFIX.search(master)
    return match[1] if match else None


def with_vt(master, vt):
    return VT_SUFFIX.sub(f"_ASAP7_75t_{vt}", master)


def plain_flop(master):
    return re.sub(r"^SDFH(x\d+)", r"DFFHQN\1", master)


# Name the units

def unit_namer(level_name):
    def unit_of(instance, kind):
        # the spare cells of flow/trc_spare_cells.tcl, tied and open, form a unit of their own
        if instance.startswith("spare_"):
            return "spare cells"
        parts = instance.split("/")
        if len(parts) > 1 and UNIT_NAME.fullmatch(parts[0]):
            if parts[0] in NESTED_UNITS and len(parts) > 2 and re.fullmatch(r"u_\w+", parts[1]):
                return f"{parts[0]}/{parts[1]}"
            return parts[0]
        if kind in ("partition", "sram") and re.fullmatch(r"u_\w+", instance):
            return instance
        if len(parts) == 1 and (re.fullmatch(r"_\d+_", instance) or "$" in instance):
            return f"{level_name} (own)"
        return None
    return unit_of


def group_unit(unit):
    unit = re.sub(r"\[\d+\]", "[*]", unit)
    return re.sub(r"^(u_ch|.*/u_lane)\d+$", r"\1*", unit)


def clock_role(instance, master):
    if master.startswith("ICG"):
        return "clock gates"
    for pattern, role in CLOCK_ROLES:
        if re.search(pattern, instance):
            return role
    return "clock muxes and other" if not REPEATER.match(master) else "other buffers"


def drive_name(master):
    match = DRIVE.match(master)
    return f"{match[1]}x{match[2]}{match[3] or ''}" if match else master.split("_ASAP7")[0]


# Classify the cells

class Breakdown:
    def __init__(self, level, netlist):
        self.level, self.net = level, netlist
        self.unit_of_name = unit_namer(level.name)
        self.kind, self.hold_class, self.unit, self.how = {}, {}, {}, {}
        self.memo = collections.defaultdict(dict)

    def master_is(self, instance, pattern):
        return bool(pattern.match(self.net.master_of(instance)))

    def is_block(self, instance):
        return self.net.masters[self.net.master_of(instance)][0].startswith("BLOCK")

    def has_signals(self, instance):
        return bool(self.net.masters[self.net.master_of(instance)][2])

    def is_hold(self, instance):
        return bool(HOLD_NAME.search(instance)) and self.master_is(instance, REPEATER)

    def named_unit(self, instance):
        unit = self.unit_of_name(instance, self.kind.get(instance))
        return group_unit(unit) if unit else None

    # trace the clock forward
    def clock_cells(self):
        roots = [net for direction, net in self.net.ports.values() if direction == "INPUT" and net in self.net.clock_nets]
        if not roots:
            raise BreakdownError(f"{self.level.name}: no input port drives a clock net")
        cells, pending, visited = set(), list(roots), set(roots)
        while pending:
            for instance, pin in self.net.loads.get(pending.pop(), []):
                master = self.net.master_of(instance)
                if self.is_block(instance) or SEQUENTIAL.match(master) or (master.startswith("ICG") and pin != "CLK"):
                    continue
                cells.add(instance)
                for net in self.net.output_nets(instance):
                    if net not in visited:
                        visited.add(net)
                        pending.append(net)
        return cells

    # follow a hold chain
    def chain_loads(self, instance):
        loads, pending = [], [instance]
        while pending:
            nets = self.net.output_nets(pending.pop(0))
            if not nets:
                continue
            for load, pin in self.net.loads.get(nets[0], []):
                if self.is_hold(load):
                    pending.append(load)
                else:
                    loads.append((load, pin))
            if self.net.net_ports.get(nets[0]):
                loads.append(("port", None))
        return loads

    # find a hold chain's source
    def chain_source(self, instance):
        while True:
            nets = self.net.input_nets(instance)
            if not nets or self.net.net_ports.get(nets[0]) or not self.net.drivers.get(nets[0]):
                return "port"
            driver = self.net.drivers[nets[0]][0][0]
            if not self.is_hold(driver):
                return driver
            instance = driver

    # The rule of scripts/top_hold_buffers.tcl, step for step, with unit/holdN names counted as hold buffers too.
    def classify_hold(self, instance):
        kind = "other"
        source = self.chain_source(instance)
        if source == "port":
            kind = "input_port"
        elif self.net.master_of(source) in self.level.partition_masters:
            kind = "partition"
        elif self.net.master_of(source).startswith("fakeram"):
            kind = "sram_output"
        loads = self.chain_loads(instance)
        for load, _ in loads:
            if load == "port":
                kind = "port"
                break
            if self.net.master_of(load).startswith("fakeram"):
                kind = "sram"
                break
            if self.net.master_of(load) in self.level.partition_masters:
                kind = "partition"
                break
        if kind != "other":
            return kind, source, loads
        pin_kind = "logic"
        for load, pin in loads:
            master = self.net.master_of(load)
            if master.startswith("SDF") and pin == "SI":
                pin_kind = "scan_in"
                break
            elif master.startswith(("SDF", "DFF")):
                pin_kind = "register"
            elif master.startswith("ICG") and pin_kind != "register":
                pin_kind = "gate"
        return pin_kind, source, loads

    # collect a repeater's loads
    def repeater_ends(self, instance):
        memo = self.memo["ends"]
        if instance not in memo:
            memo[instance] = frozenset()
            ends = set()
            for net in self.net.output_nets(instance):
                ends |= {("port", port) for port in self.net.net_ports.get(net, [])}
                for load, pin in self.net.loads.get(net, []):
                    if self.master_is(load, REPEATER) and not self.is_block(load):
                        ends |= self.repeater_ends(load)
                    else:
                        ends.add((load, pin))
            memo[instance] = frozenset(ends)
        return memo[instance]

    def is_scan_end(self, end):
        load, pin = end
        if load == "port":
            return bool(SCAN_OUT_PORT.match(pin))
        if SEQUENTIAL.match(self.net.master_of(load)):
            return pin in SCAN_PINS
        return self.is_block(load) and bool(SCAN_MACRO_PIN.match(pin))

    def classify(self):
        clock = self.clock_cells()
        for instance, (master, _, _) in self.net.instances.items():
            if self.is_block(instance):
                kind = "partition" if master in self.level.partition_masters else "sram"
            elif not self.has_signals(instance):
                kind = "fill"
            elif instance in clock:
                kind = "clock"
            elif self.is_hold(instance):
                self.hold_class[instance] = self.classify_hold(instance)[0]
                kind = "hold_scan" if self.hold_class[instance] == "scan_in" else "hold_other"
            elif SEQUENTIAL.match(master):
                kind = "sequential"
            elif REPEATER.match(master):
                ends = self.repeater_ends(instance)
                kind = "scan" if ends and all(self.is_scan_end(end) for end in ends) else "data"
            else:
                kind = "data"
            self.kind[instance] = kind

    # attribute cells to units
    def attribute(self):
        for instance, kind in self.kind.items():
            if kind == "fill":
                continue
            unit, how = self.named_unit(instance), "name"
            if unit is None:
                if kind == "clock":
                    units, how = self.sink_units(instance), "clock sinks"
                elif kind in ("hold_scan", "hold_other"):
                    _, source, loads = self.classify_hold(instance)
                    units, how = set(), "chain end"
                    for load, _ in loads:
                        if load != "port":
                            units |= {self.named_unit(load)} if self.named_unit(load) else self.served_units(load)
                    if len(units) != 1 and source != "port":
                        units = {self.named_unit(source) or self.driver_unit(source)}
                else:
                    units, how = {self.driver_unit(instance)}, "driver"
                    if units <= {"port", None}:
                        units, how = self.served_units(instance), "loads"
                unit = next(iter(units)) if len(units) == 1 else None
                if unit in (None, "port"):
                    unit, how = SHARED, "unattributed"
            self.unit[instance], self.how[instance] = unit, how

    def driver_unit(self, instance):
        memo = self.memo["driver"]
        if instance not in memo:
            memo[instance] = None
            nets = self.net.input_nets(instance)
            unit = "port" if nets and self.net.net_ports.get(nets[0]) else None
            for driver, _ in self.net.drivers.get(nets[0], []) if nets else []:
                unit = self.named_unit(driver) or self.driver_unit(driver)
            memo[instance] = unit
        return memo[instance]

    # gather the units served
    def served_units(self, instance):
        memo = self.memo["served"]
        if instance not in memo:
            memo[instance] = frozenset()
            units = set()
            for net in self.net.output_nets(instance):
                for load, _ in self.net.loads.get(net, []):
                    units |= {self.named_unit(load)} if self.named_unit(load) else self.served_units(load)
            memo[instance] = frozenset(units)
        return memo[instance]

    def sink_units(self, instance):
        memo = self.memo["sinks"]
        if instance not in memo:
            memo[instance] = frozenset()
            units = set()
            for net in self.net.output_nets(instance):
                for load, _ in self.net.loads.get(net, []):
                    if self.kind.get(load) == "clock" and self.named_unit(load) is None:
                        units |= self.sink_units(load)
                    else:
                        units.add(self.named_unit(load) or "port")
            memo[instance] = frozenset(units)
        return memo[instance]

    # count clock sinks by unit
    def sink_counts(self, instance):
        memo = self.memo["counts"]
        if instance not in memo:
            memo[instance] = collections.Counter()
            counts = collections.Counter()
            for net in self.net.output_nets(instance):
                for load, _ in self.net.loads.get(net, []):
                    if self.kind.get(load) == "clock":
                        counts += self.sink_counts(load)
                    else:
                        counts[self.named_unit(load) or SHARED] += 1
            memo[instance] = counts
        return memo[instance]

    def data_sort(self, instance, master):
        if master.startswith("TIE"):
            return "ties"
        if not REPEATER.match(master):
            return "gates"
        on_port = any(self.net.net_ports.get(net) for net in self.net.instances[instance][2].values())
        return "port buffers" if on_port else "other buffers/inverters"


# Sum and print

class Sum:
    __slots__ = ("cells", "area", "internal", "switching", "leakage", "total")

    def __init__(self):
        self.cells, self.area, self.internal, self.switching, self.leakage, self.total = 0, 0.0, 0.0, 0.0, 0.0, 0.0

    def add(self, area, internal, switching, leakage, total, cells=1):
        self.cells += cells
        self.area += area
        self.internal += internal
        self.switching += switching
        self.leakage += leakage
        self.total += total

    def merge(self, other):
        self.add(other.area, other.internal, other.switching, other.leakage, other.total, other.cells)

    def row(self):
        return [f"{self.cells:,}", f"{self.area:,.1f}", milliwatts(self.internal), milliwatts(self.switching),
                milliwatts(self.leakage), milliwatts(self.total)]


POWER_COLUMNS = ["cells", "area um2", "internal mW", "switching mW", "leakage mW", "total mW"]


def table(lines, title, header, rows, note=None):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]

    def line(row):
        return "  ".join(str(cell).ljust(widths[0]) if index == 0 else str(cell).rjust(widths[index])
                         for index, cell in enumerate(row)).rstrip()

    lines.extend(["", title, line(header), "  ".join("-" * width for width in widths)])
    lines.extend(line(row) for row in rows)
    if note:
        lines.append(note)


def check_names(level, netlist, rows):
    missing = sorted(set(netlist.instances) - set(rows))
    extra = sorted(set(rows) - set(netlist.instances))
    other = [instance for instance in netlist.instances if instance in rows and rows[instance][0] != netlist.master_of(instance)]
    if missing:
        level.failures.append(f"{len(missing):,} instances of the database have no row in the power table, e.g. {missing[0]}")
    if extra:
        level.failures.append(f"{len(extra):,} rows of the power table name no instance of the database, e.g. {extra[0]}")
    if other:
        level.failures.append(f"{len(other):,} instances have another cell in the power table, e.g. {other[0]}")


def breakdown_level(level, netlist, rows, groups, chain_flops, figures, macro_mw, partition_mw, liberty, lines):
    say(f"{level.name}: classifying {len(netlist.instances):,} instances")
    check_names(level, netlist, rows)
    work = Breakdown(level, netlist)
    work.classify()
    work.attribute()

    # sum by kind and unit
    say(f"{level.name}: summing by kind and {level.unit_word}")
    by_kind, by_unit, by_unit_kind = (collections.defaultdict(Sum) for _ in range(3))
    by_kind_vt, by_cell_kind, by_how = (collections.defaultdict(Sum) for _ in range(3))
    by_clock_cell, by_clock_role, by_hold, by_data = (collections.defaultdict(Sum) for _ in range(4))
    clock_role_cells = collections.defaultdict(collections.Counter)
    by_group, shared_clock = collections.defaultdict(float), collections.defaultdict(float)
    added, placed, cell_area = 0.0, 0, 0.0
    for instance, (master, _, _) in netlist.instances.items():
        kind = work.kind[instance]
        internal, switching, leakage, total = rows.get(instance, (None, 0.0, 0.0, 0.0, 0.0))[1:]
        if kind in ("sram", "partition"):
            extra = (macro_mw.get(master, 0.0) if kind == "sram" else partition_mw) / 1e3
            total += extra
            added += extra
        values = (netlist.masters[master][1], internal, switching, leakage, total)
        by_kind[kind].add(*values)
        by_group["macro" if kind in ("sram", "partition") else groups.get(instance, "combinational")] += total
        if kind not in OWN_KINDS:
            continue
        placed += 1
        cell_area += values[0]
        unit, vt = work.unit[instance], vt_of(master)
        by_unit[unit].add(*values)
        by_unit_kind[(unit, kind)].add(*values)
        by_cell_kind[(kind, master)].add(*values)
        by_how[(kind, work.how[instance])].add(*values)
        if vt:
            by_kind_vt[(kind, vt)].add(*values)
        counts = work.sink_counts(instance) if kind == "clock" and unit == SHARED else None
        for part, count in (counts or {unit: 1}).items():
            shared_clock[part] += total * count / sum((counts or {unit: 1}).values())
        if kind == "clock":
            cell = f"{drive_name(master)}_{vt or ''}"
            by_clock_cell[cell].add(*values)
            by_clock_role[clock_role(instance, master)].add(*values)
            clock_role_cells[clock_role(instance, master)][cell] += 1
        elif kind in ("hold_scan", "hold_other"):
            by_hold[(work.hold_class[instance], "inside a unit" if "/" in instance else "top-level name")].add(*values)
        elif kind == "data":
            by_data[(unit, work.data_sort(instance, master))].add(*values)
    own = Sum()
    for kind in OWN_KINDS:
        own.merge(by_kind[kind])

    # reconcile with report.json
    hold_scan_data = sum(by_kind[kind].total for kind in ("hold_scan", "hold_other", "scan", "data"))
    sums = [
        ("power_mw", "all rows", sum(item.total for item in by_kind.values()) * 1e3),
        ("internal_power_mw", "all rows", sum(item.internal for item in by_kind.values()) * 1e3),
        ("switching_power_mw", "all rows", sum(item.switching for item in by_kind.values()) * 1e3),
        ("leakage_power_mw", "all rows", sum(item.leakage for item in by_kind.values()) * 1e3),
        ("macro_power_mw", "SRAM and partition rows", (by_kind["sram"].total + by_kind["partition"].total) * 1e3),
        ("clock_power_mw", "the power check's groups", by_group["clock"] * 1e3),
        ("sequential_power_mw", "the power check's groups", by_group["sequential"] * 1e3),
        ("combinational_power_mw", "the power check's groups", by_group["combinational"] * 1e3),
        ("clock_power_mw", "clock tree kind", by_kind["clock"].total * 1e3),
        ("sequential_power_mw", "sequential kind", by_kind["sequential"].total * 1e3),
        ("combinational_power_mw", "hold, scan and data path kinds", hold_scan_data * 1e3),
        ("cell_area_um2", "own cells", cell_area),
        ("placed_cells", "own cells", placed),
    ]
    reconciled = []
    for name, source, found in sums:
        expected = figure(figures, name, level.report)
        off = percent_off(found, expected)
        ok = abs(off) <= TOLERANCE_PCT
        shown = (lambda value: f"{int(value):,}") if name == "placed_cells" else (lambda value: f"{value:,.4f}")
        reconciled.append([name, source, shown(found), shown(expected), f"{off:+.3f}%", "ok" if ok else "FAIL"])
        if not ok:
            level.failures.append(f"{name} summed over {source} is {found:,.4f} against {expected:,.4f} in report.json, {off:+.3f}%")
    lines.extend(["", f"== {level.name} =="])
    table(lines, f"Reconciliation with the figures of {level.shown(level.report)}, tolerance {TOLERANCE_PCT}%",
          ["figure", "summed over", "breakdown", "report.json", "off", ""], reconciled)
    if added:
        lines.append(f"The macro rows hold {added * 1e3:.2f} mW that the power check adds to the power table: "
                     + ", ".join(f"{mw:g} mW a {name} (power.macro_mw)" for name, mw in sorted(macro_mw.items()))
                     + (f", {partition_mw:.4f} mW a trc_channel (its own sign-off)" if by_kind["partition"].cells else "")
                     + "; their internal, switching and leakage columns hold the power table alone.")
    own_mw = figure(figures, "power_mw", level.report) - figure(figures, "macro_power_mw", level.report)
    lines.append(f"Own cells: {own.cells:,} cells, {own.area:,.1f} um2, {own.total * 1e3:.4f} mW "
                 f"(report.json: power_mw less macro_power_mw, {own_mw:.4f} mW).")
    lines.append("cell_area_um2 and placed_cells count the cells in rows that have signal pins: tie cells count; "
                 f"fill and taps ({by_kind['fill'].cells:,} cells, {by_kind['fill'].area:,.1f} um2) and macros do not.")

    # print by kind and unit
    def share(watts):
        return f"{100 * watts / own.total:.1f}%" if own.total else "-"

    kind_rows = [[KIND_TITLES[kind]] + by_kind[kind].row() + [share(by_kind[kind].total) if kind in OWN_KINDS else ""]
                 for kind in KINDS if by_kind[kind].cells]
    everything = Sum()
    for item in by_kind.values():
        everything.merge(item)
    kind_rows += [["own cells"] + own.row() + ["100.0%"], ["all"] + everything.row() + [""]]
    table(lines, f"{level.name} by kind", ["kind"] + POWER_COLUMNS + ["of own mW"], kind_rows)
    units = sorted(by_unit, key=lambda unit: (unit == SHARED, -by_unit[unit].total))
    table(lines, f"{level.name} own cells by {level.unit_word}: by name, else by what the cell serves",
          [level.unit_word] + POWER_COLUMNS + ["of own mW", "shared clock split, mW"],
          [[unit] + by_unit[unit].row() + [share(by_unit[unit].total), milliwatts(shared_clock[unit])] for unit in units],
          "The last column adds to each the clock cells it shares with others, split by the registers, clock gates "
          "and macros below them.")
    table(lines, f"{level.name} own cells by {level.unit_word} and kind, total mW",
          [level.unit_word] + [KIND_COLUMNS[kind] for kind in OWN_KINDS],
          [[unit] + [milliwatts(by_unit_kind[(unit, kind)].total) for kind in OWN_KINDS] for unit in units])
    table(lines, f"{level.name} own cells by {level.unit_word} and kind, cells / area um2",
          [level.unit_word] + [KIND_COLUMNS[kind] for kind in OWN_KINDS],
          [[unit] + [f"{by_unit_kind[(unit, kind)].cells:,} / {by_unit_kind[(unit, kind)].area:,.1f}" for kind in OWN_KINDS]
           for unit in units])
    data_rows = [[unit] + [f"{item.cells:,} / {item.area:,.1f} / {milliwatts(item.total)}" for item in
                           (by_data[(unit, sort)] for sort in DATA_SORTS)]
                 for unit in units if any(by_data[(unit, sort)].cells for sort in DATA_SORTS)]
    data_totals = collections.defaultdict(Sum)
    for (unit, sort), item in by_data.items():
        data_totals[sort].merge(item)
    data_rows.append(["all"] + [f"{item.cells:,} / {item.area:,.1f} / {milliwatts(item.total)}"
                                for item in (data_totals[sort] for sort in DATA_SORTS)])
    table(lines, f"{level.name} data path logic by {level.unit_word}, cells / area um2 / total mW",
          [level.unit_word] + list(DATA_SORTS), data_rows,
          "Port buffers drive a port or are driven by one; the other buffers and inverters are the repair's and synthesis'.")
    how_rows = [[KIND_TITLES[kind], how] + by_how[(kind, how)].row()[:2] + [milliwatts(by_how[(kind, how)].total)]
                for kind in OWN_KINDS for how in ("name", "clock sinks", "chain end", "driver", "loads", "unattributed")
                if by_how[(kind, how)].cells]
    table(lines, f"{level.name} own cells by how they were attributed", ["kind", "by", "cells", "area um2", "total mW"], how_rows,
          "By name: the unit in the instance name. Else a clock cell goes with its sinks, a hold buffer with the end "
          "of its chain (else its source), any other cell with its driver (else its loads), when these lie in one unit.")

    # print the Vt split
    vt_rows = []
    for kind in OWN_KINDS + ("own",):
        whole = own if kind == "own" else by_kind[kind]
        for vt in VTS:
            item = Sum()
            for part in OWN_KINDS if kind == "own" else (kind,):
                item.merge(by_kind_vt[(part, vt)])
            if item.cells:
                vt_rows.append([KIND_TITLES.get(kind, "own cells"), VT_LIBRARY[vt]] + item.row()
                               + [f"{100 * item.area / whole.area:.1f}%", f"{100 * item.total / whole.total:.1f}%" if whole.total else "-"])
    table(lines, f"{level.name} own cells by kind and Vt", ["kind", "Vt"] + POWER_COLUMNS + ["of area", "of mW"], vt_rows)

    # print the clock tree
    table(lines, f"{level.name} clock tree by cell, drive and Vt", ["cell"] + POWER_COLUMNS,
          [[cell] + by_clock_cell[cell].row() for cell in sorted(by_clock_cell, key=lambda cell: -by_clock_cell[cell].total)])
    table(lines, f"{level.name} clock tree by role, from the tree builder's and the flow's names",
          ["role"] + POWER_COLUMNS + ["most common cells"],
          [[role] + by_clock_role[role].row() + [", ".join(f"{count} {cell}" for cell, count in clock_role_cells[role].most_common(4))]
           for role in sorted(by_clock_role, key=lambda role: -by_clock_role[role].total)])
    clock_group = {instance for instance, group in groups.items() if group == "clock"}
    clock_kind = {instance for instance, kind in work.kind.items() if kind == "clock"}
    lines.append(f"The clock tree traced from the clock ports holds {len(clock_kind):,} cells, the power check's clock group "
                 f"(outputs that carry a clock) {len(clock_group):,}; {len(clock_kind ^ clock_group)} cells lie in one of them only.")

    # print the hold buffers and scan
    table(lines, f"{level.name} hold buffers by what their chain protects (the rule of scripts/top_hold_buffers.tcl)",
          ["chain", "named"] + POWER_COLUMNS,
          [[HOLD_TITLES[hold_class], where] + by_hold[(hold_class, where)].row()
           for hold_class in HOLD_CLASSES for where in ("top-level name", "inside a unit") if by_hold[(hold_class, where)].cells],
          "scripts/top_hold_buffers.tcl counts the names that begin with hold. The hold repair also named buffers "
          "after a unit (unit/holdN); the same rule classifies them here.")
    flops = [instance for instance, kind in work.kind.items() if kind == "sequential"]
    off_chain = [instance for instance, hold_class in work.hold_class.items() if hold_class == "scan_in"
                 and not any(load in chain_flops for load, pin in work.chain_loads(instance) if pin == "SI")]
    if off_chain:
        level.failures.append(f"{len(off_chain)} hold buffers at scan inputs end at no flop of the scan chain list, e.g. {off_chain[0]}")
    lines.append(f"Scan chain list: {len(chain_flops):,} flops, {sum(flop in chain_flops for flop in flops):,} of the netlist's "
                 f"{len(flops):,}; {len(off_chain)} hold buffers at scan inputs end at a flop that is not on it.")
    scan_flops = collections.Counter(netlist.master_of(instance) for instance in flops if netlist.master_of(instance).startswith("SDF"))
    known = [(master, count) for master, count in scan_flops.items() if master in liberty and plain_flop(master) in liberty]
    if scan_flops:
        extra_area = sum(count * (liberty[master][0] - liberty[plain_flop(master)][0]) for master, count in known)
        lines.append(f"Scan flops: {', '.join(f'{count:,} {master}' for master, count in scan_flops.most_common())}. "
                     f"Against a DFFHQN of the same drive and Vt, {sum(count for _, count in known):,} of them take "
                     f"{extra_area:,.1f} um2 more (Liberty areas).")

    # estimate Vt swaps
    swaps = [("L", "R", ("sequential", "data", "hold_other", "scan", "clock"))]
    if any(by_kind_vt[(kind, "SL")].cells for kind in OWN_KINDS):
        swaps += [("SL", "L", OWN_KINDS), ("SL", "R", OWN_KINDS)]
    swap_rows, swapped = [], collections.Counter()
    for old, new, kinds in swaps:
        for kind in kinds:
            cells, unknown, before, after = 0, 0, [0.0, 0.0], [0.0, 0.0]
            for (cell_kind, master), item in by_cell_kind.items():
                if cell_kind != kind or vt_of(master) != old:
                    continue
                target = with_vt(master, new)
                if master not in liberty or target not in liberty or not liberty[master][2] or not liberty[master][1]:
                    unknown += item.cells
                    continue
                swapped[master] += item.cells
                cells += item.cells
                before[0] += item.internal
                before[1] += item.leakage
                after[0] += item.internal * liberty[target][2] / liberty[master][2]
                after[1] += item.leakage * liberty[target][1] / liberty[master][1]
            if cells or unknown:
                change = sum(after) - sum(before)
                swap_rows.append([f"{VT_LIBRARY[old]} to {VT_LIBRARY[new]}", KIND_TITLES[kind], f"{cells:,}",
                                  milliwatts(before[0]), milliwatts(after[0]), milliwatts(before[1]), milliwatts(after[1]),
                                  milliwatts(change), share(-change), f"{unknown:,}"])
    table(lines, f"{level.name} Vt swap estimate at TT: each instance's power scaled by the kit's Liberty",
          ["swap", "kind", "cells", "internal mW", "after", "leakage mW", "after", "change mW", "of own mW", "not estimated"],
          swap_rows,
          "Internal power scales with the internal_power entries at slews up to 40 ps and loads up to 5.76 fF (a "
          "register's clock pin alone), leakage with the mean of the leakage_power states. Switching power and timing "
          "are not estimated.")
    ratio_rows = []
    for master, count in swapped.most_common(12):
        for new in ("R", "L"):
            target = with_vt(master, new)
            if target != master and target in liberty:
                ratio_rows.append([master, f"{count:,}", VT_LIBRARY[new], f"{liberty[master][1]:,.1f}", f"{liberty[target][1]:,.1f}",
                                   f"{liberty[target][1] / liberty[master][1]:.3f}", f"{liberty[target][2] / liberty[master][2]:.3f}"])
    table(lines, f"{level.name} most common swapped cells: mean leakage (pW) and Liberty ratios",
          ["cell", "cells", "to", "leakage", "after", "leakage ratio", "internal ratio"], ratio_rows)


def main():
    parser = argparse.ArgumentParser(description="Power and cell area of each level by unit and kind, reconciled with sign-off")
    parser.add_argument("--build", default="build", help="the run's build folder, inside its checkout")
    parser.add_argument("--run", required=True, help="the run's name for the header, e.g. 'run 14'")
    parser.add_argument("--work", default=os.path.join("build", "power_breakdown"), help="folder for the cell lists")
    parser.add_argument("--out", required=True)
    parser.add_argument("--top-table", help="the top's power table in place of sign-off's")
    parser.add_argument("--channel-table", help="the partition's power table in place of sign-off's")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM"))
    parser.add_argument("--reuse", action="store_true", help="keep cell lists newer than their databases")
    args = parser.parse_args()
    build = os.path.abspath(args.build)
    os.makedirs(args.work, exist_ok=True)

    top = Level("top", "trc_top", "unit", build, os.path.join(build, "top", "final.odb"),
                os.path.join(build, "top", "scan_chains.txt"), {"trc_channel"})
    channel = Level("channel", "trc_channel", "stage", build, os.path.join(build, "channel", "9_final.odb"),
                    os.path.join(build, "channel", "trc_channel_scan_chains.txt"), set())
    top.table = args.top_table or top.table
    channel.table = args.channel_table or channel.table
    levels = (top, channel)

    try:
        # read both levels
        say(f"reading {args.run} from {build}")
        figures = {level.key: read_figures(level.report) for level in levels}
        partition_mw = figure(figures["channel"], "power_mw", channel.report)
        macro_mw = read_macro_mw(top.checkout, top.name)
        inputs = {}
        for level in levels:
            if not os.path.isfile(level.db):
                raise BreakdownError(f"{level.db} is missing")
            say(f"{level.name}: reading {level.table}")
            rows = read_power_table(level.table)
            groups = read_groups(os.path.join(level.power_dir, "clocks.log"))
            chains = read_chains(level.chains)
            netlist = Netlist(write_cell_list(level, args.work, args.openroad, args.reuse), level.db)
            inputs[level.key] = (netlist, rows, groups, chains)
        wanted = set()
        for netlist, *_ in inputs.values():
            for master in filter(vt_of, netlist.masters):
                wanted |= {with_vt(master, vt) for vt in VTS} | {plain_flop(with_vt(master, vt)) for vt in VTS}
        say(f"reading the kit's TT Liberty for {len(wanted)} cells")
        liberty = read_liberty_cells(args.kit, wanted)

        # break each level down
        lines = [f"# Generated by scripts/power_breakdown.py from {args.run}'s sign-off power reports and final databases",
                 f"# Checkout {top.checkout}: power tables build/<level>/signoff/power/instances.tsv (TT, the workload's",
                 f"# activity) and their clocks.log, figures of build/<level>/signoff/report.json, cells and connections of",
                 f"# {top.shown(top.db)} and {channel.shown(channel.db)}, scan chains of {top.shown(top.chains)} and "
                 f"{channel.shown(channel.chains)},",
                 f"# power.macro_mw of signoff/{top.name}.toml, the kit's TT Liberty in {args.kit}"]
        for level in levels:
            breakdown_level(level, *inputs[level.key], figures[level.key], macro_mw if level is top else {},
                            partition_mw, liberty, lines)
    except BreakdownError as error:
        say(f"FAIL, {error}")
        return 1

    # write the result
    failures = [f"{level.name}: {failure}" for level in levels for failure in level.failures]
    lines.extend(["", "Result: " + ("FAIL" if failures else f"PASS, every figure within {TOLERANCE_PCT}% of report.json")])
    lines.extend(f"  {failure}" for failure in failures)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    say(f"wrote {args.out}")
    for failure in failures:
        say(f"FAIL, {failure}")
    if failures:
        return 1
    say(f"PASS, both levels within {TOLERANCE_PCT}% of report.json")
    return 0


if __name__ == "__main__":
    sys.exit(main())
