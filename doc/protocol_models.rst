Protocol models
===============

The attribute ring is the one protocol in the cull unit whose ordering rules
can lose data: a slot credited too early is overwritten by vertex shading
while attribute shading still needs it. It is model-checked in Murphi
(rumur) in two models before the scoreboard's RTL is written. ``ring_protocol.m``
holds the messages between the units at a 4-slot ring. ``tail_search.m``
holds the scoreboard's tail-search pipeline cycle by cycle at an 8-slot ring.
Both live in ``model/murphi``, and ``make model`` builds and runs them
outside CI.

Ring protocol model
-------------------

The model has a 4-slot ring with 3-bit sequence pointers (one bit wider than
a slot number, as the 11-bit pointers are for 1,024 slots), batches of one or
two vertices and two slices. It contains:

* the vertex side, which sends one vertex at a time against its credits (H
  advances as the vertex is accepted), ends a batch after one or two
  vertices, and takes credits back;
* the dealer, which gives batch n to slice n mod 2;
* the slices, which end their own batches in order with any survivor mask
  and send the kill mask together with the order-queue word that carries
  batch end, with one kill credit each;
* the survivor merge, which serves the oldest batch, may send one survivor
  descriptor ahead of its batch end at any time before the kill is recorded,
  and sends ``batch_end`` only after the batch's kill is recorded, into an output register whose ``surv_ready`` may
  stay low for any time (the case of design review finding R1);
* attribute shading, which checks each descriptor, counts a batch's slots
  only after its ``batch_end`` and passes them in order;
* the scoreboard, which records kills from either slice in any order, takes
  consumption, ignores consumption beyond H, and moves T one slot at a time
  over slots that are killed or behind C while T stays at most 3 (ring - 1)
  ahead of C.

The credit and consumption registers add up counts while the far side is not
ready. Every sequence number is renumbered after each consumption so that C
is 0, because only pointer differences matter and rotated copies of one state
would otherwise multiply the search by eight.

A message that its receiver does not expect fails an assertion: a kill for a
batch that has not ended or was killed before, a descriptor out of batch
order, credits beyond the ring, or consumption judged beyond H when it comes
from attribute shading. The checks are:

.. list-table::
   :header-rows: 1

   * - Kind
     - Check
   * - Ownership
     - A slot is never allocated while held, never credited twice per
       allocation, and freed only when its own owner's kill is recorded or
       attribute shading has passed it. Kills land only on slots of their own
       batch. Credits held, credits in flight and H - T add up to the ring,
       and the held slots are exactly those from T to H.
   * - Data
     - Every survivor slot that attribute shading reads, on a descriptor and
       again when it passes the slot, still holds its own vertex. H - C stays
       below two rings.
   * - Order
     - Descriptors arrive in batch order, ``batch_end`` once per batch, and
       C plus the consumption in flight equals the slot that attribute
       shading will pass next.
   * - Deadlock
     - No state is stuck, and from every state the ring can drain to H = T
       = C with every credit back at the vertex side (a rumur liveness
       property, so a stalled output is taken as released on some path).

Five cover properties must be hit, or the run fails: the output stalled with
H - C at 7, T held by the limit at a killed slot, a survivor sent ahead of its
batch end, kills pending from both slices, and a younger batch's kill
recorded while an older batch has not ended.

The model leaves out position slots and order-queue capacity, the second
output lane, triangles (a survivor mask per vertex stands for them), batches
longer than two vertices, core reset, ``ring_overflow`` (the vertex side
never sends without a credit), and the race of a consumption count against an
H that moves while the count is in flight (the count is judged at the H of
the step that takes it).

Tail-search model
-----------------

The model has an 8-slot ring, 4-bit pointers, a search width of 2 (16 in the
plan) and the limit T - C <= 7. One Murphi rule is one clock cycle, in which
the inputs are chosen freely: up to two vertices allocated against the
credits, up to two slots consumed, one kill mask over two neighbouring held
slots, and whether the vertex side takes the credit register. The search is a
two-cycle loop:

