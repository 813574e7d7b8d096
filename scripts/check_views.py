# -----------------------------------------------------------------------------
# check_views.py : pins of the hand-off views against each other
# -----------------------------------------------------------------------------
# Run as: $PYTHON_EXE scripts/check_views.py VIEWS_DIR [TOP]
import os
import re
import sys
import xml.etree.ElementTree as tree

import klayout.db as db

CORNERS = ("slow", "typical", "fast")

failures = []


def fail(text):
    failures.append(text)
    print("check_views: failure: %s" % text)


def read_text(path, what):
    try:
        with open(path) as stream:
            return stream.read()
    except (OSError, UnicodeDecodeError) as error:
        fail("%s %s unreadable: %s" % (what, path, getattr(error, "strerror", None) or error))
        return None


def spelled(point, dbu):
    return "(%.3f, %.3f)" % (point.x * dbu, point.y * dbu)


# =============================================================================
# Layer numbers from the kit's layer properties
# =============================================================================
def read_metals():
    path = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout", "tech",
                        "sg13g2.lyp")
    metals = {}
    try:
        for entry in tree.parse(path).getroot().iter("properties"):
            name = re.match(r"((?:Top)?Metal\d)\.(drawing|pin)$", entry.findtext("name") or "")
            source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
            if name and source:
                numbers = (int(source.group(1)), int(source.group(2)))
                metals.setdefault(name.group(1), {})[name.group(2)] = numbers
    except (OSError, tree.ParseError) as error:
        fail("layer properties %s unreadable: %s" % (path, error))
        return None
    metals = {name: numbers for name, numbers in metals.items() if len(numbers) == 2}
    if len(metals) != 7:
        fail("layer properties %s: %d metal layers with drawing and pin purposes, 7 expected"
             % (path, len(metals)))
        return None
    return metals


# =============================================================================
# LEF abstract
# =============================================================================
def read_lef(path, top, dbu):
    text = read_text(path, "LEF")
    if text is None:
        return None
    text = re.sub(r"#[^\n]*", "", text)
    macro = re.search(r"^\s*MACRO\s+%s\s*$(.*?)^\s*END\s+%s\s*$" % (re.escape(top), re.escape(top)), text,
                      re.M | re.S)
    if not macro:
        fail("LEF %s: no complete MACRO %s" % (path, top))
        return None

    pins = {}
    pin_pattern = r"^[ \t]*PIN[ \t]+(\S+)[ \t]*$(.*?)^[ \t]*END[ \t]+(\S+)[ \t]*$"
    for pin in re.finditer(pin_pattern, macro.group(1), re.M | re.S):
        name, body = pin.group(1), pin.group(2)
        if pin.group(3) != name:
            fail("LEF %s: pin %s closed by END %s" % (path, name, pin.group(3)))
            return None
        direction = re.search(r"^\s*DIRECTION\s+(\w+)\s*;", body, re.M)
        use = re.search(r"^\s*USE\s+(\w+)\s*;", body, re.M)
        shapes = {}
        for port in re.finditer(r"^[ \t]*PORT[ \t]*$(.*?)^[ \t]*END[ \t]*$", body, re.M | re.S):
            layer = None
            for statement in port.group(1).split(";"):
                words = statement.split()
                if not words:
                    continue
                if words[0] == "LAYER":
                    layer = words[1]
                    continue
                if words[1:2] == ["MASK"]:
                    words = words[:1] + words[3:]
                try:
                    numbers = [int(round(float(word) / dbu)) for word in words[1:]]
                except ValueError:
                    numbers = []
                if layer and words[0] == "RECT" and len(numbers) == 4:
                    shape = db.Polygon(db.Box(*numbers))
                elif layer and words[0] == "POLYGON" and len(numbers) >= 6 and len(numbers) % 2 == 0:
                    shape = db.Polygon([db.Point(x, y) for x, y in zip(numbers[0::2], numbers[1::2])])
                else:
                    fail("LEF pin %s: statement '%s' not understood" % (name, " ".join(words)))
                    continue
                shapes.setdefault(layer, []).append(shape)
        if not shapes:
            fail("LEF pin %s: no port shape" % name)
        pins[name] = {"direction": direction.group(1).lower() if direction else None,
                      "use": use.group(1).upper() if use else "SIGNAL",
                      "shapes": shapes}
    if not pins:
        fail("LEF %s: macro %s has no pins" % (path, top))
        return None
    return pins


