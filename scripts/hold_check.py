#!/usr/bin/python3
# Hold check of a routed design

import argparse
import hashlib
import inspect
import json
import os
import re
import shutil
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

DUMP_ENV = "HOLD_CHECK_DUMP"
DEVICE = ("--85k", "--package", "CABGA381", "--speed", "8")
DEVICE_SETTINGS = {"arch.type": "lfe5u_85f", "arch.speed": "8", "arch.package": "CABGA381"}

CLOCK_PINS = {
    "TRELLIS_FF": ("CLK",),
    "TRELLIS_COMB": ("WCK",),
    "DP16KD": ("CLKA", "CLKB"),
    "MULT18X18D": ("CLK0", "CLK1", "CLK2", "CLK3"),
    "IOLOGIC": ("CLK",),
    "SIOLOGIC": ("CLK",),
}
SKIPPED_PARAMS = re.compile(r"INITVAL|^INIT")

# Fixed I/O cell figures of nextpnr
PLACEHOLDER_CLOCK_TO_Q = 500.0
PLACEHOLDER_HOLD = 0.0


class HoldError(Exception):
    pass


class UntracedClock(HoldError):
    def __init__(self, net, reason):
        super().__init__(f"clock net {net} {reason}")
        self.net = net
        self.reason = reason


# Dump the routed design inside nextpnr
def pip_delay(pip):
    delay = ctx.getPipDelay(pip)
    low, high = delay.minDelay(), delay.maxDelay()
    return min(low, high), max(low, high), high


def climb(wires, source, sink, memo, counts):
    chain = []
    wire = sink
    while True:
        if wire in memo:
            result = memo[wire]
            break
        if wire == source:
            result = (0.0, 0.0, 0.0, "source", wire)
            break
        if wire not in wires:
            result = (0.0, 0.0, 0.0, "missing", wire)
            break
        pip = wires[wire]
        if pip is None:
            result = (0.0, 0.0, 0.0, "stop", wire)
            break
        chain.append((wire, pip))
        wire = str(ctx.getPipSrcWire(pip))
        if len(chain) > 10000:
            result = (0.0, 0.0, 0.0, "loop", wire)
            break
    memo.setdefault(wire, result)
    for wire, pip in reversed(chain):
        low, high, raw = pip_delay(pip)
        counts["pips"] += 1
        counts["single"] += low == high
        result = (result[0] + low, result[1] + high, result[2] + raw, result[3], result[4])
        memo[wire] = result
    return result


def dump_design(path):
    started = time.time()
    cells = {}
    for name, cell in ctx.cells:
        ports = {}
        for item in cell.ports:
            net = item.second.net
            if net is None:
                continue
            direction = "out" if item.second.type == PortType.PORT_OUT else "in"
            ports[str(item.first)] = [str(net.name), direction]
        params = {}
        for item in cell.params:
            key = str(item.first)
            if not SKIPPED_PARAMS.search(key):
                params[key] = str(item.second).strip()
        record = {"type": str(cell.type), "ports": ports, "params": params}
        for item in cell.attrs:
            if str(item.first) == "src":
                record["src"] = str(item.second)
        if cell.bel is not None:
            record["bel"] = str(cell.bel)
            record["z"] = ctx.getBelLocation(cell.bel).z
        cells[str(name)] = record

    nets = {}
    counts = {"pips": 0, "single": 0}
    for name, net in ctx.nets:
        driver = net.driver
        record = {"driver": None, "users": [], "wires": 0}
        source = None
        if driver.cell is not None:
            record["driver"] = [str(driver.cell.name), str(driver.port)]
            if driver.cell.bel is not None:
                source = str(ctx.getBelPinWire(driver.cell.bel, driver.port))
        wires = {}
        for item in net.wires:
            wires[str(item.first)] = item.second.pip
        record["wires"] = len(wires)
        memo = {}
        keep_tree = False
        for user in net.users:
            cell_type = str(user.cell.type)
            port = str(user.port)
            entry = [str(user.cell.name), port]
            if source is None or user.cell.bel is None:
                entry += [0.0, 0.0, 0.0, "unplaced", None, None, None]
            else:
                sink = str(ctx.getBelPinWire(user.cell.bel, user.port))
                low, high, raw, kind, end = climb(wires, source, sink, memo, counts)
                entry += [low, high, raw, kind, end, sink, ctx.getNetinfoRouteDelay(net, user)]
                keep_tree |= kind == "stop"
            keep_tree |= port in CLOCK_PINS.get(cell_type, ())
            record["users"].append(entry)
        if keep_tree:
            tree = {}
            for wire, pip in wires.items():
                if pip is None:
                    tree[wire] = None
                else:
                    low, high, _ = pip_delay(pip)
                    tree[wire] = [str(ctx.getPipSrcWire(pip)), low, high]
            record["tree"] = tree
            record["source"] = source
        nets[str(name)] = record

    dump = {"ns_per_unit": ctx.getDelayNS(1000) / 1000.0, "cells": cells, "nets": nets,
            "pips": counts}
    with open(path, "w") as handle:
        json.dump(dump, handle)
    print("hold_check: wrote %d cells and %d nets to %s in %.0f s"
          % (len(cells), len(nets), path, time.time() - started))


# Read the Trellis cell figures
class TimingData:
    def __init__(self, root, speed):
        path = root / "ECP5" / "timing" / f"speed_{speed}" / "cells.json"
        if not path.is_file():
            raise HoldError(f"timing database {path} is missing")
        self.path = path
        self.delays = {}
        self.holds = {}
        self.setups = {}
        self.used = set()
        for cell, entries in json.loads(path.read_text()).items():
            for entry in entries:
                kind = entry.get("type")
                if kind == "IOPath":
                    source = entry["from_pin"]
                    if isinstance(source, list):
                        source = source[1]
                    # nextpnr takes the lesser of rise and fall at both ends of the range
                    low = min(entry["rising"][0], entry["falling"][0])
                    high = min(entry["rising"][2], entry["falling"][2])
                    key = (cell, source, entry["to_pin"])
                    if key in self.delays:
                        low = min(low, self.delays[key][0])
                        high = max(high, self.delays[key][1])
                    self.delays[key] = (float(low), float(high))
                elif kind == "SetupHold":
                    if isinstance(entry["pin"], list):
                        continue
                    key = (cell, entry["clock"][1], entry["pin"])
                    self.holds[key] = max(float(entry["hold"][2]), self.holds.get(key, float("-inf")))
                    self.setups[key] = max(float(entry["setup"][2]), self.setups.get(key, float("-inf")))
                elif kind != "Width":
                    raise HoldError(f"timing database {path}: unknown entry type '{kind}' in {cell}")
        self.split_slice()

    def delay(self, cell, source, target):
        if (cell, source, target) not in self.delays:
            raise HoldError(f"timing database has no {cell} arc {source} -> {target}")
        self.used.add((cell, source, target))
        return self.delays[(cell, source, target)]

    # Split the slice figures as nextpnr does
    def split_slice(self):
        def difference(first, second):
            return (first[0] - second[0], first[1] - second[1])

        logic = "SLOGICB"
        carry = "SCCU2C"
        tables = {"TRELLIS_COMB": {}, "TRELLIS_COMB_CARRY0": {}, "TRELLIS_COMB_CARRY1": {}}
        comb = tables["TRELLIS_COMB"]
        for pin in "ABCD":
            comb[(pin, "F")] = self.delay(logic, pin + "0", "F0")
            comb[(pin, "OFX")] = self.delay(logic, pin + "0", "OFX0")
            tables["TRELLIS_COMB_CARRY0"][(pin, "F")] = self.delay(carry, pin + "0", "F0")
            tables["TRELLIS_COMB_CARRY0"][(pin, "FCO")] = self.delay(carry, pin + "0", "FCO")
            tables["TRELLIS_COMB_CARRY1"][(pin, "F")] = self.delay(carry, pin + "1", "F1")
            tables["TRELLIS_COMB_CARRY1"][(pin, "FCO")] = self.delay(carry, pin + "1", "FCO")
        comb[("M", "OFX")] = self.delay(logic, "M0", "OFX0")
        comb[("F1", "OFX")] = difference(self.delay(logic, "A1", "OFX0"), self.delay(logic, "A1", "F1"))
        comb[("FXA", "OFX")] = self.delay(logic, "FXA", "OFX1")
        comb[("FXB", "OFX")] = self.delay(logic, "FXB", "OFX1")
        tables["TRELLIS_COMB_CARRY0"][("FCI", "F")] = self.delay(carry, "FCI", "F0")
        tables["TRELLIS_COMB_CARRY0"][("FCI", "FCO")] = self.delay(carry, "FCI", "FCO")
        tables["TRELLIS_COMB_CARRY1"][("FCI", "F")] = difference(self.delay(carry, "FCI", "F1"),
                                                                 self.delay(carry, "FCI", "FCO"))
        tables["TRELLIS_COMB_CARRY1"][("FCI", "FCO")] = (0.0, 0.0)
        self.slice_tables = tables

    def hold(self, cell, clock, pin):
        return self.holds.get((cell, clock, pin))

    def required_hold(self, cell, clock, pin):
        if (cell, clock, pin) not in self.holds:
            raise HoldError(f"timing database has no {cell} hold figure for {pin} against {clock}")
        return self.holds[(cell, clock, pin)]

    # Count single-valued arcs in use
    def single_valued(self):
        found = defaultdict(int)
        for key in self.used:
            low, high = self.delays[key]
            if low == high and not key[0].startswith("SRAMWB"):
                found[key[0]] += 1
        return found


