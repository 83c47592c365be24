#!/usr/bin/env python3
"""Top-level testbench runner: expected files, script, one Verilator build, the cases."""

import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import subprocess
import sys
import threading
import time
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(REPOSITORY / "model"))

from balasore_model.common import LINE_PERIOD, RING_SLOTS  # noqa: E402
from balasore_model.network import Network  # noqa: E402
from balasore_model.scene import Scene  # noqa: E402
from balasore_model.system import Config, run_scene  # noqa: E402
from gen_expected import model_resets  # noqa: E402

CASES = REPOSITORY / "tb" / "top" / "cases" / "cases.json"
SCENES = REPOSITORY / "tests" / "cases" / "scenes"
NETWORK = REPOSITORY / "tests" / "cases" / "network"
BUILD = Path(os.environ.get("TOP_BUILD", REPOSITORY / "build" / "top")).resolve()
VERILATOR_DIRECTORY = BUILD / "verilator"
BINARY = VERILATOR_DIRECTORY / "tb_balasore"

TESTBENCH_SOURCES = [
    "tb/models/board_model_pkg.sv", "tb/models/board_clock_reset.sv", "tb/models/camera_link_source.sv",
    "tb/models/nobl_sram.sv", "tb/models/valve_board_receiver.sv", "tb/top/top_tb_pkg.sv",
    "tb/top/rgmii_phy_host.sv", "tb/top/valve_scoreboard.sv", "tb/top/result_scoreboard.sv",
    "tb/top/tb_balasore.sv",
]
# Crossing port assertions, the checks that each port changes only at its own clock edge and the
# reset length checks, bound into every crossing primitive of the Verilator build only, because Icarus
# takes neither bind nor concurrent assertions
BIND_SOURCES = ["tb/bind/crossing_checks.sv", "tb/bind/crossing_edge_checks.sv", "tb/bind/bridge_checks.sv",
                "tb/bind/reset_length_checks.sv"]
PLL_LOCK_TIME_NS = 20000
# Line coverage of the Verilator build, each case writing coverage.dat into its own folder
COVERAGE = os.environ.get("TOP_COVERAGE") == "1"
# Decision latency and SRAM read wait in us, classification in core cycles
FIGURE_LIMITS = "4000 2000 18000"
PHY_RESET_CYCLES = 2000
NETWORK_LINES = 16
CORE_FILE_LIST = REPOSITORY / "rtl" / "sorter.f"
VERILATOR_OPTIMIZE = ["OPT_FAST=-O2", "OPT_SLOW=-O1", "OPT_GLOBAL=-O2"]
SCRIPT_OPTIMIZE = "OPT_FAST=-O1"
FUNCTION = re.compile(r"^\S.* \w+___024root___(\w+)\(.*\) \{$", re.M)
VERILATOR_WARNINGS = ["-Wall", "-Wno-BLKSEQ", "-Wno-PROCASSINIT", "-Wno-ZERODLY", "-Wno-SYNCASYNCNET",
                      "-Wno-UNUSEDSIGNAL"]

CASE_KEYS = {"name", "group", "kind", "scene", "lines", "losses", "absent", "resets", "host", "config",
             "patches", "cameras", "oscillators", "phy_ppm", "start_line", "reconnect_lines", "title",
             "timeout_ms", "crop", "bad_lines", "missing_lines", "relock_lines", "objects", "generate",
             "sram_board_delay_ps", "expect", "network", "serial", "lock_time_ns", "loss_kind", "return_skew_ps", "relock_limit_lines"}
CAMERA_KEYS = {"ppm", "drift_ppm", "drift_period_us", "skew_ps"}
DOMAINS = ("cam_a", "cam_b", "sram", "core", "rx")
HOST_STEPS = ("repeat", "restart", "vectors", "probe", "rxc_stop")
GROUPS = ("ci", "short", "full")
PROTOCOL_VECTORS = REPOSITORY / "tests" / "cases" / "protocol"


class CaseError(Exception):
    pass


# Board address map and unit registers

CAUSE_NAMES = ("CLASSIFIED", "UNPAIRED", "VIEW_LOST", "TRUNCATED", "TOO_LONG", "OVERFLOW", "LATE",
               "LINE_STORE", "ABORTED", "QUEUE_FULL")


class BoardMap:
    """Register addresses of the host's register bus and the host link's own settings."""

    def __init__(self, description):
        self.description = description

    def address(self, unit, register, view=None, offset=0):
        regions = self.description.get("regions")
        if not regions:
            raise CaseError("the board address map is not specified, so no register can be reached")
        key = unit if view is None else f"{unit}_{'ab'[view]}"
        if key not in regions:
            raise CaseError(f"the board address map has no region for {key}")
        registers = self.description.get("registers", {}).get(unit, {})
        if register not in registers:
            raise CaseError(f"the board address map has no register {register} of the {unit}")
        return int(regions[key], 0) + int(registers[register], 0) + offset

    def host_register(self, name):
        registers = self.description.get("host_registers", {})
        if name not in registers:
            raise CaseError(f"the board address map has no host register {name}")
        return int(registers[name], 0)

    def host_value(self, name):
        values = self.description.get("host_values", {})
        if name not in values:
            raise CaseError(f"the board description has no value of the host register {name}")
        return int(values[name], 0)

    def field(self, group, name):
        value = self.description.get(group, {}).get(name)
        if value is None:
            raise CaseError(f"the board description has no {name} in {group}")
        return value

    def scratch(self):
        name = self.description.get("scratch")
        if name is None:
            raise CaseError("the board description names no read-back register for the protocol vectors")
        return self.host_register(name), self.host_value(name)

    def link(self, name):
        return self.field("link", name)


def board_map():
    return BoardMap(json.loads((REPOSITORY / "tb" / "top" / "cases" / "board.json").read_text()))


# Scene and model

def load_cases(path=CASES):
    description = json.loads(Path(path).read_text())
    defaults = description["defaults"]
    cases = []
    for entry in description["cases"]:
        unknown = set(entry) - CASE_KEYS
        if unknown:
            raise CaseError(f"case {entry.get('name')}: unknown keys {sorted(unknown)}")
        case = dict(defaults)
        case.update(entry)
        for camera in case.get("cameras", []):
            if set(camera) - CAMERA_KEYS:
                raise CaseError(f"case {case['name']}: unknown camera keys {sorted(set(camera) - CAMERA_KEYS)}")
        for reset in case.get("resets", []):
            if reset.get("domain") not in DOMAINS:
                raise CaseError(f"case {case['name']}: reset of unknown domain {reset.get('domain')}")
        for step in case.get("host", []):
            if step.get("step") not in HOST_STEPS:
                raise CaseError(f"case {case['name']}: unknown host step {step.get('step')}")
        if case["group"] not in GROUPS:
            raise CaseError(f"case {case['name']}: unknown group {case['group']}")
        cases.append(case)
    return cases


def camera_reset_lines(case):
    """Scene lines that the model treats as lost because the host holds a camera domain in reset."""
    losses = []
    for reset in case.get("resets", []):
        if reset["domain"] in ("cam_a", "cam_b"):
            view = DOMAINS.index(reset["domain"])
            losses.append([view, reset["at"], reset["at"] + reset["lines"] + case["relock_lines"]])
    return losses


