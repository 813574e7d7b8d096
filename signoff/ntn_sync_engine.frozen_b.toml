# ---------------------------------------------------------------------------
# ntn_sync_engine.frozen_b.toml : revision B against release 1.0's layout
# ---------------------------------------------------------------------------
# As for revision A, from revision B's own release 1.0 database. In release
# 1.0 this file compared B's logic with revision A's final database; in
# release 1.1 both revisions are patched from the same change, and B is
# shown to be A's netlist by both final netlists passing the rtl check
# against the same RTL and the equiv check against the same synthesized
# netlist, with ports, pins and pin order checked here against B's own
# release and across the revisions by make compare-pins.
[frozen]
start  = "build/release_1_0/b/final.odb"
keep   = ["ports", "placement", "pins", "pin_order", "outline"]
reason = "release 1.1 patches the held ramp rates and the spare cells into release 1.0's layout; every release cell keeps its place"
