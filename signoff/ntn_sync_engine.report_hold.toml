# ---------------------------------------------------------------------------
# ntn_sync_engine.report_hold.toml : sign-off of release 1.3's change
# ---------------------------------------------------------------------------
# Release 1.3 is release 1.2's layout of each revision with the report
# registers' RESET_B pins held high, carried in by metal only through
# tie-high nets and spare outputs. No cell is added, removed, moved or
# resized, the fill stays, and only the changed nets are routed again, below
# Via4. The frozen check's exceptions are the three nets whose Via4 and
# Metal5 changed, listed in each revision's own file.
# Revision B is shown to be revision A's netlist by both final
# netlists passing the rtl and equiv checks against the same RTL and
# synthesized netlist, and by make compare-pins.
include = ["signoff/ntn_sync_engine.limits.toml", "signoff/ntn_sync_engine.common.toml",
           "signoff/ntn_sync_engine.feed_$revision.toml", "signoff/ntn_sync_engine.report_hold_$revision.toml"]
name    = "ntn_sync_engine-$revision"
design  = "build/eco/report_hold/design.json"

[vars]
revision = "a"

[files]
synth = "build/eco/report_hold/synth/ntn_sync_engine.v"
odb   = "build/eco/report_hold/$revision/final.odb"
gds   = "build/eco/report_hold/$revision/final.gds"

# ---------------------------------------------------------------------------
# Frozen against release 1.2
# ---------------------------------------------------------------------------
[frozen]
start  = "build/eco/ready_reset/$revision/final.odb"
keep   = ["ports", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a metal-only change: reset pins moved to tie-high nets and spare outputs in the layers from Metal1 to Metal4, with every cell, the fill and the upper layers as released, but for one Via4 cut and the Metal5 above it on each net that the revision's file excepts"

# ---------------------------------------------------------------------------
# Targets of the change
# ---------------------------------------------------------------------------
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# The reset nets that the report registers leave and the tie-high nets and
# spare outputs that take them (69 in revision A, 70 in B), and the
# neighbours that the router routes again in the windows that it opens
# (4 in A, 15 in B)
[[goal]]
figure = "nets_rerouted"
max    = 85

# ---------------------------------------------------------------------------
# Hand-off views kept in the repository (make views-commit), which a fresh
# build must reproduce
# ---------------------------------------------------------------------------
[[rebuilt]]
committed = "views/$revision/ntn_sync_engine.lef"
built     = "build/eco/report_hold/$revision/views/ntn_sync_engine.lef"

[[rebuilt]]
committed = "views/$revision/ntn_sync_engine_*.lib"
built     = "build/eco/report_hold/$revision/views/ntn_sync_engine_*.lib"
