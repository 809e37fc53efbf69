# Reasons of the pending rows, by level, check and item
# scripts/pending_rows.py writes a pending row for every item that a level's
# full sign-off run did not pass, with the run's own text and the first
# reason here whose match (a glob on CHECK:ITEM) fits. An item that no reason
# fits stops the script.

# Partition

[[reason]]
levels = ["cull_slice"]
match = "clocks:slew/*"
text = "leaf nets of the vertex cache's gated entry trees, a BUFx12 driving 12 to 19 registers over 45 to 75 um with about 3.8 kOhm of wire and vias to the far pins, which the flow's estimate does not see (46 ps at most after global route); attempts: the tree builder's clustering settings (no effect on these gated trees), leaves over 35 um split among clones of their driver (216 pins over at 107.3 ps to 40 at 94.8 ps; the leaves left wide each held a dummy load of the tree builder), and that split with the dummy loads set aside (commit 07988e0); see runs/cull_slice_signoff6.rst and runs/release_run.rst"

[[reason]]
levels = ["cull_slice"]
match = "electrical:slew/*"
text = "two nets that placement buffers (BUFx6f) drive to 30 and 33 loads over 64 to 67 um: the flow's global-route estimate reads 35 to 38 ps of slew on them and sign-off's extraction 330 to 364 ps, a gap whose cause was not found; repair at global route 20% under the limit took the pins over from 99 to 18 (runs/release_run.rst)"

[[reason]]
levels = ["cull_slice"]
match = "routing:*"
text = "router markers of the release build (the build before it left three at the abutted banks' lowest pins, now spaced apart); see runs/release_run.rst"

# Top

[[reason]]
levels = ["cull_unit"]
match = "slack:hold/*"
text = "register-to-register hold inside the hierarchical-Z buffer at FF, repaired to 0 ps at global route (TOP_GRT_HOLD_MARGIN) and lost in routing and extraction; make cull_unit-hold-eco adds delay cells on the routed top (trial in runs/cull_unit_hold.rst) but is not in the build, since its router passes walk the whole die (about an hour)"

[[reason]]
levels = ["cull_unit"]
match = "slack:setup/*"
text = "met at global route before its reroute and lost in routing; the ECO round's flavour swaps did not regain it all (runs/release_run.rst)"

[[reason]]
levels = ["cull_unit"]
match = "clocks:port_skew/*"
text = "one register of the hierarchical-Z buffer's entries reaches its clock 52 ps after the mean of the 581 port registers at SS (limit 47.6 ps); its branch of the tree was not examined (the run before had another register, 114 ps late, on the merge stage)"

[[reason]]
levels = ["cull_unit"]
match = "clocks:slew/*"
text = "clock leaves of the top's tree (runs/release_run.rst); the leaf split at the tree step runs at the top too"

[[reason]]
levels = ["cull_unit"]
match = "electrical:slew/*"
text = "port nets of the west and east edges (pos_data among them) run from the die edge across a slice, about 123 um on M6 and M7, to the first buffer at the spine's edge, since no buffer can stand over a slice; at the specification's BUFx4 driver the far end reads 0.53 ns at SS (0.82 ns in the run before); a 0.16 um rule on M6 and M7 for them was tried and stopped before any slew was measured, its router four times slower (runs/cull_unit_port_ndr.rst); buffers in the channels between the slices are not built"

[[reason]]
levels = ["cull_unit"]
match = "routing:*"
text = "router markers of the release build (runs/release_run.rst)"

[[reason]]
levels = ["cull_unit"]
match = "levels:cull_slice"
text = "the slice's own sign-off run fails (its clocks and electrical rows above)"
