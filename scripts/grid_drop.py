#!/usr/bin/env python3
"""Static drop of one supply net of the hsc_asap7 grid, fed at M9 points, from a grid_dump.tcl file."""
import argparse
import sys

import numpy as np
from scipy.sparse import coo_matrix
from scipy.sparse.csgraph import connected_components
from scipy.sparse.linalg import splu

# A pin or via centre lies on a wire within this distance (um); node positions are kept to 1 nm.
TOUCH = 0.002
DIGITS = 3


def fail(message):
    print(f"grid_drop: error: {message}")
    sys.exit(1)


def read_dump(path):
    supply, die, ohms, wires, vias, pins = None, None, {}, [], [], []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            try:
                if fields[0] == "supply":
                    supply = (fields[1], float(fields[2]))
                elif fields[0] == "die":
                    die = (float(fields[1]), float(fields[2]))
                elif fields[0] == "ohms":
                    ohms[fields[1]] = float(fields[2])
                elif fields[0] == "wire":
                    wires.append((fields[1], *map(float, fields[2:6])))
                elif fields[0] == "via":
                    vias.append((fields[1], fields[2], *map(float, fields[3:7]), int(fields[7])))
                elif fields[0] == "pin":
                    pins.append((fields[1], fields[2], fields[3], *map(float, fields[4:8])))
                else:
                    raise ValueError
            except (ValueError, IndexError):
                fail(f"{path} line {number} unreadable: {line.strip()}")
    if supply is None or die is None or not wires or not vias or not pins:
        fail(f"{path} lacks its supply or die line, wires, vias or pins")
    return supply, die, ohms, wires, vias, pins


def read_power(path):
    power = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if len(fields) != 2:
                fail(f"{path} line {number} unreadable: {line.strip()}")
            try:
                power[fields[0]] = float(fields[1])
            except ValueError:
                if number > 1:
                    fail(f"{path} line {number} has no power: {line.strip()}")
    return power


def spread(pins, milliwatts):
    """Power spread over the placed logic cells by area, for a block without a workload."""
    widths = {name.replace("\\", ""): x1 - x0 for name, kind, placed, x0, y0, x1, y1 in pins
              if kind == "CORE" and placed == "placed"}
    total = sum(widths.values())
    if total <= 0:
        fail("no placed logic cell to spread the power over")
    return {name: 1e-3 * milliwatts * width / total for name, width in widths.items()}


