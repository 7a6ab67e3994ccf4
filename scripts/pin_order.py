#!/usr/bin/env python3
# Pin order table of the abstract

import argparse
import sys
from decimal import Decimal, InvalidOperation

SUPPLY_USES = ("POWER", "GROUND")
# Pin statements that place no shape
PIN_SKIPPED = ("ANTENNA", "SHAPE", "MUSTJOIN", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY",
               "PROPERTY")


class LefError(Exception):
    pass


class Pin:
    def __init__(self, name, line):
        self.name = name
        self.line = line
        self.direction = ""
        self.use = "SIGNAL"
        self.shapes = []


def read_lef(path):
    macros = []
    size = None
    pins = []
    pin = None
    in_port = False
    layer = None
    with open(path) as lef:
        for number, text in enumerate(lef, 1):
            words = text.split("#")[0].replace(";", " ; ").split()
            if not words:
                continue
            key = words[0]
            where = f"{path}:{number}"

            # Macro outline and pin headers
            if pin is None:
                if key == "MACRO":
                    macros.append(words[1])
                elif key == "SIZE":
                    size = (Decimal(words[1]), Decimal(words[3]))
                elif key == "ORIGIN" and (Decimal(words[1]), Decimal(words[2])) != (0, 0):
                    raise LefError(f"{where}: ORIGIN {words[1]} {words[2]} is not supported, only 0 0")
                elif key == "PIN":
                    pin = Pin(words[1], number)
                continue

            # Shapes of a port
            if in_port:
                if key == "LAYER":
                    layer = words[1]
                elif key == "RECT":
                    values = words[3:7] if words[1] == "MASK" else words[1:5]
                    if layer is None or len(values) != 4:
                        raise LefError(f"{where}: unreadable RECT in pin {pin.name}")
                    x0, y0, x1, y1 = map(Decimal, values)
                    pin.shapes.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
                elif key == "END":
                    in_port = False
                else:
                    raise LefError(f"{where}: {key} in a port of pin {pin.name} is not read by this table")
                continue

            # Pin body
            if key == "DIRECTION":
                pin.direction = words[1]
            elif key == "USE":
                pin.use = words[1]
            elif key == "PORT":
                in_port = True
                layer = None
            elif key == "END":
                if words[1:2] != [pin.name]:
                    raise LefError(f"{where}: END {' '.join(words[1:])} inside pin {pin.name}")
                pins.append(pin)
                pin = None
            elif not key.startswith(PIN_SKIPPED):
                raise LefError(f"{where}: {key} in pin {pin.name} is not read by this table")

    if pin is not None:
        raise LefError(f"{path}: pin {pin.name} has no END")
    if len(macros) != 1:
        raise LefError(f"{path}: {len(macros)} macros, the abstract must hold exactly one")
    if size is None:
        raise LefError(f"{path}: macro {macros[0]} has no SIZE")
    if not pins:
        raise LefError(f"{path}: macro {macros[0]} has no pins")
    return macros[0], size, pins


def shape_edges(shape, width, height):
    layer, x0, y0, x1, y1 = shape
    touches = {"south": y0 <= 0, "north": y1 >= height, "west": x0 <= 0, "east": x1 >= width}
    rows = []
    for edge in ("south", "north", "west", "east"):
        if touches[edge]:
            low, high = (x0, x1) if edge in ("south", "north") else (y0, y1)
            rows.append((edge, (low + high) / 2, layer, high - low))
    return rows


def number(value):
    text = f"{value:.3f}"
    return text if Decimal(text) == value else str(value)


def main():
    parser = argparse.ArgumentParser(description="Pin order table from an abstract LEF")
    parser.add_argument("lef")
    parser.add_argument("table")
    args = parser.parse_args()

    # Read the abstract
    try:
        macro, (width, height), pins = read_lef(args.lef)
    except (LefError, OSError, InvalidOperation, IndexError) as error:
        print(f"pin_order: FAIL {error}", file=sys.stderr)
        return 1
    print(f"pin_order: {macro} is {width} by {height} um with {len(pins)} pins, from {args.lef}")

    # Place every shape on its edge
    failures = []
    rows = []
    names = set()
    counts = {}
    for pin in pins:
        if pin.name in names:
            failures.append(f"pin {pin.name} is declared twice")
        names.add(pin.name)
        supply = pin.use in SUPPLY_USES
        if not pin.direction:
            failures.append(f"pin {pin.name} (line {pin.line}) has no DIRECTION")
        if not pin.shapes:
            failures.append(f"pin {pin.name} (line {pin.line}) has no shape")
            continue
        if not supply and len(pin.shapes) > 1:
            failures.append(f"signal pin {pin.name} has {len(pin.shapes)} shapes, and the table takes one shape a pin")
            continue
        overhang = Decimal(0)
        pin_rows = []
        for shape in pin.shapes:
            _, x0, y0, x1, y1 = shape
            overhang = max(overhang, -x0, -y0, x1 - width, y1 - height)
            edges = shape_edges(shape, width, height)
            # Supply straps end inside the outline and are reached from above.
            if supply:
                edges = [("top", (x0 + x1) / 2, shape[0], x1 - x0)]
            if not edges:
                failures.append(f"pin {pin.name} has a shape off the boundary at ({x0} {y0}) ({x1} {y1})")
            elif not supply and len(edges) > 1:
                failures.append(f"pin {pin.name} touches {' and '.join(row[0] for row in edges)}, not one edge")
            for row in edges:
                if row not in pin_rows:
                    pin_rows.append(row)
        # Report overhang rather than fail, because the outline still holds the pin's position.
        if overhang > 0:
            print(f"pin_order: note {pin.name} reaches {overhang} um beyond the outline")
        for edge, position, layer, extent in pin_rows:
            rows.append([pin.name, pin.direction.lower(), pin.use.lower(), edge, number(position), layer,
                         number(extent)])
            key = ("supply " if supply else "") + edge
            counts[key] = counts.get(key, 0) + 1

    if failures:
        for failure in failures:
            print(f"pin_order: FAIL {failure}", file=sys.stderr)
        return 1

    # Write the table
    with open(args.table, "w") as table:
        table.write(f"# Generated by scripts/pin_order.py from {args.lef}, do not edit\n")
        table.write("# Position (the shape's centre) and width are taken along the pin's edge, in um. "
                    "Supply pins have use power or ground and a row for each strap, on edge top, "
                    "with the strap's x centre and width.\n")
        table.write("\t".join(["name", "direction", "use", "edge", "position", "layer", "width"]) + "\n")
        for row in rows:
            table.write("\t".join(row) + "\n")
    summary = ", ".join(f"{key} {count}" for key, count in counts.items())
    print(f"pin_order: {len(rows)} rows ({summary}) in {args.table}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
