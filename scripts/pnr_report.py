#!/usr/bin/env python3
# Place-and-route figures from nextpnr reports

import argparse
import json
import re
import sys
from pathlib import Path

# Clock nets and their required frequency in MHz
CLOCKS = {
    "cam_a_clock": 60.0, "cam_b_clock": 60.0,
    "cam_a_ref60": 60.0, "cam_b_ref60": 60.0,
    "sram_clock": 150.0, "core_clock": 120.0,
    "host_clock": 125.0, "rx_clock": 125.0,
}

# Units by instance path below the top level, with the plan's estimates
UNITS = [
    ("camera A receiver, flat field, line writer",
     ("core.camera_a.receiver", "core.camera_a.field", "core.camera_a.writer"), 1200 + 2000, 2 + 7, 3),
    ("camera B receiver, flat field, line writer",
     ("core.camera_b.receiver", "core.camera_b.field", "core.camera_b.writer"), 1200 + 2000, 2 + 7, 3),
    ("camera A labeler", ("core.camera_a.labeler",), 5500, 8, 4),
    ("camera B labeler", ("core.camera_b.labeler",), 5500, 8, 4),
    ("line store and SRAM controller", ("core.line_store",), 2500, 6, 0),
    ("cutters", ("core.cutter_a", "core.cutter_b"), 7000, 24, 12),
    ("classifier and patch RAM", ("core.classifier",), 16000, 56, 64),
    ("patch export", ("core.patch_export",), 0, 0, 0),
    ("pairing, scheduler, valve links", ("core.control",), 3500, 6, 0),
    ("host path", ("core.host",), 3000, 6, 0),
    ("record and result crossings", ("core.records_a", "core.records_b", "core.results"), 0, 0, 0),
    ("platform layer", ("board",), 0, 0, 0),
]

LUT_TYPES = ("TRELLIS_COMB", "LUT4", "CCU2C")

# Bound of each crossing signal, from the source and target periods in ns
CROSSING_BOUNDS = {
    "gray": lambda source, target: min(source, target),
    "toggle": lambda source, target: target,
    "level": lambda source, target: target,
    "reset": lambda source, target: target,
    "peer": lambda source, target: target,
    "payload": lambda source, target: 2 * target,
}
SIGNAL_NAMES = {"gray": "Gray code", "toggle": "toggle", "level": "request or acknowledge",
                "reset": "reset assertion", "peer": "peer reset", "payload": "data", "unlisted": "not synchronized",
                "stopped": "reset released while stopped"}


def clock_name(net):
    name = net.replace("posedge ", "").replace("negedge ", "").replace("$glbnet$", "")
    name = re.sub(r"\$TRELLIS_IO_IN$", "", name)
    return name


