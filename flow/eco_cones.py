"""Cells of the registers and clock gates that a functional change adds.

The resynthesized netlist is compared with the released one by register and
clock-gate name. Each added register and clock gate is written out with the
input cone that synthesis gave it, back to registers and ports that the released
netlist already has, as a Tcl list that the ECO script builds in the layout.
"""

import argparse
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}


def parse(path):
    text = open(path).read()
    body = text[text.index(");", text.index("module ")) + 2:]
    cells = {}
    drivers = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S | re.M):
        master, name, pins_text = match.groups()
        if master in ("input", "output", "wire", "assign", "endmodule"):
            continue
        pins = dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", pins_text))
        cells[name.lstrip("\\")] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or pin.startswith("rd_out"):
                drivers[net] = (name.lstrip("\\"), pin)
    assigns = dict(re.findall(r"assign\s+(\S+)\s*=\s*(\S+)\s*;", body))
    ports = set()
    for match in re.finditer(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", text, re.M):
        high, low, name = match.groups()
        if high is None:
            ports.add(name)
        else:
            for bit in range(int(low), int(high) + 1):
                ports.add(f"{name}[{bit}]")
    return cells, drivers, assigns, ports


def is_register(master):
    return master.startswith(("DFF", "SDF"))


def is_gate(master):
    return master.startswith("ICG")


class Cones:
    def __init__(self, cells, drivers, assigns, ports, released):
        self.cells = cells
        self.drivers = drivers
        self.assigns = assigns
        self.ports = ports
        self.released = released
        self.copied = {}
        self.records = []
        self.count = 0

    def new_net(self, hint):
        self.count += 1
        return f"eco_net_{self.count}"

    def source(self, net):
        """The layout object that stands for a net of the new netlist."""
        while net in self.assigns and net not in self.drivers:
            net = self.assigns[net]
        if net in self.ports:
            return ["port", net]
        if net in ("1'h0", "1'b0"):
            return ["tie", "0"]
        if net in ("1'h1", "1'b1"):
            return ["tie", "1"]
        if net not in self.drivers:
            raise SystemExit(f"eco_cones: net {net} has no driver")
        name, pin = self.drivers[net]
        master, _ = self.cells[name]
        if is_register(master) or is_gate(master) or master.startswith("fakeram"):
            if name in self.released:
                return ["pin", name, pin]
            return ["net", self.output_net(name)]
        return ["net", self.copy_gate(name)]

    def output_net(self, name):
        return f"eco_out_{name}"

    def copy_gate(self, name):
        if name in self.copied:
            return self.copied[name]
        master, pins = self.cells[name]
        out = f"eco_gate_{len(self.copied) + 1}"
        self.copied[name] = out
        connections = []
        for pin, net in pins.items():
            if pin == "Y":
                continue
            connections.append([pin] + self.source(net))
        self.records.append(["gate", out, master, out, connections])
        return out


def tcl(value):
    if isinstance(value, list):
        return "{" + " ".join(tcl(item) for item in value) + "}"
    return value if re.fullmatch(r"[\w.\[\]$:/]+", value) and "[" not in value else "{" + value + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True, help="synthesized netlist of the released layout")
    parser.add_argument("--changed", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    old_cells, _, _, _ = parse(args.released)
    cells, drivers, assigns, ports = parse(args.changed)
    released = {name for name, (master, _) in old_cells.items()
                if is_register(master) or is_gate(master) or master.startswith("fakeram")}
    added = [name for name, (master, _) in cells.items()
             if (is_register(master) or is_gate(master)) and name not in released]
    removed = [name for name in released if name not in cells]
    if removed:
        raise SystemExit(f"eco_cones: the change removes {len(removed)} registers, such as {removed[0]}")
    if not added:
        raise SystemExit("eco_cones: the change adds no register")

    cones = Cones(cells, drivers, assigns, ports, released)

    # each added register or gate borrows its clock and scan enable from a
    # released one on the same clock net, or from a released gate of its module
    by_clock = {}
    for name, (master, pins) in cells.items():
        if name in released and (is_register(master) or is_gate(master)):
            by_clock.setdefault((pins.get("CLK"), is_gate(master)), []).append(name)

    for name in sorted(added, key=lambda item: (not is_gate(cells[item][0]), item)):
        master, pins = cells[name]
        clock_net = pins["CLK"]
        connections = []
        if clock_net in drivers and drivers[clock_net][0] in added:
            connections.append(["CLK", "net", cones.output_net(drivers[clock_net][0])])
        else:
            module = name.split(".", 1)[0]
            candidates = by_clock.get((clock_net, is_gate(master)), [])
            same_module = [item for item in candidates if item.startswith(module + ".")]
            if not candidates:
                raise SystemExit(f"eco_cones: no released cell shares the clock of {name}")
            connections.append(["CLK", "clock_of"] + sorted(same_module or candidates))
        # a new clock gate whose enable synthesis shares with a released gate
        # takes that gate's enable, clock and scan enable
        twins = [other for other, (other_master, other_pins) in cells.items()
                 if is_gate(other_master) and other in released and other_pins.get("ENA") == pins.get("ENA")
                 and other_pins.get("CLK") == clock_net]
        if is_gate(master) and twins:
            connections = [[pin, "pin_of", sorted(twins)[0], pin] for pin in ("CLK", "ENA", "SE")]
            cones.records.append(["gate_cell", name, master, cones.output_net(name), connections])
            continue
        for pin, net in pins.items():
            if pin in ("CLK", "QN", "Q", "GCLK"):
                continue
            if pin == "SE":
                connections.append(["SE", "scan_enable"])
                continue
            connections.append([pin] + cones.source(net))
        kind = "gate_cell" if is_gate(master) else "register"
        cones.records.append([kind, name, master, cones.output_net(name), connections])

    with open(args.out, "w") as out:
        out.write("# generated by flow/eco_cones.py from the two synthesized netlists\n")
        out.write("set eco_records {\n")
        for record in cones.records:
            out.write("  " + tcl(record) + "\n")
        out.write("}\n")
    registers = sum(1 for record in cones.records if record[0] == "register")
    gates = sum(1 for record in cones.records if record[0] == "gate_cell")
    logic = sum(1 for record in cones.records if record[0] == "gate")
    print(f"eco_cones: {registers} registers, {gates} clock gates, {logic} gates in their cones")


if __name__ == "__main__":
    sys.exit(main())