def prepare_scene(case, trimmed=True):
    path = SCENES / f"{case['scene']}.json"
    if not path.exists():
        raise CaseError(f"case {case['name']}: no scene {path}")
    description = json.loads(path.read_text())
    losses = [list(loss) for loss in case.get("losses", [])]

    # Start generated scenes at the start line
    if "generate" in description:
        if case.get("crop") or "lines" in case or "objects" in case:
            raise CaseError(f"case {case['name']}: a generated scene cannot be cropped, shortened or thinned")
        settings = dict(description["generate"])
        settings.update(case.get("generate", {}))
        settings["clumps"] = [tuple(clump) for clump in settings.get("clumps", ())]
        settings["first_line"] = case["start_line"]
        settings["first_slot"] = case["start_line"] % RING_SLOTS
        scene = Scene.generate(**settings)
        for key in ("bad_lines", "missing_lines"):
            if key in case:
                current = getattr(scene, key)
                setattr(scene, key, [set(current[view]) | set(case[key][view]) for view in (0, 1)])
        scene.losses = list(scene.losses) + [tuple(loss) for loss in losses]
        return scene

    # Keep the chosen objects
    if "objects" in case:
        try:
            description["objects"] = [description["objects"][index] for index in case["objects"]]
        except IndexError:
            raise CaseError(f"case {case['name']}: the scene has no object {max(case['objects'])}")

    # Crop empty leading lines
    # Hand-built scenes lose the lines before their first object to save simulated time.
    crop = case.get("crop", 0)
    description["lines"] -= crop
    for item in description["objects"]:
        item["last"] -= crop
    for key in ("bad_lines", "missing_lines"):
        current = [[index - crop for index in view] for view in description.get(key, [[], []])]
        description[key] = [current[view] + case.get(key, [[], []])[view] for view in (0, 1)]
    description["losses"] = [[view, start - crop, stop - crop]
                             for view, start, stop in description.get("losses", [])] + losses
    if "lines" in case and (trimmed or case["lines"] > description["lines"]):
        description["lines"] = case["lines"]
    description["first_line"] = case["start_line"]
    description["first_slot"] = case["start_line"] % RING_SLOTS
    try:
        return Scene.from_dict(description)
    except ValueError as error:
        raise CaseError(f"case {case['name']}: {error}")


def model_config(case):
    settings = dict(case.get("config", {}))
    for key in ("thresholds", "windows", "valve_table"):
        if key in settings:
            settings[key] = tuple(tuple(item) if isinstance(item, list) else item for item in settings[key])
    return Config(**settings)


def keep_camera_running(directory, case):
    """The camera keeps reading out while the host holds its domain in reset, so the stimulus of those
    lines is a good background line and only the model treats them as lost."""
    for view, name in enumerate("ab"):
        spans = [loss for loss in camera_reset_lines(case) if loss[0] == view]
        if not spans:
            continue
        path = directory / f"camera_{name}.hex"
        lines = path.read_text().splitlines()
        first = case["start_line"]
        rewritten = []
        for text in lines:
            if not text.startswith("//"):
                word = int(text, 16)
                if not word >> 35 and (word >> 32) & 7 == 3:
                    index = ((word & 0xFFFFFF) - first) % (1 << 24)
                    if any(start <= index < stop for _, start, stop in spans):
                        text = format(word & 0xFFFFFF, "09x")
            rewritten.append(text)
        path.write_text("\n".join(rewritten) + "\n")


# Host program

def read_words(path, digits):
    words = []
    for text in Path(path).read_text().splitlines():
        if text.startswith("//") or not text.strip():
            continue
        if len(text.strip()) != digits:
            raise CaseError(f"{path}: unparsed line {text!r}")
        words.append(int(text, 16))
    return words


def morton(m):
    x = y = 0
    for bit in range(4):
        x |= ((m >> (2 * bit)) & 1) << bit
        y |= ((m >> (2 * bit + 1)) & 1) << bit
    return y, x