def main():
    parser = argparse.ArgumentParser(description="Summarize a routed run")
    parser.add_argument("report", help="nextpnr --report JSON")
    parser.add_argument("--routed", help="routed design JSON for utilization per unit")
    parser.add_argument("--markdown", help="write the summary here")
    parser.add_argument("--margin", type=float, default=1.0,
                        help="required Fmax as a multiple of the clock")
    parser.add_argument("--crossings", help="latest routed delay of each crossing, from hold_check.py")
    parser.add_argument("--crossings-only", action="store_true", help="report the crossings alone")
    parser.add_argument("--clock", action="append", metavar="NAME=MHZ",
                        help="use these clocks in place of the image's")
    args = parser.parse_args()
    if args.crossings_only and not args.crossings:
        sys.exit("pnr_report: --crossings-only needs --crossings")
    if args.clock:
        CLOCKS.clear()
        for item in args.clock:
            name, _, frequency = item.partition("=")
            CLOCKS[name] = float(frequency)

    report = json.loads(Path(args.report).read_text())
    for key in ("fmax", "utilization", "critical_paths"):
        if key not in report:
            sys.exit(f"pnr_report: section {key} missing from {args.report}")

    lines = []
    failed = 0

    # Fmax of every clock
    lines.append("| Clock | Required (MHz) | Achieved (MHz) | Result |")
    lines.append("|---|---|---|---|")
    seen = set()
    for net, figures in sorted(report["fmax"].items()):
        name = clock_name(net)
        if name not in CLOCKS:
            print(f"pnr_report: FAIL unknown clock {net}")
            failed += 1
            continue
        seen.add(name)
        need = CLOCKS[name] * args.margin
        achieved = figures["achieved"]
        verdict = "met" if achieved >= need else "MISSED"
        failed += verdict != "met"
        lines.append(f"| {name} | {need:.1f} | {achieved:.2f} | {verdict} |")
    for name in sorted(set(CLOCKS) - seen):
        lines.append(f"| {name} | {CLOCKS[name]:.1f} | not reported | MISSED |")
        failed += 1

    # Device utilization
    lines.append("")
    lines.append("| Resource | Used | Available |")
    lines.append("|---|---|---|")
    for kind in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D", "EHXPLLL", "TRELLIS_IO", "IOLOGIC"):
        if kind in report["utilization"]:
            figures = report["utilization"][kind]
            lines.append(f"| {kind} | {figures['used']:,} | {figures['available']:,} |")

    # Keep the crossings alone when asked
    if args.crossings_only:
        lines, failed = [], 0

    # Each crossing against its own bound
    pairs = {(clock_name(path["from"]), clock_name(path["to"])) for path in report["critical_paths"]}
    pairs = {pair for pair in pairs if pair[0] != pair[1] and "<async>" not in pair}
    lines.append("")
    if args.crossings:
        rows = json.loads(Path(args.crossings).read_text())["crossings"]
        lines.append("| From | To | Primitive | Signal | Path ends | Bound (ns) | Worst routed (ns) | Result |")
        lines.append("|---|---|---|---|---|---|---|---|")
        measured = set()
        for row in rows:
            source, target = clock_name(row["from"]), clock_name(row["to"])
            measured.add((source, target))
            if row["role"] not in CROSSING_BOUNDS and not (row["role"] == "stopped" and "lead_cycles" in row):
                bound_text, verdict = "-", "UNLISTED"
            elif source not in CLOCKS or target not in CLOCKS:
                bound_text, verdict = "-", "NO CLOCK"
            else:
                # A release while the target clock is stopped must arrive before the clock starts
                if row["role"] == "stopped":
                    bound = row["lead_cycles"] * 1000.0 / CLOCKS[source]
                else:
                    bound = CROSSING_BOUNDS[row["role"]](1000.0 / CLOCKS[source], 1000.0 / CLOCKS[target])
                bound_text, verdict = f"{bound:.2f}", "met" if row["worst_ns"] <= bound else "MISSED"
            if verdict != "met":
                failed += 1
                print(f"pnr_report: {verdict} {source} -> {target} {row['primitive']}, worst path from "
                      f"{row['launch']} to {row['capture']}")
            lines.append(f"| {source} | {target} | {row['primitive']} | {SIGNAL_NAMES[row['role']]} | "
                         f"{row['path_ends']} | {bound_text} | {row['worst_ns']:.2f} | {verdict} |")
        for source, target in sorted(pairs - measured):
            print(f"pnr_report: FAIL nextpnr times paths {source} -> {target} that no crossing figure covers")
            failed += 1
    else:
        # Hold nextpnr's worst path of each pair of clocks to the smaller period. Every
        # crossing's own bound is at least that, but LUT RAM reads are not in these paths.
        print("pnr_report: no crossing figures given, so each pair of clocks is only screened")
        lines.append("| From | To | Worst path (ns) | Screen (ns) | Result |")
        lines.append("|---|---|---|---|---|")
        for path in report["critical_paths"]:
            source, target = clock_name(path["from"]), clock_name(path["to"])
            if source == target:
                continue
            delay = sum(step["delay"] for step in path["path"])
            periods = [1000.0 / CLOCKS[name] for name in (source, target) if name in CLOCKS]
            bound = min(periods) if periods else None
            if bound is None:
                verdict = "no bound"
            else:
                verdict = "met" if delay < bound else "MISSED"
                failed += verdict != "met"
            bound_text = f"{bound:.2f}" if bound else "-"
            lines.append(f"| {source} | {target} | {delay:.2f} | {bound_text} | {verdict} |")

    # Every global clock must have a route
    if args.routed:
        design = json.loads(Path(args.routed).read_text())
        module = next(iter(design["modules"].values()))
        cells = module["cells"]
        routing = {}
        for name, net in module["netnames"].items():
            for bit in net["bits"]:
                # A net without a route keeps a ROUTING attribute of one space
                if "->" in net.get("attributes", {}).get("ROUTING", ""):
                    routing[bit] = name
        buffers = [cell for cell in cells.values() if cell["type"] == "DCCA"]
        names = {id(cell): name for name, cell in cells.items()}
        unrouted = 0
        for cell in buffers:
            bit = cell["connections"]["CLKO"][0]
            if bit not in routing:
                print(f"pnr_report: FAIL global clock net of {names[id(cell)]} has no route")
                unrouted += 1
        if not buffers:
            print("pnr_report: FAIL no global clock buffer in the routed design")
            unrouted += 1
        failed += unrouted
        lines.append("")
        lines.append(f"Global clocks routed: {len(buffers) - unrouted} of {len(buffers)}")

    # Utilization by unit
    if args.routed:
        lines.append("")
        lines.append("| Unit | LUT cells | Estimate | EBR | Estimate | Multipliers | Estimate |")
        lines.append("|---|---|---|---|---|---|---|")
        for title, prefixes, lut_estimate, ebr_estimate, mult_estimate in UNITS:
            luts = ebrs = mults = 0
            for name, cell in cells.items():
                clean = name.lstrip("\\")
                if not any(clean.startswith(prefix + ".") or clean.startswith(prefix + "_")
                           for prefix in prefixes):
                    continue
                kind = cell["type"]
                luts += kind in LUT_TYPES
                ebrs += kind == "DP16KD"
                mults += kind == "MULT18X18D"
            lines.append(f"| {title} | {luts:,} | {lut_estimate:,} | {ebrs} | {ebr_estimate} | "
                         f"{mults} | {mult_estimate} |")

    text = "\n".join(lines) + "\n"
    print(text)
    if args.markdown:
        Path(args.markdown).write_text(text)
    print(f"pnr_report: {'all clocks and crossings met' if not failed else str(failed) + ' misses'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
