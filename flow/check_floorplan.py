#!/usr/bin/env python3
"""Hold a placed bfe layout and the flow settings to the floorplan and scan targets."""

import argparse
import csv
import gzip
import os
import re
import sys
from collections import defaultdict
from fnmatch import fnmatchcase
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from pin_order import read_pin_order

UTILIZATION = 0.48
UTILIZATION_TOLERANCE = 0.005
TOP_SIGNAL_LAYER = "M7"
SUPPLY_LAYERS = {"M8", "M9"}
CORE_CHAINS = 7
SITE_WIDTH = 0.054
MACRO_MASTER = "fakeram7_256x256"
SPARE_PREFIX = "spare_"

# the first and last register of a chain lie within this share of the core's
# width of the easternmost register of their half of the chain
CHAIN_END_SHARE = 0.15

# farthest that a lane's egress pins may centre from its macro, in um
LANE_PIN_REACH = 50.0

# pin directions a register trace may cross
BUFFER_PINS = {"A": "Y"}
GATE_PINS = {"CLK": "GCLK"}

problems = []


def miss(message):
    problems.append(message)


def fail(message):
    print(f"check_floorplan: cannot check: {message}", file=sys.stderr)
    sys.exit(2)


def read_text(path):
    try:
        if str(path).endswith(".gz"):
            return gzip.open(path, "rt").read()
        return Path(path).read_text()
    except OSError as error:
        fail(f"{path}: {error.strerror}")


def plain(name):
    return name.replace("\\", "")


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    if not match:
        fail(f"unknown layer {layer}")
    return int(match.group(1))


# inputs

def read_make_settings(*paths):
    settings = {}
    for path in paths:
        for line in read_text(path).splitlines():
            match = re.match(r"\s*(?:override\s+)?(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lefs(paths):
    masters = {}
    for path in paths:
        text = read_text(path)
        for block in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
            name, body = block.group(1), block.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if not size:
                fail(f"{path}: {name} has no SIZE")
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "INOUT"
            masters[name] = {"width": float(size.group(1)), "height": float(size.group(2)), "pins": pins}
    if MACRO_MASTER not in masters:
        fail(f"no LEF of {MACRO_MASTER}")
    return masters


def def_sections(text):
    sections = {}
    for name in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.M | re.S)
        if not match:
            fail(f"DEF has no {name} section")
        sections[name] = [entry.strip() for entry in match.group(1).split(";") if entry.strip().startswith("-")]
    return sections