# Give each cell port its role
class Model:
    def __init__(self):
        self.comb = []
        self.launches = {}
        self.captures = {}
        self.unchecked = {}
        self.untimed = {}
        self.approximate = None


def number(text):
    text = (text or "").strip()
    if len(text) > 4 and set(text) <= {"0", "1"}:
        return int(text, 2)
    try:
        return int(text)
    except ValueError:
        return None


def edge_of(params, name):
    return "falling" if params.get(name, "") == "INV" else "rising"


def connected(cell, port, direction=None):
    entry = cell["ports"].get(port)
    return entry is not None and (direction is None or entry[1] == direction)


def model_ff(cell, data):
    model = Model()
    edge = edge_of(cell["params"], "CLKMUX")
    for port, pin in (("DI", "DI0"), ("M", "M0"), ("CE", "CE"), ("LSR", "LSR")):
        if connected(cell, port):
            model.captures[port] = ("CLK", edge, data.required_hold("SLOGICB", "CLK", pin), "database")
    if connected(cell, "Q"):
        model.launches["Q"] = ("CLK", edge, data.delay("SLOGICB", "CLK", "Q0"), "database")
    return model


def model_comb(cell, data):
    model = Model()
    params = cell["params"]
    mode = params.get("MODE", "LOGIC")
    table = "TRELLIS_COMB"
    if mode == "CCU2":
        table = "TRELLIS_COMB_CARRY1" if (cell["z"] >> 2) % 2 else "TRELLIS_COMB_CARRY0"
    for (source, target), figures in data.slice_tables[table].items():
        if connected(cell, source) and connected(cell, target):
            model.comb.append((source, target, figures))
    if connected(cell, "WCK"):
        # Take the write clock to the LUT output as a launch, a path nextpnr does not time
        edge = edge_of(params, "WCKMUX")
        for port, pin in (("WD", "WD0"), ("WAD0", "WAD0"), ("WAD1", "WAD1"), ("WAD2", "WAD2"),
                          ("WAD3", "WAD3"), ("WRE", "WRE")):
            if connected(cell, port):
                model.captures[port] = ("WCK", edge, data.required_hold("SDPRAME", "WCK", pin),
                                        "database")
        outputs = (data.delay("SDPRAME", "WCK", "F0"), data.delay("SDPRAME", "WCK", "F1"))
        write_to_out = (min(low for low, _ in outputs), max(high for _, high in outputs))
        for port in ("F", "OFX"):
            if connected(cell, port):
                model.launches[port] = ("WCK", edge, write_to_out, "database")
    return model


def model_ramw(cell, data):
    # Join every input to every output, because the delays are zero and the pin order
    # differs between nextpnr versions.
    model = Model()
    inputs = [port for port, entry in cell["ports"].items() if entry[1] == "in"]
    outputs = [port for port, entry in cell["ports"].items() if entry[1] == "out"]
    for source in inputs:
        for target in outputs:
            model.comb.append((source, target, (0.0, 0.0)))
    return model


def ram_timing_cell(params):
    mode_a = params.get("REGMODE_A", "NOREG")
    mode_b = params.get("REGMODE_B", "NOREG")
    return f"DP16KD:REGMODE_A={mode_a},REGMODE_B={mode_b}"


def model_ram(cell, data):
    model = Model()
    params = cell["params"]
    table = ram_timing_cell(params)
    pdp = number(params.get("DATA_WIDTH_A")) == 36
    read_side = {"OCEB", "CEB"} | {f"ADB{index}" for index in range(5, 14)}
    for port, (_, direction) in cell["ports"].items():
        if port in ("CLKA", "CLKB"):
            continue
        letter = port.rstrip("0123456789")[-1:]
        if letter not in ("A", "B"):
            model.unchecked[port] = "DP16KD port outside both halves"
            continue
        half_clock = "CLK" + letter
        clock = half_clock
        if pdp:
            clock = "CLKB" if direction == "out" or port in read_side else "CLKA"
        edge = edge_of(params, clock + "MUX")
        if direction == "out":
            model.launches[port] = (clock, edge, data.delay(table, half_clock, port), "database")
        else:
            hold = data.hold(table, half_clock, port)
            if hold is None:
                model.unchecked[port] = f"no {table} hold figure"
            else:
                model.captures[port] = (clock, edge, hold, "database")
    return model


def multiplier_timing_cell(params):
    input_a = params.get("REG_INPUTA_CLK", "NONE") != "NONE"
    input_b = params.get("REG_INPUTB_CLK", "NONE") != "NONE"
    output = params.get("REG_OUTPUT_CLK", "NONE") != "NONE"
    if (input_a or input_b) and not (input_a and input_b):
        return "MULT18X18D:REGS=OUTPUT" if output else "MULT18X18D:REGS=NONE"
    if not (input_a and input_b):
        return "MULT18X18D:REGS=OUTPUT" if output else "MULT18X18D:REGS=NONE"
    return "MULT18X18D:REGS=ALL" if output else "MULT18X18D:REGS=INPUT"


def model_multiplier(cell, data):
    model = Model()
    params = cell["params"]
    table = multiplier_timing_cell(params)
    clocked = table != "MULT18X18D:REGS=NONE"
    registers = [params.get(name, "NONE") for name in ("REG_INPUTA_CLK", "REG_INPUTB_CLK",
                                                       "REG_PIPELINE_CLK", "REG_OUTPUT_CLK")]
    used = {name for name in registers if name != "NONE"}
    if len(used) > 1 or registers[2] != "NONE" or (registers[0] == "NONE") != (registers[1] == "NONE"):
        model.approximate = f"register set {'/'.join(registers)} timed with {table}"
    # nextpnr times every register of the multiplier on CLK0
    clock = "CLK0"
    products = [port for port in cell["ports"] if re.fullmatch(r"P\d+", port)]
    for port, (_, direction) in cell["ports"].items():
        if port in CLOCK_PINS["MULT18X18D"]:
            continue
        group = None
        if re.fullmatch(r"[AB]\d+", port):
            group = port[0]
        elif re.fullmatch(r"CE\d", port):
            group = "CE0"
        elif re.fullmatch(r"RST\d", port):
            group = "RST0"
        elif port in ("SIGNEDA", "SIGNEDB"):
            group = port
        elif re.fullmatch(r"P\d+", port):
            group = "P"
        if group is None:
            if direction == "in":
                model.unchecked[port] = "MULT18X18D port without a timing arc"
            else:
                model.untimed[port] = "MULT18X18D port without a timing arc"
        elif clocked and direction == "out":
            model.launches[port] = (clock, "rising", data.delay(table, clock, group), "database")
        elif clocked:
            hold = data.hold(table, clock, group)
            if hold is None:
                model.unchecked[port] = f"no {table} hold figure"
            else:
                model.captures[port] = (clock, "rising", hold, "database")
        elif direction == "in":
            if (table, group, "P") in data.delays:
                for product in products:
                    model.comb.append((port, product, data.delay(table, group, "P")))
            else:
                model.unchecked[port] = "MULT18X18D control input with no register enabled"
    return model


