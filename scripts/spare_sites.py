# -----------------------------------------------------------------------------
# spare_sites.py : spare-cluster sites over a routed database's logic
# -----------------------------------------------------------------------------
# Run as: DATABASE=... CLUSTERS=20 OUTPUT=... openroad -python scripts/spare_sites.py
# With LIMIT (um) instead of OUTPUT, it checks the placed clusters of a
# final database: CLUSTERS clusters of CELLS spare cells each, and every
# logic cell within LIMIT of a cluster's centre.
#
# The sites are a k-centre cover of the logic cells' centres: the first
# site is the cell nearest the centroid, each further one the cell farthest
# from every site so far, and then each site moves to the cell nearest the
# middle of the cells it serves. Sites are cell centres, so they lie in the
# standard-cell area. The largest and 95th-percentile distances from a logic
# cell to its nearest site are written with the sites, and the largest for
# the registers of each unit (named by the first part of the register's
# output net, 'top' for the top level's own registers; gates keep no unit
# in their names). SOURCE names the
# database in the header.

import os
import sys

import numpy
import odb

SKIPPED = ("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna")


def unit_of(net):
    """The unit of a register's output net: its instance path's first name,
    'top' for a net of the top level, 'unnamed' for one the flow named"""
    name = net.replace("\\", "")
    if "." in name:
        return name.split(".")[0]
    if name.startswith("_") or name.startswith("net") and name[3:].isdigit():
        return "unnamed"
    return "top"


def logic_centres(database):
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    scale = float(block.getDbUnitsPerMicron())
    centres = []
    units = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getName().startswith(SKIPPED):
            continue
        box = inst.getBBox()
        centres.append(((box.xMin() + box.xMax()) / 2 / scale, (box.yMin() + box.yMax()) / 2 / scale))
        output = inst.findITerm("Q")
        net = output.getNet() if output is not None else None
        units.append(unit_of(net.getName()) if net is not None else "")
    if not centres:
        sys.exit(f"spare_sites: no logic cells in {database}")
    return numpy.array(centres), units


def nearest(cells, sites):
    distances = numpy.full(len(cells), numpy.inf)
    owner = numpy.zeros(len(cells), dtype=int)
    for index, site in enumerate(sites):
        distance = numpy.hypot(*(cells - site).T)
        closer = distance < distances
        distances[closer] = distance[closer]
        owner[closer] = index
    return distances, owner


def cover(cells, count):
    first = numpy.argmin(((cells - cells.mean(0)) ** 2).sum(1))
    sites = [cells[first]]
    distances, _ = nearest(cells, sites)
    while len(sites) < count:
        sites.append(cells[int(numpy.argmax(distances))])
        distances = numpy.minimum(distances, numpy.hypot(*(cells - sites[-1]).T))
    sites = numpy.array(sites)
    for _ in range(30):
        _, owner = nearest(cells, sites)
        for index in range(count):
            group = cells[owner == index]
            if len(group) == 0:
                continue
            middle = (group.min(0) + group.max(0)) / 2
            sites[index] = group[numpy.argmin(((group - middle) ** 2).sum(1))]
    return sites


def check(database, count, limit):
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    scale = float(block.getDbUnitsPerMicron())
    expected = int(os.environ.get("CELLS", "17"))
    clusters = {}
    logic = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getName().startswith(SKIPPED):
            continue
        box = inst.getBBox()
        centre = ((box.xMin() + box.xMax()) / 2 / scale, (box.yMin() + box.yMax()) / 2 / scale)
        parts = inst.getName().split("_")
        if parts[0] == "spare" and len(parts) > 2 and parts[1].isdigit():
            clusters.setdefault(int(parts[1]), []).append(centre)
        else:
            logic.append(centre)
    failed = []
    if len(clusters) != count:
        failed.append(f"{len(clusters)} clusters, not {count}")
    for index, cells in sorted(clusters.items()):
        if len(cells) != expected:
            failed.append(f"cluster {index} has {len(cells)} cells, not {expected}")
    if not clusters or not logic:
        sys.exit(f"spare_sites: FAIL, no spare or no logic cells in {database}")
    centres = numpy.array([numpy.mean(clusters[index], 0) for index in sorted(clusters)])
    spread = max(numpy.hypot(*(numpy.array(clusters[index]) - centres[position]).T).max()
                 for position, index in enumerate(sorted(clusters)))
    distances, _ = nearest(numpy.array(logic), centres)
    for position, index in enumerate(sorted(clusters)):
        print(f"spare_sites: cluster {index:2d} centre {centres[position][0]:8.1f} {centres[position][1]:8.1f} um")
    print(f"spare_sites: {len(clusters)} clusters, cells up to {spread:.0f} um from their cluster's centre, "
          f"logic cells {len(logic)} up to {distances.max():.0f} um from a centre (limit {limit:.0f} um)")
    if distances.max() > limit:
        failed.append(f"a logic cell lies {distances.max():.0f} um from the nearest cluster")
    if failed:
        print("spare_sites: FAIL, " + "; ".join(failed))
        sys.exit(1)
    print("spare_sites: PASS")


def main():
    database = os.environ["DATABASE"]
    if "LIMIT" in os.environ:
        check(database, int(os.environ.get("CLUSTERS", "20")), float(os.environ["LIMIT"]))
        return
    count = int(os.environ.get("CLUSTERS", "20"))
    output = os.environ["OUTPUT"]
    source = os.environ.get("SOURCE", database)
    cells, units = logic_centres(database)
    sites = cover(cells, count)
    distances, _ = nearest(cells, sites)
    by_unit = {}
    for unit, distance in zip(units, distances):
        if unit:
            by_unit[unit] = max(by_unit.get(unit, 0.0), distance)
    if not by_unit:
        sys.exit(f"spare_sites: no register output names a unit in {database}")
    with open(output, "w") as stream:
        stream.write(f"# Generated by scripts/spare_sites.py from {source}: {count} sites, um\n")
        stream.write(f"# logic cells {len(cells)}, distance to the nearest site: largest "
                     f"{distances.max():.0f} um, 95th percentile {numpy.percentile(distances, 95):.0f} um\n")
        stream.write("# largest distance from a register of each unit, um:\n")
        names = sorted(by_unit)
        for first in range(0, len(names), 4):
            stream.write("#  " + "  ".join(f"{name} {by_unit[name]:.0f}" for name in names[first:first + 4]) + "\n")
        for x, y in sites:
            stream.write(f"{x:.2f} {y:.2f}\n")
    print(f"spare_sites: {count} sites, largest distance {distances.max():.0f} um, "
          f"95th percentile {numpy.percentile(distances, 95):.0f} um, written to {output}")


main()
