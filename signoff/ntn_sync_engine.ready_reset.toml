# ---------------------------------------------------------------------------
# ntn_sync_engine.ready_reset.toml : sign-off of release 1.2's change
# ---------------------------------------------------------------------------
# Release 1.2 is release 1.1's layout of each revision with the prediction's
# ready flag cleared while the configuration is invalid, carried in by metal
# only through one spare NAND2 and one spare inverter. No cell is added,
# removed, moved or resized, the fill stays, and only the changed nets are
# routed again, below Via4. Revision B is shown to be revision A's netlist
# by both final netlists passing the rtl and equiv checks against the same
# RTL and synthesized netlist, and by make compare-pins.
include = ["signoff/ntn_sync_engine.limits.toml", "signoff/ntn_sync_engine.common.toml",
           "signoff/ntn_sync_engine.feed_$revision.toml"]
name    = "ntn_sync_engine-$revision"
design  = "build/eco/ready_reset/design.json"

[vars]
revision = "a"

[files]
synth = "build/eco/ready_reset/synth/ntn_sync_engine.v"
odb   = "build/eco/ready_reset/$revision/final.odb"
gds   = "build/eco/ready_reset/$revision/final.gds"

# ---------------------------------------------------------------------------
# Frozen against release 1.1
# ---------------------------------------------------------------------------
[frozen]
start  = "build/eco/held_rates/$revision/final.odb"
keep   = ["ports", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a metal-only change: spare cells reconnected in the layers from Metal1 to Metal4, with every cell, the fill and the upper layers as released"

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

# The two new nets, the flag's old next state, config_valid and the two tie
# nets that the spare inputs leave
[[goal]]
figure = "nets_rerouted"
max    = 6

# ---------------------------------------------------------------------------
# Hand-off views kept in the repository (make views-commit), which a fresh
# build must reproduce
# ---------------------------------------------------------------------------
[[rebuilt]]
committed = "views/$revision/ntn_sync_engine.lef"
built     = "build/eco/ready_reset/$revision/views/ntn_sync_engine.lef"

[[rebuilt]]
committed = "views/$revision/ntn_sync_engine_*.lib"
built     = "build/eco/ready_reset/$revision/views/ntn_sync_engine_*.lib"