IOLOGIC_PAD_SIDE = {"PADDI", "DI", "INDD", "IOLDO", "IOLDOI", "IOLDOD", "IOLTO"}
IOLOGIC_FAST_CLOCKS = {"ECLK", "DQSR90", "DQSW", "DQSW270"}


def iologic_tables(params):
    mode = params.get("MODE", "NONE")
    if mode == "IDDRX1_ODDRX1":
        return "IOLOGIC:MODE=IDDRX1F", "IOLOGIC:MODE=ODDRX1F", None
    if mode == "IREG_OREG":
        return "IOLOGIC:MODE=IREG", "IOLOGIC:MODE=OREG", "IOLOGIC:MODE=TSREG"
    if mode == "IDDRXN":
        return ("IOLOGIC:MODE=IDDRX2F" if params.get("IDDRXN.MODE") == "IDDRX2" else None), None, None
    if mode == "ODDRXN":
        return None, ("IOLOGIC:MODE=ODDRX2F" if params.get("ODDRXN.MODE") == "ODDRX2" else None), None
    return None, None, None


def model_iologic(cell, data):
    model = Model()
    params = cell["params"]
    input_table, output_table, tristate_table = iologic_tables(params)
    for port, (_, direction) in cell["ports"].items():
        if port == "CLK" or port in IOLOGIC_PAD_SIDE or port in IOLOGIC_FAST_CLOCKS:
            continue
        if direction == "out":
            edge = edge_of(params, "CLKIMUX")
            figure = None
            if input_table is not None and (input_table, "CLK", port) in data.delays:
                figure = data.delay(input_table, "CLK", port)
            if figure is None:
                model.launches[port] = ("CLK", edge, (PLACEHOLDER_CLOCK_TO_Q, PLACEHOLDER_CLOCK_TO_Q),
                                        "placeholder")
            else:
                model.launches[port] = ("CLK", edge, figure, "database")
            continue
        if port.startswith("TXDATA"):
            tables, edge = [output_table], edge_of(params, "CLKOMUX")
        elif port.startswith("TSDATA"):
            tables, edge = [tristate_table], edge_of(params, "CLKOMUX")
        else:
            tables, edge = [input_table, output_table, tristate_table], "rising"
        figures = [data.hold(table, "CLK", port) for table in tables if table is not None]
        figures = [figure for figure in figures if figure is not None]
        if figures:
            model.captures[port] = ("CLK", edge, max(figures), "database")
        else:
            model.captures[port] = ("CLK", edge, PLACEHOLDER_HOLD, "placeholder")
    return model


def model_pad(cell, data):
    model = Model()
    for port, (_, direction) in cell["ports"].items():
        if port in ("I", "T"):
            model.unchecked[port] = "output pad"
        elif port == "O":
            model.untimed[port] = "input pad"
    return model


CLOCK_NETWORK = {
    "DCCA": {"CLKI"},
    "EHXPLLL": {"CLKI", "CLKFB"},
    "CLKDIVF": {"CLKI"},
    "ECLKSYNCB": {"ECLKI"},
    "TRELLIS_ECLKBUF": {"ECLKI"},
    "DCSC": {"CLK0", "CLK1"},
}


def model_other(cell, data):
    model = Model()
    network = CLOCK_NETWORK[cell["type"]]
    for port, (_, direction) in cell["ports"].items():
        if port in network:
            continue
        if direction == "in":
            model.unchecked[port] = f"{cell['type']} input without a hold arc"
        else:
            model.untimed[port] = f"{cell['type']} output"
    return model


MODELS = {
    "TRELLIS_FF": model_ff,
    "TRELLIS_COMB": model_comb,
    "TRELLIS_RAMW": model_ramw,
    "DP16KD": model_ram,
    "MULT18X18D": model_multiplier,
    "IOLOGIC": model_iologic,
    "SIOLOGIC": model_iologic,
    "TRELLIS_IO": model_pad,
}
MODELS.update({kind: model_other for kind in CLOCK_NETWORK})


# Run nextpnr and read the dump
def read_settings(routed):
    with open(routed) as handle:
        design = json.load(handle)
    tops = [module for module in design.get("modules", {}).values()
            if "top" in module.get("attributes", {})]
    if len(tops) != 1:
        raise HoldError(f"{routed} has {len(tops)} top modules, expected one")
    return tops[0].get("settings", {})


def check_settings(routed):
    settings = read_settings(routed)
    for key, value in DEVICE_SETTINGS.items():
        if settings.get(key, "").strip() != value:
            raise HoldError(f"{routed} was built with {key} '{settings.get(key)}', not '{value}'")
    if number(settings.get("route")) != 1:
        raise HoldError(f"{routed} is not a routed design (no route setting)")


