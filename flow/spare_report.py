#!/usr/bin/env python3
"""Spare cells of a placed or routed layout: count and area by type and region,
tie-offs, open outputs, the revision field's spare ties, and the largest
distance from a standard cell to its nearest cluster."""

import argparse
import re
import sys
from collections import Counter, defaultdict
from fnmatch import fnmatchcase

import check_floorplan
from check_floorplan import Netlist, read_def, read_lefs

CLUSTER_NAME = re.compile(r"^spare_([a-z]+)(\d*)_(\d\d)_([a-z0-9]+)_(\d+)$")
REVISION_NAME = re.compile(r"^spare_revision_(\d+)$")
READ_REGISTER = re.compile(r"^u_regs\.cfg_rdata\[(\d+)\]")
SEQUENTIAL = re.compile(r"^(SDF|DFF|ICG|DHL|DLL)")
TIE_OUTPUT = {"TIELO": "L", "TIEHI": "H"}
BUFFERS = {r"^(BUF|CKBUF|HB)": {"A": "Y"}, r"^(INV|CKINV)": {"A": "Y"}}
NOT_LOGIC = ("TAPCELL", "FILLER", "DECAP")

problems = []


def miss(message):
    problems.append(message)


def fail(message):
    print(f"spare_report: cannot check: {message}", file=sys.stderr)
    sys.exit(2)


check_floorplan.fail = fail


def parse_mix(text):
    words = text.split()
    if not words or len(words) % 2:
        fail(f"mix '{text}' is not pairs of master and count")
    mix = Counter()
    for master, count in zip(words[0::2], words[1::2]):
        mix[master] += int(count)
    return mix


def tie_kind(master):
    return next((kind for kind in TIE_OUTPUT if master.startswith(kind)), None)


# a metal change starts from the wires around a cluster, so the routed share
# of each layer's tracks is read in a box around each cluster's centre
TRACK_BOX = 10.0
TRACK_LAYERS = ("M2", "M3", "M4", "M5", "M6", "M7")


