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
# The release run (commit f04bc6a) passed every item at both levels, so no
# reason stands here; those of the earlier runs' rows are in the history of
# this file and in the run records.

# Rows of the layout run of commit 012cffe (run record "Layout run of commit
# 012cffe"), the first with the triangle queue depth of 20, with the fixes
# tried since.
[[reason]]
levels = ["cull_unit"]
match = "lvs:shorts"
text = "axi_rdata[13] shorted to VDD on M6 under its north pin, where an M6 supply pair runs under the pins' M7 shapes on the 211.68 um die; the pin stood 0.056 um west of a VSS M7 strap with the last M6 pair under it, so it could be reached neither on M6 nor along the strap, and the short stayed in the run of 6cdb65b; commit 3067f6d keeps every pin at least 0.29 um from the straps and has not been signed off"

[[reason]]
levels = ["cull_unit"]
match = "routing:*"
text = "the same short of axi_rdata[13] to VDD on M6 at the north edge, and its spacing to VSS; the pin stood 0.056 um west of a VSS M7 strap with the last M6 pair under it, so it could be reached neither on M6 nor along the strap, and the short stayed in the run of 6cdb65b; commit 3067f6d keeps every pin at least 0.29 um from the straps and has not been signed off"

[[reason]]
levels = ["cull_unit"]
match = "drc:rule/M6.AUX.3"
text = "the jog of axi_rdata[13] on M6 under its north pin, the same route as the short; the pin stood 0.056 um west of a VSS M7 strap with the last M6 pair under it, so it could be reached neither on M6 nor along the strap, and the short stayed in the run of 6cdb65b; commit 3067f6d keeps every pin at least 0.29 um from the straps and has not been signed off"

