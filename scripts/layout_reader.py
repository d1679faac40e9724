# ---------------------------------------------------------------------------
# layout_reader.py : minimal LEF, DEF and netlist readers
# ---------------------------------------------------------------------------
import re
from dataclasses import dataclass, field


@dataclass
class Master:
    name: str
    kind: str = ""
    width: float = 0.0
    height: float = 0.0
    pins: dict = field(default_factory=dict)
    directions: dict = field(default_factory=dict)


@dataclass
class Library:
    masters: dict = field(default_factory=dict)
    sites: dict = field(default_factory=dict)
    layers: dict = field(default_factory=dict)
    manufacturing_grid: float = 0.001


BLOCKS = ("LAYER", "VIA", "VIARULE", "NONDEFAULTRULE", "SITE", "MACRO", "PROPERTYDEFINITIONS", "UNITS")


def read_lef(paths, library=None):
    """Sites, layer directions and pitches, and cell sizes, classes and pin layers."""
    library = library or Library()
    for path in paths:
        block = None
        name = None
        pin = None
        for line in open(path):
            words = line.split("#")[0].replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if block is None:
                if key == "MANUFACTURINGGRID":
                    library.manufacturing_grid = float(words[1])
                elif key in BLOCKS:
                    block = key
                    name = words[1] if len(words) > 1 else key
                    if key == "LAYER":
                        library.layers[name] = {"name": name}
                    elif key == "MACRO":
                        library.masters[name] = Master(name)
                continue
            if key == "END" and len(words) > 1 and words[1] == name and pin is None:
                block = None
                continue
            if block == "LAYER":
                layer = library.layers[name]
                if key in ("DIRECTION", "TYPE"):
                    layer[key.lower()] = words[1]
                elif key in ("PITCH", "WIDTH", "OFFSET") and key.lower() not in layer:
                    layer[key.lower()] = float(words[1])
            elif block == "SITE" and key == "SIZE":
                library.sites[name] = (float(words[1]), float(words[3]))
            elif block == "MACRO":
                master = library.masters[name]
                if key == "CLASS" and not master.kind:
                    master.kind = " ".join(words[1:])
                elif key == "SIZE":
                    master.width, master.height = float(words[1]), float(words[3])
                elif key == "PIN":
                    pin = words[1]
                    master.pins[pin] = set()
                elif key == "LAYER" and pin is not None:
                    master.pins[pin].add(words[1])
                elif key == "DIRECTION" and pin is not None:
                    master.directions[pin] = words[1]
                elif key == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return library


INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")


def netlist_instances(path):
    """(master, instance) of every cell in a flat gate netlist, escapes removed."""
    instances = []
    for line in open(path):
        match = INSTANCE.match(line)
        if match and match.group(1) not in ("module", "input", "output", "wire", "inout", "assign"):
            instances.append((match.group(1), match.group(2).lstrip("\\")))
    return instances


@dataclass
class Design:
    units: int = 1000
    die: tuple = (0, 0, 0, 0)
    rows: list = field(default_factory=list)
    components: dict = field(default_factory=dict)
    pins: dict = field(default_factory=dict)
    nets: dict = field(default_factory=dict)
    special_layers: set = field(default_factory=set)
    wire_layers: set = field(default_factory=set)
    tracks: dict = field(default_factory=dict)
    row_sites: dict = field(default_factory=dict)


SECTIONS = ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "VIAS", "GROUPS", "REGIONS",
            "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "STYLES", "FILLS", "SLOTS", "SCANCHAINS", "PINPROPERTIES")


def _statements(path):
    """DEF statements as lists of words, each with the section that holds it."""
    section = None
    words = []
    for line in open(path):
        if line.lstrip().startswith("#"):
            continue
        for word in line.split():
            if word != ";":
                words.append(word)
                # Every section ends with END and its name, and no statement
                # inside one starts with END, so unknown sections close too.
                if len(words) == 2 and words[0] == "END" and words[1] != "DESIGN":
                    section = None
                    words = []
                continue
            if section is None and len(words) == 2 and words[0] in SECTIONS:
                section = words[0]
            elif words:
                yield section, words
            words = []


def _plain(name):
    return name.replace("\\", "")


