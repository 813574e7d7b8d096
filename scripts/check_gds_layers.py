# -----------------------------------------------------------------------------
# check_gds_layers.py : no TopMetal2 shape in the block GDS
# -----------------------------------------------------------------------------
# Run as: klayout -zz -r scripts/check_gds_layers.py -rd gds=FILE.gds
#     or: $PYTHON_EXE scripts/check_gds_layers.py FILE.gds
import os
import re
import sys
import xml.etree.ElementTree as tree

try:
    import pya as db
except ImportError:
    import klayout.db as db


def verdict(passed, figure):
    print("check_gds_layers: %s (%s)" % ("PASS" if passed else "FAIL", figure))
    sys.exit(0 if passed else 1)


gds_file = globals().get("gds") or (sys.argv[1] if len(sys.argv) > 1 else "")
if not gds_file or not os.path.isfile(gds_file):
    verdict(False, "no GDS file %r" % gds_file)

# =============================================================================
# Layer numbers from the kit's layer properties
# =============================================================================
properties_file = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout",
                               "tech", "sg13g2.lyp")
purposes = {}
try:
    for entry in tree.parse(properties_file).getroot().iter("properties"):
        name = entry.findtext("name") or ""
        source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        if source and re.match(r"TopMetal[12]\.", name):
            purposes[(int(source.group(1)), int(source.group(2)))] = name
except (OSError, tree.ParseError) as error:
    verdict(False, "layer properties unreadable: %s" % error)

layer_numbers = {}
for (layer, datatype), name in purposes.items():
    if name.endswith(".drawing"):
        layer_numbers[name.split(".")[0]] = layer
if sorted(layer_numbers) != ["TopMetal1", "TopMetal2"]:
    verdict(False, "no TopMetal1 and TopMetal2 drawing layers in %s" % properties_file)

# =============================================================================
# Shapes per layer, flattened from the top cell
# =============================================================================
layout = db.Layout()
try:
    layout.read(gds_file)
except RuntimeError as error:
    verdict(False, "GDS unreadable: %s" % error)

top_cells = layout.top_cells()
if len(top_cells) != 1:
    verdict(False, "%d top cells in %s" % (len(top_cells), gds_file))
top = top_cells[0]

# Every datatype of a layer number counts, so that a purpose the kit does
# not name is not missed
counts = {"TopMetal1": 0, "TopMetal2": 0}
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    for metal, number in layer_numbers.items():
        if info.layer != number:
            continue
        shapes = 0
        iterator = top.begin_shapes_rec(layer_index)
        while not iterator.at_end():
            shapes += 1
            iterator.next()
        name = purposes.get((info.layer, info.datatype), "%s (unnamed purpose)" % metal)
        print("check_gds_layers: %-32s %3d/%-3d %9d shapes" % (name, info.layer, info.datatype, shapes))
        counts[metal] += shapes

# =============================================================================
# Verdict
# =============================================================================
figure = "TopMetal2 shapes %d, TopMetal1 shapes %d, top cell %s" % (
    counts["TopMetal2"], counts["TopMetal1"], top.name)

# A block without TopMetal1 straps points at a wrong layer map, under which
# an empty TopMetal2 would prove nothing
if counts["TopMetal1"] == 0:
    verdict(False, figure + ", no TopMetal1 to trust the layer numbers by")
verdict(counts["TopMetal2"] == 0, figure)
