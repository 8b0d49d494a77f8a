#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py : floorplan, scan and SLVT targets on a placed design
# ----------------------------------------------------------------------------

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# ============================================================================
# Targets
# ============================================================================
UTILIZATION_PCT    = 48.0
UTILIZATION_SLACK  = 1.0
FROZEN_DIE_UM      = (481.680, 120.420)
ASPECT             = 4.0
ASPECT_SLACK       = 0.01
HALO_UM            = 2.0
CHANNEL_UM         = 10.0
CHAINS             = 32
CHAIN_BALANCE      = 0.05
SLVT_SHARE_PCT     = 28.0
MACRO_COUNTS       = {"fakeram_256x64": 8, "fakeram7_256x32": 1, "fakeram_32x46": 1}
MACRO_ORIENTS      = {"R0", "MY"}
EDGE_LAYERS        = {"north": {"M5", "M7"}, "south": {"M5", "M7"}, "west": {"M4", "M6"}}
SIGNAL_TOP_LAYER   = 7
SUPPLY_LAYERS      = {"M8", "M9"}
SUPPLY_PIN_LAYER   = "M9"
EDGE_TOLERANCE_UM  = 0.01


# ============================================================================
# Facts
# ============================================================================
def layout_facts(odb):
    if not Path(odb).is_file():
        raise SystemExit(f"check_floorplan: missing database {odb}")
    with tempfile.TemporaryDirectory() as folder:
        out = Path(folder) / "facts.json"
        environment = dict(os.environ, FACTS_ODB=str(odb), FACTS_FILE=str(out))
        run = subprocess.run(
            ["openroad", "-no_init", "-exit", str(ROOT / "tests/floorplan_facts.tcl")],
            env=environment, capture_output=True, text=True, timeout=900)
        if run.returncode != 0 or not out.is_file():
            sys.stderr.write(run.stdout[-3000:] + run.stderr[-3000:])
            raise SystemExit(f"check_floorplan: openroad could not read {odb}")
        return json.loads(out.read_text())


def flow_settings():
    place = (ROOT / "flow/place.tcl").read_text()
    pdn = (ROOT / "flow/pdn.tcl").read_text()
    routing = re.search(r"set_routing_layers\s+-signal\s+(\S+)\s+-clock\s+(\S+)", place)
    if not routing:
        raise SystemExit("check_floorplan: no set_routing_layers line in flow/place.tcl")
    pins = re.search(r"define_pdn_grid\s+-name\s+core\b.*-pins\s+(\S+)", pdn)
    straps = re.findall(r"add_pdn_stripe\s+-grid\s+core\s+-layer\s+(M\d)", pdn)
    return {
        "signal_layers": routing.group(1),
        "clock_layers": routing.group(2),
        "supply_pin_layer": pins.group(1) if pins else "",
        "strap_layers": straps,
    }


# ============================================================================
# Rules
# ============================================================================
def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grown(box, amount):
    return [box[0] - amount, box[1] - amount, box[2] + amount, box[3] + amount]


def contains(outer, inner):
    return (outer[0] <= inner[0] + 1e-3 and outer[1] <= inner[1] + 1e-3
            and outer[2] >= inner[2] - 1e-3 and outer[3] >= inner[3] - 1e-3)


def top_layer(span):
    return int(span.split("-")[-1].lstrip("M"))


def edge_of(box, die):
    if abs(box[3] - die[3]) < EDGE_TOLERANCE_UM:
        return "north"
    if abs(box[1] - die[1]) < EDGE_TOLERANCE_UM:
        return "south"
    if abs(box[0] - die[0]) < EDGE_TOLERANCE_UM:
        return "west"
    if abs(box[2] - die[2]) < EDGE_TOLERANCE_UM:
        return "east"
    return "inside"


def check_outline(floorplan, misses):
    die, core = floorplan["die"], floorplan["core"]
    width, height = die[2] - die[0], die[3] - die[1]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * (floorplan["cell_area"] + floorplan["macro_area"]) / core_area

    # The outline was sized at 48% from the first synthesis and is frozen with
    # the RTL, so a later netlist may fill less of it but never more.
    if abs(width - FROZEN_DIE_UM[0]) > EDGE_TOLERANCE_UM or abs(height - FROZEN_DIE_UM[1]) > EDGE_TOLERANCE_UM:
        misses.append(f"die {width:.3f} x {height:.3f} um, frozen outline {FROZEN_DIE_UM[0]} x {FROZEN_DIE_UM[1]} um")
    if utilization > UTILIZATION_PCT + UTILIZATION_SLACK:
        misses.append(f"utilization at floorplan {utilization:.2f}%, at most {UTILIZATION_PCT + UTILIZATION_SLACK}%")
    if width <= height:
        misses.append(f"long axis is not east-west ({width:.2f} x {height:.2f} um)")
    if abs(width / height - ASPECT) > ASPECT * ASPECT_SLACK:
        misses.append(f"aspect ratio {width / height:.3f}, target {ASPECT}:1")
    return utilization