def read_def(path):
    text = read_text(path)
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not units or not die:
        fail(f"{path}: no UNITS or DIEAREA")
    dbu = int(units.group(1))
    sections = def_sections(text)

    components = {}
    for entry in sections["COMPONENTS"]:
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", match.group(3))
        components[plain(match.group(1))] = {
            "master": match.group(2),
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / dbu if place else None,
            "y": int(place.group(3)) / dbu if place else None,
            "orient": place.group(4) if place else None,
        }

    pins = {}
    for entry in sections["PINS"]:
        name = plain(entry.split()[1])
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry)
        if place and place.group(4) != "N":
            fail(f"pin {name} is turned {place.group(4)}, which this check does not read")
        net = re.search(r"\+\s+NET\s+(\S+)", entry)
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", entry)
        pins[name] = {
            "direction": direction.group(1) if direction else None,
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) / dbu if place else None,
            "y": int(place.group(3)) / dbu if place else None,
            "box": [(int(place.group(2 + index % 2)) + int(layer.group(2 + index))) / dbu for index in range(4)]
            if place and layer else None,
            "net": plain(net.group(1)) if net else None,
            "special": "+ SPECIAL" in entry,
        }

    nets = {}
    for entry in sections["NETS"]:
        name = plain(entry.split()[1])
        connections = [(plain(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)]
        routed_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", entry))
        nets[name] = {"connections": connections, "layers": routed_layers}

    special_layers = set()
    for entry in sections["SPECIALNETS"]:
        special_layers |= set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", entry))

    return {
        "die": [int(value) / dbu for value in die.groups()],
        "components": components,
        "pins": pins,
        "nets": nets,
        "special_layers": special_layers,
    }


def netlist_masters(path):
    text = read_text(path)
    return re.findall(r"^\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\(", text, re.M)






def read_chains(path):
    lines = read_text(path).splitlines()
    rows = list(csv.DictReader(lines))
    if not rows or "chain" not in rows[0]:
        fail(f"{path}: no chain rows")
    chains = defaultdict(list)
    clocks = {}
    for row in rows:
        chain = int(row["chain"])
        chains[chain].append(plain(row["instance"]))
        clocks.setdefault(chain, set()).add(row["clock"])
    return chains, clocks


# connectivity

class Netlist:
    def __init__(self, layout, masters):
        self.components = layout["components"]
        self.masters = masters
        self.net_of = {}
        self.driver = {}
        for name, net in layout["nets"].items():
            for inst, pin in net["connections"]:
                self.net_of[(inst, pin)] = name
                if inst == "PIN":
                    if layout["pins"].get(pin, {}).get("direction") == "INPUT":
                        self.driver[name] = ("PIN", pin)
                elif self.direction(inst, pin) == "OUTPUT":
                    self.driver[name] = (inst, pin)

    def direction(self, inst, pin):
        master = self.components.get(inst, {}).get("master")
        return self.masters.get(master, {}).get("pins", {}).get(pin)

    def master(self, inst):
        return self.components.get(inst, {}).get("master", "")

    def source(self, inst, pin, through):
        """Driver of a pin's net, followed back through the given cell kinds, with
        the count of inverters passed."""
        return self.net_source(self.net_of.get((inst, pin)), through)

    def net_source(self, net, through):
        inversions = 0
        for _ in range(200):
            if net is None or net not in self.driver:
                return None
            driver, driver_pin = self.driver[net]
            if driver == "PIN":
                return ("PIN", driver_pin, inversions)
            master = self.master(driver)
            step = None
            for prefix, pins in through.items():
                if re.match(prefix, master):
                    step = {output: input_pin for input_pin, output in pins.items()}.get(driver_pin)
            if step is None:
                return (driver, driver_pin, inversions)
            if re.match(r"^(INV|CKINV)", master):
                inversions += 1
            net = self.net_of.get((driver, step))
        return None


# checks

def check_settings(settings):
    if settings.get("MAX_ROUTING_LAYER") != TOP_SIGNAL_LAYER:
        miss(f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, signals stop at {TOP_SIGNAL_LAYER}")
    low = settings.get("MIN_ROUTING_LAYER", "")
    if not re.fullmatch(r"M[12]", low):
        miss(f"MIN_ROUTING_LAYER is {low or 'unset'}")
    for name in ("CORE_AREA", "DIE_AREA", "MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y"):
        if name not in settings:
            miss(f"{name} is not set by the floorplan")


def check_utilization(netlist_path, masters, core):
    area = 0.0
    count = 0
    for master, _ in netlist_masters(netlist_path):
        if master in masters:
            area += masters[master]["width"] * masters[master]["height"]
            count += 1
    if count == 0:
        fail(f"{netlist_path}: no cell instances found")
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = area / core_area
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        miss(f"starting utilization {utilization:.1%}, target {UTILIZATION:.0%}")
    return utilization


def check_macros(layout, masters, core, halo, lanes):
    macros = sorted(((name, item) for name, item in layout["components"].items() if item["master"] == MACRO_MASTER),
                    key=lambda pair: pair[1]["x"] if pair[1]["x"] is not None else -1)
    if len(macros) != lanes:
        miss(f"{len(macros)} macros for {lanes} lanes")
    width = masters[MACRO_MASTER]["width"]
    height = masters[MACRO_MASTER]["height"]
    rows = {item["y"] for _, item in macros}
    if len(rows) != 1:
        miss(f"macros stand on {len(rows)} rows, not one")

    for index, (name, item) in enumerate(macros):
        expected = "FN" if index % 2 == 0 else "N"
        if item["status"] != "FIXED":
            miss(f"macro {name} is {item['status']}")
            continue
        if item["orient"] != expected:
            miss(f"macro {name} is {item['orient']}, the facing pair needs {expected}")
        if item["x"] < core[0] - 1e-6 or item["x"] + width > core[2] + 1e-6 or \
                item["y"] < core[1] or item["y"] + height > core[3]:
            miss(f"macro {name} leaves the core")
        if abs(round((item["x"] - core[0]) / SITE_WIDTH) * SITE_WIDTH - (item["x"] - core[0])) > 1e-6:
            miss(f"macro {name} is off the site grid")

    channels = []
    for left, right in zip(macros, macros[1:]):
        gap = right[1]["x"] - left[1]["x"] - width
        if left[1]["orient"] == "FN":
            channels.append(gap)
            if gap < 2 * halo[0] + 5.0:
                miss(f"channel right of {left[0]} is {gap:.2f} um")
        elif gap > 2 * halo[0] + 1e-6:
            miss(f"back-to-back gap right of {left[0]} is {gap:.2f} um, more than the halos")
        if gap < -1e-6:
            miss(f"{left[0]} overlaps {right[0]}")
    return macros, channels


def check_keepouts(layout, macros, halo, masters):
    zones = []
    for name, item in macros:
        width = masters[MACRO_MASTER]["width"]
        height = masters[MACRO_MASTER]["height"]
        zones.append((item["x"] - halo[0], item["y"] - halo[1], item["x"] + width + halo[0],
                      item["y"] + height + halo[1], name))
    intruders = 0
    unplaced = 0
    for name, item in layout["components"].items():
        master = masters.get(item["master"])
        if master is None:
            fail(f"no LEF for {item['master']}")
        if item["master"] == MACRO_MASTER:
            continue
        if item["x"] is None:
            unplaced += 1
            continue
        x0, y0 = item["x"], item["y"]
        x1, y1 = x0 + master["width"], y0 + master["height"]
        for zx0, zy0, zx1, zy1, macro in zones:
            if x0 < zx1 - 1e-6 and x1 > zx0 + 1e-6 and y0 < zy1 - 1e-6 and y1 > zy0 + 1e-6:
                intruders += 1
                if intruders <= 5:
                    miss(f"{name} sits in the keep-out of {macro}")
    if intruders > 5:
        miss(f"{intruders} cells in macro keep-outs")
    if unplaced:
        miss(f"{unplaced} cells unplaced")


def check_gaps(layout, masters):
    """No gap of exactly one site between neighbours in a row: its filler is banned."""
    rows = defaultdict(list)
    for name, item in layout["components"].items():
        if item["master"] == MACRO_MASTER or item["x"] is None:
            continue
        rows[round(item["y"], 3)].append((item["x"], item["x"] + masters[item["master"]]["width"], name))
    gaps = []
    for cells in rows.values():
        cells.sort()
        for left, right in zip(cells, cells[1:]):
            if abs(right[0] - left[1] - SITE_WIDTH) < 1e-4:
                gaps.append(right[2])
    if gaps:
        miss(f"{len(gaps)} gaps of one site, such as left of {gaps[0]}")


def check_pins(layout, groups, macros, masters, die):
    ordered = [port for group in groups for port in group["ports"]]
    signal_pins = {name for name, pin in layout["pins"].items() if not pin["special"]}
    if set(ordered) != signal_pins:
        missing = sorted(signal_pins - set(ordered))[:5]
        extra = sorted(set(ordered) - signal_pins)[:5]
        miss(f"pins and pin order differ: unordered {missing}, absent {extra}")

    for group in groups:
        edge = group["edge"]
        places = [layout["pins"][port] for port in group["ports"] if port in layout["pins"]]
        for port, pin in zip(group["ports"], places):
            if pin["x"] is None:
                miss(f"pin {port} is not placed")
                continue
            box = pin["box"]
            if box is None or box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]:
                miss(f"pin {port} reaches outside the die")
                continue
            on_edge = {"north": abs(box[3] - die[3]) < 1e-3, "south": abs(box[1] - die[1]) < 1e-3,
                       "east": abs(box[2] - die[2]) < 1e-3}.get(edge)
            if on_edge is None:
                miss(f"group {group['group']} names edge {edge}")
                break
            if not on_edge:
                miss(f"pin {port} is off the {edge} edge")
            if layer_number(pin["layer"]) > layer_number(TOP_SIGNAL_LAYER):
                miss(f"pin {port} is on {pin['layer']}")

        along = [pin["x"] if edge != "east" else -pin["y"] for pin in places if pin["x"] is not None]
        if along != sorted(along):
            miss(f"pins of {group['group']} are out of order")
        if group["place"].startswith("lane ") and along:
            lane = int(group["place"].split()[1])
            if lane < len(macros):
                centre = macros[lane][1]["x"] + masters[MACRO_MASTER]["width"] / 2
                middle = (along[0] + along[-1]) / 2
                if abs(middle - centre) > LANE_PIN_REACH:
                    miss(f"pins of {group['group']} are {middle - centre:.1f} um from their lane")

    south = [group for group in groups if group["edge"] == "south" and group["place"].startswith("lane ")]
    starts = [min(layout["pins"][port]["x"] for port in group["ports"]) for group in south]
    if starts != sorted(starts):
        miss("egress lanes are out of lane order on the south edge")


def check_layers(layout):
    for name, net in layout["nets"].items():
        high = [layer for layer in net["layers"] if layer_number(layer) > layer_number(TOP_SIGNAL_LAYER)]
        if high:
            miss(f"signal net {name} uses {sorted(high)}")
    if not SUPPLY_LAYERS <= layout["special_layers"]:
        miss(f"the grid lacks {sorted(SUPPLY_LAYERS - layout['special_layers'])}")


def same_polarity(found, expected):
    return found is not None and found[:2] == expected and found[2] % 2 == 0


def check_chains(layout, netlist, chains, clocks, core):
    scan_flops = {name for name, item in layout["components"].items() if item["master"].startswith("SDF")}
    other_flops = [name for name, item in layout["components"].items() if item["master"].startswith("DFF")]
    if other_flops:
        miss(f"{len(other_flops)} registers without scan, such as {other_flops[0]}")
    expected = {chain: "core_clk" for chain in range(CORE_CHAINS)}
    expected[CORE_CHAINS] = "reg_clk"
    if set(chains) != set(expected):
        miss(f"chains {sorted(chains)}, expected {sorted(expected)}")

    seen = defaultdict(int)
    through = {r"^(BUF|INV|CKINV|HB)": BUFFER_PINS, r"^ICG": GATE_PINS}
    through_buffers = {r"^(BUF|INV|CKINV|HB)": BUFFER_PINS}
    for chain, order in sorted(chains.items()):
        clock = expected.get(chain)
        if clocks.get(chain) != {clock}:
            miss(f"chain {chain} is listed on {sorted(clocks.get(chain, []))}, expected {clock}")
        for inst in order:
            seen[inst] += 1
        previous = ("PIN", f"scan_in[{chain}]")
        for inst in order:
            if inst not in scan_flops:
                miss(f"chain {chain} lists {inst}, which is not a scan register")
                break
            if not same_polarity(netlist.source(inst, "SI", through_buffers), previous):
                miss(f"chain {chain} breaks at {inst}")
                break
            previous = (inst, "QN")
            root = netlist.source(inst, "CLK", through)
            if root is None or root[:2] != ("PIN", clock):
                miss(f"{inst} in chain {chain} is clocked from {root}")
                break
            enable = netlist.source(inst, "SE", through_buffers)
            if not same_polarity(enable, ("PIN", "scan_en")):
                miss(f"{inst} in chain {chain} takes its enable from {enable}")
                break
        if not order:
            continue
        out_net = layout["pins"].get(f"scan_out[{chain}]", {}).get("net")
        if not same_polarity(netlist.net_source(out_net, through_buffers), (order[-1], "QN")):
            miss(f"scan_out[{chain}] is not driven by the last register of its chain")

        # no chain ends on the first stage of a synchronizer
        data = netlist.source(order[-1], "D", through_buffers)
        if data is not None:
            if data[0] == "PIN" and data[1].endswith("rst_n"):
                miss(f"chain {chain} ends on {order[-1]}, the first stage of a reset synchronizer")
            elif data[0] != "PIN" and netlist.master(data[0]).startswith("SDF"):
                if netlist.source(data[0], "CLK", through)[:2] != ("PIN", clock):
                    miss(f"chain {chain} ends on {order[-1]}, the first stage of a synchronizer")

        # the chain runs out west and back, so each end is near the east end of its half
        half = len(order) // 2
        for end, part in ((order[0], order[:max(half, 1)]), (order[-1], order[half:])):
            eastmost = max(layout["components"][inst]["x"] for inst in part)
            if eastmost - layout["components"][end]["x"] > CHAIN_END_SHARE * (core[2] - core[0]):
                miss(f"chain {chain} starts or ends at {end}, away from the east edge")

    # Spare registers stand outside the chains until a metal change takes one
    # (BFE_SPARE_USED, name patterns), which must then be in a chain.
    used = os.environ.get("BFE_SPARE_USED", "").split()
    spares = {name for name in scan_flops if name.startswith(SPARE_PREFIX)
              and not any(fnmatchcase(name, pattern) for pattern in used)}
    for inst in sorted(spares & set(seen)):
        miss(f"spare register {inst} is in a chain")
    unchained = scan_flops - set(seen) - spares
    if unchained:
        miss(f"{len(unchained)} scan registers in no chain, such as {sorted(unchained)[0]}")
    repeated = [inst for inst, count in seen.items() if count > 1]
    if repeated:
        miss(f"{len(repeated)} registers in more than one chain place, such as {repeated[0]}")
    return len(spares)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--pin-order", required=True)
    args = parser.parse_args()

    settings = read_make_settings(args.config, args.floorplan)
    masters = read_lefs(args.lef)
    layout = read_def(args.layout)
    try:
        groups = read_pin_order(args.pin_order)
    except (OSError, ValueError) as error:
        fail(str(error))
    chains, clocks = read_chains(args.chains)

    check_settings(settings)
    try:
        core = [float(value) for value in settings["CORE_AREA"].split()]
        halo = (float(settings["MACRO_ROWS_HALO_X"]), float(settings["MACRO_ROWS_HALO_Y"]))
    except (KeyError, ValueError):
        fail("CORE_AREA or the macro halos are not readable")
    lanes = sum(1 for name in layout["pins"] if name.startswith("eg_copy["))

    utilization = check_utilization(args.netlist, masters, core)
    macros, channels = check_macros(layout, masters, core, halo, lanes)
    check_keepouts(layout, macros, halo, masters)
    check_gaps(layout, masters)
    check_pins(layout, groups, macros, masters, layout["die"])
    check_layers(layout)
    spare_registers = check_chains(layout, Netlist(layout, masters), chains, clocks, core)

    print(f"check_floorplan: {args.layout}: utilization {utilization:.1%} at the start, {lanes} macros, "
          f"channels {min(channels, default=0):.2f} um, {sum(len(order) for order in chains.values())} "
          f"registers in {len(chains)} chains, {spare_registers} spare registers outside them")
    if problems:
        for problem in problems:
            print(f"check_floorplan: MISS {problem}")
        sys.exit(1)
    print("check_floorplan: PASS")


if __name__ == "__main__":
    main()
