# ---------------------------------------------------------------------------
# ntn_sync_engine.frozen_b.toml : revision B against revision A's layout
# ---------------------------------------------------------------------------
# Revision B is the same netlist refitted into the narrowed outline, so its
# ports, its logic up to sizes and buffers, and the order of the pins on
# every edge must match revision A's final database.
[frozen]
start = "build/a/final.odb"
keep  = ["ports", "logic", "pin_order"]