def dump_key(routed):
    digest = hashlib.sha256()
    with open(routed, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    for function in (pip_delay, climb, dump_design):
        digest.update(inspect.getsource(function).encode())
    digest.update(" ".join(DEVICE).encode())
    return digest.hexdigest()


def run_dump(routed, work, nextpnr, timeout):
    if not routed.is_file():
        raise HoldError(f"routed design {routed} is missing")
    if shutil.which(nextpnr) is None:
        raise HoldError(f"{nextpnr} not found")
    check_settings(routed)
    work.mkdir(parents=True, exist_ok=True)
    dump = work / "routes.json"
    stamp = work / "routes.key"

    # Reuse a dump of the same routed design made by the same dump code
    key = dump_key(routed)
    if dump.is_file() and stamp.is_file() and stamp.read_text().strip() == key:
        print(f"hold_check: reusing the route dump {dump} of this routed design", flush=True)
        return json.loads(dump.read_text())
    for stale in (dump, stamp):
        if stale.exists():
            stale.unlink()

    log = work / "dump.log"
    command = [nextpnr, *DEVICE, "--json", str(routed), "--run", str(Path(__file__).resolve()),
               "-q", "-l", str(log)]
    print("hold_check: reading routes with " + " ".join(command), flush=True)
    started = time.time()
    try:
        result = subprocess.run(command, env=dict(os.environ, **{DUMP_ENV: str(dump)}),
                                timeout=timeout, capture_output=True, text=True)
    except subprocess.TimeoutExpired:
        raise HoldError(f"{nextpnr} did not finish within {timeout} s")
    sys.stdout.write(result.stdout)
    if result.returncode != 0 or not dump.is_file():
        sys.stderr.write(result.stderr)
        raise HoldError(f"{nextpnr} could not read {routed} (exit {result.returncode}, see {log})")
    print(f"hold_check: nextpnr took {time.time() - started:.0f} s", flush=True)
    stamp.write_text(key + "\n")
    return json.loads(dump.read_text())


# Trace clock pins to their driver
class ClockTrees:
    def __init__(self, nets, network):
        self.nets = nets
        self.network = network
        self.chains = {}

    def quadrant(self, column, row):
        for name, span in self.network["quadrants"].items():
            if span["x0"] <= column <= span["x1"] and span["y0"] <= row <= span["y1"]:
                return name
        return None

    # Name the fixed driver of a clock wire
    def fixed_driver(self, wire):
        found = re.fullmatch(r"X(\d+)/Y(\d+)/G_(HPRX|VPTX|HPBX)(\d+)", wire)
        if found is None:
            return None
        column, row, kind, index = int(found.group(1)), int(found.group(2)), found.group(3), found.group(4)
        if kind == "HPRX":
            quadrant = self.quadrant(column, row)
            return None if quadrant is None else f"X0/Y0/G_{quadrant}PCLK{int(index[:2])}"
        if kind == "HPBX":
            for tap, span in self.network["taps"].items():
                if span["lx0"] <= column <= span["lx1"]:
                    return f"X{int(tap[1:])}/Y{row}/L_HPBX{index}"
                if span["rx0"] <= column <= span["rx1"]:
                    return f"X{int(tap[1:])}/Y{row}/R_HPBX{index}"
            return None
        spine = self.network["spines"].get(f"{self.quadrant(column, row)}{column}")
        if spine is None or (spine["x"], spine["y"]) == (column, row):
            return None
        return f"X{spine['x']}/Y{spine['y']}/G_VPTX{index}"

    # Follow a wire back to the source
    def chain(self, net_name, wire):
        key = (net_name, wire)
        if key in self.chains:
            return self.chains[key]
        net = self.nets[net_name]
        tree = net.get("tree")
        if tree is None:
            raise HoldError(f"net {net_name} has no dumped route tree")
        path = []
        cursor = wire
        while cursor != net["source"]:
            if (net_name, cursor) in self.chains:
                break
            if len(path) > 10000:
                raise HoldError(f"net {net_name}: the route to {wire} does not end")
            step = tree.get(cursor)
            if step is None:
                # nextpnr routes the primary clock network up to each spine and branch wire
                # without the fixed connection that drives it, so the wire is joined to its
                # driver here, with no delay of its own.
                parent = self.fixed_driver(cursor)
                if parent is None or parent not in tree:
                    where = "" if cursor == wire else f" on the way to {wire}"
                    if cursor not in tree:
                        raise HoldError(f"net {net_name}: the route does not reach {cursor}{where}")
                    raise HoldError(f"net {net_name}: neither a pip nor a known fixed connection drives "
                                    f"{cursor}{where}")
                step = [parent, 0.0, 0.0]
            path.append((cursor, step[1], step[2]))
            cursor = step[0]
        if cursor == net["source"]:
            base = ((cursor,), (0.0,), (0.0,))
        else:
            base = self.chains[(net_name, cursor)]
        wires, lows, highs = list(base[0]), list(base[1]), list(base[2])
        for step_wire, low, high in reversed(path):
            wires.append(step_wire)
            lows.append(lows[-1] + low)
            highs.append(highs[-1] + high)
            self.chains[(net_name, step_wire)] = (tuple(wires), tuple(lows), tuple(highs))
        self.chains[key] = (tuple(wires), tuple(lows), tuple(highs))
        return self.chains[key]


class Design:
    def __init__(self, dump, data, network):
        self.cells = dump["cells"]
        self.nets = dump["nets"]
        self.scale = dump["ns_per_unit"]
        self.pip_counts = dump["pips"]
        self.data = data
        self.trees = ClockTrees(self.nets, network)
        self.sinks = {}
        for net_name, net in self.nets.items():
            for entry in net["users"]:
                self.sinks[(entry[0], entry[1])] = (net_name, entry)
        self.models = {}
        unknown = defaultdict(int)
        for name, cell in self.cells.items():
            builder = MODELS.get(cell["type"])
            if builder is None:
                unknown[cell["type"]] += 1
                continue
            self.models[name] = builder(cell, data)
        if unknown:
            raise HoldError("no hold model for cell types " +
                            ", ".join(f"{kind} ({count})" for kind, count in sorted(unknown.items())))

    def net_of(self, cell, port):
        entry = self.cells[cell]["ports"].get(port)
        return None if entry is None else entry[0]

    # Return one sink's routed delays
    def route(self, cell, port):
        net_name, entry = self.sinks[(cell, port)]
        low, high, raw, kind, end, sink, nextpnr_delay = entry[2:9]
        if kind == "source":
            if nextpnr_delay is not None and abs(raw - nextpnr_delay) > 0.5:
                raise HoldError(f"{net_name} to {cell}.{port}: summed pips {raw} differ from "
                                f"nextpnr's route delay {nextpnr_delay}")
            return net_name, low, high
        if kind == "stop":
            wires, lows, highs = self.trees.chain(net_name, sink)
            return net_name, lows[-1], highs[-1]
        if not self.nets[net_name]["wires"]:
            raise HoldError(f"net {net_name} is not routed to {cell}.{port} (the net has no route at all)")
        raise HoldError(f"net {net_name} is not routed to {cell}.{port} ({kind} at {end})")

    # Trace one clock pin
    def clock(self, cell, port):
        net_name = self.net_of(cell, port)
        if net_name is None:
            raise HoldError(f"clock pin {cell}.{port} is not connected")
        _, entry = self.sinks[(cell, port)]
        if self.nets[net_name]["driver"] is None:
            raise HoldError(f"clock net {net_name} of {cell}.{port} has no driver, so its latency "
                            "cannot be traced (an out-of-context design?)")
        if entry[5] == "unplaced":
            raise HoldError(f"clock pin {cell}.{port} or the driver of {net_name} is not placed")
        net = self.nets[net_name]
        if not net["wires"]:
            raise UntracedClock(net_name, f"has no route at all, so none of its {len(net['users'])} "
                                "loads is connected")
        try:
            wires, lows, highs = self.trees.chain(net_name, entry[7])
        except HoldError as error:
            raise UntracedClock(net_name, "cannot be traced, " + str(error).split(": ", 1)[-1])
        return net_name, wires, lows, highs


def credit(launch, capture):
    # Remove the pessimism of the shared clock path, whose delay is one value for both ends
    launch_wires, launch_lows, launch_highs = launch
    capture_wires = capture[0]
    common = 0
    for first, second in zip(launch_wires, capture_wires):
        if first != second:
            break
        common += 1
    if common == 0:
        return 0.0
    return launch_highs[common - 1] - launch_lows[common - 1]


# Propagate the earliest arrivals
class Analysis:
    def __init__(self, design, extra_hold):
        self.design = design
        self.extra_hold = extra_hold
        self.node_ids = {}
        self.nodes = []
        self.successors = []
        self.predecessors = []
        self.launches = []
        self.captures = []
        self.unchecked = []
        self.untimed = []
        self.clock_pins = {}
        self.untraced = {}
        self.crossing_launches = []
        self.crossing_captures = []
        self.counts = defaultdict(int)
        self.build()

    def node(self, cell, port):
        key = (cell, port)
        if key not in self.node_ids:
            self.node_ids[key] = len(self.nodes)
            self.nodes.append(key)
            self.successors.append([])
            self.predecessors.append([])
        return self.node_ids[key]

    def edge(self, source, target, low, high, label):
        self.successors[source].append((target, low, high, label))
        self.predecessors[target].append((source, low, high, label))

    # Trace a clock pin, or keep the reason why its clock net cannot be traced
    def clock_pin(self, cell, port, role):
        key = (cell, port)
        if key not in self.clock_pins:
            try:
                self.clock_pins[key] = self.design.clock(cell, port)
            except UntracedClock as error:
                entry = self.untraced.setdefault(error.net, {"reason": error.reason, "clock pins": 0,
                                                             "launch pins": 0, "capture pins": 0})
                entry["clock pins"] += 1
                self.clock_pins[key] = None
        if self.clock_pins[key] is None:
            self.untraced[self.design.net_of(cell, port)][role] += 1
        return self.clock_pins[key]

    def build(self):
        design = self.design
        inputs = set()
        sources = set()
        for name, model in design.models.items():
            for source, target, (low, high) in model.comb:
                self.edge(self.node(name, source), self.node(name, target), low, high, "cell")
                inputs.add((name, source))
                sources.add((name, target))
            for port, (clock, edge, (low, high), origin) in model.launches.items():
                if design.net_of(name, clock) is None:
                    model.untimed[port] = "register output without a clock"
                    continue
                traced = self.clock_pin(name, clock, "launch pins")
                sources.add((name, port))
                self.crossing_launches.append((self.node(name, port), design.net_of(name, clock), high))
                if traced is None:
                    self.untimed.append((self.node(name, port), "untraced clock " + design.net_of(name, clock)))
                    continue
                net, wires, lows, highs = traced
                self.launches.append((self.node(name, port), (net, edge), lows[-1] + low,
                                      (name, clock), origin))
                self.counts[f"{design.cells[name]['type']} launch pins with {origin} clock-to-output "
                            "figures"] += 1
            for port, (clock, edge, hold, origin) in model.captures.items():
                if design.net_of(name, clock) is None:
                    model.unchecked[port] = "register input without a clock"
                    continue
                inputs.add((name, port))
                self.crossing_captures.append((self.node(name, port), design.net_of(name, clock)))
                if self.clock_pin(name, clock, "capture pins") is None:
                    self.unchecked.append((self.node(name, port), "untraced clock " + design.net_of(name, clock)))
                    continue
                self.captures.append((self.node(name, port), (name, clock), edge, hold, origin))
                self.counts[f"{design.cells[name]['type']} capture pins with {origin} hold figures"] += 1
            for port, reason in model.unchecked.items():
                self.unchecked.append((self.node(name, port), reason))
                inputs.add((name, port))
            for port, reason in model.untimed.items():
                self.untimed.append((self.node(name, port), reason))
                sources.add((name, port))
            if model.approximate:
                self.counts["multipliers timed with a neighbouring register set"] += 1

        # Join drivers to timed inputs
        unclocked = {self.nodes[node] for node, reason in self.untimed if not reason.startswith("untraced")}
        for cell, port in sorted(inputs):
            net_name = design.net_of(cell, port)
            if net_name is None:
                continue
            driver = design.nets[net_name]["driver"]
            if driver is None or tuple(driver) not in sources:
                continue
            try:
                _, low, high = design.route(cell, port)
            except HoldError:
                # A clock or pad output can reach a pin over a dedicated wire with no pips. It
                # starts no checked path, so only the count of such sinks is kept.
                if tuple(driver) not in unclocked:
                    raise
                self.counts["sinks of unclocked sources over dedicated wires"] += 1
                continue
            self.edge(self.node(driver[0], driver[1]), self.node(cell, port), low, high, net_name)

    def order(self):
        pending = [len(predecessors) for predecessors in self.predecessors]
        ready = [node for node, count in enumerate(pending) if count == 0]
        order = []
        while ready:
            node = ready.pop()
            order.append(node)
            for target, _, _, _ in self.successors[node]:
                pending[target] -= 1
                if pending[target] == 0:
                    ready.append(target)
        if len(order) != len(self.nodes):
            looped = [self.nodes[node] for node, count in enumerate(pending) if count > 0][:10]
            raise HoldError("combinational loop through " +
                            ", ".join(f"{cell}.{port}" for cell, port in looped))
        return order

    def propagate(self):
        self.topological = self.order()
        self.position = {node: index for index, node in enumerate(self.topological)}
        arrival = [dict() for _ in self.nodes]
        for node, domain, time_ps, _, _ in self.launches:
            if domain not in arrival[node] or time_ps < arrival[node][domain]:
                arrival[node][domain] = time_ps
        for node, reason in self.untimed:
            arrival[node].setdefault(("untimed", reason), 0.0)
        for node in self.topological:
            here = arrival[node]
            if not here:
                continue
            for target, delay, _, _ in self.successors[node]:
                there = arrival[target]
                for domain, time_ps in here.items():
                    value = time_ps + delay
                    if domain not in there or value < there[domain]:
                        there[domain] = value
        self.arrival = arrival

    # Refine one path end exactly
    def refine(self, node, domain, capture_clock, required):
        inside = {node}
        stack = [node]
        while stack:
            current = stack.pop()
            for source, _, _, _ in self.predecessors[current]:
                if source not in inside and domain in self.arrival[source]:
                    inside.add(source)
                    stack.append(source)
        distance = {node: (0.0, None)}
        for current in sorted(inside, key=self.position.get, reverse=True):
            if current == node:
                continue
            best = None
            for target, delay, _, _ in self.successors[current]:
                if target in distance:
                    value = distance[target][0] + delay
                    if best is None or value < best[0]:
                        best = (value, target)
            if best is not None:
                distance[current] = best
        worst = None
        for launch in self.launches_by_node.get(domain, {}).keys() & distance.keys():
            for time_ps, clock_key, origin in self.launches_by_node[domain][launch]:
                shared = credit(self.clock_pins[clock_key][1:], capture_clock[1:])
                slack = time_ps + distance[launch][0] - required + shared
                if worst is None or slack < worst["slack"]:
                    worst = {"slack": slack, "launch": launch, "launch_clock": clock_key,
                             "launch_origin": origin, "arrival": time_ps + distance[launch][0],
                             "launch_time": time_ps, "credit": shared}
        if worst is None:
            raise HoldError(f"no launch found behind {self.nodes[node]} for {domain}")
        path = [worst["launch"]]
        while path[-1] != node:
            path.append(distance[path[-1]][1])
        worst["path"] = path
        return worst

    def check(self, refine_limit):
        self.launches_by_node = defaultdict(lambda: defaultdict(list))
        for node, domain, time_ps, clock_key, origin in self.launches:
            self.launches_by_node[domain][node].append((time_ps, clock_key, origin))
        results = []
        crossings = defaultdict(int)
        opposite = 0
        origins = defaultdict(int)
        reached = defaultdict(int)
        for node, clock_key, edge, hold, origin in self.captures:
            capture_clock = self.clock_pins[clock_key]
            required = capture_clock[3][-1] + hold + self.extra_hold
            for domain, time_ps in self.arrival[node].items():
                if domain[0] == "untimed":
                    reached[domain[1]] += 1
                    continue
                if domain[0] != capture_clock[0]:
                    crossings[(domain[0], capture_clock[0])] += 1
                    continue
                opposite += domain[1] != edge
                origins[origin] += 1
                results.append({"bound": time_ps - required, "node": node, "domain": domain,
                                "capture_clock": capture_clock, "capture_pin": clock_key,
                                "required": required, "capture_origin": origin, "found": None})
        unchecked = []
        for node, reason in self.unchecked:
            domains = [domain for domain in self.arrival[node] if domain[0] != "untimed"]
            if domains:
                unchecked.append((node, reason, domains))

        # Refine the worst bounds of each clock and cell type
        results.sort(key=lambda item: item["bound"])
        worst = {}
        refined = 0
        for item in results:
            keys = (item["domain"][0], ("type", self.design.cells[self.nodes[item["node"]][0]]["type"]))
            if item["bound"] >= 0 and all(key in worst and item["bound"] >= worst[key]["slack"]
                                          for key in keys):
                continue
            if item["bound"] < 0 and refined >= refine_limit and all(key in worst for key in keys):
                continue
            item["found"] = self.refine(item["node"], item["domain"], item["capture_clock"],
                                        item["required"])
            refined += 1
            for key in keys:
                if key not in worst or item["found"]["slack"] < worst[key]["slack"]:
                    worst[key] = dict(item, **item["found"])
        return results, worst, crossings, opposite, origins, unchecked, reached, refined


# Crossing primitives and the first register of each synchronizer
PRIMITIVES = {"cdc_async_fifo.sv": "async FIFO", "cdc_held_register.sv": "held register",
              "cdc_pulse.sv": "pulse", "cdc_register_bridge.sv": "register bridge",
              "clock_monitor.sv": "clock monitor", "rx_clock_monitor.sv": "clock monitor",
              "cdc_reset_sync.sv": "reset synchronizer", "pf_reset_sync.sv": "reset synchronizer",
              "cdc_peer_reset.sv": "peer reset synchronizer",
              "camera_receiver.sv": "held register", "patch_export.sv": "two-register synchronizer"}
STAGES = {"write_gray_meta": "gray", "read_gray_meta": "gray", "gray_meta": "gray",
          "target_chain": "toggle", "request_chain": "level", "ack_chain": "level",
          "locked_sync": "level", "position_chain": "toggle", "enable_chain": "level",
          "peer_chain": "peer"}
CONTROL_SIGNALS = {"write_gray", "read_gray", "write_binary", "read_binary", "source_toggle",
                   "request_level", "ack_level"}
PAYLOAD_FILES = ("cdc_held_register.sv", "cdc_register_bridge.sv")

# The camera receiver takes the line position from the core with its own toggle chain
PAYLOAD_CAPTURES = {("camera_receiver.sv", "position_current")}
RESET_FILES = ("cdc_reset_sync.sv", "pf_reset_sync.sv")


def source_file(cell):
    for part in cell.get("src", "").split("|"):
        name = part.split(":")[0].rsplit("/", 1)[-1]
        if name in PRIMITIVES:
            return name
    return None


# Clock cells that pass an edge clock stop on to their loads, with their clock input
STOPPED_CLOCK_PATH = {"DCCA": "CLKI", "CLKDIVF": "CLKI", "TRELLIS_ECLKBUF": "ECLKI"}

# The reset value that a chain fed by each of nextpnr's constants leaves behind
CONSTANT_CHAIN_ENDS = {"$PACKER_GND": "SET", "$PACKER_VCC": "RESET"}


class StartupError(HoldError):
    pass


# Split a cell or net name into its instance and signal
def signal_of(name):
    found = re.fullmatch(r"(.*)\.([A-Za-z_][A-Za-z0-9_]*?)(\[\d+\])?(_TRELLIS_FF_Q(_\d+)?)?", name)
    return (found.group(1), found.group(2)) if found else (None, None)


# Measure the latest routed delay of every path between two clocks
class Crossings:
    def __init__(self, analysis):
        self.analysis = analysis
        self.design = analysis.design
        self.launch_nodes = {node for node, _, _ in analysis.crossing_launches}
        self.releases = {}

    # Take the setup time of a slice register input, and none for other cells
    def setup(self, node):
        cell, port = self.analysis.nodes[node]
        pin = {"DI": "DI0", "M": "M0", "CE": "CE", "LSR": "LSR"}.get(port)
        if self.design.cells[cell]["type"] != "TRELLIS_FF" or pin is None:
            return 0.0
        return self.design.data.setups.get(("SLOGICB", "CLK", pin), 0.0)

    def signals(self, cell):
        names = [signal_of(cell)]
        if self.design.cells[cell]["type"] == "TRELLIS_FF":
            names.append(signal_of(self.design.net_of(cell, "Q") or ""))
        return names

    # Tag a launch with its primitive, and a FIFO's storage with its instance
    def launch_tag(self, node):
        cell, _ = self.analysis.nodes[node]
        record = self.design.cells[cell]
        found = re.match(r"(.*?)(\.g_bank\[\d+\])?\.storage\.\d+\.\d+\$DPRAM", cell)
        if record["type"] == "TRELLIS_COMB" and found:
            return ("storage", found.group(1))
        primitive = source_file(record)
        if primitive is None:
            return None
        control = any(name in CONTROL_SIGNALS for _, name in self.signals(cell))
        return (primitive, "control" if control else None)

    # Name the synchronizer stage, reset synchronizer or held value that a capture pin belongs to
    def capture_role(self, node):
        cell, port = self.analysis.nodes[node]
        record = self.design.cells[cell]
        if record["type"] != "TRELLIS_FF":
            return None
        primitive = source_file(record)
        if port == "LSR":
            return ("reset", primitive) if primitive in RESET_FILES else None
        if primitive is None:
            return None
        for _, name in self.signals(cell):
            if port in ("M", "DI") and name in STAGES:
                return (STAGES[name], primitive)
            if (primitive, name) in PAYLOAD_CAPTURES:
                return ("payload", primitive)
        return None

    # Take the latest arrival after each launch edge, with the clock latency left out
    def propagate(self):
        analysis = self.analysis
        latest = [None] * len(analysis.nodes)
        for node, clock, high in analysis.crossing_launches:
            key = (clock, self.launch_tag(node))
            here = latest[node]
            if here is None:
                here = latest[node] = {}
            if here.get(key, float("-inf")) < high:
                here[key] = high
        for node in analysis.topological:
            here = latest[node]
            if not here:
                continue
            for target, _, high, _ in analysis.successors[node]:
                there = latest[target]
                if there is None:
                    there = latest[target] = {}
                for key, time_ps in here.items():
                    value = time_ps + high
                    if there.get(key, float("-inf")) < value:
                        there[key] = value
        self.latest = latest

    # Follow the latest path back to its launch
    def trace(self, node, key):
        path = [node]
        while True:
            value = self.latest[path[-1]][key]
            step = None
            for source, _, high, _ in self.analysis.predecessors[path[-1]]:
                before = self.latest[source]
                if before and key in before and abs(before[key] + high - value) < 0.01:
                    step = source
                    break
            if step is None:
                return list(reversed(path))
            path.append(step)

    # A synchronizer stage takes its input straight from one register
    def direct(self, node):
        edges = self.analysis.predecessors[node]
        return len(edges) == 1 and edges[0][3] != "cell" and edges[0][0] in self.launch_nodes

    # Find the registers behind a pin, through logic cells only
    def registers_behind(self, node):
        analysis = self.analysis
        untimed = {source for source, _ in analysis.untimed}
        found, seen, stack = set(), {node}, [node]
        while stack:
            current = stack.pop()
            for source, _, _, _ in analysis.predecessors[current]:
                if source in seen:
                    continue
                seen.add(source)
                if source in self.launch_nodes:
                    found.add(analysis.nodes[source][0])
                elif source in untimed:
                    raise StartupError(f"{'.'.join(analysis.nodes[source])} is not a register")
                else:
                    stack.append(source)
        return found

    # Walk a start-up chain back to its constant and count its registers
    def chain_depth(self, cell, clock, reset):
        cells, nets = self.design.cells, self.design.nets
        depth, current, value = 0, cell, None
        while True:
            record = cells[current]
            params = record["params"]
            if record["type"] != "TRELLIS_FF":
                raise StartupError(f"{current} is a {record['type']}, not a chain register")
            if self.design.net_of(current, "CLK") != clock or params.get("CLKMUX", "CLK") != "CLK":
                raise StartupError(f"{current} is not on the rising edge of {clock}")
            if self.design.net_of(current, "LSR") != reset or params.get("SRMODE") != "ASYNC" \
                    or params.get("LSRMUX", "LSR") != "LSR":
                raise StartupError(f"{current} is not cleared asynchronously by {reset}")
            if self.design.net_of(current, "CE") is not None:
                raise StartupError(f"{current} has a clock enable")
            if value is not None and params.get("REGSET") != value:
                raise StartupError(f"{current} resets to another value than the register after it")
            value = params.get("REGSET")
            depth += 1
            inputs = [port for port in ("DI", "M") if self.design.net_of(current, port) is not None]
            if len(inputs) != 1:
                raise StartupError(f"{current} has {len(inputs)} data inputs")
            net = self.design.net_of(current, inputs[0])
            driver = nets[net]["driver"]
            if driver is None:
                raise StartupError(f"{current} takes the undriven net {net}")
            # nextpnr drives its constant nets from an input-less cell of its own
            constant = CONSTANT_CHAIN_ENDS.get(driver[0])
            if constant is not None:
                if any(entry[1] == "in" for entry in cells[driver[0]]["ports"].values()):
                    raise StartupError(f"{driver[0]} has inputs, so it is not a constant")
                if constant != value:
                    raise StartupError(f"the chain of {cell} takes its own reset value and never changes")
                return depth, current, value
            if driver[1] != "Q" or cells[driver[0]]["type"] != "TRELLIS_FF":
                raise StartupError(f"{current} takes {net} from {driver[0]}.{driver[1]}, not from a register")
            if depth > 4096:
                raise StartupError(f"the chain of {cell} does not end")
            current = driver[0]

    # Find the edge clock stop that holds every clock pin of a cell
    def clock_stop(self, cell):
        cells = self.design.cells
        pins = CLOCK_PINS.get(cells[cell]["type"], ()) + (("ECLK",) if "IOLOGIC" in cells[cell]["type"] else ())
        stops = set()
        for pin in pins:
            net = self.design.net_of(cell, pin)
            if net is None:
                continue
            for _ in range(8):
                driver = self.design.nets[net]["driver"]
                kind = None if driver is None else cells[driver[0]]["type"]
                if kind == "ECLKSYNCB":
                    stops.add(driver[0])
                    break
                if kind not in STOPPED_CLOCK_PATH:
                    raise StartupError(f"{cell}.{pin} is clocked from {driver and driver[0]}, "
                                       "which no edge clock stop holds")
                net = self.design.net_of(driver[0], STOPPED_CLOCK_PATH[kind])
                if net is None:
                    raise StartupError(f"{driver[0]} has no clock input")
        if len(stops) != 1:
            raise StartupError(f"the clock pins of {cell} reach {len(stops)} edge clock stops")
        return stops.pop()

    # Prove that a reset pin changes only while its clock is stopped by the same sequence
    # Two constant-fed chains cleared by one reset change a fixed number of edges after
    # it ends. Their first registers can see the end of that reset one edge apart.
    def stopped_release(self, node, launch_clock):
        if node in self.releases:
            return self.releases[node]
        cell, port = self.analysis.nodes[node]
        try:
            if port != "LSR" or self.design.cells[cell]["type"] not in ("TRELLIS_FF", "IOLOGIC", "SIOLOGIC"):
                raise StartupError(f"{cell}.{port} is not a reset pin")
            registers = self.registers_behind(node)
            if len(registers) != 1:
                raise StartupError(f"{len(registers)} registers drive {cell}.{port}")
            release = registers.pop()
            if self.design.net_of(release, "CLK") != launch_clock:
                raise StartupError(f"{release} is not on {launch_clock}")
            reset = self.design.net_of(release, "LSR")
            stop = self.clock_stop(cell)
            stop_net = self.design.net_of(stop, "STOP")
            driver = None if stop_net is None else self.design.nets[stop_net]["driver"]
            if driver is None or driver[1] != "Q":
                raise StartupError(f"the STOP input of {stop} does not come straight from a register")
            if self.design.cells[driver[0]]["params"].get("REGSET") != "SET":
                raise StartupError(f"{driver[0]} lets {stop} run while the sequence is in reset")
            release_depth, release_first, _ = self.chain_depth(release, launch_clock, reset)
            stop_depth, stop_first, _ = self.chain_depth(driver[0], launch_clock, reset)
            lead = stop_depth - release_depth - (0 if release_first == stop_first else 1)
            if lead < 1:
                raise StartupError(f"{stop} starts {stop_depth} edges after the reset of {reset} ends and "
                                   f"{release} changes after {release_depth}, so the clock may run first")
            result = {"lead": lead, "release": release, "stop": stop, "stop_register": driver[0],
                      "release_edges": release_depth, "start_edges": stop_depth}
        except StartupError as error:
            result = {"reason": str(error)}
            print(f"hold_check: {cell}.{port} is not released while its clock is stopped: {error}")
        self.releases[node] = result
        return result

    def classify(self, node, tag, fifos, launch_clock=None):
        role = self.capture_role(node)
        if role is not None and role[0] in ("reset", "payload"):
            return role
        if role is not None:
            return role if self.direct(node) else ("unlisted", "logic before a synchronizer")
        cell, port = self.analysis.nodes[node]
        if port == "LSR" and launch_clock is not None:
            if "lead" in self.stopped_release(node, launch_clock):
                return "stopped", "start-up sequence"
            return "unlisted", "reset released while its clock may run"
        if tag is not None and tag[0] == "storage":
            if tag[1] in fifos:
                return "payload", "cdc_async_fifo.sv"
            return "unlisted", "LUT RAM storage of no known FIFO"
        if tag is not None and tag[0] in PAYLOAD_FILES and tag[1] is None:
            return "payload", tag[0]
        return "unlisted", "no synchronizer"

    def collect(self):
        analysis = self.analysis
        self.propagate()

        # Find the FIFO instances from their pointer synchronizers
        fifos = set()
        for node, _ in analysis.crossing_captures:
            cell, _ = analysis.nodes[node]
            instance, name = signal_of(cell)
            if name in ("write_gray_meta", "read_gray_meta"):
                fifos.add(instance)

        # Group the path ends by clocks, primitive and role
        groups = {}
        for node, clock in analysis.crossing_captures:
            arrivals = self.latest[node]
            if not arrivals:
                continue
            setup = self.setup(node)
            for (launch_clock, tag), time_ps in arrivals.items():
                if launch_clock == clock:
                    continue
                time_ps += setup
                role, primitive = self.classify(node, tag, fifos, launch_clock)
                key = (launch_clock, clock, PRIMITIVES.get(primitive, primitive), role)
                group = groups.setdefault(key, {"worst": None, "path_ends": 0})
                group["path_ends"] += 1
                if role == "stopped":
                    lead = self.releases[node]["lead"]
                    group["lead"] = min(group.get("lead", lead), lead)
                if group["worst"] is None or time_ps > group["worst"]:
                    group.update(worst=time_ps, node=node, launch_key=(launch_clock, tag))
        rows = []
        for (launch_clock, clock, primitive, role), group in sorted(groups.items()):
            path = self.trace(group["node"], group["launch_key"])
            setup = self.setup(group["node"])
            launch_cell, launch_port = analysis.nodes[path[0]]
            capture_cell, capture_port = analysis.nodes[group["node"]]
            rows.append({"from": launch_clock, "to": clock, "primitive": primitive, "role": role,
                         "worst_ns": round(group["worst"] / 1000.0, 4), "path_ends": group["path_ends"],
                         "launch": f"{launch_cell}.{launch_port}", "capture": f"{capture_cell}.{capture_port}",
                         "setup_ns": round(setup / 1000.0, 4), "path_nodes": len(path)})
            if "lead" in group:
                proof = self.releases[group["node"]]
                rows[-1]["lead_cycles"] = group["lead"]
                print(f"hold_check: {launch_clock} -> {clock}: {group['path_ends']} resets released by "
                      f"{proof['release']} after {proof['release_edges']} edges, {proof['stop']} started by "
                      f"{proof['stop_register']} after {proof['start_edges']}, at least {group['lead']} "
                      "edges later")
        return rows


def describe_path(analysis, entry, extra_hold):
    nodes = analysis.nodes
    launch_cell, launch_port = nodes[entry["launch"]]
    clock_cell, clock_port = entry["launch_clock"]
    latency = analysis.clock_pins[entry["launch_clock"]][2][-1]
    capture_cell, capture_port = nodes[entry["node"]]
    capture_latency = entry["capture_clock"][3][-1]
    hold = entry["required"] - capture_latency - extra_hold
    lines = [(f"launch clock at {clock_cell}.{clock_port}, earliest", latency),
             (f"clock to {launch_port} ({entry['launch_origin']} figure)", entry["launch_time"] - latency)]
    path = entry["path"]
    for first, second in zip(path, path[1:]):
        for target, delay, _, label in analysis.successors[first]:
            if target == second:
                cell, port = nodes[second]
                if label == "cell":
                    lines.append((f"cell {nodes[first][1]} to {port} of {cell}", delay))
                else:
                    lines.append((f"route {label} to {cell}.{port}", delay))
                break
    lines.append(("arrival", entry["arrival"]))
    lines.append((f"capture clock at {capture_cell}.{entry['capture_pin'][1]}, latest", capture_latency))
    lines.append((f"hold of {capture_port} ({entry['capture_origin']} figure)", hold))
    if extra_hold:
        lines.append(("added hold requirement", extra_hold))
    lines.append(("shared clock path credit", entry["credit"]))
    lines.append(("slack", entry["slack"]))
    return [f"{label:<72} {value / 1000:+8.3f} ns" for label, value in lines]


def read_network(database, device="LFE5U-85F"):
    path = database / "ECP5" / device / "globals.json"
    if not path.is_file():
        raise HoldError(f"clock network description {path} is missing")
    network = json.loads(path.read_text())
    for key in ("quadrants", "taps", "spines"):
        if key not in network:
            raise HoldError(f"clock network description {path} has no {key}")
    return network


def main():
    parser = argparse.ArgumentParser(description="Hold slack of every register path in a routed design")
    parser.add_argument("--routed", required=True, type=Path, help="routed design from nextpnr --write")
    parser.add_argument("--work", required=True, type=Path, help="folder for the route dump")
    parser.add_argument("--figures", type=Path, help="write the results here")
    parser.add_argument("--endpoints", type=Path, help="write the slack of every checked path end here")
    parser.add_argument("--crossings", type=Path,
                        help="write the latest routed delay of each clock crossing here")
    parser.add_argument("--trellis-db", type=Path, default=Path("/usr/local/share/trellis/database"))
    parser.add_argument("--extra-hold", type=float, default=0.0,
                        help="add this many ns to every hold requirement")
    parser.add_argument("--refine-limit", type=int, default=200,
                        help="refine at most this many negative bounds")
    parser.add_argument("--show", type=int, default=10, help="list this many failing endpoints")
    parser.add_argument("--nextpnr", default="nextpnr-ecp5")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    try:
        # Read the figures and the routed design
        data = TimingData(args.trellis_db, "8")
        network = read_network(args.trellis_db)
        print(f"hold_check: cell figures from {data.path}")
        design = Design(run_dump(args.routed, args.work, args.nextpnr, args.timeout), data, network)
        if abs(design.scale - 0.001) > 1e-12:
            raise HoldError(f"nextpnr delay unit is {design.scale} ns, expected 1 ps")

        # Build the timing graph and propagate the earliest arrivals
        started = time.time()
        analysis = Analysis(design, args.extra_hold * 1000.0)
        print(f"hold_check: {len(analysis.nodes)} timing nodes, {len(analysis.launches)} launch and "
              f"{len(analysis.captures)} capture pins, {len(analysis.clock_pins)} clock pins")
        analysis.propagate()
        results, worst, crossings, opposite, origins, unchecked, reached, refined = \
            analysis.check(args.refine_limit)
        print(f"hold_check: analysed in {time.time() - started:.0f} s, {refined} endpoints refined")
        if args.crossings:
            started = time.time()
            crossing_rows = Crossings(analysis).collect()
            print(f"hold_check: {len(crossing_rows)} crossing groups measured in {time.time() - started:.0f} s")
    except HoldError as error:
        print(f"hold_check: FAIL {error}")
        return 1

    # Report each clock
    clocks = sorted({item["domain"][0] for item in results})
    summary = {"routed": str(args.routed), "extra_hold_ns": args.extra_hold, "clocks": {}}
    failing = [item for item in results
               if item["bound"] < 0 and (item["found"] is None or item["found"]["slack"] < 0)]
    for clock in clocks:
        count = sum(1 for item in results if item["domain"][0] == clock)
        misses = [item for item in failing if item["domain"][0] == clock]
        entry = worst[clock]
        cell, port = analysis.nodes[entry["node"]]
        launch_cell, launch_port = analysis.nodes[entry["launch"]]
        print(f"hold_check: {'MISS' if misses else 'PASS'} {clock}: {count} path ends, worst hold slack "
              f"{entry['slack'] / 1000:+.3f} ns from {launch_cell}.{launch_port} to {cell}.{port}")
        summary["clocks"][clock] = {"path_ends": count, "worst_slack_ns": round(entry["slack"] / 1000, 4),
                                    "launch": f"{launch_cell}.{launch_port}", "capture": f"{cell}.{port}",
                                    "failing": len(misses)}
    # Report the latency range of every traced clock net
    latencies = defaultdict(list)
    for traced in analysis.clock_pins.values():
        if traced is not None:
            latencies[traced[0]].append((traced[2][-1], traced[3][-1]))
    summary["clock_nets"] = {}
    for net, figures in sorted(latencies.items()):
        least, greatest = min(low for low, _ in figures), max(high for _, high in figures)
        print(f"hold_check: clock net {net} traced to {len(figures)} clock pins, latency "
              f"{least / 1000:.3f} to {greatest / 1000:.3f} ns")
        summary["clock_nets"][net] = {"clock_pins": len(figures), "least_ns": round(least / 1000, 4),
                                      "greatest_ns": round(greatest / 1000, 4)}
    capture_types = defaultdict(int)
    for item in results:
        capture_types[design.cells[analysis.nodes[item["node"]][0]]["type"]] += 1
    for kind, count in sorted(capture_types.items()):
        entry = worst[("type", kind)]
        print(f"hold_check:   capture type {kind}: {count} path ends, worst hold slack "
              f"{entry['slack'] / 1000:+.3f} ns")
    if clocks:
        clock = min(clocks, key=lambda name: worst[name]["slack"])
        print(f"hold_check: worst path, on {clock}:")
        for line in describe_path(analysis, worst[clock], args.extra_hold * 1000.0):
            print(f"hold_check:   {line}")

    # Report what was not checked
    for (launch, capture), count in sorted(crossings.items()):
        print(f"hold_check: skipped {count} crossing path ends {launch} -> {capture}")
    if opposite:
        print(f"hold_check: {opposite} path ends between opposite edges checked as same-edge paths")
    for origin, count in sorted(origins.items()):
        print(f"hold_check: {count} checked path ends have {origin} hold figures")
    for key, count in sorted(analysis.counts.items()):
        print(f"hold_check: {count} {key}")
    for reason, count in sorted(reached.items()):
        print(f"hold_check: {count} capture pins also reached from an unclocked source ({reason}), "
              "not checked")
    by_reason = defaultdict(list)
    for node, reason, domains in unchecked:
        by_reason[reason].append((node, domains))
    for reason, items in sorted(by_reason.items()):
        names = ", ".join(f"{analysis.nodes[node][0]}.{analysis.nodes[node][1]}" for node, _ in items[:3])
        paths = sum(len(domains) for _, domains in items)
        kind = "on an" if reason.startswith("untraced") else "with no hold arc,"
        print(f"hold_check: UNCHECKED {len(items)} inputs ({paths} launch clocks) {kind} "
              f"{reason}: {names}{' ...' if len(items) > 3 else ''}")
    pips = design.pip_counts
    print(f"hold_check: {pips['single']} of {pips['pips']} routed pip delays are single-valued")
    single = data.single_valued()
    if single:
        print("hold_check: single-valued cell arcs in use: " +
              ", ".join(f"{cell} ({count} arcs)" for cell, count in sorted(single.items())))

    summary.update({"crossings": {f"{a} -> {b}": n for (a, b), n in sorted(crossings.items())},
                    "opposite_edge_paths": opposite, "unchecked_inputs": len(unchecked),
                    "failing": len(failing), "untraced_clocks": analysis.untraced})
    if args.figures:
        args.figures.parent.mkdir(parents=True, exist_ok=True)
        args.figures.write_text(json.dumps(summary, indent=1) + "\n")
        print(f"hold_check: figures written to {args.figures}")
    if args.crossings:
        args.crossings.parent.mkdir(parents=True, exist_ok=True)
        args.crossings.write_text(json.dumps({"routed": str(args.routed), "crossings": crossing_rows},
                                             indent=1) + "\n")
        print(f"hold_check: latest routed delay of every crossing written to {args.crossings}")
    if args.endpoints:
        rows = ["clock\tcapture\tslack_ns\tkind\tlaunch"]
        for item in results:
            cell, port = analysis.nodes[item["node"]]
            if item["found"] is None:
                rows.append(f"{item['domain'][0]}\t{cell}.{port}\t{item['bound'] / 1000:.4f}\tbound\t")
            else:
                launch_cell, launch_port = analysis.nodes[item["found"]["launch"]]
                rows.append(f"{item['domain'][0]}\t{cell}.{port}\t{item['found']['slack'] / 1000:.4f}\t"
                            f"exact\t{launch_cell}.{launch_port}")
        args.endpoints.parent.mkdir(parents=True, exist_ok=True)
        args.endpoints.write_text("\n".join(rows) + "\n")
        print(f"hold_check: slack of every checked path end written to {args.endpoints}")

    # Fail on every clock net that could not be traced
    for net, entry in sorted(analysis.untraced.items()):
        print(f"hold_check: FAIL clock net {net} {entry['reason']}. Its {entry['launch pins']} launch and "
              f"{entry['capture pins']} capture pins on {entry['clock pins']} clock pins are not checked.")
    if not results:
        print("hold_check: FAIL no register path found")
        return 1
    if failing:
        failing.sort(key=lambda item: item["bound"] if item["found"] is None else item["found"]["slack"])
        for item in failing[:args.show]:
            cell, port = analysis.nodes[item["node"]]
            if item["found"] is None:
                print(f"hold_check: MISS {item['domain'][0]} {cell}.{port} bound {item['bound'] / 1000:+.3f} ns "
                      "(not refined)")
            else:
                launch_cell, launch_port = analysis.nodes[item["found"]["launch"]]
                print(f"hold_check: MISS {item['domain'][0]} {cell}.{port} slack "
                      f"{item['found']['slack'] / 1000:+.3f} ns from {launch_cell}.{launch_port}")
        print(f"hold_check: FAIL {len(failing)} path ends with negative hold slack")
        return 1
    if analysis.untraced:
        print(f"hold_check: FAIL {len(analysis.untraced)} clock nets cannot be traced, "
              f"{len(results)} path ends on {len(clocks)} other clocks have no negative slack")
        return 1
    print(f"hold_check: PASS {len(results)} path ends on {len(clocks)} clocks")
    return 0


if "ctx" in globals():
    dump_design(os.environ[DUMP_ENV])
elif __name__ == "__main__":
    sys.exit(main())