1. Read cycle. From the kill bits, T, C and H as they stand at the start of
   the cycle, count the leading slots from T, up to the width, that are below
   H, killed or behind C, and within the limit. Register the count.
2. Write cycle. Clear the kill bit of each passed slot, move T over them and
   add them to the credit register. The next read is in the following cycle.

Kills, consumption and allocation of a cycle take effect at its end, so a
read never sees an input of its own cycle. The kill table is one bit a slot
with its own set (kill) and clear (tail) enable.

Beyond the checks of the first model for credits, ownership and the limit,
each passed slot must be one that an instant search would pass at that
moment, the kill table must hold exactly the recorded kills of the current
owners, a kill and a tail clear must never meet on one bit in one cycle, and
two liveness properties must hold: the search catches up with an instant
search (unbounded in width) once the inputs go quiet, and the ring can drain.
The covers are a kill landing beside the slot being passed, a full-width
pass, T held by the limit at a killed slot, and 15 unconsumed slots.

The model leaves out batch structure on the kill link (any two neighbouring
held slots can be killed together), the 16-wide search, consumption beyond
H, and core reset.

Runs
----

Measured with ``make model`` on this machine. The two models run on two
threads, the variants on one, so that their search is breadth-first and their
traces are the shortest. A variant changes one constant and must fail on the
named check, which shows that the check can fail.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - States
     - Rules fired
     - Time (s)
     - Result
   * - ``ring_protocol``
     - none
     - 1,295,324
     - 5,928,980
     - 139
     - no error, every cover hit
   * - ``tail_search``
     - none
     - 32,192
     - 2,006,008
     - 56
     - no error, every cover hit
   * - ``ring_no_limit``
     - T not limited
     - 23,122
     - 85,759
     - 0.8
     - slot freed while its owner still needs it
   * - ``ring_limit_ring``
     - T up to ring ahead of C
     - 23,122
     - 85,759
     - 0.8
     - slot freed while its owner still needs it
   * - ``ring_end_before_kill``
     - ``batch_end`` does not wait for the kill
     - 402
     - 946
     - 0.01
     - kill for a batch that has not ended
   * - ``tail_window_write``
     - write cycle writes back the window as read
     - 371
     - 1,567
     - 0.04
     - kill table holds exactly the recorded kills of current owners
   * - ``tail_one_cycle``
     - a read every cycle, no bypass of T
     - 4,858
     - 29,772
     - 0.7
     - slot credited twice

The whole target takes about 3 minutes 50 seconds. The state search of
``ring_protocol`` ends after 36 seconds, and the rest of its time is the
liveness pass. Neither model as written found an error in the protocol of the plan.
The counterexamples below come from the variants and show why each rule is
there.

Counterexamples
---------------

Traces are given in sequence numbers before renumbering.

T limit missing, or set at the ring (``ring_no_limit``, ``ring_limit_ring``,
the same trace of 17 steps). Batches 0 (slots 0, 1) and 2 (slots 2, 3) fill the
ring, both are fully culled and both kills are recorded while the output is
stalled, so C stays 0. T passes slot 0 and its credit lets the vertex side
send vertex 4 (slot 0 again, batch 4, live). T passes 1, 2 and 3. Now T - C
is 4, which reads as T behind C, so T passes slot 4 of the live batch and
credits it. With the limit at 3, T stops at 3 and the vertex side waits for
consumption. At full size the same happens at 1,024.

``batch_end`` before the kill (``ring_end_before_kill``). Batch 0 (one
vertex, culled) ends at slice 0 and its kill waits on the kill link. The
merge sends ``batch_end``, attribute shading passes slot 0 and the batch is
gone. The kill then arrives for a batch that no longer exists, and its bit
would be set on slot 0, which a later vertex may hold by then.

Window written back (``tail_window_write``). Cycle 2 allocates vertex 0.
In cycle 3 the read finds slot 0 not killed (run 0), and in the same cycle
the kill for slot 0 arrives. In cycle 4 the write puts the window back as it
was read, so the kill is lost. An earlier run of the same variant on two
threads lost a kill in the same way for the slot just beyond a run of one.
The slot is then credited only after attribute
shading passes it, so with the output stalled the ring fills sooner than it
must.

