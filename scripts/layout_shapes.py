"""Pins, obstructions and layers of LEF and DEF files"""

import re

ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


def routing_layers(tech_lef):
    """Routing layers of a technology LEF, bottom up, with the largest spacing each can require."""
    with open(tech_lef) as handle:
        text = handle.read()
    layers = []
    for match in re.finditer(r"^LAYER (\S+)\s*\n(.*?)^END \1", text, re.M | re.S):
        body = match.group(2)
        if not re.search(r"TYPE ROUTING", body):
            continue
        spacings = [float(value) for value in re.findall(r"^\s*SPACING ([\d.]+)", body, re.M)]
        for table in re.findall(r"SPACINGTABLE(.*?);", body, re.S):
            for row in re.findall(r"WIDTH ([\d.\s]+)", table):
                values = [float(value) for value in row.split()]
                spacings += values[1:]
        layers.append((match.group(1), max(spacings, default=0.0)))
    return layers


def layer_number(name):
    match = re.match(r"^M(\d+)$", name)
    return int(match.group(1)) if match else None


def read_lef_macro(path):
    """Size, pins ({name: [(layer, rect)]}) and obstructions ([(layer, rect)]) of the one macro of a LEF."""
    with open(path) as handle:
        text = handle.read()
    macro = re.search(r"^MACRO (\S+)\s*\n(.*?)^END \1", text, re.M | re.S)
    if not macro:
        raise ValueError(f"{path}: no MACRO")
    body = macro.group(2)
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
    pins = {}
    for pin in re.finditer(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1\s*$", body, re.M | re.S):
        pins[pin.group(1)] = shapes_of(pin.group(2))
    obstruction = re.search(r"^\s*OBS\s*\n(.*?)^\s*END\s*$", body, re.M | re.S)
    return {"name": macro.group(1), "width": float(size.group(1)), "height": float(size.group(2)),
            "pins": pins, "obs": shapes_of(obstruction.group(1)) if obstruction else [],
            "text": text}


def shapes_of(text):
    shapes = []
    layer = None
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            if layer is None:
                raise ValueError(f"RECT before LAYER: {line.strip()}")
            shapes.append((layer, tuple(float(value) for value in words[1:5])))
        elif words[:1] == ["POLYGON"]:
            raise ValueError(f"POLYGON shapes are not read: {line.strip()}")
    return shapes


def transform(rect, x, y, orient):
    """Place a pin shape given about its origin at (x, y) with a DEF orientation."""
    x0, y0, x1, y1 = rect
    corners = [(x0, y0), (x1, y1)]
    turned = {
        "N": lambda a, b: (a, b), "S": lambda a, b: (-a, -b),
        "W": lambda a, b: (-b, a), "E": lambda a, b: (b, -a),
        "FN": lambda a, b: (-a, b), "FS": lambda a, b: (a, -b),
        "FW": lambda a, b: (b, a), "FE": lambda a, b: (-b, -a)}[orient]
    points = [turned(a, b) for a, b in corners]
    xs = [point[0] + x for point in points]
    ys = [point[1] + y for point in points]
    return (min(xs), min(ys), max(xs), max(ys))


def read_def_pins(path):
    """Die ((x0, y0, x1, y1) in um) and pins ({name: {direction, use, shapes: [(layer, rect)]}}) of a DEF.

    Only the header and the PINS section are read, so a routed DEF is read quickly.
    """
    units = None
    die = None
    pins = {}
    entry = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if not inside:
                match = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
                match = re.match(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    die = tuple(int(value) / units for value in match.groups())
                if re.match(r"^PINS \d+", line):
                    inside = True
                continue
            if line.startswith("END PINS"):
                break
            entry.append(line)
            if line.rstrip().endswith(";"):
                add_def_pin(pins, " ".join(entry), units)
                entry = []
    if units is None or die is None or not inside:
        raise ValueError(f"{path}: no UNITS, DIEAREA or PINS section")
    return die, pins


def add_def_pin(pins, text, units):
    name = re.match(r"\s*-\s+(\S+)", text).group(1).replace("\\", "")
    direction = re.search(r"\+ DIRECTION (\w+)", text)
    use = re.search(r"\+ USE (\w+)", text)
    shapes = []
    # Each PORT gives its shapes first and then the place that they are drawn about
    for port in re.split(r"\+ PORT", text)[1:] or [text]:
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
        if not place:
            raise ValueError(f"pin {name} is not placed")
        x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
        for layer, *corners in re.findall(r"\+ LAYER (\S+)(?: MASK \d+)?(?: SPACING \d+| DESIGNRULEWIDTH \d+)?"
                                          r" \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
            rect = transform(tuple(int(value) for value in corners), x, y, orient)
            shapes.append((layer, tuple(value / units for value in rect)))
    pins[name] = {"direction": direction.group(1) if direction else "INOUT",
                  "use": use.group(1) if use else "SIGNAL", "shapes": shapes}


def grow(rect, margin, bounds):
    x0, y0, x1, y1 = rect
    bx0, by0, bx1, by1 = bounds
    return (max(bx0, x0 - margin), max(by0, y0 - margin), min(bx1, x1 + margin), min(by1, y1 + margin))


def subtract(bounds, holes):
    """Rectangles that cover bounds less the union of the holes, in vertical slabs merged where equal."""
    x_min, y_min, x_max, y_max = bounds
    edges = sorted({x_min, x_max} | {value for hole in holes for value in (hole[0], hole[2])
                                     if x_min < value < x_max})
    starts = sorted(holes, key=lambda hole: hole[0])
    active = []
    index = 0
    slabs = []
    for left, right in zip(edges, edges[1:]):
        while index < len(starts) and starts[index][0] <= left:
            active.append(starts[index])
            index += 1
        active = [hole for hole in active if hole[2] > left]
        spans = sorted((hole[1], hole[3]) for hole in active if hole[0] <= left and hole[2] >= right)
        covered = []
        bottom = y_min
        for low, high in spans:
            if low > bottom:
                covered.append((bottom, low))
            bottom = max(bottom, high)
        if bottom < y_max:
            covered.append((bottom, y_max))
        if slabs and slabs[-1][1] == left and slabs[-1][2] == covered:
            slabs[-1][1] = right
        else:
            slabs.append([left, right, covered])
    return [(left, low, right, high) for left, right, covered in slabs for low, high in covered]


def area(rects):
    return sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in rects)


def overlap(first, second):
    return (max(first[0], second[0]) < min(first[2], second[2])
            and max(first[1], second[1]) < min(first[3], second[3]))