# =============================================================================
# GDS labels and pin shapes
# =============================================================================
def read_gds(path, top, metals):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail("GDS %s unreadable: %s" % (path, str(error).splitlines()[0]))
        return None
    top_cells = [cell.name for cell in layout.top_cells()]
    if top_cells != [top]:
        fail("GDS %s: top cells %s, expected %s alone" % (path, " ".join(top_cells) or "none", top))
        return None
    cell = layout.cell(top)

    metal_of = {numbers["drawing"][0]: name for name, numbers in metals.items()}
    pin_layers = {}
    labels = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        metal = metal_of.get(info.layer)
        if metal is None:
            continue
        if (info.layer, info.datatype) == metals[metal]["pin"]:
            pin_layers[metal] = index
        # Labels on any purpose of a metal count, so that a stray one is seen
        for shape in cell.shapes(index).each(db.Shapes.STexts):
            text = shape.text
            labels.append((text.string, metal, db.Point(text.x, text.y)))
    return {"layout": layout, "cell": cell, "pin_layers": pin_layers, "labels": labels}


def on_gds_pin(gds, metal, point):
    index = gds["pin_layers"].get(metal)
    if index is None:
        return False
    for shape in gds["cell"].shapes(index).each_touching(db.Box(point, point)):
        if shape.polygon is not None and shape.polygon.inside(point):
            return True
    return False


def compare_lef_gds(lef, gds, dbu):
    labelled = set()
    for name, metal, point in gds["labels"]:
        where = "%s %s" % (metal, spelled(point, dbu))
        pin = lef.get(name)
        if pin is None:
            fail("GDS label %s on %s: no LEF pin of that name" % (name, where))
            continue
        labelled.add(name)
        shapes = pin["shapes"].get(metal)
        if not shapes:
            fail("GDS label %s on %s: the LEF pin has no shape on %s (only %s)"
                 % (name, where, metal, " ".join(sorted(pin["shapes"]))))
        elif not any(shape.inside(point) for shape in shapes):
            fail("GDS label %s on %s: outside every %s shape of the LEF pin" % (name, where, metal))
        if not on_gds_pin(gds, metal, point):
            fail("GDS label %s on %s: on no %s pin shape of the GDS" % (name, where, metal))
    for name in sorted(set(lef) - labelled):
        fail("LEF pin %s: no label in the GDS" % name)
    print("check_views: LEF against GDS: %d pins, %d labels, %d pins labelled"
          % (len(lef), len(gds["labels"]), len(labelled)))


# =============================================================================
# Netlist ports
# =============================================================================
def read_ports(path, top, what):
    text = read_text(path, what)
    if text is None:
        return None
    module = re.search(r"\bmodule\s+%s\s*\((.*?)\)\s*;(.*?)\bendmodule\b" % re.escape(top), text, re.S)
    if not module:
        fail("%s %s: no complete module %s" % (what, path, top))
        return None
    listed = [name.strip() for name in module.group(1).split(",") if name.strip()]
    ports = {}
    declaration_pattern = (r"^\s*(input|output|inout)\s+(?:wire\s+)?"
                           r"(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+);")
    for declaration in re.finditer(declaration_pattern, module.group(2), re.M):
        direction, msb, lsb = declaration.group(1), declaration.group(2), declaration.group(3)
        for name in declaration.group(4).split(","):
            ports[name.strip()] = (direction, None if msb is None else int(msb),
                                   None if lsb is None else int(lsb))
    if sorted(listed) != sorted(ports):
        fail("%s %s: port list and declarations differ (%s)"
             % (what, path, " ".join(sorted(set(listed) ^ set(ports)))))
    return ports


def bits(name, port):
    direction, msb, lsb = port
    if msb is None:
        return {name: direction}
    step = 1 if lsb >= msb else -1
    return {"%s[%d]" % (name, index): direction for index in range(msb, lsb + step, step)}


def spelled_port(port):
    direction, msb, lsb = port
    return direction if msb is None else "%s [%d:%d]" % (direction, msb, lsb)


def compare_netlists(ports, supply_ports):
    for name in sorted(set(ports) | set(supply_ports)):
        if name not in supply_ports:
            fail("supply netlist: no port %s" % name)
        elif name in ports and ports[name] != supply_ports[name]:
            fail("supply netlist: port %s is %s, netlist %s"
                 % (name, spelled_port(supply_ports[name]), spelled_port(ports[name])))
    supplies = sorted(set(supply_ports) - set(ports))
    if not supplies:
        fail("supply netlist: no supply port beyond the netlist's ports")
    width = sum(len(bits(name, port)) for name, port in ports.items())
    print("check_views: netlist: %d ports (%d bits), supply netlist adds %s"
          % (len(ports), width, " ".join(supplies) or "nothing"))
    return supplies


