# Reasons of the pending rows, by level, check and item
# scripts/pending_rows.py writes a pending row for every item that a level's
# full sign-off run did not pass, with the run's own text and the first
# reason here whose match (a glob on CHECK:ITEM) fits. An item that no reason
# fits stops the script.
#
# Format:
#   [[reason]]
#   levels = ["cull_slice"]
#   match = "clocks:slew/*"
#   text = "cause, attempts and the record that gives them"
#
# The reasons of earlier runs' rows are in the history of this file and in
# the run records.

# Rows of the layout run of commit 3067f6d (run record "Layout run of commit
# 3067f6d"): the top on the slice of the run of 6cdb65b.
[[reason]]
levels = ["cull_unit"]
match = "electrical:slew/*"
text = "input slew of idx_last's port buffer: the net crosses slice 0 on M6 (123 um) and then runs about 80 um on M3 to M5 inside the spine to the buffer at (125.55, 136.62) um; the port has no driver in the block for the ECO round's slew pass to change; not fixed"

[[reason]]
levels = ["cull_unit"]
match = "ir:drop/VDD"
text = "a BUFx8 clock leaf buffer at the east end of a row (134.136 to 134.784 um) that hierarchical-Z bank 2's halo cuts at 134.892 um, 4 um east of the last VDD M5 strap (130.032 to 130.152 um), as the memory clock buffers of the run of 012cffe were; the top of 6cdb65b, with its own tree, read 1.454%; not fixed"
