# ---------------------------------------------------------------------------
# ntn_sync_engine.report_hold_a.toml : release 1.3's frozen exception, A
# ---------------------------------------------------------------------------
# The reset net net21230 loses one report register. Its release 1.2 route
# had one Via4 cut with Metal5 above it, which the new route from Metal1 to
# Metal4 leaves out.
[frozen]
except = ["net21230"]