def check_macros(placed, misses):
    counts = {}
    for macro in placed["macros"]:
        counts[macro["master"]] = counts.get(macro["master"], 0) + 1
        if macro["orient"] not in MACRO_ORIENTS:
            misses.append(f"macro {macro['name']} is {macro['orient']}, not upright (R0 or MY)")
        if macro["status"] not in {"FIRM", "LOCKED", "COVER"}:
            misses.append(f"macro {macro['name']} is {macro['status']}, not fixed")
        if not contains(placed["core"], macro["box"]):
            misses.append(f"macro {macro['name']} leaves the core")
    if counts != MACRO_COUNTS:
        misses.append(f"macros {counts}, expected {MACRO_COUNTS}")

    for macro in placed["macros"]:
        halo = grown(macro["box"], HALO_UM)
        if not any(contains(blockage, halo) for blockage in placed["blockages"]):
            misses.append(f"macro {macro['name']} has no {HALO_UM} um keep-out")
        if any(overlaps(row, halo) for row in placed["rows"]):
            misses.append(f"a row enters the keep-out of {macro['name']}")
        intruders = [cell["name"] for cell in placed["cells_near_macros"] if overlaps(cell["box"], halo)]
        if intruders:
            misses.append(f"{len(intruders)} cells inside the keep-out of {macro['name']}, first {intruders[0]}")

        box = macro["box"]
        if macro["orient"] == "R0":
            channel = [box[0] - CHANNEL_UM, box[1], box[0], box[3]]
        else:
            channel = [box[2], box[1], box[2] + CHANNEL_UM, box[3]]
        blocked = [other["name"] for other in placed["macros"]
                   if other is not macro and overlaps(other["box"], channel)]
        if blocked or not contains(placed["core"], channel):
            misses.append(f"macro {macro['name']} has no {CHANNEL_UM} um channel on its pin edge")


def check_pins(placed, misses):
    die = placed["die"]
    spans = {}
    for pin in placed["pins"]:
        name, layer = pin["name"], pin["layer"]
        if pin["use"] in {"POWER", "GROUND"}:
            if layer != SUPPLY_PIN_LAYER:
                misses.append(f"supply pin {name} on {layer}, not {SUPPLY_PIN_LAYER}")
            continue
        edge = edge_of(pin["box"], die)
        link = re.match(r"^(rx|tx)(\d)_", name)
        if link:
            port = int(link.group(2))
            wanted = "north" if port < 4 else "south"
            centre = (pin["box"][0] + pin["box"][2]) / 2
            low, high = spans.get(port, (centre, centre))
            spans[port] = (min(low, centre), max(high, centre))
        else:
            wanted = "west"
        if edge != wanted:
            misses.append(f"pin {name} on the {edge} edge, not {wanted}")
        elif layer not in EDGE_LAYERS[edge]:
            misses.append(f"pin {name} on {layer}, not {' or '.join(sorted(EDGE_LAYERS[edge]))}")

    # Each port's pins sit over its own queue RAM's column, in column order.
    for port in range(8):
        if port not in spans:
            misses.append(f"port {port} has no pins")
    for port in (0, 1, 2, 4, 5, 6):
        if port in spans and port + 1 in spans and not spans[port][1] < spans[port + 1][0]:
            misses.append(f"port {port} pins are not west of port {port + 1}")
    for macro in placed["macros"]:
        if macro["master"] != "fakeram_256x64":
            continue
        digits = re.findall(r"\d+", macro["name"])
        port = int(digits[0]) if len(digits) == 1 else -1
        centre = (macro["box"][0] + macro["box"][2]) / 2
        if port not in spans or not spans[port][0] - CHANNEL_UM <= centre <= spans[port][1] + CHANNEL_UM:
            misses.append(f"queue RAM {macro['name']} is not in the column of port {port}")


