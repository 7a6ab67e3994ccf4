#!/usr/bin/env python3
# Stack check of two copies in a column

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

try:
    import klayout.db as pya
    import klayout.rdb as rdb
except ImportError:
    import pya
    rdb = pya

KIT_DRC = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2/libs.tech/klayout/tech/drc"

# Reach of the deck across the edge, by whether the extra rules run
# The band spans twice the reach on each side of the edge: one reach in which a rule sees the other copy and one of
# context behind it, which keeps the false markers of the cut lines a reach away from the edge. The main deck reaches
# farthest with LU.b (a substrate tie within 20 um of every N+Activ in PWell), then M1.f and Mn.f (10.6 um with their
# width condition), so its band is 40 um. The extra rules reach 30 um with Slt.c (metal wider than 30 um needs a
# slit). Density and antenna rules are no spacing rules and are not run.
REACH = {False: 20.0, True: 30.0}

# Conductors and cuts of the connectivity, by the kit's drawing layer names
CONDUCTORS = ["Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
CUTS = {
    "Cont": (["Activ", "GatPoly"], "Metal1"),
    "Via1": (["Metal1"], "Metal2"),
    "Via2": (["Metal2"], "Metal3"),
    "Via3": (["Metal3"], "Metal4"),
    "Via4": (["Metal4"], "Metal5"),
    "TopVia1": (["Metal5"], "TopMetal1"),
    "TopVia2": (["TopMetal1"], "TopMetal2"),
}
SUPPLIES = ("VDD", "VSS")
COPIES = ("A", "B")

# Layout unit in um, taken from the layout
DBU = 0.001

failures = 0


def expect(condition, text):
    global failures
    print(("PASS  " if condition else "FAIL  ") + text, flush=True)
    if not condition:
        failures += 1


def note(text):
    print("check_stack: " + text, flush=True)


# Kit layer numbers

def kit_layers():
    if not (KIT_DRC / "run_drc.py").is_file():
        raise SystemExit("check_stack: no DRC runner of the kit in %s (PDK_ROOT)" % KIT_DRC)
    numbers = {}
    text = (KIT_DRC / "rule_decks/layers_def.drc").read_text()
    for name, layer, datatype in re.findall(r"^(\w+)_drw = get_polygons\((\d+), (\d+)\)", text, re.M):
        numbers[name] = (int(layer), int(datatype))
    wanted = CONDUCTORS + list(CUTS)
    missing = [name for name in wanted if name.lower() not in numbers]
    if missing:
        raise SystemExit("check_stack: no drawing layer for %s in layers_def.drc" % " ".join(missing))
    return {name: numbers[name.lower()] for name in wanted}


# DEF reader: outline, vias, pins and supply shapes

class Shape:
    def __init__(self, net, kind, layer, box):
        self.net = net
        self.kind = kind
        self.layer = layer
        self.box = box


# DEF orientations as rotation and mirror at the x axis (FN is m90, FS m0, FW m45, FE m135)
ORIENTS = {"N": (0, False), "W": (1, False), "S": (2, False), "E": (3, False),
           "FN": (2, True), "FW": (1, True), "FS": (0, True), "FE": (3, True)}


def statements(lines):
    buffer = []
    for line in lines:
        stripped = line.strip()
        if stripped.startswith("END "):
            return
        buffer.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(buffer).replace("(", " ( ").replace(")", " ) ").split()
            buffer = []


def two_points(tokens, index):
    values = []
    while len(values) < 4:
        if tokens[index] not in ("(", ")"):
            values.append(int(tokens[index]))
        index += 1
    return pya.Box(*values), index + 1


def via_shapes(tokens):
    rects = []
    fields = {}
    index = 2
    while index < len(tokens):
        if tokens[index] != "+":
            index += 1
            continue
        key = tokens[index + 1]
        if key == "RECT":
            layer = tokens[index + 2]
            index = tokens.index("(", index)
            box, index = two_points(tokens, index)
            rects.append((layer, box))
            continue
        count = {"LAYERS": 3, "CUTSIZE": 2, "CUTSPACING": 2, "ENCLOSURE": 4, "ROWCOL": 2, "ORIGIN": 2, "OFFSET": 4}.get(key, 1)
        fields[key] = tokens[index + 2:index + 2 + count]
        index += 2 + count
    if rects:
        return rects
    number = lambda key, default: [int(value) for value in fields[key]] if key in fields else default
    bottom, cut, top = fields["LAYERS"]
    rows, columns = number("ROWCOL", [1, 1])
    cut_x, cut_y = number("CUTSIZE", None)
    space_x, space_y = number("CUTSPACING", [0, 0])
    bottom_x, bottom_y, top_x, top_y = number("ENCLOSURE", [0, 0, 0, 0])
    origin_x, origin_y = number("ORIGIN", [0, 0])
    offsets = number("OFFSET", [0, 0, 0, 0])
    width = columns * cut_x + (columns - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    array = pya.Box(-(width // 2), -(height // 2), width - width // 2, height - height // 2).moved(origin_x, origin_y)
    return [(bottom, array.enlarged(bottom_x, bottom_y).moved(offsets[0], offsets[1])),
            (cut, array),
            (top, array.enlarged(top_x, top_y).moved(offsets[2], offsets[3]))]


WIRE_STARTS = ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW")
KINDS = {"FOLLOWPIN": "rail", "STRIPE": "strap"}


def wire_shapes(tokens, vias, net, keep):
    shapes = []
    unknown = set()
    layer = None
    width = 0
    kind = "wire"
    points = []

    def segments():
        for (x1, y1, e1), (x2, y2, e2) in zip(points, points[1:]):
            half = width // 2
            if x1 == x2:
                (low, low_ext), (high, high_ext) = sorted([(y1, e1), (y2, e2)])
                box = pya.Box(x1 - half, low - low_ext, x1 + half, high + high_ext)
            elif y1 == y2:
                (low, low_ext), (high, high_ext) = sorted([(x1, e1), (x2, e2)])
                box = pya.Box(low - low_ext, y1 - half, high + high_ext, y1 + half)
            else:
                box = pya.Box(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)).enlarged(half, half)
            if keep(box):
                shapes.append(Shape(net, kind, layer, box))

    index = 2
    while index < len(tokens):
        token = tokens[index]
        if token in WIRE_STARTS and (token == "NEW" or tokens[index - 1] == "+"):
            segments()
            if token == "SHIELD":
                index += 1
            layer = tokens[index + 1]
            width = int(tokens[index + 2])
            kind = "wire"
            points = []
            index += 3
        elif token == "+" and tokens[index + 1] == "SHAPE":
            kind = KINDS.get(tokens[index + 2], tokens[index + 2].lower())
            index += 3
        elif token == "+" and tokens[index + 1] in ("RECT", "POLYGON", "VIA"):
            segments()
            points = []
            layer = None
            index += 2
        elif token == "(" and layer is None:
            index = tokens.index(")", index) + 1
        elif token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            last = points[-1] if points else (0, 0, 0)
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            extension = int(values[2]) if len(values) > 2 and values[2] != "*" else 0
            points.append((x, y, extension))
            index = close + 1
            if layer is not None and index < len(tokens) and tokens[index] not in ("(", "+", "NEW", ";"):
                via = tokens[index]
                if via not in vias:
                    unknown.add(via)
                else:
                    for via_layer, box in vias[via]:
                        placed = box.moved(x, y)
                        if keep(placed):
                            shapes.append(Shape(net, "via", via_layer, placed))
                index += 1
        else:
            index += 1
    segments()
    return shapes, unknown


def pin_shapes(tokens):
    name = tokens[1]
    use = tokens[tokens.index("USE") + 1] if "USE" in tokens else "SIGNAL"
    boxes = []
    pending = []
    index = 2
    while index < len(tokens):
        token = tokens[index]
        if token == "LAYER":
            layer = tokens[index + 1]
            box, index = two_points(tokens, tokens.index("(", index))
            pending.append((layer, box))
        elif token in ("FIXED", "PLACED", "COVER") and tokens[index + 1] == "(":
            x, y, orient = int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5]
            angle, mirror = ORIENTS[orient]
            boxes += [(layer, box.transformed(pya.Trans(angle, mirror, x, y))) for layer, box in pending]
            pending = []
            index += 6
        else:
            index += 1
    return name, use, boxes


def read_def(path, keep, ranges):
    layout = {"units": None, "die": None, "vias": {}, "pins": [], "supply": [], "unknown_vias": set()}
    with open(path) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                layout["units"] = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                values = [int(value) for value in re.findall(r"-?\d+", line)]
                layout["die"] = pya.Box(values[0], values[1], values[2], values[3])
                ranges(layout["die"], layout["units"])
            elif line.startswith("VIAS "):
                for tokens in statements(lines):
                    layout["vias"][tokens[1]] = via_shapes(tokens)
            elif line.startswith("PINS "):
                for tokens in statements(lines):
                    layout["pins"].append(pin_shapes(tokens))
            elif line.startswith("SPECIALNETS "):
                for tokens in statements(lines):
                    net = tokens[1]
                    if net not in SUPPLIES:
                        continue
                    shapes, unknown = wire_shapes(tokens, layout["vias"], net, keep)
                    layout["supply"] += shapes
                    layout["unknown_vias"] |= unknown
            elif line.startswith("COMPONENTS ") or line.startswith("NETS "):
                for line in lines:
                    if line.startswith("END "):
                        break
    return layout


# Stack and band layouts

def build_bands(layout, block, pitch, band):
    def holder(name, places):
        cell = layout.create_cell(name)
        for y in places:
            cell.insert(pya.CellInstArray(block.cell_index(), pya.Trans(0, y)))
        return cell

    bands = {}
    for name, places in (("stack", [0, pitch]), ("A", [0]), ("B", [pitch])):
        full = holder("%s_%s_full" % (block.name, name.lower()), places)
        bands[name] = layout.cell(layout.clip(full.cell_index(), band))
        layout.rename_cell(bands[name].cell_index(), "%s_%s_band" % (block.name, name.lower()))
    return bands


def write_cell(layout, cell, path):
    options = pya.SaveLayoutOptions()
    options.select_cell(cell.cell_index())
    layout.write(str(path), options)


# Connectivity of the stack band

class Extraction:
    def __init__(self, layout, bands, layers):
        self.dbu = layout.dbu
        self.net_layout = pya.Layout()
        self.net_layout.dbu = layout.dbu
        top = self.net_layout.create_cell("stack_nets")
        self.flat = {}
        for copy in COPIES:
            regions = {}
            for name in CONDUCTORS + list(CUTS):
                index = layout.find_layer(*layers[name])
                regions[name] = pya.Region(bands[copy].begin_shapes_rec(index)) if index is not None else pya.Region()
            # Split Activ at the gates, so that no transistor joins its source and drain
            regions["Activ"] -= regions["GatPoly"]
            self.flat[copy] = regions

        self.l2n = pya.LayoutToNetlist(pya.RecursiveShapeIterator(self.net_layout, top, []))
        self.layer = {}
        for copy in COPIES:
            for name, region in self.flat[copy].items():
                target = self.net_layout.layer("%s.%s" % (copy, name))
                top.shapes(target).insert(region)
                self.layer[copy, name] = self.l2n.make_layer(target, "%s.%s" % (copy, name))
        for name in CONDUCTORS + list(CUTS):
            for copy in COPIES:
                self.l2n.connect(self.layer[copy, name])
            self.l2n.connect(self.layer["A", name], self.layer["B", name])
        for cut, (lowers, upper) in CUTS.items():
            for first in COPIES:
                for second in COPIES:
                    for metal in lowers + [upper]:
                        self.l2n.connect(self.layer[first, cut], self.layer[second, metal])
        self.l2n.extract_netlist()

    def empty(self, copy):
        return all(region.is_empty() for region in self.flat[copy].values())

    def probe(self, copy, name, x, y):
        net = self.l2n.probe_net(self.layer[copy, name], pya.DPoint(x * self.dbu, y * self.dbu))
        return net.cluster_id if net is not None else None

    # Places where a shape of A meets a shape of B, by the net that holds them
    # Each place is probed once, and every other place of the same net on the same pair of layers is taken with it.
    def joins(self):
        found = {}
        unresolved = 0
        pairs = [(name, name) for name in CONDUCTORS + list(CUTS)]
        for cut, (lowers, upper) in CUTS.items():
            pairs += [(cut, metal) for metal in lowers + [upper]] + [(metal, cut) for metal in lowers + [upper]]
        for first, second in pairs:
            places = self.flat["A"][first].sized(1) & self.flat["B"][second]
            while not places.is_empty():
                polygon = next(places.each())
                part = polygon.decompose_trapezoids()[0].bbox()
                point = pya.DPoint((part.left + part.right) / 2 * self.dbu, (part.bottom + part.top) / 2 * self.dbu)
                net = self.l2n.probe_net(self.layer["B", second], point)
                if net is None:
                    unresolved += 1
                    places -= pya.Region(polygon)
                    continue
                held = places.interacting(self.l2n.shapes_of_net(net, self.layer["B", second], True))
                if held.is_empty():
                    unresolved += 1
                    held = pya.Region(polygon)
                found.setdefault(net.cluster_id, []).extend((first, second, piece.bbox()) for piece in held.each())
                places -= held
        return found, unresolved


# Names of the DEF shapes in the band

# A pin pair meets only where the two pin shapes touch, so that no other shape of either copy rides on the join
def abutted(held, places):
    pins = [label for label in held if label.kind == "pin"]
    return all(all(label.box.touches(box) for label in pins) for first, second, box in places)


class Label:
    def __init__(self, copy, net, kind, layer, box, offset):
        self.copy = copy
        self.net = net
        self.kind = kind
        self.layer = layer
        self.box = box
        self.offset = offset
        self.net_id = None

    # Name and place in the copy's own frame
    def text(self, exact=True):
        if self.kind == "pin":
            return "%s pin %s %s" % (self.copy, self.net, self.layer)
        name = "%s %s %s %s" % (self.copy, self.net, self.layer, self.kind)
        box = self.box.moved(0, -self.offset)
        if self.kind == "via":
            return name + (" (%.3f, %.3f)" % (box.center().x * DBU, box.center().y * DBU) if exact else "")
        if box.width() >= box.height():
            return name + " y %.3f" % (box.center().y * DBU)
        return name + " x %.3f" % (box.center().x * DBU)


def place(box):
    return "x %.3f to %.3f, y %.3f to %.3f" % (box.left * DBU, box.right * DBU, box.bottom * DBU, box.top * DBU)


class Index:
    def __init__(self, labels, step=20000):
        self.step = step
        self.cells = {}
        for label in labels:
            for column in range(label.box.left // step, label.box.right // step + 1):
                self.cells.setdefault((label.copy, label.layer, column), []).append(label)

    def touching(self, copy, layer, box):
        found = []
        for column in range(box.left // self.step, box.right // self.step + 1):
            for label in self.cells.get((copy, layer, column), []):
                if label.box.touches(box) and label not in found:
                    found.append(label)
        return found


# Kit DRC on the three bands side by side

def run_drc(gds, top, out, threads, extra, timeout):
    run_dir = out / "drc"
    shutil.rmtree(run_dir, ignore_errors=True)
    command = [sys.executable, str(KIT_DRC / "run_drc.py"), "--path=%s" % gds, "--topcell=%s" % top,
               "--run_dir=%s" % run_dir, "--no_density", "--mp=%d" % threads, "--density_thr=1"]
    if not extra:
        command.append("--disable_extra_rules")
    note("DRC: " + " ".join(command))
    # The runner hands its thread count (density_thr) to every table it starts, and starts mp tables at once, so
    # one thread a table keeps the run at the given thread count.
    start = time.time()
    log_path = out / "drc.log"
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, 15)
            process.wait()
            code = None
    elapsed = time.time() - start
    note("DRC: done in %.0f s, exit code %s, log in %s" % (elapsed, code, log_path))
    text = log_path.read_text(errors="replace")
    # Tables as the runner names them, for the folders it runs
    tables = ["_".join(deck.stem.split("_")[2:]) or deck.stem for folder in ("feol", "beol", "forbidden", "geometry", "pin")
              for deck in sorted((KIT_DRC / "rule_decks" / folder).glob("*.drc"))]
    if threads == 1:
        tables = ["main"]
    tables += ["sg13g2_maximal"] if extra else []
    stem = Path(gds).stem
    unfinished = [table for table in tables
                  if "completed in" not in read_text(run_dir / ("%s_%s_%s.log" % (stem, top, table)))]
    crashed = re.findall(r"(\S+) generated an exception", text)
    judged = "DRC Check Failed: Violations were detected" in text or "DRC Check Passed" in text
    report = run_dir / ("%s_%s_%s.lyrdb" % (stem, top, "full" if len(tables) > 1 else tables[0]))
    expect(code is not None, "DRC finished within its time-out of %d s" % timeout)
    complete = code in (0, 1) and judged and not crashed and not unfinished
    expect(complete, "DRC completed: %d tables, %d unfinished%s, %d crashed%s, exit code %s"
           % (len(tables), len(unfinished), "".join(" " + table for table in unfinished[:5]), len(crashed),
              "".join(" " + table for table in crashed[:5]), code))
    expect(report.is_file(), "DRC report %s" % report)
    return report if report.is_file() and complete else None, elapsed


def read_text(path):
    return path.read_text(errors="replace") if path.is_file() else ""


def read_markers(path, dbu):
    database = rdb.ReportDatabase("")
    database.load(str(path))
    paths = {}

    def to_top(cell_id):
        if cell_id not in paths:
            references = list(database.cell_by_id(cell_id).each_reference())
            if not references:
                paths[cell_id] = [pya.DCplxTrans()]
            else:
                paths[cell_id] = [upper * reference.trans for reference in references
                                  for upper in to_top(reference.parent_cell_id)]
        return paths[cell_id]

    categories = {category.rdb_id(): category.name() for category in each_category(database)}
    markers = {name: [] for name in categories.values()}
    unparsed = 0
    for item in database.each_item():
        boxes = []
        for value in item.each_value():
            if value.is_polygon():
                boxes.append(value.polygon().bbox())
            elif value.is_box():
                boxes.append(value.box())
            elif value.is_edge_pair():
                boxes.append(value.edge_pair().bbox())
            elif value.is_edge():
                boxes.append(pya.DBox(value.edge().p1, value.edge().p2))
            elif value.is_path():
                boxes.append(value.path().bbox())
        if not boxes:
            unparsed += 1
            continue
        for trans in to_top(item.cell_id()):
            markers[categories[item.category_id()]] += [box.transformed(trans).to_itype(dbu) for box in boxes]
    return markers, unparsed


# Same marker within the layout grid
def same(first, second, tolerance=2):
    return (abs(first.left - second.left) <= tolerance and abs(first.right - second.right) <= tolerance
            and abs(first.bottom - second.bottom) <= tolerance and abs(first.top - second.top) <= tolerance)


def each_category(database):
    pending = list(database.each_category())
    while pending:
        category = pending.pop(0)
        yield category
        pending += list(category.each_sub_category())


def main():
    parser = argparse.ArgumentParser(description="Geometric check of two copies of the block stacked in a column")
    parser.add_argument("gds")
    parser.add_argument("def_file", metavar="def")
    parser.add_argument("top")
    parser.add_argument("out")
    parser.add_argument("threads", type=int)
    parser.add_argument("--pitch", type=float, help="stack pitch in um, by default the die height of the DEF")
    # The extra rules are left out by default. On the 60 um band they ran for more than 25 minutes on one thread
    # without finishing, where the main deck takes about 3 minutes on four.
    parser.add_argument("--extra-rules", action="store_true", help="run the kit's extra rules too, on a 60 um band")
    parser.add_argument("--drc-timeout", type=int, default=1500, help="seconds")
    parser.add_argument("--no-drc", action="store_true", help="leave out the DRC, for the broken stack's quick case")
    args = parser.parse_args()
    reach = REACH[args.extra_rules]
    started = time.time()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    threads = max(1, args.threads)
    layers = kit_layers()
    note("layout %s, DEF %s, top cell %s" % (args.gds, args.def_file, args.top))

    # Read the DEF
    window = {}

    def keep(box):
        return any(box.bottom <= high and box.top >= low for low, high in window["ranges"])

    def ranges(die, units):
        pitch = round(args.pitch * units) if args.pitch is not None else die.height()
        half = 2 * reach * units
        window.update(pitch=pitch, ranges=[(die.bottom + pitch - half, die.bottom + pitch + half),
                                           (die.bottom - half, die.bottom + half)])

    design = read_def(args.def_file, keep, ranges)
    die = design["die"]
    units = design["units"]
    if die is None or units is None or "pitch" not in window:
        raise SystemExit("check_stack: no UNITS or DIEAREA ahead of the shapes in %s" % args.def_file)
    pins = [pin for pin in design["pins"] if pin[1] not in ("POWER", "GROUND")]
    note("DEF read in %.0f s: die %.3f x %.3f um, %d pins, %d supply shapes near the south and north edges"
         % (time.time() - started, die.width() / units, die.height() / units, len(design["pins"]), len(design["supply"])))
    expect(not design["unknown_vias"], ("every supply via of the DEF is defined in its VIAS section %s"
                                        % " ".join(sorted(design["unknown_vias"])[:5])).strip())

    # Read the layout and clip the bands
    layout = pya.Layout()
    layout.read(args.gds)
    global DBU
    DBU = layout.dbu
    if abs(layout.dbu * units - 1) > 1e-9:
        raise SystemExit("check_stack: layout unit %g um differs from the DEF's 1/%d um" % (layout.dbu, units))
    block = layout.cell(args.top)
    if block is None:
        raise SystemExit("check_stack: no cell %s in %s" % (args.top, args.gds))
    pitch = window["pitch"]
    edge = die.bottom + pitch
    half = round(2 * reach * units)
    # Clip in x a band height beyond the die as well, so that no cut line crosses the block's own shapes
    band = pya.Box(die.left - half, edge - half, die.right + half, edge + half)
    note("pitch %.3f um (die height %.3f um), B placed at (0, %.3f), band %s, %.0f um each side of the edge for a reach of %.0f um"
         % (pitch * DBU, die.height() * DBU, pitch * DBU, place(band), 2 * reach, reach))
    bands = build_bands(layout, block, pitch, band)
    write_cell(layout, bands["stack"], out / "stack_band.gds")

    # Lay the three bands side by side for one DRC run
    gap = 4 * half
    stride = band.width() + gap
    drc_top = layout.create_cell("%s_stack_drc" % args.top)
    for number, name in enumerate(("stack", "A", "B")):
        drc_top.insert(pya.CellInstArray(bands[name].cell_index(), pya.Trans(number * stride, 0)))
    drc_gds = out / "drc_bands.gds"
    write_cell(layout, drc_top, drc_gds)
    note("bands written in %.0f s: %s (stack band), %s (stack, A alone, B alone, %.0f um apart)"
         % (time.time() - started, out / "stack_band.gds", drc_gds, gap * DBU))

    # Extract the nets of the stack band
    start = time.time()
    extraction = Extraction(layout, bands, layers)
    note("nets extracted in %.0f s over the drawing layers %s, with Activ cut at GatPoly"
         % (time.time() - start, ", ".join("%s %d/%d" % (name, *layers[name]) for name in CONDUCTORS + list(CUTS))))
    expect(not extraction.empty("A") and not extraction.empty("B"), "the band holds shapes of both copies")

    # Name the DEF shapes of each copy
    labels = []
    for copy, offset in (("A", 0), ("B", pitch)):
        for shape in design["supply"]:
            labels.append(Label(copy, shape.net, shape.kind, shape.layer, shape.box.moved(0, offset), offset))
        for name, use, boxes in pins:
            labels += [Label(copy, name, "pin", layer, box.moved(0, offset), offset) for layer, box in boxes]
    labels = [label for label in labels if label.layer in CONDUCTORS and label.box.touches(band)]
    missing = []
    nets = {}
    for label in labels:
        clip = label.box & band
        label.net_id = extraction.probe(label.copy, label.layer, clip.center().x, clip.center().y)
        if label.net_id is None:
            missing.append(label)
        else:
            nets.setdefault(label.net_id, []).append(label)
    expect(not missing, ("%d DEF shapes in the band are found in the layout, %d missing %s"
                         % (len(labels) - len(missing), len(missing), "; ".join(label.text() for label in missing[:3]))).strip())

    # Pair each north pin with the south pin at its x on its layer
    north = {}
    south = {}
    for name, use, boxes in pins:
        for layer, box in boxes:
            if box.top == die.top:
                north[name] = (layer, box.center().x)
            elif box.bottom == die.bottom:
                south[layer, box.center().x] = name
    pairs = {name: south.get(spot) for name, spot in north.items()}
    unpaired = [name for name, partner in pairs.items() if partner is None]
    expect(north and not unpaired, ("every one of the %d north pins has a south pin at its x on its layer %s"
                                    % (len(north), " ".join(unpaired[:5]))).strip())

    # Find the joins across the edge and sort them by what they hold
    start = time.time()
    joins, unresolved = extraction.joins()
    note("%d places in %d nets where shapes of A meet shapes of B, found in %.0f s"
         % (sum(len(places) for places in joins.values()), len(joins), time.time() - start))
    expect(not unresolved, "every place where the copies meet lies on a net (%d do not)" % unresolved)
    kinds = {"pin pair": [], "VDD to VSS": [], "same supply": [], "supply to other": [], "other pins": [], "unnamed": []}
    for net_id in joins:
        held = nets.get(net_id, [])
        supplies = {(label.copy, label.net) for label in held if label.kind != "pin" or label.net in SUPPLIES}
        named_pins = {(label.copy, label.net) for label in held if label.kind == "pin"}
        if {"VDD", "VSS"} <= {net for copy, net in supplies}:
            kinds["VDD to VSS"].append(net_id)
        elif {copy for copy, net in supplies} == set(COPIES):
            kinds["same supply"].append(net_id)
        elif supplies:
            kinds["supply to other"].append(net_id)
        elif any(named_pins == {("A", name), ("B", partner)} for name, partner in pairs.items()) and abutted(held, joins[net_id]):
            kinds["pin pair"].append(net_id)
        elif named_pins:
            kinds["other pins"].append(net_id)
        else:
            kinds["unnamed"].append(net_id)
    inside = [net_id for net_id, held in nets.items() if net_id not in joins and {"VDD", "VSS"} <= {label.net for label in held}]
    pin_nets = {(label.copy, label.net): label.net_id for label in labels if label.kind == "pin"}
    joined_pairs = sum(1 for name, partner in pairs.items()
                       if partner and pin_nets.get(("A", name)) is not None
                       and pin_nets.get(("A", name)) == pin_nets.get(("B", partner))
                       and pin_nets.get(("A", name)) in kinds["pin pair"])

    print("joins across the edge, by kind", flush=True)
    print("  %-28s %6s %8s" % ("kind", "nets", "places"))
    for kind, members in kinds.items():
        print("  %-28s %6d %8d" % (kind, len(members), sum(len(joins[net_id]) for net_id in members)))
    print("  %-28s %6d" % ("VDD to VSS inside one copy", len(inside)))
    print("  %-28s %6d of %d" % ("pin pairs joined", joined_pairs, len(pairs)))

    # Name the VDD to VSS touches
    index = Index(labels)
    touches = {}
    unnamed_places = 0
    for net_id in kinds["VDD to VSS"]:
        for first, second, box in joins[net_id]:
            named = False
            for a_label in index.touching("A", first, box):
                for b_label in index.touching("B", second, box):
                    if {a_label.net, b_label.net} == {"VDD", "VSS"} and a_label.box.touches(b_label.box):
                        key = (a_label.text(False), b_label.text(False))
                        contact = a_label.box & b_label.box
                        contact = contact if not contact.empty() else box
                        count, area = touches.get(key, (0, pya.Box()))
                        touches[key] = (count + 1, area + contact)
                        named = True
            unnamed_places += not named
    print("VDD to VSS touches: %d pairs of named DEF shapes, and %d places in the same nets where unnamed shapes meet"
          % (sum(count for count, area in touches.values()), unnamed_places))
    for (a_text, b_text), (count, area) in sorted(touches.items(), key=lambda item: (item[1][0] > 1, item[1][1].bottom, item[0]))[:30]:
        print("  touch  %s on %s, %s" % (a_text, b_text, ("at " if count == 1 else "%d places within " % count) + place(area)))
    if len(touches) > 30:
        print("  ... and %d more kinds of touch" % (len(touches) - 30))

    # List the other faulty joins
    for kind in ("same supply", "supply to other", "other pins", "unnamed"):
        for net_id in kinds[kind][:8]:
            held = []
            for copy in COPIES:
                names = sorted({label.text() for label in nets.get(net_id, []) if label.copy == copy and label.kind != "via"})
                names += sorted({label.text(False) for label in nets.get(net_id, []) if label.copy == copy and label.kind == "via"})
                more = ["%d more" % (len(names) - 3)] if len(names) > 3 else []
                held.append("; ".join(names[:3] + more) if names else "%s: no DEF shape" % copy)
            area = pya.Box()
            layers_met = set()
            for first, second, box in joins[net_id]:
                area += box
                layers_met.add(first if first == second else "%s/%s" % (first, second))
            print("  %s join, %d places on %s within %s" % (kind, len(joins[net_id]), " ".join(sorted(layers_met)), place(area)))
            print("    %s" % "\n    ".join(held))

    expect(pairs and joined_pairs == len(pairs), "%d of %d pin pairs are joined across the edge" % (joined_pairs, len(pairs)))
    expect(len(joins) == len(kinds["pin pair"]), "every join is a north pin of A on the south pin of B at its x (%d joins, %d others)"
           % (len(joins), len(joins) - len(kinds["pin pair"])))
    supplied = len(kinds["VDD to VSS"]) + len(kinds["same supply"]) + len(kinds["supply to other"])
    expect(not supplied, "no join holds a supply shape (%d joins do)" % supplied)
    expect(not kinds["VDD to VSS"] and not inside, "no VDD to VSS touch (%d nets across the edge, %d inside one copy)"
           % (len(kinds["VDD to VSS"]), len(inside)))

    # DRC and the markers that stacking adds
    elapsed = 0.0
    if args.no_drc:
        note("not run: the kit's DRC deck (--no-drc)")
    else:
        report, elapsed = run_drc(drc_gds, drc_top.name, out, threads, args.extra_rules, args.drc_timeout)
        if report is not None:
            compare_markers(report, stride, gap, edge, die, reach)
    note("not run: density and antenna rules, which judge a whole layout and no spacing across the edge")
    if not args.extra_rules:
        note("not run: the kit's extra rules (sg13g2_maximal), which --extra-rules adds on a 60 um band")
    note("run time %.0f s, DRC %.0f s" % (time.time() - started, elapsed))
    print("check_stack: %s" % ("%d check(s) failed" % failures if failures else "all checks passed"))
    return 1 if failures else 0


def compare_markers(report, stride, gap, edge, die, reach_um):
    try:
        markers, unparsed = read_markers(report, DBU)
    except RuntimeError as error:
        expect(False, "DRC report read: %s" % error)
        return
    expect(markers and unparsed == 0, "DRC report read: %d rules, %d markers without geometry" % (len(markers), unparsed))
    reach = round(reach_um / DBU)
    inner = pya.Box(die.left, edge - reach, die.right, edge + reach)
    rows = []
    new_markers = []
    inner_markers = []
    quiet = []
    for rule in sorted(markers):
        sets = {"stack": [], "A": [], "B": []}
        for box in markers[rule]:
            number = min(2, max(0, (box.center().x + gap // 2) // stride))
            sets[("stack", "A", "B")[number]].append(box.moved(-number * stride, 0))
        if not any(sets.values()):
            quiet.append(rule)
            continue
        singles = sets["A"] + sets["B"]
        fresh = [box for box in sets["stack"] if not any(same(box, single) for single in singles)]
        rows.append((rule, len(sets["stack"]), len(singles), len(fresh)))
        new_markers += [(rule, box) for box in fresh]
        inner_markers += [(rule, copy, box) for copy in ("A", "B") for box in sets[copy] if box.touches(inner)]
    print("DRC markers by rule: stack band, both single bands, new in the stack band")
    print("  %-24s %7s %7s %7s" % ("rule", "stack", "single", "new"))
    for rule, stack_count, single_count, fresh_count in rows:
        print("  %-24s %7d %7d %7d" % (rule, stack_count, single_count, fresh_count))
    print("  no marker in any band: %d rules (%s)" % (len(quiet), " ".join(quiet)))
    for rule in sorted({rule for rule, box in new_markers}):
        boxes = [box for name, box in new_markers if name == rule]
        for box in boxes[:4]:
            print("  new  %s at %s" % (rule, place(box)))
        if len(boxes) > 4:
            print("  new  %s, %d more" % (rule, len(boxes) - 4))
    for rule, copy, box in inner_markers[:20]:
        print("  %s alone  %s at %s" % (copy, rule, place(box)))
    expect(not new_markers, "no new DRC marker in the stack band (%d new, in %d rules)"
           % (len(new_markers), len({rule for rule, box in new_markers})))
    expect(not inner_markers, "no DRC marker of a single copy within %.0f um of the edge (%d)" % (reach_um, len(inner_markers)))


if __name__ == "__main__":
    sys.exit(main())