def compare_lef_netlist(lef, ports, supplies):
    expected = {}
    for name, port in ports.items():
        expected.update(bits(name, port))
    signals = {name: pin for name, pin in lef.items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(expected) | set(signals)):
        if name not in signals:
            fail("netlist port %s: no LEF signal pin" % name)
        elif name not in expected:
            fail("LEF pin %s: no netlist port" % name)
        elif signals[name]["direction"] != expected[name]:
            fail("LEF pin %s: direction %s, netlist %s" % (name, signals[name]["direction"], expected[name]))
    lef_supplies = sorted(set(lef) - set(signals))
    if lef_supplies != supplies:
        fail("LEF supply pins %s, supply netlist %s" % (" ".join(lef_supplies), " ".join(supplies)))
    print("check_views: LEF against netlist: %d signal pins, supply pins %s"
          % (len(signals), " ".join(lef_supplies)))


# =============================================================================
# Liberty
# =============================================================================
def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    line = 1
    for match in re.finditer(r'"[^"]*"|[^\s(){}:;,"]+|[(){}:;,]|\n|[ \t\r]+', text):
        token = match.group(0)
        if token == "\n":
            yield token, line
            line += 1
        elif token.strip():
            yield token.strip('"'), line
            line += token.count("\n")


def parse_liberty(text):
    tokens = list(tokens_of(text))
    position = 0

    def take():
        nonlocal position
        if position == len(tokens):
            raise ValueError("end of file inside a group")
        position += 1
        return tokens[position - 1]

    def skip(*kinds):
        nonlocal position
        while position < len(tokens) and tokens[position][0] in kinds:
            position += 1

    def group_body(kind, arguments):
        group = {"kind": kind, "arguments": arguments, "attributes": {}, "groups": []}
        while True:
            skip("\n", ";")
            if kind is None and position == len(tokens):
                return group
            name, line = take()
            if name == "}":
                if kind is None:
                    raise ValueError("line %d: unmatched }" % line)
                return group
            separator = take()[0]
            if separator == ":":
                value = []
                while position < len(tokens) and tokens[position][0] not in (";", "\n", "}"):
                    value.append(take()[0])
                group["attributes"][name] = " ".join(value)
            elif separator == "(":
                arguments = []
                token = take()[0]
                while token != ")":
                    if token not in (",", "\n"):
                        arguments.append(token)
                    token = take()[0]
                skip("\n")
                if position < len(tokens) and tokens[position][0] == "{":
                    take()
                    group["groups"].append(group_body(name, arguments))
                else:
                    group["attributes"].setdefault(name, arguments)
            else:
                raise ValueError("line %d: %s is followed by %s, not by : or ("
                                 % (line, name, separator.strip() or "a line end"))

    return group_body(None, [])


def read_liberty(path, top, corner):
    text = read_text(path, "Liberty")
    if text is None:
        return None
    try:
        root = parse_liberty(text)
    except ValueError as error:
        fail("Liberty %s unreadable: %s" % (path, error))
        return None
    libraries = [group for group in root["groups"] if group["kind"] == "library"]
    if len(libraries) != 1:
        fail("Liberty %s: %d library groups" % (path, len(libraries)))
        return None
    library = libraries[0]
    cells = [group for group in library["groups"] if group["kind"] == "cell"]
    if [cell["arguments"] for cell in cells] != [[top]]:
        fail("%s Liberty: cells %s, expected %s alone"
             % (corner, " ".join(" ".join(cell["arguments"]) for cell in cells) or "none", top))
        return None
    types = {}
    for group in library["groups"] + cells[0]["groups"]:
        if group["kind"] == "type":
            attributes = group["attributes"]
            try:
                types[group["arguments"][0]] = tuple(int(attributes[key])
                                                     for key in ("bit_width", "bit_from", "bit_to"))
            except (KeyError, ValueError, IndexError):
                fail("%s Liberty: bus type %s lacks bit_width, bit_from or bit_to"
                     % (corner, " ".join(group["arguments"])))
    return {"types": types, "cell": cells[0]}