def weight_words(network):
    """The 1,416 weight words of the array, eight signed bytes each, column c in byte c."""
    conv1, conv2, conv3, conv4, dense = network.weights
    passes = []

    def add(weight):
        passes.append([[int(weight(r, c)) for c in range(8)] for r in range(8)])

    for g in range(7):
        def conv1_weight(r, c, g=g):
            i = 8 * g + r
            t = i // 6
            return conv1[c][i % 6][t // 3][t % 3] if i < 54 else 0
        add(conv1_weight)
    for go in range(2):
        for t in range(9):
            add(lambda r, c, go=go, t=t: conv2[8 * go + c][r][t // 3][t % 3])
    for go in range(4):
        for t in range(9):
            for cg in range(2):
                add(lambda r, c, go=go, t=t, cg=cg: conv3[8 * go + c][8 * cg + r][t // 3][t % 3])
    for go in range(4):
        for cg in range(4):
            add(lambda r, c, go=go, cg=cg: conv4[8 * go + c][8 * cg + r][0][0])
    for cg in range(4):
        for m in range(16):
            y, x = morton(m)
            add(lambda r, c, cg=cg, y=y, x=x: dense[c][16 * (8 * cg + r) + 4 * y + x])
    if len(passes) != 177:
        raise CaseError(f"{len(passes)} weight passes, not 177")
    return [row for tile in passes for row in tile]


def network_writes(board):
    network = Network.load(NETWORK)
    writes = []
    for w, row in enumerate(weight_words(network)):
        for half in range(2):
            value = 0
            for c in range(4):
                value |= (row[4 * half + c] & 0xFF) << (8 * c)
            writes.append((board.address("classifier", "WEIGHT", offset=2 * w + half), value))
    base = 0
    for bias in network.biases:
        for j, value in enumerate(bias.tolist()):
            writes.append((board.address("classifier", "BIAS", offset=base + j), int(value) & 0xFFFFFFFF))
        base += len(bias)
    for layer, shift in enumerate(network.shifts[:4]):
        writes.append((board.address("classifier", "SHIFT", offset=layer), shift))
    writes.append((board.address("classifier", "CONTROL"), 1))
    return writes


def configuration_writes(board, directory, case):
    settings = read_words(directory / "settings.hex", 8)
    names = ["first_line", "first_slot", "lines", "window", "min_area", "threshold_a", "threshold_b",
             "background_a", "background_b", "x_low_a", "x_high_a", "x_low_b", "x_high_b", "cut_bound",
             "array_bound", "command_margin", "line_period", "default_action"]
    values = dict(zip(names, settings))
    valve_table = settings[len(names):]
    camera_writes = [[], []]

    # Load both camera domains
    # The coefficients go into bank 1, which is not in use after power-on, and are switched in.
    for view, name in enumerate("ab"):
        writes = camera_writes[view]
        coefficients = read_words(directory / f"coefficients_{name}.hex", 9)
        high = None
        for x, word in enumerate(coefficients):
            if word >> 32 != high:
                high = word >> 32
                writes.append((board.address("flat_field", "COEFFICIENT_HIGH", view), high))
            writes.append((board.address("flat_field", "COEFFICIENT", view, 2048 + x), word & 0xFFFFFFFF))
        writes.append((board.address("flat_field", "BANK", view), 1))
        writes.append((board.address("flat_field", "BACKGROUND", view), values[f"background_{name}"]))
        writes.append((board.address("flat_field", "THRESHOLD", view), values[f"threshold_{name}"]))
        writes.append((board.address("flat_field", "WINDOW", view),
                       values[f"x_low_{name}"] | (values[f"x_high_{name}"] << 16)))
        writes.append((board.address("labeler", "MIN_AREA", view), values["min_area"]))

    # Load core control
    writes = []
    for register, key in (("SKEW_WINDOW", "window"), ("CUT_BOUND", "cut_bound"),
                          ("ARRAY_BOUND", "array_bound"), ("COMMAND_MARGIN", "command_margin"),
                          ("DEFAULT_ACTION", "default_action")):
        writes.append((board.address("core_control", register), values[key]))
    for index, action in enumerate(valve_table):
        writes.append((board.address("core_control", "VALVE_TABLE", offset=index), action))
    writes.append((board.address("core_timing", "TRIGGER_PERIOD"), values["line_period"]))
    if case.get("patches"):
        control = board.field("stream_control", "results") | board.field("stream_control", "patches")
        writes.append((board.host_register("STREAM_CONTROL"), control))
    return camera_writes, writes, values


def counter_reads(board, directory, case):
    summary = json.loads((directory / "summary.json").read_text())
    jobs = read_words(directory / "jobs.hex", 80)
    reads = []
    for code, name in enumerate(CAUSE_NAMES):
        reads.append((board.address("core_control", "CAUSE_COUNTS", offset=code), summary["causes"][name],
                      0xFFFFFFFF, f"{name}_COUNT"))
    masks = [(job >> 246) & 3 for job in jobs]
    reads.append((board.address("core_control", "COMMANDS_LINK0"), sum(mask & 1 for mask in masks),
                  0xFFFFFFFF, "COMMANDS_LINK0"))
    reads.append((board.address("core_control", "COMMANDS_LINK1"), sum(mask >> 1 for mask in masks),
                  0xFFFFFFFF, "COMMANDS_LINK1"))
    reads.append((board.address("core_control", "LATE_RESULTS"), 0, 0xFFFFFFFF, "LATE_RESULTS"))
    classified = summary["causes"]["CLASSIFIED"]
    reads.append((board.address("classifier", "JOB_COUNT"), classified, 0xFFFFFFFF, "CLASSIFIER_JOB_COUNT"))
    for view, name in enumerate("ab"):
        reads.append((board.address("cutter", "JOBS", view), classified, 0xFFFFFFFF, f"CUTTER_{name.upper()}_JOBS"))
        reads.append((board.address("cutter", "LINE_STORE", view), 0, 0xFFFFFFFF,
                      f"CUTTER_{name.upper()}_LINE_STORE"))

    # Read the fault counters of reset cases against the model's
    # The labeler's counts start again at its camera's last reset, and a core reset takes the jobs it
    # stops out of the cutter and classifier counts, which the model does not give. The link command
    # counters count every frame begun since power on, as COUNTER_CLEAR's rule and the valve links
    # have it, while the model's own figure counts from the last core reset.
    counters = summary.get("counters", {})
    if case.get("resets") and counters:
        for index in range(len(reads)):
            address, _, mask, name = reads[index]
            if name in ("COMMANDS_LINK0", "COMMANDS_LINK1"):
                link = int(name[-1])
                begun = sum((masks[job] >> link) & 1 for job in range(len(masks))
                            if job not in summary.get("no_command", []))
                reads[index] = (address, begun, mask, name)
            elif name == "CLASSIFIER_JOB_COUNT":
                reads[index] = (address, counters["CLASSIFIER_JOBS"], mask, name)
            elif name.startswith("CUTTER_") and name.endswith("_LINE_STORE"):
                reads[index] = (address, counters["CUTTER_LINE_STORE"]["AB".index(name[7])], mask, name)
            elif name.startswith("CUTTER_") and name.endswith("_JOBS"):
                cut = counters["CLASSIFIER_JOBS"] + summary["causes"]["LINE_STORE"] + summary["causes"]["ABORTED"]
                reads[index] = (address, cut, 0xFFFFFFFF if not counters["LOST_OBJECTS"] else 0, name)
        for view, name in enumerate("ab"):
            upper = name.upper()
            reads.append((board.address("cutter", "ABORTED", view), counters["CUTTER_ABORTED"][view], 0xFFFFFFFF,
                          f"CUTTER_{upper}_ABORTED"))
            reads.append((board.address("labeler", "RECORDS", view), counters["RECORDS_SINCE_RESET"][view],
                          0xFFFFFFFF, f"RECORDS_{upper}"))
            reads.append((board.address("labeler", "NOISE", view), counters["NOISE_SINCE_RESET"][view], 0xFFFFFFFF,
                          f"NOISE_{upper}"))
            reads.append((board.address("line_writer", "DROPPED", view), counters["LINE_WRITER_DROPPED"][view],
                          0xFFFFFFFF, f"LINE_WRITER_{upper}_DROPPED"))
            reads.append((board.address("line_writer", "ABORTED", view), counters["LINE_WRITER_ABORTED"][view],
                          0xFFFFFFFF, f"LINE_WRITER_{upper}_ABORTED"))
        for register in ("RESULT_DROPPED", "PATCH_DROPPED", "FRAMES_BAD", "COMMANDS_DROPPED"):
            reads.append((board.host_register(register), counters.get(register, 0), 0xFFFFFFFF, register))

    # Read fault counters of clean cases
    if not case.get("losses") and not case.get("resets") and "absent" not in case:
        for view, name in enumerate("ab"):
            bad = len(case.get("bad_lines", [[], []])[view]) + len(scene_faults(case, "bad_lines")[view])
            reads.append((board.address("receiver", "BAD_LINES", view), bad, 0xFFFFFFFF,
                          f"BAD_LINES_{name.upper()}"))
            reads.append((board.address("labeler", "RECORDS", view), summary["records"][view], 0xFFFFFFFF,
                          f"RECORDS_{name.upper()}"))
            reads.append((board.address("labeler", "NOISE", view), summary["noise"][view], 0xFFFFFFFF,
                          f"NOISE_{name.upper()}"))
            reads.append((board.address("cutter", "ABORTED", view), 0, 0xFFFFFFFF, f"CUTTER_{name.upper()}_ABORTED"))
        for register in ("DROPPED_A", "DROPPED_B", "STRAY", "REFUSED"):
            reads.append((board.address("sram_controller", register), 0, 0xFFFFFFFF, f"SRAM_{register}"))
        for register in ("RESULT_DROPPED", "PATCH_DROPPED", "FRAMES_BAD", "COMMANDS_DROPPED"):
            reads.append((board.host_register(register), 0, 0xFFFFFFFF, register))
    reads.append((board.host_register("LOST_OBJECTS"), counters.get("LOST_OBJECTS", 0), 0xFFFFFFFF, "LOST_OBJECTS"))

    # Show the unit's own figures
    # These have no expected value and are read for the log only.
    shown = [("classifier", "STATUS", None), ("classifier", "JOB_CYCLES", None), ("core_control", "STATUS", None),
             ("core_control", "PEAKS", None), ("core_control", "RECORD_PEAK", None),
             ("sram_controller", "PEAK", None), ("sram_controller", "LINES_A", None),
             ("sram_controller", "LINES_B", None)]
    for view in (0, 1):
        shown += [("cutter", "LONGEST_CYCLES", view), ("receiver", "LOCKS", view), ("receiver", "GOOD_LINES", view),
                  ("labeler", "PEAK", view)]
    for unit, register, view in shown:
        suffix = "" if view is None else f"_{'AB'[view]}"
        reads.append((board.address(unit, register, view), 0, 0, f"{unit.upper()}_{register}{suffix}"))
    return reads


def scene_faults(case, key):
    """Bad or missing lines of the scene file itself, per view."""
    description = json.loads((SCENES / f"{case['scene']}.json").read_text())
    return description.get(key, [[], []]) if "generate" not in description else [[], []]


# Script

def camera_lines(case):
    lines = []
    for view, camera in enumerate(case["cameras"]):
        lines.append(f"camera {view} frequency {camera['ppm']} {camera['drift_ppm']} "
                     f"{camera['drift_period_us']}")
        for lane, skew in enumerate(camera["skew_ps"]):
            lines.append(f"camera {view} skew {lane} {skew}")
        lines.append(f"camera {view} reconnect {case['reconnect_lines']}")
        if "loss_kind" in case:
            lines.append(f"camera {view} loss {case['loss_kind']}")
        for lane, skew in enumerate(case.get("return_skew_ps", [None, None])[view] or []):
            lines.append(f"camera {view} return_skew {lane} {skew}")
    return lines


def link_lines(board):
    scratch, _ = board.scratch()
    return [
        f"address {board.link('host_mac')} {board.link('host_ip')} {board.link('board_mac')} "
        f"{board.link('board_ip')}",
        f"ports {board.link('command_port')} {board.link('host_port')} {board.link('stream_source_port')}",
        f"scratch {scratch:08x}",
    ]


def open_line(board):
    return f"open {board.host_value('BOARD_ID'):08x}"


def smoke_script(case, board):
    core_ppm, host_ppm = case["oscillators"]
    lines = [f"case {case['name']}", f"oscillators {core_ppm} {host_ppm}", f"phy {case['phy_ppm']}"]
    lines += camera_lines(case)
    lines.append(f"sram_delay {case['sram_board_delay_ps']}")
    try:
        lines += link_lines(board)
        lines += ["power_up 300", f"line_period {LINE_PERIOD}", "triggers 8",
                  "arp 500", open_line(board)]
        lines += [f"read {board.host_register(name):08x} {board.host_value(name):08x} ffffffff {name}"
                  for name in ("VERSION", "SERIAL_A_DIVISOR")]
        lines.append(f"read {board.host_register('COMMAND_PORT'):08x} {board.link('command_port'):08x} "
                     f"ffffffff COMMAND_PORT")
    except CaseError as error:
        lines.append(f"missing {error}")
    lines.append("end")
    return lines


NETWORK_COUNTERS = ("FRAMES_GOOD", "FRAMES_BAD", "COMMANDS_DROPPED", "FRAMES_SENT")


def network_script(case, board):
    """Host commands through a lossy network with host restarts, then the frame counters against the
    network's own counts."""
    network = case["network"]
    core_ppm, host_ppm = case["oscillators"]
    lines = [f"case {case['name']}", f"oscillators {core_ppm} {host_ppm}", f"phy {case['phy_ppm']}"]
    lines += camera_lines(case)
    lines.append(f"sram_delay {case['sram_board_delay_ps']}")
    try:
        lines += link_lines(board)
        scratch, _ = board.scratch()
        board_id = f"{board.host_value('BOARD_ID'):08x}"
        counters = " ".join(f"{board.host_register(name):08x}" for name in NETWORK_COUNTERS)
        period = board.address("core_timing", "TRIGGER_PERIOD")
        lines += ["power_up 300", "arp 500", open_line(board)]
        lines.append(f"network timing {network['lifetime_us']} {network['timeout_us']} {network['retries']} "
                     f"{network['restart_wait_us']}")
        lines.append(f"network baseline {counters}")
        lines.append(f"network schedule {network['seed']:x} {network['lost']} {network['duplicated']} "
                     f"{network['held']} {network['bad_fcs']}")

        # Hold the first copy of the write before each restart
        # Every value written is new, so a copy executed twice shows in the next read.
        for index in range(network["commands"]):
            restarts = network["restarts"].count(index)
            if restarts:
                lines += ["network hold_next", f"write {scratch:08x} {0xD0000000 + index:08x}", "flush"]
                lines += [f"restart {board_id}"] * restarts
            value = 0x5C000000 + (network["seed"] << 8) + index
            lines += [f"write {scratch:08x} {value:08x}", f"read {scratch:08x} {value:08x} ffffffff scratch_{index}"]
            if index % 4 == 3:
                lines.append(f"read {period:08x} {LINE_PERIOD:08x} ffffffff TRIGGER_PERIOD_{index}")
        lines += ["network clean", f"network check {counters}"]
    except (CaseError, KeyError) as error:
        lines.append(f"missing {error}")
    lines.append("end")
    return lines


def serial_script(case, board):
    """Bytes both ways on both cameras' serial ports at their configured bit times, a framing error
    among them, then the bridge's status registers."""
    serial = case["serial"]
    core_ppm, host_ppm = case["oscillators"]
    lines = [f"case {case['name']}", f"oscillators {core_ppm} {host_ppm}", f"phy {case['phy_ppm']}"]
    lines += camera_lines(case)
    lines.append(f"sram_delay {case['sram_board_delay_ps']}")
    try:
        lines += link_lines(board)
        lines += ["power_up 300", "arp 500", open_line(board)]
        longest_us = 0.0
        for view, name in enumerate("AB"):
            divisor = serial["divisors"][view]
            register = board.host_register(f"SERIAL_{name}_DIVISOR")
            if divisor != board.host_value(f"SERIAL_{name}_DIVISOR"):
                lines += [f"write {register:08x} {divisor:08x}", "flush"]
            lines.append(f"read {register:08x} {divisor:08x} ffffffff SERIAL_{name}_DIVISOR")
            lines.append(f"camera {view} serial bit_ns {serial['bit_ns'][view]}")
            bytes_out = len(serial["to_camera"][view]) + len(serial["from_camera"][view])
            longest_us = max(longest_us, 11.0 * serial["bit_ns"][view] * bytes_out / 1000.0)

        # Start both directions of both cameras together
        data = {name: board.host_register(f"SERIAL_{name}_DATA") for name in "AB"}
        for view, name in enumerate("AB"):
            for text in serial["to_camera"][view]:
                lines += [f"camera {view} serial expect {text}", f"write {data[name]:08x} {int(text, 16):08x}",
                          "flush"]
            for text in serial["from_camera"][view]:
                step = "send_bad_stop" if text.startswith("!") else "send"
                lines.append(f"camera {view} serial {step} {text.lstrip('!')}")
        lines.append(f"wait_us {longest_us + 200.0:.0f}")

        # Read what the cameras sent, then the status
        for view, name in enumerate("AB"):
            lines.append(f"camera {view} serial check")
            good = [text for text in serial["from_camera"][view] if not text.startswith("!")]
            for index, text in enumerate(good):
                lines.append(f"read {data[name]:08x} {0x100 | int(text, 16):08x} 000001ff SERTFG_{name}_{index}")
            lines.append(f"read {data[name]:08x} 00000000 00000100 SERTFG_{name}_EMPTY")
            framing = len(serial["from_camera"][view]) - len(good)
            lines.append(f"read {board.host_register(f'SERIAL_{name}_STATUS'):08x} {framing:08x} ffffffff "
                         f"SERIAL_{name}_STATUS")
            lines.append(f"read {board.host_register(f'SERIAL_{name}_TX_DROPPED'):08x} 00000000 ffffffff "
                         f"SERIAL_{name}_TX_DROPPED")
    except (CaseError, KeyError) as error:
        lines.append(f"missing {error}")
    lines.append("end")
    return lines


def scene_script(case, board, directory, scene):
    core_ppm, host_ppm = case["oscillators"]
    camera_writes, core_writes, values = configuration_writes(board, directory, case)
    lines = [f"case {case['name']}", "stop_on_error", f"oscillators {core_ppm} {host_ppm}",
             f"phy {case['phy_ppm']}"]
    lines += camera_lines(case)
    if "absent" in case:
        lines.append(f"camera {case['absent']} disconnect")
    lines += [f"files {directory}", f"results {'patches' if case.get('patches') else 'none'}"]
    lines.append(f"sram_delay {case['sram_board_delay_ps']}")
    lines += link_lines(board)
    lines += ["power_up 300", "arp 500", open_line(board)]
    for view in (0, 1):
        if case.get("absent") != view:
            lines += [f"write {address:08x} {value:08x}" for address, value in camera_writes[view]]
    lines += [f"write {address:08x} {value:08x}" for address, value in core_writes]
    lines.append(f"line_period {values['line_period']}")

    # Plug in an absent camera, then load its domain
    # The domain is held in reset while its clock is lost, so its registers answer BUS_ERROR until
    # then. It must lock within the requirement's 1,000 lines.
    if "absent" in case:
        view = case["absent"]
        lines.append(f"read_error {board.address('flat_field', 'BANK', view):08x} camera_{'ab'[view]}_absent")
        if "lock_time_ns" in case:
            lines.append(f"camera {view} lock_time {case['lock_time_ns']}")
        lines.append(f"camera {view} connect")
        lines.append(f"poll {board.address('receiver', 'STATUS', view):08x} 00000001 00000001 40000 "
                     f"camera_{'ab'[view]}_locked")
        lines.append(f"camera {view} relock {case.get('relock_limit_lines', 1000)}")
        lines += [f"write {address:08x} {value:08x}" for address, value in camera_writes[view]]

    # Check the ring slot
    lines.append(f"check_slot {board.address('core_timing', 'LINE'):08x} {board.address('core_timing', 'SLOT'):08x}")

    # Wait for the connected cameras
    for view in (0, 1):
        if case.get("absent") != view:
            lines.append(f"poll {board.address('receiver', 'STATUS', view):08x} 00000001 00000001 40000 "
                         f"camera_{'ab'[view]}_locked")

    # Lengthen the lock of the views that a case loses, after their first lock
    if "lock_time_ns" in case:
        for view in sorted({loss[0] for loss in case.get("losses", [])}):
            lines.append(f"camera {view} lock_time {case['lock_time_ns']}")
    lines.append(f"arm {case['start_line']} {scene.lines}")

    # Load the network while the first lines pass
    # The classifier takes the new bank at its first start, which comes many lines later, and the
    # reads after the load show that no job has started yet.
    lines += [f"write {address:08x} {value:08x}" for address, value in network_writes(board)]
    lines.append(f"read {board.address('classifier', 'STATUS'):08x} 00000002 00000002 CLASSIFIER_SWITCH_PENDING")
    lines.append(f"read {board.address('classifier', 'JOB_COUNT'):08x} 00000000 ffffffff CLASSIFIER_JOBS_BEFORE")

    # Add events in line order
    events = []
    core_resets = 0
    for reset in sorted(case.get("resets", []), key=lambda item: item["at"]):
        offset = None
        if reset["domain"] == "core":
            offset = case.get("job_offsets", [None] * (core_resets + 1))[core_resets]
            core_resets += 1
        events.append((reset["at"], reset_lines(board, reset, case, offset)))
    for job in case.get("no_command", []):
        lines.append(f"no_command {job}")
    for step in case.get("host", []):
        if step["step"] in ("probe", "rxc_stop"):
            events.append((step["at"], fault_step_lines(board, step)))
        else:
            events.append((step["at"], host_step_lines(board, step["step"])))
    for at, steps in sorted(events, key=lambda event: event[0]):
        if at < NETWORK_LINES:
            raise CaseError(f"case {case['name']}: an event at line {at} falls inside the network load, which "
                            f"takes the scene's first {NETWORK_LINES} lines")
        lines.append(f"line {at} {40 * (at + 100)}")
        lines += steps

    lines.append(f"line {scene.lines - 1} {40 * (scene.lines + 100)}")

    # Check the relock of every lost view
    for view in sorted({loss[0] for loss in case.get("losses", [])}):
        lines.append(f"camera {view} relock {case.get('relock_limit_lines', 1000)}")
    lines += ["drain 5000", "counters"]
    lines += [f"read {address:08x} {value:08x} {mask:08x} {name}"
              for address, value, mask, name in counter_reads(board, directory, case)]
    lines += [f"figures {FIGURE_LIMITS}", "end"]
    return lines


def fault_step_lines(board, step):
    """Host commands while a view is lost, or RXC stopped and a command after it."""
    board_id = f"{board.host_value('BOARD_ID'):08x}"
    lines = [f"read {board.host_register('BOARD_ID'):08x} {board_id} ffffffff BOARD_ID_{step['step']}_{step['at']}"]
    if step["step"] == "rxc_stop":
        lines.insert(0, f"rxc_stop {step.get('us', 300)} {step.get('delay_us', 0.3)}")
        return lines
    lost = step["view"]
    other = 1 - lost
    lines.append(f"read {board.address('receiver', 'STATUS', other):08x} 00000001 00000001 "
                 f"camera_{'ab'[other]}_locked_at_{step['at']}")
    if step.get("in_reset", True):
        lines.append(f"read_error {board.address('receiver', 'STATUS', lost):08x} "
                     f"camera_{'ab'[lost]}_in_reset_at_{step['at']}")
    lines.append(f"read {board.address('core_control', 'STATUS'):08x} {1 << lost:08x} {1 << lost:08x} "
                 f"view_{'ab'[lost]}_lost_at_{step['at']}")
    return lines


def host_step_lines(board, step):
    """A repeated command, a host restart with a late duplicate, or the protocol's vectors."""
    scratch, restore = board.scratch()
    board_id = f"{board.host_value('BOARD_ID'):08x}"
    if step == "repeat":
        return [f"write {scratch:08x} 0000a5a5", "flush", "repeat",
                f"read {scratch:08x} 0000a5a5 ffffffff scratch_after_repeat", "repeat",
                f"write {scratch:08x} {restore:08x}", "flush"]
    if step == "restart":
        return [f"write {scratch:08x} 0000a1a1", "flush", f"restart {board_id}",
                f"write {scratch:08x} 0000b1b1", "flush", "stale",
                f"read {scratch:08x} 0000b1b1 ffffffff scratch_after_stale",
                f"write {scratch:08x} {restore:08x}", "flush"]
    vectors = sorted(PROTOCOL_VECTORS.glob("host_*.vec"))
    if not vectors:
        raise CaseError(f"no host protocol vectors in {PROTOCOL_VECTORS}")
    return (["malformed"] + [f"vector {path.relative_to(REPOSITORY)}" for path in vectors]
            + [f"restart {board_id}", f"write {scratch:08x} {restore:08x}", "flush"])


def reset_lines(board, reset, case, offset=None):
    """Hold one domain in reset for some lines, then access it at once after the release."""
    bit = board.field("domain_reset_bits", reset["domain"])
    register = board.host_register("DOMAIN_RESET")
    probe = {
        "cam_a": board.address("receiver", "STATUS", 0),
        "cam_b": board.address("receiver", "STATUS", 1),
        "sram": board.address("sram_controller", "STATUS"),
        "core": board.address("core_control", "SKEW_WINDOW"),
        "rx": board.host_register("BOARD_ID"),
    }[reset["domain"]]
    lines = [f"write {register:08x} {1 << bit:08x}", "flush"]
    if reset["domain"] != "rx":
        lines.append(f"read_error {probe:08x} {reset['domain']}_in_reset")
    if reset["domain"] == "core":
        lines.append("core_reset" if offset is None else f"core_reset {offset}")
    lines += [f"wait_us {40 * reset['lines']}", f"write {register:08x} 00000000", "flush",
              f"read {probe:08x} 00000000 00000000 {reset['domain']}_after_release"]
    return lines


# Build and run

def rtl_arguments(option="-f"):
    """The top level's sources: the core's file list and the top level."""
    if not CORE_FILE_LIST.exists():
        raise CaseError(f"no core file list {CORE_FILE_LIST}")
    return [option, str(CORE_FILE_LIST.relative_to(REPOSITORY)), "rtl/top/balasore_top.sv"]


def rtl_files():
    if not CORE_FILE_LIST.exists():
        raise CaseError(f"no core file list {CORE_FILE_LIST}")
    listed = [REPOSITORY / path for path in CORE_FILE_LIST.read_text().split() if not path.startswith("-")]
    return listed + [REPOSITORY / "rtl" / "top" / "balasore_top.sv"]


def platform_files():
    return [REPOSITORY / path for path in (REPOSITORY / "rtl" / "platform" / "sim.f").read_text().split()]


def content_key(command, sources):
    """Digest of the tool's version, the command and every source, so a fresh checkout keeps the build."""
    digest = hashlib.sha256()
    option = "-V" if command[0] == "iverilog" else "--version"
    version = subprocess.run([command[0], option], capture_output=True, text=True).stdout
    digest.update(version.encode())
    digest.update("\0".join(command).encode())
    for path in sources:
        digest.update(str(path.relative_to(REPOSITORY)).encode())
        digest.update(path.read_bytes())
    return digest.hexdigest()


def cached(binary, key):
    stamp = binary.parent / f"{binary.name}.key"
    return binary.exists() and stamp.exists() and stamp.read_text() == key


def store_key(binary, key):
    (binary.parent / f"{binary.name}.key").write_text(key)


def compile_step(command, log, what):
    print(f"run_top: {what}", flush=True)
    start = time.monotonic()
    with open(log, "w") as handle:
        status = subprocess.run(command, cwd=REPOSITORY, stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0:
        print(Path(log).read_text()[-4000:])
        raise CaseError(f"{what} failed, see {log}")
    print(f"run_top: {what} took {time.monotonic() - start:.0f} s", flush=True)


def initial_only(path):
    """Whether every function of a generated file belongs to an initial process."""
    names = FUNCTION.findall(path.read_text())
    return bool(names) and all(name.startswith("eval_initial") for name in names)


def build(jobs):
    sources = [REPOSITORY / path for path in TESTBENCH_SOURCES + BIND_SOURCES] + platform_files() + rtl_files()
    objects = VERILATOR_DIRECTORY / "obj"
    command = (["verilator", "--cc", "--exe", "--main", "--timing", "--assert", "--timescale", "1ps/1ps"]
               + (["--coverage-line"] if COVERAGE else []) + VERILATOR_WARNINGS
               + ["-Wno-fatal", "--top-module", "tb_balasore", f"-GPLL_LOCK_TIME_NS={PLL_LOCK_TIME_NS}",
                  f"-GPHY_RESET_CYCLES={PHY_RESET_CYCLES}", "-Mdir", str(objects), "-o", str(BINARY), "-f", "rtl/platform/sim.f"]
               + rtl_arguments() + TESTBENCH_SOURCES + BIND_SOURCES)
    make = ["make", "-C", str(objects), "-f", "Vtb_balasore.mk"]

    # Rebuild on a new source or command
    key = content_key(command + VERILATOR_OPTIMIZE + [SCRIPT_OPTIMIZE],
                      sources + [REPOSITORY / "rtl" / "platform" / "sim.f", CORE_FILE_LIST])
    if cached(BINARY, key):
        print(f"run_top: Verilator binary {BINARY} is up to date", flush=True)
        return
    VERILATOR_DIRECTORY.mkdir(parents=True, exist_ok=True)
    compile_step(command, VERILATOR_DIRECTORY / "verilate.log", "Verilation of tb_balasore")

    # Compile the script process at -O1 first
    # Verilator inlines the script and every task that it calls into one coroutine of about 57,000 lines,
    # which GCC takes five to seven minutes to compile at -O2 and one to two at -O1. Only files that hold
    # nothing but initial processes are taken, so no evaluation code of the design loses its -O2. The precompiled header is built at -O2 before it and left out of this
    # file, because a header compiled at another level is refused.
    script_files = [path for path in sorted(objects.glob("Vtb_balasore___024root__*.cpp"))
                    if "__Slow" not in path.name and initial_only(path)]
    if not script_files:
        raise CaseError(f"no script process found in {objects}")
    compile_step(make + VERILATOR_OPTIMIZE + ["Vtb_balasore__pch.h.fast.gch"], VERILATOR_DIRECTORY / "header.log",
                 "precompiled header of tb_balasore")
    compile_step(make + VERILATOR_OPTIMIZE + [SCRIPT_OPTIMIZE, "VK_PCH_I_FAST="]
                 + [path.with_suffix(".o").name for path in script_files],
                 VERILATOR_DIRECTORY / "script.log", f"script process {', '.join(path.name for path in script_files)}")
    compile_step(make + ["-j", str(jobs)] + VERILATOR_OPTIMIZE, VERILATOR_DIRECTORY / "build.log",
                 f"Verilator build of {BINARY.name}")
    if not BINARY.exists():
        raise CaseError(f"Verilator wrote no {BINARY}")
    store_key(BINARY, key)


# Self-tests
# The model's own files and a rule-following board must pass, and each planted fault must fail with its
# own message.

SELFTEST_CASE = "short_mixed"
SCOREBOARD_FAULTS = {
    "result": "word 2 ",
    "time": "from the first trigger",
    "decision": "decided at",
    "patch": "patch byte",
    "line": "follows LINE",
    "command": "expected",
    "missing": "never arrived",
    "late": "ps after its deadline",
}
HOST_LINK_FAULTS = {
    "fcs": "FCS error",
    "checksum": "IPv4 header checksum",
    "replay": "not executed",
    "closed": "expected STALE",
    "format": "malformed command answered",
    "identification": "IPv4 identification",
    "stream_gap": "records sent before",
    "fragment": "where fragment",
    "restart_wait": "two restarts later",
    "frames_good": "FRAMES_GOOD rose by",
}


def self_test_binary(name, sources, jobs):
    directory = BUILD / "selftest"
    binary = directory / name
    command = (["verilator", "--binary", "--timing", "--timescale", "1ps/1ps"]
               + VERILATOR_WARNINGS + ["--top-module", name, "-Mdir", str(directory / f"{name}_obj"),
                                       "-o", str(binary)] + sources)
    key = content_key(command, [REPOSITORY / path for path in sources])
    if not cached(binary, key):
        directory.mkdir(parents=True, exist_ok=True)
        compile_step(command[:3] + ["-j", str(jobs)] + command[3:], directory / f"{name}.build.log",
                     f"Verilator build of {name}")
        store_key(binary, key)
    return binary


def self_test_runs(name, binary, arguments, faults):
    verdicts = []
    for fault in [""] + list(faults):
        command = [str(binary)] + arguments + ([f"+bad={fault}"] if fault else [])
        output = subprocess.run(command, cwd=REPOSITORY, capture_output=True, text=True, timeout=600).stdout
        (BUILD / "selftest" / f"{name}_{fault or 'good'}.log").write_text(output)
        if not fault:
            ok = f"PASS {name}" in output
            verdict = f"{'PASS' if ok else 'FAIL'} {name}: good input {'passes' if ok else 'does not pass'}"
        else:
            message = faults[fault]
            caught = f"FAIL {name}" in output and any(
                message in text for text in output.splitlines() if "ERROR" in text)
            verdict = (f"{'PASS' if caught else 'FAIL'} {name}: planted fault {fault} "
                       f"{'caught' if caught else 'not caught'} ('{message}')")
        print(verdict, flush=True)
        verdicts.append(verdict)
    return verdicts


def selftest(cases, jobs):
    case = next(case for case in cases if case["name"] == SELFTEST_CASE)
    expected = BUILD / "selftest" / "expected"
    scene = prepare_scene(case)
    print(f"selftest: model files of {SELFTEST_CASE} into {expected}", flush=True)
    run_scene(scene, model_config(case)).write_expected(expected)
    scoreboard = self_test_binary("scoreboard_test", [
        "tb/models/board_model_pkg.sv", "tb/top/top_tb_pkg.sv", "tb/top/valve_scoreboard.sv",
        "tb/top/result_scoreboard.sv", "tb/top/scoreboard_test.sv"], jobs)
    verdicts = self_test_runs("scoreboard_test", scoreboard, [f"+files={expected}", f"+lines={scene.lines}"],
                              SCOREBOARD_FAULTS)
    host_link = self_test_binary("host_link_test", [
        "tb/top/top_tb_pkg.sv", "tb/top/rgmii_phy_host.sv", "tb/top/host_link_test.sv"], jobs)
    vectors = sorted(PROTOCOL_VECTORS.glob("host_*.vec"))
    if not vectors:
        raise CaseError(f"no host protocol vectors in {PROTOCOL_VECTORS}")
    arguments = [f"+vector{index}={path.relative_to(REPOSITORY)}" for index, path in enumerate(vectors)]
    verdicts += self_test_runs("host_link_test", host_link, arguments, HOST_LINK_FAULTS)
    return verdicts


# Four-state run in Icarus: power-up, then one reset of every domain

ICARUS_DOMAINS = ("cam_a", "cam_b", "sram", "core", "host", "rx")
ICARUS_SOURCES = ["tb/top/icarus_resets.sv"]
# A receiver locks within the PLL lock time and 185 line periods (7.4 ms at the default trigger period)
ICARUS_LOCK_US = 7500
ICARUS_TIMEOUT_MS = 10
ICARUS_RELEASE = re.compile(r"icarus_resets: (\w+) released (\d+) times after power-up")
ICARUS_PLANTED = re.compile(r"icarus_resets: unknown planted after the (\w+) reset, (\d+) unknown control outputs seen")
ICARUS_UNKNOWN = re.compile(r"tb_balasore: \d+ checks; errors: .* unknown outputs (\d+)")


def icarus_script(board):
    """The host resets each domain alone with an access at once after the release. The host domain's
    only reset is the power-on reset, which icarus_resets makes by stopping the host oscillator."""
    case = dict(json.loads(CASES.read_text())["defaults"], name="icarus")
    core_ppm, host_ppm = case["oscillators"]
    lines = ["case icarus", f"oscillators {core_ppm} {host_ppm}", f"phy {case['phy_ppm']}"]
    lines += camera_lines(case)
    lines.append(f"sram_delay {case['sram_board_delay_ps']}")
    lines += link_lines(board)
    lines += ["power_up 300", "arp 500", open_line(board)]

    # Wait for both cameras
    # No lane trains on the constant background, so each receiver sweeps twice and locks untrained,
    # about 6.4 ms after power-up in both simulators.
    for view, limit_us in ((0, ICARUS_LOCK_US), (1, 100)):
        lines.append(f"poll {board.address('receiver', 'STATUS', view):08x} 00000001 00000001 {limit_us} "
                     f"camera_{'ab'[view]}_locked")
    for domain in DOMAINS:
        lines += reset_lines(board, {"domain": domain, "lines": 1}, case)
    lines += ["wait_us 150", "end"]
    return lines


def icarus_run(vvp, script, directory, planted):
    name = "planted" if planted else "icarus"
    command = ["vvp", "-n", str(vvp), f"+script={script}", f"+timeout_ms={ICARUS_TIMEOUT_MS}"]
    command += ["+plant_unknown_each_reset"] if planted else []
    print(f"icarus: {'run with an unknown bit planted at power-up and after each reset' if planted else 'four-state run'}",
          flush=True)
    output = subprocess.run(command, cwd=REPOSITORY, capture_output=True, text=True, timeout=7200).stdout
    (directory / f"{name}.log").write_text(output)
    return name, output


def icarus():
    directory = BUILD / "icarus"
    directory.mkdir(parents=True, exist_ok=True)
    vvp = directory / "tb_balasore.vvp"
    sources = ([REPOSITORY / path for path in TESTBENCH_SOURCES + ICARUS_SOURCES] + platform_files()
               + rtl_files())
    command = (["iverilog", "-g2012", "-Wall", "-Wno-timescale", "-o", str(vvp),
                "-s", "tb_balasore", "-s", "icarus_resets", f"-Ptb_balasore.PLL_LOCK_TIME_NS={PLL_LOCK_TIME_NS}",
                f"-Ptb_balasore.PHY_RESET_CYCLES={PHY_RESET_CYCLES}",
                "-c", "rtl/platform/sim.f"] + rtl_arguments("-c") + TESTBENCH_SOURCES + ICARUS_SOURCES)
    key = content_key(command, sources)
    if not cached(vvp, key):
        compile_step(command, directory / "build.log", "Icarus compile of tb_balasore")
        store_key(vvp, key)
    script = directory / "script.txt"
    script.write_text("".join(f"{text}\n" for text in icarus_script(board_map())))

    # Run the clean and the planted run side by side
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        runs = list(pool.map(lambda planted: icarus_run(vvp, script, directory, planted), (False, True)))
    verdicts = []
    for name, output in runs:
        print(f"icarus: {name} run", flush=True)
        for text in output.splitlines():
            if "tb_balasore: ok" in text or "control output" in text or "icarus_resets:" in text:
                print(f"  {text}", flush=True)
        released = {match.group(1): int(match.group(2)) for match in ICARUS_RELEASE.finditer(output)}
        planted = {match.group(1): int(match.group(2)) for match in ICARUS_PLANTED.finditer(output)}
        unknown = ICARUS_UNKNOWN.search(output)
        for domain in ICARUS_DOMAINS:
            count, seen = released.get(domain, 0), planted.get(domain, 0)
            if name == "icarus":
                ok = count > 0 and unknown is not None and unknown.group(1) == "0"
                verdict = (f"{'PASS' if ok else 'FAIL'} icarus: {domain} reset {count} times, "
                           f"{'no' if ok else 'an'} unknown control output after it")
            else:
                ok = count > 0 and seen > 0
                verdict = f"{'PASS' if ok else 'FAIL'} icarus: unknown planted after the {domain} reset {'caught' if ok else 'missed'}"
            if count == 0:
                verdict += ", the reset was not seen"
            if not ok:
                verdict += f", see {directory / (name + '.log')}"
            print(verdict, flush=True)
            verdicts.append(verdict)
        if name == "icarus":
            ok = "PASS icarus" in output
            verdict = f"{'PASS' if ok else 'FAIL'} icarus: every testbench check of the four-state run"
        else:
            ok = ("FAIL icarus" in output and "control output unknown" in output
                  and re.search(r"unknown planted at power-up, [1-9]\d* unknown", output) is not None)
            verdict = f"{'PASS' if ok else 'FAIL'} icarus: unknown planted at power-up {'caught' if ok else 'missed'}"
        print(verdict, flush=True)
        verdicts.append(verdict)
    return verdicts


OWN_PROGRESS = re.compile(r"tb_balasore: |^PASS|^FAIL|%Fatal|%Error|FATAL")
MODEL_ERROR = re.compile(r"ERROR")


def run_case(case, script_path, log_path, timeout_s):
    command = [str(BINARY), f"+script={script_path}", f"+timeout_ms={case['timeout_ms']}"]
    if COVERAGE:
        command.append(f"+verilator+coverage+file+{Path(log_path).parent / 'coverage.dat'}")
    start = time.monotonic()
    verdict = None
    shown = 0
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, cwd=REPOSITORY, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True)

        # Kill a run past the wall-clock limit
        timer = threading.Timer(timeout_s, process.kill)
        timer.start()
        for text in process.stdout:
            log.write(text)
            own = OWN_PROGRESS.search(text)
            if own or (MODEL_ERROR.search(text) and shown < 10):
                print(f"  {case['name']}: {text.rstrip()}", flush=True)
                shown += 0 if own else 1
            if text.startswith("PASS ") or text.startswith("FAIL "):
                verdict = text.strip()
        process.wait()
        expired = not timer.is_alive() and time.monotonic() - start >= timeout_s
        timer.cancel()
    elapsed = time.monotonic() - start
    if expired:
        verdict = f"FAIL {case['name']}: wall-clock time-out after {timeout_s:.0f} s"
    if verdict is None:
        verdict = f"FAIL {case['name']}: the simulation ended without a verdict (exit {process.returncode})"
    if verdict.startswith("PASS") and process.returncode != 0:
        verdict = f"FAIL {case['name']}: exit {process.returncode} after a pass line"
    return verdict, elapsed


# A case may end its scene early to save simulated time, but only where the model gives the whole
# scene the same jobs, commands, records and patches.
COMPARED_FILES = ("jobs.hex", "commands.hex", "results.hex", "patches.hex")


def same_outcome(case, directory, full):
    reference = directory / "full_scene"
    print(f"{case['name']}: model of the whole scene of {full.lines} lines into {reference}", flush=True)
    run_scene(full, model_config(case), resets=model_resets(case)).write_expected(reference)
    for name in COMPARED_FILES:
        if (directory / name).read_text() != (reference / name).read_text():
            raise CaseError(f"case {case['name']}: {name} of {case['lines']} lines differs from the whole "
                            f"scene's, so the scene cannot end early")


def check_expectation(case, scene, summary):
    """The outcome that the specification gives for the scene, which the model must reproduce before the
    board is compared with the model."""
    expected = case.get("expect")
    if expected is None:
        return
    found = {"objects": len(scene.objects), "dropped": getattr(scene, "dropped", 0), "jobs": summary["jobs"]}
    found.update(summary["causes"])
    for name, value in expected.items():
        if name not in found:
            raise CaseError(f"case {case['name']}: the expectation names an unknown figure {name}")
        if found[name] != value:
            raise CaseError(f"case {case['name']}: the model gives {name} {found[name]}, the specification {value}")
        print(f"{case['name']}: model gives {name} {value} as specified", flush=True)


def prepare(case, board):
    """Expected files and script of one case, or the reason it cannot run."""
    directory = BUILD / case["name"]
    directory.mkdir(parents=True, exist_ok=True)
    if case.get("kind") == "smoke":
        lines = smoke_script(case, board)
    elif case.get("kind") == "network":
        lines = network_script(case, board)
    elif case.get("kind") == "serial":
        lines = serial_script(case, board)
    else:
        scene = prepare_scene(case)
        print(f"{case['name']}: {scene.lines} lines from line {scene.first_line}, running the model", flush=True)
        try:
            result = run_scene(scene, model_config(case), resets=model_resets(case))
        except ValueError as error:
            raise CaseError(f"case {case['name']}: the model cannot predict it: {error}")
        result.write_expected(directory)

        # Hand the model's core epochs to the script
        # The model numbers each epoch's jobs from 0 as the board does, so a core reset gives the
        # scoreboards the number of expected jobs before it.
        epochs = [item.epoch for item in result.jobs]
        cores = sum(1 for reset in case.get("resets", []) if reset["domain"] == "core")
        case = dict(case, job_offsets=[sum(1 for epoch in epochs if epoch < number)
                                       for number in range(1, cores + 1)],
                    no_command=[index for index, item in enumerate(result.jobs) if not item.command_sent])
        full = prepare_scene(case, trimmed=False)
        if full.lines > scene.lines:
            same_outcome(case, directory, full)
        summary = result.summary()
        causes = ", ".join(f"{name} {count}" for name, count in summary["causes"].items() if count)
        print(f"{case['name']}: {summary['jobs']} jobs ({causes or 'none'})", flush=True)
        check_expectation(case, scene, summary)
        keep_camera_running(directory, case)
        lines = scene_script(case, board, directory, scene)
        for name in ("settings.hex", "jobs.hex", "commands.hex", "results.hex", "patches.hex", "camera_a.hex",
                     "camera_b.hex", "background_a.hex", "background_b.hex"):
            if not (directory / name).exists():
                raise CaseError(f"{case['name']}: the model wrote no {name}")
    script = directory / "script.txt"
    script.write_text("".join(f"{text}\n" for text in lines))
    return script


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", nargs="*", help="case names, every CI case when none is given")
    parser.add_argument("--short", action="store_true", help="every short case, those of CI among them")
    parser.add_argument("--case-list", default=str(CASES), help="the case list, tb/top/cases/cases.json by default")
    parser.add_argument("--full", action="store_true", help="the full-length cases instead of the CI cases")
    parser.add_argument("--prepare-only", action="store_true", help="write the expected files and scripts only")
    parser.add_argument("--build-only", action="store_true", help="build the Verilator binary only")
    parser.add_argument("--selftest", action="store_true", help="the scoreboards against planted faults only")
    parser.add_argument("--icarus", action="store_true", help="the four-state power-up run in Icarus only")
    parser.add_argument("--jobs", type=int, default=int(os.environ.get("TOP_JOBS", "2")),
                        help="compile jobs of the Verilator build")
    parser.add_argument("--timeout", type=float, default=1800.0, help="wall-clock limit of one case, seconds")
    parser.add_argument("--parallel", type=int, default=int(os.environ.get("TOP_PARALLEL", "1")),
                        help="cases simulated at once")
    arguments = parser.parse_args()

    try:
        cases = load_cases(arguments.case_list)
        board = board_map()
    except (CaseError, KeyError, ValueError) as error:
        print(f"run_top: {error}", flush=True)
        return 1
    if arguments.build_only:
        try:
            build(arguments.jobs)
        except CaseError as error:
            print(f"run_top: {error}", flush=True)
            return 1
        return 0
    if arguments.selftest or arguments.icarus:
        try:
            verdicts = selftest(cases, arguments.jobs) if arguments.selftest else icarus()
        except (CaseError, subprocess.TimeoutExpired) as error:
            print(f"run_top: {error}", flush=True)
            return 1
        passed = sum(1 for verdict in verdicts if verdict.startswith("PASS"))
        print(f"{passed} passed, {len(verdicts) - passed} failed", flush=True)
        return 0 if passed == len(verdicts) else 1
    names = {case["name"] for case in cases}
    for name in arguments.cases:
        if name not in names:
            print(f"run_top: no case {name} in {arguments.case_list}", flush=True)
            return 1
    if arguments.cases:
        selected = [case for case in cases if case["name"] in arguments.cases]
    else:
        groups = ("full",) if arguments.full else ("ci", "short") if arguments.short else ("ci",)
        selected = [case for case in cases if case["group"] in groups]

    verdicts = []
    scripts = {}
    for case in selected:
        try:
            scripts[case["name"]] = prepare(case, board)
        except CaseError as error:
            verdicts.append((case, f"FAIL {case['name']}: {error}", 0.0))
            print(f"FAIL {case['name']}: {error}", flush=True)
    if not arguments.prepare_only and scripts:
        try:
            build(arguments.jobs)
        except CaseError as error:
            print(f"run_top: {error}", flush=True)
            return 1
        runnable = [case for case in selected if case["name"] in scripts]

        def simulate(case):
            print(f"{case['name']}: simulating", flush=True)
            log_path = BUILD / case["name"] / "sim.log"
            verdict, elapsed = run_case(case, scripts[case["name"]], log_path, arguments.timeout)
            print(f"{verdict} ({elapsed:.0f} s, log {log_path})", flush=True)
            return case, verdict, elapsed

        with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.parallel)) as pool:
            verdicts += list(pool.map(simulate, runnable))

    passed = sum(1 for _, verdict, _ in verdicts if verdict.startswith("PASS"))
    failed = len(verdicts) - passed
    if arguments.prepare_only:
        print(f"run_top: {len(scripts)} cases prepared, {failed} could not be", flush=True)
        return 1 if failed else 0
    for case, verdict, _ in verdicts:
        if not verdict.startswith("PASS"):
            print(f"  miss: {verdict}", flush=True)
    print(f"{passed} passed, {failed} failed", flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
