"""Lines of the router's step logs that the analysis scripts read, one
pattern each, with the figure as the first group."""

PLACEMENT_DELTA_AREA = r"GPL-1013\] Total timing-driven delta area: ([0-9.,]+)"
PLACEMENT_DELTA_TAG = "GPL-1013"
MOVABLE_AREA = r"DPL-0007\] Movable instances area: ([0-9.]+)"
HOLD_INSERTED = r"RSZ-0032\] Inserted (\d+) hold buffers"
HOLD_INSERTED_TAG = "RSZ-0032"
BUFFERS_REMOVED = r"RSZ-0059\] Removed (\d+) buffers"
BUFFERS_INSERTED = r"RSZ-0040\] Inserted (\d+) buffers"
CONES_REBUILT = r"RSZ-9903\] Rebuilt (\d+) cones"
