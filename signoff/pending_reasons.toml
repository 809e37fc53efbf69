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

# No level has a pending row: both signed off in release 1.2 (run record
# "Layout run of commit 767a359").