def check_layers(placed, settings, misses):
    if top_layer(settings["signal_layers"]) > SIGNAL_TOP_LAYER:
        misses.append(f"signals routed on {settings['signal_layers']}, above M{SIGNAL_TOP_LAYER}")
    if top_layer(settings["clock_layers"]) > SIGNAL_TOP_LAYER:
        misses.append(f"clocks routed on {settings['clock_layers']}, above M{SIGNAL_TOP_LAYER}")
    if settings["supply_pin_layer"] != SUPPLY_PIN_LAYER:
        misses.append(f"grid pins on {settings['supply_pin_layer'] or 'no layer'}, not {SUPPLY_PIN_LAYER}")
    if not SUPPLY_LAYERS <= set(settings["strap_layers"]) or not SUPPLY_LAYERS <= set(placed["supply_layers"]):
        misses.append(f"no supply straps on {' and '.join(sorted(SUPPLY_LAYERS))}")


def check_flavours(placed, misses):
    if "logic_cells" not in placed or "slvt_cells" not in placed or placed["logic_cells"] <= 0:
        misses.append("no cell counts in the placed facts")
        return None
    share = 100.0 * placed["slvt_cells"] / placed["logic_cells"]
    if share > SLVT_SHARE_PCT:
        misses.append(f"SLVT {share:.1f}% of instances, limit {SLVT_SHARE_PCT}%")
    return share


def check_scan(placed, misses):
    chains = placed["chains"]
    stitched = [chain for chain in chains if chain["flops"] > 0]
    if len(stitched) != CHAINS:
        misses.append(f"{len(stitched)} scan chains, expected {CHAINS}")
    if placed["chained_flops"] != placed["scan_flops"]:
        misses.append(f"{placed['chained_flops']} of {placed['scan_flops']} scan flops are on chains")
    for chain in stitched:
        index = chain["in"][len("scan_in"):]
        if chain["problem"]:
            misses.append(f"chain {chain['in']}: {chain['problem']}")
        if chain["out"] != "scan_out" + index:
            misses.append(f"chain {chain['in']} ends at {chain['out'] or 'nothing'}")
        if "sync" in chain["last"].lower():
            misses.append(f"chain {chain['in']} ends on synchronizer flop {chain['last']}")
        tree = None
        latched = False
        for kind, name in chain["elements"]:
            if kind == "latch":
                latched = True
                continue
            if tree is not None and name != tree and not latched:
                misses.append(f"chain {chain['in']} passes from {tree} to {name} without a lockup latch")
            tree, latched = name, False
    if stitched:
        lengths = [chain["flops"] for chain in stitched]
        spread = (max(lengths) - min(lengths)) / max(lengths)
        if spread > CHAIN_BALANCE:
            misses.append(f"chain lengths {min(lengths)} to {max(lengths)}, {100 * spread:.1f}% apart")
        return lengths
    return []


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", default=str(ROOT / "build/flow/floorplan.odb"))
    parser.add_argument("--placed", default=str(ROOT / "build/flow/placed.odb"))
    parser.add_argument("--facts", help="check a stored facts file instead of the databases")
    parser.add_argument("--save", help="write the facts read from the databases to this file")
    arguments = parser.parse_args()

    if arguments.facts:
        facts = json.loads(Path(arguments.facts).read_text())
    else:
        facts = {
            "floorplan": layout_facts(arguments.floorplan),
            "placed": layout_facts(arguments.placed),
            "settings": flow_settings(),
        }
        if arguments.save:
            Path(arguments.save).write_text(json.dumps(facts))

    misses = []
    utilization = check_outline(facts["floorplan"], misses)
    check_macros(facts["placed"], misses)
    check_pins(facts["placed"], misses)
    check_layers(facts["placed"], facts["settings"], misses)
    lengths = check_scan(facts["placed"], misses)
    share = check_flavours(facts["placed"], misses)

    die = facts["floorplan"]["die"]
    print(f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, utilization {utilization:.2f}%")
    if lengths:
        print(f"{len(lengths)} chains of {min(lengths)} to {max(lengths)} flops")
    if share is not None:
        print(f"SLVT {facts['placed']['slvt_cells']} of {facts['placed']['logic_cells']} instances, {share:.1f}%")
    for miss in misses:
        print(f"MISS {miss}")
    print("FLOORPLAN FAIL" if misses else "FLOORPLAN PASS")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
