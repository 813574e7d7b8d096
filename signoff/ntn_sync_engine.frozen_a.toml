# ---------------------------------------------------------------------------
# ntn_sync_engine.frozen_a.toml : revision A against release 1.0's layout
# ---------------------------------------------------------------------------
# Release 1.1 is release 1.0's layout of revision A with the change of the
# held ramp rates and the spare cells added by the change stage. Every
# release 1.0 cell keeps its place, orientation and master, and the ports,
# their pins and order and the outline stay as released. The change removes
# no cell and moves none, so nothing is listed under except. make
# release-1.0-unpack writes the start database from the archive in
# release/1.0, checked against its sums.
[frozen]
start  = "build/release_1_0/a/final.odb"
keep   = ["ports", "placement", "pins", "pin_order", "outline"]
reason = "release 1.1 patches the held ramp rates and the spare cells into release 1.0's layout; every release cell keeps its place"
