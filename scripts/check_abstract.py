#!/usr/bin/env python3
import argparse
import re
import sys


class Failure(Exception):
    pass


def fail(reason):
    raise Failure(reason)


def read_lines(path):
    try:
        with open(path) as file:
            return file.read().splitlines()
    except OSError as error:
        fail(f"{path} cannot be read: {error.strerror}")


# technology: layer order and types, and the layers of each via
def read_tech(path):
    layers = {}
    vias = {}
    current = None
    via = None
    for line in read_lines(path):
        words = line.split("#")[0].split()
        if not words:
            continue
        if current is None and via is None:
            if words[0] == "LAYER" and len(words) == 2:
                current = words[1]
                layers[current] = None
            elif words[0] == "VIA" and len(words) >= 2:
                via = words[1]
                vias[via] = set()
        elif current is not None:
            if words[0] == "TYPE" and layers[current] is None:
                layers[current] = words[1]
            elif words == ["END", current]:
                current = None
        else:
            if words[0] == "LAYER":
                vias[via].add(words[1])
            elif words == ["END", via]:
                via = None
    if not layers:
        fail(f"{path} defines no layer")
    return layers, vias


# layers of the block's wires and vias, from its DEF
DEF_LAYER = re.compile(r"\b(?:ROUTED|FIXED|COVER|NEW)\s+(\S+)")
DEF_AFTER_POINT = re.compile(r"\)\s+([A-Za-z_]\S*)")


def read_def(path, layers, vias):
    die = None
    units = None
    vias = {name: set(members) for name, members in vias.items()}
    used = set()
    section = None
    via = None
    with open(path) as file:
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(number) for number in re.findall(r"-?\d+", line)]
                if len(numbers) != 4:
                    fail(f"{path}: a die that is not a rectangle is not handled: {line.strip()}")
                die = tuple(numbers)
            elif line.startswith("VIAS "):
                section = "vias"
            elif line.startswith(("NETS ", "SPECIALNETS ")):
                section = "nets"
            elif line.startswith("END "):
                section = None
            elif section == "vias":
                match = re.match(r"\s*- (\S+)", line)
                if match:
                    via = match.group(1)
                    vias[via] = set()
                for generated in re.findall(r"\bLAYERS (\S+) (\S+) (\S+)", line):
                    vias[via].update(generated)
                vias[via].update(re.findall(r"\bRECT (\S+)", line))
            elif section == "nets":
                used.update(DEF_LAYER.findall(line))
                for name in DEF_AFTER_POINT.findall(line):
                    if name == "RECT":
                        continue
                    if name not in vias:
                        fail(f"{path}: unknown via or keyword {name} in: {line.strip()}")
                    used.update(vias[name])
    if units is None or die is None:
        fail(f"{path} has no units or no die area")
    unknown = used - set(layers)
    if unknown:
        fail(f"{path} uses layers that the technology does not define: {sorted(unknown)}")
    return die, units, used


# the macro of the abstract: size, pins and obstructions by layer
def read_abstract(path):
    units = None
    macros = []
    size = None
    origin = (0.0, 0.0)
    shapes = {}
    pins = 0
    section = None
    layer = None
    for number, line in enumerate(read_lines(path), 1):
        words = line.split()
        if not words:
            continue
        where = f"{path}:{number}"
        keyword = words[0]
        if keyword == "DATABASE" and words[1] == "MICRONS":
            units = int(words[2])
        elif keyword == "MACRO":
            macros.append(words[1])
        elif keyword == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif keyword == "ORIGIN":
            origin = (float(words[1]), float(words[2]))
        elif keyword == "PIN":
            section = "pin"
            pins += 1
        elif keyword == "OBS":
            section = "obstruction"
        elif keyword == "LAYER":
            if len(words) != 3 or words[2] != ";":
                fail(f"{where}: a layer with options is not handled: {line.strip()}")
            layer = words[1]
        elif keyword == "RECT":
            numbers = [word for word in words[1:] if word != ";"]
            if section is None or layer is None or len(numbers) != 4 or words[-1] != ";":
                fail(f"{where}: unparsed rectangle: {line.strip()}")
            shapes.setdefault(layer, {"pin": [], "obstruction": []})[section].append(
                tuple(float(value) for value in numbers))
        elif keyword == "END":
            if len(words) == 1 or words[1] not in ("UNITS", "LIBRARY"):
                layer = None
            if len(words) == 1 and section == "obstruction":
                section = None
        elif keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "FOREIGN", "CLASS",
                         "DIRECTION", "USE", "SHAPE", "PORT", "SYMMETRY", "SITE"):
            continue
        else:
            fail(f"{where}: unparsed line: {line.strip()}")
    if units is None:
        fail(f"{path} has no database units")
    if len(macros) != 1:
        fail(f"{path} holds {len(macros)} macros, where one is expected")
    if size is None:
        fail(f"{path} has no size")
    if pins == 0:
        fail(f"{path} has no pins")
    return macros[0], units, origin, size, shapes, pins


