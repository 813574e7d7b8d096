# ---------------------------------------------------------------------------
# ntn_sync_engine.held_rates.toml : sign-off of release 1.1's change
# ---------------------------------------------------------------------------
# Release 1.1 is the frozen design's layout of each revision with the held
# ramp rates and the spare clusters added by the functional change stage.
# Every release 1.0 cell keeps its place, orientation and master, and the
# ports, their pins and order and the outline stay as released. Revision B
# is shown to be revision A's netlist by both final netlists passing the rtl
# check against the same RTL and the equiv check against the same
# synthesized netlist, and by make compare-pins.
include = ["signoff/ntn_sync_engine.limits.toml", "signoff/ntn_sync_engine.common.toml",
           "signoff/ntn_sync_engine.feed_$revision.toml"]
name    = "ntn_sync_engine-$revision"
design  = "build/eco/held_rates/design.json"

[vars]
revision = "a"

[files]
synth = "build/eco/held_rates/synth/ntn_sync_engine.v"
odb   = "build/eco/held_rates/$revision/final.odb"
gds   = "build/eco/held_rates/$revision/final.gds"

# ---------------------------------------------------------------------------
# Frozen against release 1.0
# ---------------------------------------------------------------------------
[frozen]
start  = "build/$revision/final.odb"
keep   = ["ports", "placement", "pins", "pin_order", "outline"]
reason = "the change adds the held ramp rates and the spare cells to release 1.0's layout; every release cell keeps its place"

# ---------------------------------------------------------------------------
# Targets of the change
# ---------------------------------------------------------------------------
# No release cell is removed or moved. Revision B's stage sized two buffers
# in place into adjacent fill to keep the port budgets' reference register
# within the margin (integration notes, release 1.1).
[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 2