class Grid:
    """Wires are one-dimensional conductors along their long side, with a node wherever something joins them."""

    def __init__(self, dump, power_path, scale, spread_mw):
        (self.net, self.volts), self.die, self.ohms, wires, vias, pins = read_dump(dump)
        self.wires = []
        self.by_layer = {}
        self.free = {}
        self.points = []
        self.edges = []
        self.merge_rails(wires, vias)
        for index, wire in enumerate(self.wires):
            self.by_layer.setdefault(wire["layer"], []).append(index)
        self.boxes = {layer: np.array([self.wires[i]["box"] for i in indices])
                      for layer, indices in self.by_layer.items()}
        self.straps = sorted((w for w in self.wires if w["layer"] == "M9" and not w["horizontal"]),
                             key=lambda w: w["box"][0])
        if not self.straps:
            fail(f"{self.net} has no vertical M9 strap")
        self.attach_vias(vias)
        if spread_mw is None:
            power = read_power(power_path)
        else:
            power = spread(pins, spread_mw)
        self.attach_pins(pins, power, scale)

    # M1 AND M2 RAILS
    # Each M1 followpin lies under an M2 followpin of the same rows, joined by a via array along its whole
    # length, so the two are taken as one wire with both layers' conductance. The M2 rail runs on for
    # 0.16 um past the M1 rail's end, which this leaves out.
    def merge_rails(self, wires, vias):
        lower = {}
        upper = {}
        for layer, *box in wires:
            if layer == "M1":
                lower[(round(box[1], DIGITS), round(box[3], DIGITS))] = box
            elif layer == "M2":
                upper[(round(box[1], DIGITS), round(box[3], DIGITS))] = box
            else:
                self.add_wire(layer, box, 1.0 / self.ohm(layer))
        if set(lower) != set(upper):
            fail(f"{self.net} has {len(set(lower) ^ set(upper))} M1 or M2 rails without a twin on the other layer")
        for rows, box in upper.items():
            if not (box[0] - TOUCH <= lower[rows][0] and lower[rows][2] <= box[2] + TOUCH):
                fail(f"{self.net} M1 rail {lower[rows]} reaches past its M2 rail")
            self.add_wire("M2", box, 1.0 / self.ohm("M1") + 1.0 / self.ohm("M2"))
        self.rail_rows = set(upper)

    def ohm(self, layer):
        if layer not in self.ohms:
            fail(f"no resistance for {layer}")
        return self.ohms[layer]

    def add_wire(self, layer, box, siemens_per_square):
        x0, y0, x1, y1 = box
        horizontal = (x1 - x0) >= (y1 - y0)
        self.wires.append({"layer": layer, "box": (x0, y0, x1, y1), "horizontal": horizontal,
                           "width": (y1 - y0) if horizontal else (x1 - x0),
                           "conductance": siemens_per_square, "positions": {}})

    def find_wire(self, layer, x, y):
        if layer not in self.boxes:
            return None
        boxes = self.boxes[layer]
        inside = np.nonzero((boxes[:, 0] - TOUCH <= x) & (x <= boxes[:, 2] + TOUCH)
                            & (boxes[:, 1] - TOUCH <= y) & (y <= boxes[:, 3] + TOUCH))[0]
        if len(inside) == 0:
            return None
        return self.by_layer[layer][inside[0]]

    def node(self, layer, x, y):
        """The node at (x, y) on a wire of the layer, or a node of its own where no wire is there."""
        wire = self.find_wire(layer, x, y)
        if wire is None:
            key = (layer, round(x, DIGITS), round(y, DIGITS))
            if key not in self.free:
                self.free[key] = len(self.points)
                self.points.append(key)
            return self.free[key]
        return self.wire_node(wire, x if self.wires[wire]["horizontal"] else y)

    def wire_node(self, wire, position):
        position = round(position, DIGITS)
        positions = self.wires[wire]["positions"]
        if position not in positions:
            positions[position] = len(self.points)
            self.points.append((self.wires[wire]["layer"], wire, position))
        return positions[position]

    # VIAS
    def attach_vias(self, vias):
        for bottom, top, x0, y0, x1, y1, cuts in vias:
            if bottom == "M1" and top == "M2":
                if (round(y0, DIGITS), round(y1, DIGITS)) not in self.rail_rows:
                    fail(f"{self.net} M1 to M2 via at ({x0}, {y0}) is not a rail's via array")
                continue
            cut_layer = "V" + bottom[1:]
            x, y = (x0 + x1) / 2, (y0 + y1) / 2
            self.edges.append((self.node(bottom, x, y), self.node(top, x, y), cuts / self.ohm(cut_layer)))

    # CELL CURRENTS
    def attach_pins(self, pins, power, scale):
        self.current = {}
        self.owner = {}
        # The database escapes brackets in instance names, and the power table does not.
        pins = [(name.replace("\\", ""), *box) for name, kind, placed, *box in pins]
        names = {pin[0] for pin in pins}
        missing = [name for name in power if name not in names]
        if missing:
            fail(f"{len(missing)} instances with power have no {self.net} pin, {missing[0]} first")
        for name, x0, y0, x1, y1 in pins:
            x, y = (x0 + x1) / 2, (y0 + y1) / 2
            wire = self.find_wire("M2", x, y)
            if wire is None or not self.wires[wire]["horizontal"]:
                fail(f"{name} {self.net} pin at ({x:.3f}, {y:.3f}) is on no rail")
            node = self.wire_node(wire, x)
            amps = scale * power.get(name, 0.0) / self.volts
            self.current[node] = self.current.get(node, 0.0) + amps
            if amps > self.owner.get(node, ("", -1.0))[1]:
                self.owner[node] = (name, amps)

    # FEED POINTS
    # Each array point moves sideways onto the net's nearest M9 strap, and into its ends.
    def feed_points(self, phase_x, phase_y, pitch):
        points = []
        y = phase_y
        while y < self.die[1]:
            x = phase_x
            while x < self.die[0]:
                strap = min(self.straps, key=lambda w: abs((w["box"][0] + w["box"][2]) / 2 - x))
                x0, y0, x1, y1 = strap["box"]
                half = (x1 - x0) / 2
                points.append((round((x0 + x1) / 2, DIGITS), round(min(max(y, y0 + half), y1 - half), DIGITS)))
                x += pitch
            y += pitch
        return points

    def feed_nodes(self, points):
        nodes = []
        for x, y in points:
            wire = self.find_wire("M9", x, y)
            if wire is None:
                fail(f"feed point ({x}, {y}) is on no {self.net} M9 strap")
            nodes.append(self.wire_node(wire, y))
        return nodes

    # NETWORK
    def build(self):
        edges = list(self.edges)
        for wire in self.wires:
            positions = sorted(wire["positions"].items())
            per_length = wire["conductance"] * wire["width"]
            for (a, node_a), (b, node_b) in zip(positions, positions[1:]):
                length = max(b - a, 10 ** -DIGITS)
                edges.append((node_a, node_b, per_length / length))
        size = len(self.points)
        first, second, siemens = (np.array(column) for column in zip(*edges))
        rows = np.concatenate([first, second, first, second])
        cols = np.concatenate([second, first, first, second])
        values = np.concatenate([-siemens, -siemens, siemens, siemens])
        self.matrix = coo_matrix((values, (rows, cols)), shape=(size, size)).tocsr()
        self.injection = np.zeros(size)
        for node, amps in self.current.items():
            self.injection[node] = amps
        self.components = connected_components(self.matrix, directed=False)[1]
        print(f"network {self.net}: {size} nodes, {len(edges)} resistors, "
              f"{len(self.current)} cell nodes, {1e3 * self.injection.sum() * self.volts:.4f} mW")

    def solve(self, sources):
        """Drop in volts at every node, with the source nodes held at the supply."""
        sources = np.unique(np.array(sources))
        fed = set(self.components[sources])
        loaded = set(self.components[np.nonzero(self.injection)[0]])
        if not loaded <= fed:
            fail(f"{len(loaded - fed)} parts of {self.net} that draw current reach no feed point")
        free = np.ones(len(self.points), dtype=bool)
        free[sources] = False
        free &= np.isin(self.components, list(fed))
        index = np.nonzero(free)[0]
        reduced = self.matrix[index][:, index].tocsc()
        drop = np.zeros(len(self.points))
        drop[index] = splu(reduced).solve(self.injection[index])
        residual = reduced @ drop[index] - self.injection[index]
        if np.abs(residual).max() > 1e-9 * self.injection.sum():
            fail(f"solution residual {np.abs(residual).max():.3e} A")
        return drop

    def worst(self, drop):
        nodes = np.array(list(self.current))
        node = nodes[np.argmax(drop[nodes])]
        layer, wire, position = self.points[node]
        x0, y0, x1, y1 = self.wires[wire]["box"]
        return drop[node], self.owner[node][0], position, (y0 + y1) / 2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("dump")
    parser.add_argument("power", help="instance and watts on each line, or - with --spread")
    parser.add_argument("--spread", type=float, metavar="MW",
                        help="spread this power over the placed logic cells by area (one row high each)")
    parser.add_argument("--pitch", type=float, default=50.0)
    parser.add_argument("--step", type=float, default=5.0)
    parser.add_argument("--phase", type=float, nargs=2, action="append", metavar=("X", "Y"))
    parser.add_argument("--every", action="store_true", help="also feed every M9 node")
    parser.add_argument("--scale", type=float, default=1.0, help="multiplies every cell's power")
    args = parser.parse_args()

    grid = Grid(args.dump, args.power, args.scale, args.spread)
    if args.phase:
        phases = [tuple(phase) for phase in args.phase]
    else:
        steps = np.arange(0.0, args.pitch - 1e-9, args.step)
        phases = [(x, y) for y in steps for x in steps]
    feeds = {phase: grid.feed_points(*phase, args.pitch) for phase in phases}
    feed_nodes = {phase: grid.feed_nodes(points) for phase, points in feeds.items()}
    strap_nodes = [node for strap in grid.straps
                   for node in [grid.wire_node(grid.wires.index(strap), p) for p in list(strap["positions"])]]
    grid.build()

    def report(label, drop):
        volts, name, x, y = grid.worst(drop)
        print(f"{label} {grid.net} {1e3 * volts:.3f} mV {100 * volts / grid.volts:.3f}% at {name} ({x:.3f}, {y:.3f})")
        return volts

    if args.every:
        report("every strap", grid.solve(strap_nodes))
    results = []
    for phase in phases:
        volts = report(f"phase {phase[0]:g} {phase[1]:g} points {len(feeds[phase])}", grid.solve(feed_nodes[phase]))
        results.append((volts, phase))
    volts, phase = max(results)
    print(f"worst phase {phase[0]:g} {phase[1]:g} {grid.net} {1e3 * volts:.3f} mV {100 * volts / grid.volts:.3f}%")
    entries = ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in feeds[phase])
    print(f"sources.{grid.net} = [{entries}]")


if __name__ == "__main__":
    main()