A read every cycle (``tail_one_cycle``). Cycle 1 allocates vertex 0, cycle 2
kills it, and the read in cycle 3 finds a run of 1. In cycle 4 the write
passes slot 0 while the read of the same cycle still sees T at 0 and the kill
bit set, so cycle 5 passes slot 0 a second time and credits it twice.

Rules for the RTL
-----------------

Writing the models fixed these rules, which the scoreboard must follow.

1. T - C and C - T are read as signed 11-bit differences. T behind C means
   C - T is 1 to 1,024. A lane of the search may pass its slot only if the
   slot is below H, is killed or behind C, and leaves T at most 1,023 ahead
   of C. A limit of 1,024 aliases with "behind by 1,024".
2. The search is a two-cycle loop with no bypass. The read cycle uses T, C, H
   and the kill bits as registered at the start of the cycle. The write cycle
   clears the passed bits, moves T and adds the count to the credit register.
   The next read starts in the cycle after the write. Stale C, H and kill bits
   only hold T back, so they need no bypass.
3. A kill or a consumption that arrives in a read cycle is not seen by that
   read. It is seen by the next read, two cycles later.
4. Each kill bit has its own set and clear. The write cycle clears exactly
   the passed bits and never writes back a value it read, so a kill that
   lands beside the passed run in the read or write cycle survives.
5. A kill set and a tail clear never meet on one bit in one cycle, because a
   passed slot is already killed or behind C, and a kill for its next owner
   needs a credit first. The RTL asserts this instead of choosing a winner.
6. A slot becomes a credit in the write cycle that moves T over it. The
   count offered on ``ring_credit_count`` (1 to 1,024) is held until taken,
   and slots freed meanwhile go into the next transfer. Credits held by the vertex side, credits in
   the register and H - T always add up to 1,024.
7. A consumption count that would move C beyond H is ignored whole, not
   clipped, and judged against H in the cycle that applies it.
8. ``batch_end`` leaves only after its batch's kill is recorded. A survivor
   without ``batch_end`` may leave before, since survivor slots are freed
   only behind C.

Testbench cases
---------------

.. list-table::
   :header-rows: 1

   * - Source
     - Case
   * - T limit (rule 1), ``ring_no_limit``
     - The ring full, fully culled batches and ``surv_ready`` low for 70
       batches of 32 vertices. Credits stop when H - C reaches 2,047. At
       every cycle the slots credited since reset minus the slots consumed
       must stay at most 1,023 ahead, each slot is credited once per
       allocation, and after ``surv_ready`` rises every survivor's attributes
       match the reference model.
   * - ``ring_limit_ring``
     - The same run held at T - C = 1,023 with the slot at T killed. No
       credit may come until a consumption of one slot, which must free
       exactly one slot.
   * - ``batch_end`` after kill (rule 8), ``ring_end_before_kill``
     - All four slices end batches in the same cycle, the oldest fully culled,
       with attribute shading consuming each batch in the cycle after its
       ``batch_end``. The top's assertion must hold and no slot may be
       credited twice.
   * - Kill beside the tail (rules 3 and 4), ``tail_window_write``
     - With ``surv_ready`` low, a live one-vertex batch followed by a fully
       culled one, with the culled batch's kill swept over the eight cycles
       around the consumption of the live slot. The killed slot must be
       credited before attribute shading passes it, in every offset.
   * - Two-cycle loop (rule 2), ``tail_one_cycle``
     - Long runs of killed slots with consumption in every cycle. The credit
       total must never exceed the slots allocated, and the ``RING`` register
       must show H - T between 0 and 1,024.
   * - Credit register (rule 6)
     - ``ring_credit_ready`` low for 100 cycles while slots are freed, then
       high. The offered count must not change before its transfer, and the
       slots freed during the stall must arrive in at most two transfers.
   * - Consumption beyond H (rule 7)
     - A count one beyond H sets ``ring_underflow`` and leaves the ``RING``
       register unchanged, alone and in the cycle a vertex is accepted.
