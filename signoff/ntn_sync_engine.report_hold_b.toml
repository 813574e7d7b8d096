# ---------------------------------------------------------------------------
# ntn_sync_engine.report_hold_b.toml : release 1.3's frozen exceptions, B
# ---------------------------------------------------------------------------
# The global route of the changed nets stops at Metal4, but the detailed
# route gave one Via4 cut with Metal5 above it to the spare output's net
# report_hold_high_7 and to net18094, a neighbour that it routed again.
[frozen]
except = ["net18094", "report_hold_high_7"]