def report_tracks(layout_path, tech_lef, centres):
    tech = check_floorplan.read_text(tech_lef)
    directions = dict(re.findall(r"^LAYER\s+(M\d)\b.*?DIRECTION\s+(HORIZONTAL|VERTICAL)", tech, re.M | re.S))
    text = check_floorplan.read_text(layout_path)
    dbu = int(re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M).group(1))
    pitch = {}
    for axis, step, layer in re.findall(r"^TRACKS\s+([XY])\s+\S+\s+DO\s+\d+\s+STEP\s+(\d+)\s+LAYER\s+(\S+)", text, re.M):
        if layer in TRACK_LAYERS and (axis == "Y") == (directions.get(layer) == "HORIZONTAL"):
            pitch[layer] = int(step) / dbu
    if set(pitch) != set(TRACK_LAYERS):
        fail(f"no track pitch for {sorted(set(TRACK_LAYERS) - set(pitch))}")
    nets = re.search(r"^NETS\s+\d+\s*;(.*?)^END\s+NETS", text, re.M | re.S)
    if not nets:
        fail("DEF has no NETS section")
    boxes = {cluster: (x - TRACK_BOX / 2, y - TRACK_BOX / 2, x + TRACK_BOX / 2, y + TRACK_BOX / 2)
             for cluster, (x, y) in centres.items()}
    used = defaultdict(float)
    segments = 0
    point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
    for layer, body in re.findall(r"(?:ROUTED|NEW)\s+(M\d)\s+([^\n]*)", nets.group(1)):
        if layer not in pitch:
            continue
        body = re.sub(r"RECT\s*\([^)]*\)", "", body)
        points = []
        for x, y in point.findall(body):
            previous = points[-1] if points else (None, None)
            points.append((previous[0] if x == "*" else int(x) / dbu, previous[1] if y == "*" else int(y) / dbu))
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            segments += 1
            for cluster, (left, bottom, right, top) in boxes.items():
                if max(x0, x1) < left or min(x0, x1) > right or max(y0, y1) < bottom or min(y0, y1) > top:
                    continue
                length = (min(max(x0, x1), right) - max(min(x0, x1), left)) + (min(max(y0, y1), top) - max(min(y0, y1), bottom))
                used[cluster, layer] += max(length, 0.0)
    if segments == 0:
        fail(f"{layout_path} holds no routed wire")
    print()
    print(f"tracks free within {TRACK_BOX / 2:.0f} um of each cluster's centre, % of the layer's capacity")
    print(f"{'cluster':<14}" + "".join(f"{layer:>6}" for layer in TRACK_LAYERS))
    least = {}
    for cluster in sorted(boxes):
        shares = []
        for layer in TRACK_LAYERS:
            capacity = (TRACK_BOX / pitch[layer]) * TRACK_BOX
            free = max(0.0, 100.0 * (1 - used[cluster, layer] / capacity))
            shares.append(free)
            least[layer] = min(least.get(layer, 100.0), free)
        print(f"{cluster:<14}" + "".join(f"{share:6.0f}" for share in shares))
    print(f"{'least':<14}" + "".join(f"{least[layer]:6.0f}" for layer in TRACK_LAYERS))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--reach", type=float, required=True, help="largest distance to a cluster, um")
    parser.add_argument("--mix", required=True)
    parser.add_argument("--register-mix", required=True)
    parser.add_argument("--revision", required=True, help="name pattern of the revision tie cells")
    parser.add_argument("--critical", default="", help="triples of class name, cell pattern and cluster count")
    parser.add_argument("--critical-reach", type=float, help="largest distance from a critical class's cell, um")
    parser.add_argument("--used", default="", help="spares that a metal change has taken, as name patterns")
    parser.add_argument("--tech-lef", help="with a routed layout: report the tracks left near each cluster")
    parser.add_argument("--listing", help="file for the spares' names, masters and centres in um")
    args = parser.parse_args()

    masters = read_lefs(args.lef)
    layout = read_def(args.layout)
    components = layout["components"]
    netlist = Netlist(layout, masters)
    critical = args.critical.split()
    if len(critical) % 3 or (critical and args.critical_reach is None):
        fail("--critical takes triples of name, pattern and count, with --critical-reach")
    critical = {name: pattern for name, pattern in zip(critical[0::3], critical[1::3])}
    used_patterns = args.used.split()
    mix = parse_mix(args.mix)
    register_mix = parse_mix(args.register_mix)
    for master in list(mix) + list(register_mix):
        if master not in masters:
            fail(f"no LEF of {master}")

    loads = defaultdict(list)
    for name, net in layout["nets"].items():
        for inst, pin in net["connections"]:
            if inst != "PIN" and netlist.direction(inst, pin) == "INPUT":
                loads[name].append((inst, pin))

    def centre(name):
        item = components[name]
        size = masters[item["master"]]
        return item["x"] + size["width"] / 2, item["y"] + size["height"] / 2

    # a taken spare has left its cluster's tie-low net on every input and drives
    # logic from its output
    taken = []

    def check_taken(name, master, ties):
        taken.append(name)
        for pin, direction in masters[master]["pins"].items():
            if pin in ("VDD", "VSS"):
                continue
            net = netlist.net_of.get((name, pin))
            if net is None:
                miss(f"taken spare {name}/{pin} is open")
            elif direction == "INPUT":
                driver = netlist.driver.get(net)
                if driver is not None and driver[0] in ties and driver[1] == "L" \
                        and not any(fnmatchcase(driver[0], pattern) for pattern in used_patterns):
                    miss(f"taken spare {name}/{pin} is still tied low by {driver[0]}")
            elif direction == "OUTPUT" and not loads.get(net):
                miss(f"taken spare {name}/{pin} drives nothing")

    # clusters by name
    clusters = defaultdict(list)
    revision_spares = {}
    for name in sorted(components):
        if not name.startswith("spare_"):
            continue
        match = CLUSTER_NAME.match(name)
        revision = REVISION_NAME.match(name)
        if match:
            clusters[f"{match.group(1)}{match.group(2)}_{match.group(3)}"].append(name)
        elif revision:
            revision_spares[int(revision.group(1))] = name
        else:
            miss(f"{name} is named neither for a cluster nor for a revision bit")
        if components[name]["status"] not in ("PLACED", "FIXED"):
            miss(f"{name} is not placed")
    if not clusters:
        fail(f"{args.layout} has no spare clusters")

    # mix, ties and open outputs of each cluster
    for cluster, members in sorted(clusters.items()):
        register = cluster.startswith("register")
        expected = (register_mix if register else mix) + Counter({"TIELOx1_ASAP7_75t_R": 1, "TIEHIx1_ASAP7_75t_R": 1})
        found = Counter(components[name]["master"] for name in members)
        if found != expected:
            miss(f"cluster {cluster} holds {dict(found - expected)} more and {dict(expected - found)} fewer than its mix")
        clock = "reg_clk" if register else "core_clk"
        ties = {name for name in members if tie_kind(components[name]["master"])}
        for name in members:
            master = components[name]["master"]
            if any(fnmatchcase(name, pattern) for pattern in used_patterns):
                check_taken(name, master, ties)
                continue
            for pin, direction in masters[master]["pins"].items():
                if pin in ("VDD", "VSS"):
                    continue
                net = netlist.net_of.get((name, pin))
                if direction == "INPUT":
                    if pin == "CLK":
                        root = netlist.net_source(net, BUFFERS)
                        if root is None or root[:2] != ("PIN", clock):
                            miss(f"{name}/CLK is not on the {clock} tree (traced to {root})")
                        continue
                    driver = netlist.driver.get(net)
                    if driver is None or driver[0] not in ties or driver[1] != "L":
                        if driver is not None and any(fnmatchcase(driver[0], pattern) for pattern in used_patterns):
                            continue
                        miss(f"{name}/{pin} is not tied low by its cluster's tie cell (driver {driver})")
                elif direction == "OUTPUT":
                    if name in ties and tie_kind(master) == "TIELO":
                        strangers = [load for load in loads.get(net, []) if load[0] not in members
                                     and not any(fnmatchcase(load[0], pattern) for pattern in used_patterns)]
                        if strangers or not loads.get(net):
                            miss(f"tie net of {name} drives {strangers[:2] or 'nothing'}")
                    elif net is not None and loads.get(net):
                        miss(f"{name}/{pin} drives {loads[net][0]}, but spare outputs stay open")

    # the revision field: one tie cell a bit on its own net, with a spare of
    # the other value beside it
    revision_ties = sorted(name for name, item in components.items()
                           if fnmatchcase(name, args.revision) and tie_kind(item["master"]))
    bits = {}
    for name in revision_ties:
        match = re.search(r"g_bit\[(\d+)\]", name)
        if not match:
            fail(f"cannot read the bit of revision tie {name}")
        bits[int(match.group(1))] = name
    if sorted(bits) != list(range(8)) or len(revision_ties) != 8:
        miss(f"revision tie cells for bits {sorted(bits)}, expected one for each of bits 0 to 7")
    # Each bit of the field is found by the read data register that its tie
    # net reaches, so a metal change may move a bit to its spare or to the
    # other released tie. Ties and spares beside them keep their places.
    def reached_bits(net):
        bits, seen, front = set(), set(), [net]
        for _ in range(8):
            following = []
            for name in front:
                if name is None or name in seen:
                    continue
                seen.add(name)
                for inst, pin in loads.get(name, []):
                    match = READ_REGISTER.match(inst)
                    if match:
                        bits.add(int(match.group(1)) - 8)
                    elif not SEQUENTIAL.match(netlist.master(inst)):
                        following += [netlist.net_of.get((inst, out)) for out, direction
                                      in masters[netlist.master(inst)]["pins"].items() if direction == "OUTPUT"]
            front = following
        return bits

    value = 0
    drivers = defaultdict(list)
    for bit, name in sorted(bits.items()):
        kind = tie_kind(components[name]["master"])
        spare = revision_spares.get(bit)
        if spare is None:
            miss(f"revision bit {bit} has no spare tie cell")
            continue
        spare_kind = tie_kind(components[spare]["master"])
        if spare_kind is None or spare_kind == kind:
            miss(f"{spare} is not a tie cell of the other value than {name}")
            continue
        (x, y), (spare_x, spare_y) = centre(name), centre(spare)
        if abs(x - spare_x) + abs(y - spare_y) > 5.0:
            miss(f"{spare} lies {abs(x - spare_x) + abs(y - spare_y):.1f} um from {name}")
        for tie, tie_type in ((name, kind), (spare, spare_kind)):
            net = netlist.net_of.get((tie, TIE_OUTPUT[tie_type]))
            if net is None or not loads.get(net):
                continue
            if tie == spare and not any(fnmatchcase(spare, pattern) for pattern in used_patterns):
                miss(f"{spare} drives logic, but no change lists it as taken")
            reached = reached_bits(net)
            if len(reached) != 1 or not reached <= set(range(8)):
                miss(f"revision tie {tie} reaches ID bits {sorted(b + 8 for b in reached)}, not one of bits 8 to 15")
                continue
            drivers[reached.pop()].append((tie, tie_type))
    for bit in range(8):
        if len(drivers[bit]) != 1:
            miss(f"ID bit {bit + 8} is driven by {len(drivers[bit])} revision ties, not one")
            continue
        tie, tie_type = drivers[bit][0]
        value |= (tie_type == "TIEHI") << bit
    moved = sorted(bit for bit in range(8) if len(drivers[bit]) == 1 and drivers[bit][0][0] != bits.get(bit))

    # reach: every standard cell of the function within the bound of a cluster
    centres = {}
    for cluster, members in clusters.items():
        points = [centre(name) for name in members]
        centres[cluster] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    farthest = (0.0, None, None)
    function_cells = 0
    for name, item in components.items():
        master = item["master"]
        if name.startswith("spare_") or master.startswith(NOT_LOGIC) or master == check_floorplan.MACRO_MASTER:
            continue
        if master not in masters:
            fail(f"no LEF of {master}")
        function_cells += 1
        x, y = centre(name)
        distance, cluster = min((abs(x - cx) + abs(y - cy), cluster) for cluster, (cx, cy) in centres.items())
        if distance > farthest[0]:
            farthest = (distance, name, cluster)
    if farthest[0] > args.reach:
        miss(f"{farthest[1]} lies {farthest[0]:.1f} um from its nearest cluster {farthest[2]}, bound {args.reach:.1f} um")

    # the classes with the least setup slack, nearer their own clusters
    critical_farthest = {}
    for name, pattern in critical.items():
        if not any(cluster.startswith(f"{name}_") for cluster in clusters):
            miss(f"class {name} has no cluster")
            continue
        cells = [inst for inst in components if fnmatchcase(inst, pattern) and not inst.startswith("spare_")]
        if not cells:
            miss(f"class {name}: no cell matches {pattern}")
            continue
        worst = (0.0, None)
        for inst in cells:
            x, y = centre(inst)
            distance = min(abs(x - cx) + abs(y - cy) for cx, cy in centres.values())
            worst = max(worst, (distance, inst), key=lambda item: item[0])
        critical_farthest[name] = (worst[0], worst[1], len(cells))
        if worst[0] > args.critical_reach:
            miss(f"{worst[1]} of class {name} lies {worst[0]:.1f} um from its nearest cluster, "
                 f"bound {args.critical_reach:.1f} um")

    # report
    spares = [name for members in clusters.values() for name in members] + list(revision_spares.values())
    by_type = Counter(components[name]["master"] for name in spares)
    by_region = Counter()
    for cluster, members in clusters.items():
        by_region[re.sub(r"_\d\d$", "", cluster)] += len(members)
    by_region["revision"] = len(revision_spares)
    area = {master: count * masters[master]["width"] * masters[master]["height"] for master, count in by_type.items()}
    print(f"{'type':<24} {'cells':>6} {'area um2':>9}")
    for master, count in sorted(by_type.items()):
        print(f"{master:<24} {count:>6} {area[master]:>9.2f}")
    print(f"{'total':<24} {len(spares):>6} {sum(area.values()):>9.2f}")
    print()
    print(f"{'region':<24} {'clusters':>8} {'cells':>6}")
    for region, count in sorted(by_region.items()):
        number = sum(1 for cluster in clusters if re.sub(r"_\d\d$", "", cluster) == region)
        print(f"{region:<24} {number:>8} {count:>6}")
    print()
    print(f"spare_report: {len(spares)} spare cells in {len(clusters)} clusters and {len(revision_spares)} beside the "
          f"revision ties, {sum(area.values()):.2f} um2, against {function_cells} function cells")
    print(f"spare_report: farthest cell {farthest[1]} at {farthest[0]:.1f} um from cluster {farthest[2]}, "
          f"bound {args.reach:.1f} um")
    for name, (distance, inst, count) in sorted(critical_farthest.items()):
        print(f"spare_report: class {name}, {count} cells: farthest {inst} at {distance:.1f} um, "
              f"bound {args.critical_reach:.1f} um")
    for pattern in used_patterns:
        if not any(fnmatchcase(name, pattern) for name in spares):
            miss(f"no spare matches the taken name {pattern}")
    if used_patterns:
        print()
        print(f"{'taken spare':<32} {'master':<24} {'region':<12} {'x um':>8} {'y um':>8}")
        taken += [spare for spare in revision_spares.values() if any(fnmatchcase(spare, pattern) for pattern in used_patterns)]
        for name in sorted(taken):
            x, y = centre(name)
            match = CLUSTER_NAME.match(name)
            region = f"{match.group(1)}{match.group(2)}" if match else "revision"
            print(f"{name:<32} {components[name]['master']:<24} {region:<12} {x:>8.2f} {y:>8.2f}")
        print(f"spare_report: {len(taken)} spares taken by a change, the other "
              f"{len(spares) - len(taken)} tied off as placed")
    print(f"spare_report: revision field reads 0x{value:02X}" + (f", ID bits {[bit + 8 for bit in moved]} on another "
                                                                 f"tie than their own" if moved else ""))
    if args.tech_lef:
        report_tracks(args.layout, args.tech_lef, centres)
    if args.listing:
        with open(args.listing, "w") as listing:
            for name in sorted(spares):
                x, y = centre(name)
                listing.write(f"{name} {components[name]['master']} {x:.3f} {y:.3f}\n")
    if problems:
        for problem in problems[:20]:
            print(f"spare_report: MISS {problem}")
        if len(problems) > 20:
            print(f"spare_report: {len(problems) - 20} more misses")
        sys.exit(1)
    print("spare_report: PASS")


if __name__ == "__main__":
    main()