def open_parts(die, rectangles):
    # bands between the rectangles' edges, and the gaps across each band
    x_low, y_low, x_high, y_high = die
    clipped = [(max(a, x_low), max(b, y_low), min(c, x_high), min(d, y_high)) for a, b, c, d in rectangles]
    clipped = [box for box in clipped if box[0] < box[2] and box[1] < box[3]]
    edges = sorted({y_low, y_high} | {box[1] for box in clipped} | {box[3] for box in clipped})
    bands = []
    for bottom, top in zip(edges, edges[1:]):
        spans = sorted((box[0], box[2]) for box in clipped if box[1] <= bottom and box[3] >= top)
        gaps = []
        x = x_low
        for left, right in spans:
            if left > x:
                gaps.append((x, left))
            x = max(x, right)
        if x < x_high:
            gaps.append((x, x_high))
        bands.append((bottom, top, gaps))

    # gaps of equal span in adjacent bands are joined
    parts = []
    running = {}
    for bottom, top, gaps in bands:
        following = {}
        for gap in gaps:
            if gap in running and running[gap][3] == bottom:
                following[gap] = (gap[0], running[gap][1], gap[1], top)
            else:
                following[gap] = (gap[0], bottom, gap[1], top)
        parts.extend(part for gap, part in running.items() if gap not in following)
        running = following
    parts.extend(running.values())
    return parts


def main():
    parser = argparse.ArgumentParser(description="Check that an abstract obstructs the die on every used layer.")
    parser.add_argument("lef", help="abstract of the block")
    parser.add_argument("def_file", metavar="def", help="routed design of the block")
    parser.add_argument("tech_lef", help="technology LEF")
    arguments = parser.parse_args()

    layers, vias = read_tech(arguments.tech_lef)
    die, def_units, routed = read_def(arguments.def_file, layers, vias)
    macro, units, origin, size, shapes, pins = read_abstract(arguments.lef)

    # the macro's outline must be the routed die
    die_box = tuple(value / def_units for value in die)
    outline = (-origin[0], -origin[1], size[0] - origin[0], size[1] - origin[1])
    if any(abs(a - b) > 0.5 / units for a, b in zip(die_box, outline)):
        fail(f"the abstract's outline {outline} is not the die {die_box}")
    print(f"check_abstract: {macro}, die 0 0 {size[0]:g} {size[1]:g} um, {pins} pins")

    unknown = set(shapes) - set(layers)
    if unknown:
        fail(f"the abstract names layers that the technology does not define: {sorted(unknown)}")
    used = [name for name in layers if name in routed or name in shapes]
    print(f"check_abstract: layers of the routed design: {' '.join(name for name in layers if name in routed)}")
    print(f"check_abstract: layers of the abstract: {' '.join(name for name in layers if name in shapes)}")

    # integer database units from here on
    def scaled(box):
        return tuple(round(value * units) for value in box)

    die_units = scaled(outline)
    area = units * units
    open_layers = []
    for name in used:
        pin_shapes = [scaled(box) for box in shapes.get(name, {}).get("pin", [])]
        obstructions = [scaled(box) for box in shapes.get(name, {}).get("obstruction", [])]
        outside = [box for box in pin_shapes + obstructions
                   if box[0] < die_units[0] or box[1] < die_units[1] or box[2] > die_units[2] or box[3] > die_units[3]]
        parts = open_parts(die_units, pin_shapes + obstructions)
        uncovered = sum((part[2] - part[0]) * (part[3] - part[1]) for part in parts) / area
        line = (f"  {name:<6} {layers[name]:<8} obstruction {len(obstructions):>4}  pin {len(pin_shapes):>4}  "
                f"open {uncovered:.3f} um2")
        if parts:
            largest = max(parts, key=lambda part: (part[2] - part[0]) * (part[3] - part[1]))
            line += f" in {len(parts)} parts, largest {' '.join(f'{value / units:g}' for value in largest)}"
        print(line)
        if outside:
            fail(f"{name} has {len(outside)} shapes outside the die, such as {outside[0]}")
        if parts:
            open_layers.append(name)

    if not used:
        fail("no used layer found")
    if open_layers:
        print(f"FAIL check_abstract: {len(open_layers)} of {len(used)} used layers are open over part of the die: "
              f"{' '.join(open_layers)}")
        return 1
    print(f"PASS check_abstract: every used layer ({len(used)}) is obstruction or pin over the whole die")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"FAIL check_abstract: {failure}")
        sys.exit(1)
    except (ValueError, IndexError, KeyError) as error:
        print(f"FAIL check_abstract: unparsed input ({error})")
        sys.exit(1)
    except OSError as error:
        print(f"FAIL check_abstract: {error}")
        sys.exit(1)