def compare_liberty_netlist(liberty, ports, supplies, lef, corner):
    pins, buses, pg_pins = {}, {}, {}
    for group in liberty["cell"]["groups"]:
        name = group["arguments"][0] if group["arguments"] else ""
        if group["kind"] == "pin":
            pins[name] = group["attributes"].get("direction")
        elif group["kind"] == "bus":
            members = {}
            for member in group["groups"]:
                if member["kind"] == "pin" and member["arguments"]:
                    members[member["arguments"][0]] = member["attributes"].get(
                        "direction", group["attributes"].get("direction"))
            buses[name] = (group["attributes"].get("direction"), group["attributes"].get("bus_type"), members)
        elif group["kind"] == "pg_pin":
            pg_pins[name] = group["attributes"].get("pg_type")

    label = "%s Liberty" % corner
    for name in sorted(set(ports) | set(pins) | set(buses)):
        if name not in ports:
            fail("%s: %s %s is no netlist port" % (label, "bus" if name in buses else "pin", name))
            continue
        direction, msb, lsb = ports[name]
        if msb is None:
            if name not in pins:
                fail("%s: no pin %s for the netlist's %s" % (label, name, spelled_port(ports[name])))
            elif pins[name] != direction:
                fail("%s: pin %s is %s, netlist %s" % (label, name, pins[name], direction))
            continue
        if name not in buses:
            fail("%s: no bus %s for the netlist's %s" % (label, name, spelled_port(ports[name])))
            continue
        bus_direction, bus_type, members = buses[name]
        shape = liberty["types"].get(bus_type)
        expected = (abs(msb - lsb) + 1, msb, lsb)
        if shape != expected:
            fail("%s: bus %s of type %s is %s bits [%s:%s], netlist [%d:%d]"
                 % (label, name, bus_type, *(shape or ("no", "?", "?")), msb, lsb))
        if bus_direction != direction:
            fail("%s: bus %s is %s, netlist %s" % (label, name, bus_direction, direction))
        for member in sorted(set(bits(name, ports[name])) ^ set(members)):
            fail("%s: bus %s %s bit %s" % (label, name, "lacks" if member not in members else "has the extra",
                                           member))
        for member, member_direction in sorted(members.items()):
            if member_direction != direction:
                fail("%s: bit %s is %s, netlist %s" % (label, member, member_direction, direction))

    expected_types = {name: {"POWER": "primary_power", "GROUND": "primary_ground"}.get(lef[name]["use"])
                      for name in supplies if lef and name in lef}
    if sorted(pg_pins) != supplies:
        fail("%s: supply pins %s, supply netlist %s" % (label, " ".join(sorted(pg_pins)) or "none",
                                                        " ".join(supplies)))
    for name, pg_type in sorted(pg_pins.items()):
        if name in expected_types and pg_type != expected_types[name]:
            fail("%s: supply pin %s is %s, LEF use says %s" % (label, name, pg_type, expected_types[name]))
    print("check_views: %s against netlist: %d pins, %d buses, supply pins %s"
          % (label, len(pins), len(buses), " ".join(sorted(pg_pins)) or "none"))


# =============================================================================
# Checks
# =============================================================================
def check(views_dir, top):
    dbu = 0.001
    metals = read_metals()
    lef = read_lef(os.path.join(views_dir, top + ".lef"), top, dbu)
    gds = read_gds(os.path.join(views_dir, top + ".gds"), top, metals) if metals else None
    if gds and abs(gds["layout"].dbu - dbu) > 1e-12:
        fail("GDS database unit %g um, %g expected" % (gds["layout"].dbu, dbu))
        gds = None
    ports = read_ports(os.path.join(views_dir, top + ".v"), top, "netlist")
    supply_ports = read_ports(os.path.join(views_dir, top + "_supply.v"), top, "supply netlist")

    if lef and gds:
        compare_lef_gds(lef, gds, dbu)
    supplies = compare_netlists(ports, supply_ports) if ports and supply_ports else None
    if lef and ports and supplies is not None:
        compare_lef_netlist(lef, ports, supplies)
    for corner in CORNERS:
        liberty = read_liberty(os.path.join(views_dir, "%s_%s.lib" % (top, corner)), top, corner)
        if liberty and ports and supplies is not None:
            compare_liberty_netlist(liberty, ports, supplies, lef, corner)


if len(sys.argv) not in (2, 3):
    print("check_views: FAIL (usage: check_views.py VIEWS_DIR [TOP])")
    sys.exit(1)
views_dir = sys.argv[1]
try:
    check(views_dir, sys.argv[2] if len(sys.argv) == 3 else "ntn_sync_engine")
except Exception as error:
    fail("check stopped: %s: %s" % (type(error).__name__, error))

if failures:
    print("check_views: FAIL (%d failure%s in %s)" % (len(failures), "s"[:len(failures) > 1], views_dir))
    sys.exit(1)
print("check_views: PASS (LEF, GDS labels, both netlists and %d Liberty corners agree in %s)"
      % (len(CORNERS), views_dir))