def read_def(path):
    """Die, rows, placed components, pins with shapes, net connections and layers in use."""
    design = Design()
    for section, words in _statements(path):
        key = words[0]
        if section is None:
            if key == "UNITS":
                design.units = int(words[3])
            elif key == "DIEAREA":
                numbers = [int(w) for w in words if w.lstrip("-").isdigit()]
                xs, ys = numbers[0::2], numbers[1::2]
                design.die = (min(xs), min(ys), max(xs), max(ys))
            elif key == "ROW":
                design.rows.append((words[1], int(words[3]), int(words[4]), words[5],
                                    int(words[7]), int(words[9]), int(words[11])))
                design.row_sites[words[1]] = words[2]
            elif key == "TRACKS":
                design.tracks.setdefault(words[-1], []).append(words[1:])
        elif section == "COMPONENTS" and key == "-":
            component = {"name": _plain(words[1]), "master": words[2], "status": None}
            if "+" in words:
                for index, word in enumerate(words):
                    if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                        component["status"] = word
                        component["x"] = int(words[index + 2])
                        component["y"] = int(words[index + 3])
                        component["orient"] = words[index + 5]
            design.components[component["name"]] = component
        elif section == "PINS" and key == "-":
            pin = {"name": _plain(words[1]), "net": None, "direction": None, "layer": None, "layers": set(), "use": None}
            for index, word in enumerate(words):
                if word == "NET":
                    pin["net"] = _plain(words[index + 1])
                elif word == "DIRECTION":
                    pin["direction"] = words[index + 1]
                elif word == "USE":
                    pin["use"] = words[index + 1]
                elif word == "LAYER":
                    pin["layer"] = words[index + 1]
                    pin["layers"].add(words[index + 1])
                    numbers = [int(w) for w in words[index + 2:index + 12] if w.lstrip("-").isdigit()]
                    pin["shape"] = tuple(numbers[:4])
                elif word in ("PLACED", "FIXED", "FIRM"):
                    pin["status"] = word
                    pin["x"] = int(words[index + 2])
                    pin["y"] = int(words[index + 3])
                    pin["orient"] = words[index + 5]
            design.pins[pin["name"]] = pin
        elif section == "NETS" and key == "-":
            connections = []
            index = 2
            while index < len(words) and words[index] == "(":
                connections.append((_plain(words[index + 1]), words[index + 2]))
                index += 4
            design.nets[_plain(words[1])] = connections
            for index, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(words):
                    design.wire_layers.add(words[index + 1])
        elif section == "SPECIALNETS" and key == "-":
            for index, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and index + 1 < len(words):
                    design.special_layers.add(words[index + 1])
                elif word == "LAYER" and index + 1 < len(words):
                    design.special_layers.add(words[index + 1])
    return design


# ---------------------------------------------------------------------------
# Cell roles, core and area
# ---------------------------------------------------------------------------
PHYSICAL_PREFIXES = ("TAPCELL", "FILLER", "DECAP")


def cell_role(master):
    """macro, tap, fill (fill, decap and other spacers) or cell."""
    kind = master.kind
    if kind.startswith("BLOCK"):
        return "macro"
    if "WELLTAP" in kind or master.name.startswith("TAPCELL"):
        return "tap"
    if kind in ("CORE SPACER", "CORE ANTENNACELL") or master.name.startswith(PHYSICAL_PREFIXES):
        return "fill"
    return "cell"


def core_box(design, library=None):
    """Bounding box of the placement rows."""
    boxes = []
    for name, x, y, orient, count, _, step in design.rows:
        height = 270
        if library is not None and name in design.row_sites and design.row_sites[name] in library.sites:
            height = round(library.sites[design.row_sites[name]][1] * 1000)
        boxes.append((x, y, x + count * step, y + height))
    if not boxes:
        raise ValueError("the DEF has no rows")
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def role_totals(design, library):
    """Instance count and area (DEF units squared) of each role."""
    totals = {role: {"count": 0, "area": 0} for role in ("cell", "tap", "fill", "macro")}
    for component in design.components.values():
        master = library.masters[component["master"]]
        role = cell_role(master)
        totals[role]["count"] += 1
        totals[role]["area"] += round(master.width * 1000) * round(master.height * 1000)
    return totals


# ---------------------------------------------------------------------------
# Pin shapes and north/south twins
# ---------------------------------------------------------------------------
TWIN_PREFIXES = (("rn_", "rs_"), ("scan_in[", "scan_out["))
ROTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def pin_rect(pin):
    """Absolute box of a placed pin's shape, or None for an unplaced pin."""
    if pin.get("x") is None or "shape" not in pin:
        return None
    x0, y0, x1, y1 = pin["shape"]
    turn = ROTATIONS[pin["orient"]]
    corners = [turn(x0, y0), turn(x1, y1)]
    xs = [pin["x"] + c[0] for c in corners]
    ys = [pin["y"] + c[1] for c in corners]
    return (min(xs), min(ys), max(xs), max(ys))


def twin_pairs(names):
    """North and south pairs, and the names that have no twin."""
    names = set(names)
    pairs = []
    orphans = []
    for name in sorted(names):
        for north, south in TWIN_PREFIXES:
            if name.startswith(north):
                twin = south + name[len(north):]
                if twin in names:
                    pairs.append((name, twin))
                else:
                    orphans.append(name)
            elif name.startswith(south) and north + name[len(south):] not in names:
                orphans.append(name)
    return pairs, orphans


def twin_difference(north, south, die):
    """What differs between two twins in centre offset, layer and width, or an empty string."""
    north_rect, south_rect = pin_rect(north), pin_rect(south)
    if north_rect is None or south_rect is None:
        return f"{north['name']} or {south['name']} is unplaced"
    faults = []
    north_offset = (north_rect[0] + north_rect[2]) / 2 - die[0]
    south_offset = (south_rect[0] + south_rect[2]) / 2 - die[0]
    if north_offset != south_offset:
        faults.append(f"offset {north_offset / 1000:.3f} against {south_offset / 1000:.3f} um")
    if north["layer"] != south["layer"]:
        faults.append(f"layer {north['layer']} against {south['layer']}")
    north_width, south_width = north_rect[2] - north_rect[0], south_rect[2] - south_rect[0]
    if north_width != south_width:
        faults.append(f"width {north_width / 1000:.3f} against {south_width / 1000:.3f} um")
    return ", ".join(faults)
