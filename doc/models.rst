Protocol and issue pipeline models
==================================

Rows of Chippewa-FTB are owned in turn by the compute array, which writes
them, and by the consumer layers, which read and release them. The block
frees a row when its last consumer has released it and returns the slot to
the sequencer as a credit. A slot that is written too early loses a row, a
credit that is lost or counted twice stalls or corrupts the fusion, and a
release that cannot be issued hangs the whole buffer. We checked this
protocol with two Murphi models before the RTL was written.

- ``model/murphi/ftb_protocol.m`` follows the messages between the compute
  array, the sequencer and the block, with no notion of cycles.
- ``model/murphi/ftb_issue.m`` follows the issue pipeline of ``ftb_top``
  cycle by cycle, from the request registers to the freed slot and the credit.

Both are checked by ``make model``. It translates each model with ``rumur``
(Debian package ``rumur``), compiles the verifier with ``cc -O2 -mcx16`` and
runs it with 4 threads, with logs in ``build/model/``. It then turns off one
rule at a time in five variants and requires each variant to fail with the
error that the rule prevents. A failing run does not stop the others. The
make target fails if a model finds an error, gives no verdict, or if a
variant passes or fails for another reason.

Results
-------

These are the runs of ``make model`` on cores 0 to 3 with 4 threads.

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Time
     - Result
   * - ``ftb_protocol``
     - 3,886,240
     - 19,336,880
     - 155 s
     - No error, no deadlock, the drain property holds
   * - ``ftb_issue``
     - 822,932
     - 18,838,084
     - 157 s
     - No error
   * - ``ftb_protocol_at_free``
     - about 40,000
     - about 130,000
     - below 1 s
     - Deadlock, as expected
   * - ``ftb_protocol_early_release``
     - about 1,900
     - about 4,000
     - below 1 s
     - Read of a freed row, as expected
   * - ``ftb_issue_no_deferral``
     - about 9,500
     - about 54,000
     - 1 s
     - Read of a freed row, as expected
   * - ``ftb_issue_pointer_at_conflict``
     - about 300,000
     - about 5,000,000
     - 40 s
     - Read latency over its limit, as expected
   * - ``ftb_issue_order_at_grant``
     - about 1,400
     - about 2,300
     - below 1 s
     - Release out of order at the scoreboard, as expected

The times are wall-clock times and include the liveness check of the
protocol model. Other work shared the machine, and the protocol model took
from 132 s to 206 s in our runs (the longest with a second verifier on the
same cores), so the margin to five minutes is small. The failing runs stop at
their first error, and their state counts vary from run to run because the
threads search in a different order. The whole of ``make model`` took 5
minutes 54 seconds.

We also ran the issue model with tighter limits, by editing its constants,
to find the worst cases that it reaches.

.. list-table::
   :header-rows: 1

   * - Edit
     - Result
   * - Read latency limit 6
     - Fails. A read returns 7 cycles after its transfer.
   * - Credit latency limit 4
     - Fails. A row is counted 5 cycles after its last release.
   * - Write wait limit 2
     - Fails. The write loses three cycles behind a deferred pair.
   * - Read wait limit 1
     - Fails. A read that competes loses two cycles.

The same runs on two older forms of the arbitration give the other columns
of the next table. Without the deferral, the residency check at the grant
and the invariant on freed slots were taken out, since both fail there. With
the pointer moved only at a conflict (``ftb_issue_pointer_at_conflict``), the
read latency limit was raised to 8.

.. list-table::
   :header-rows: 1

   * - Case
     - Earlier model
     - No deferral
     - Pointer moved at a conflict only
     - Now
     - Limit
   * - Read request to data
     - 6 cycles
     - 7 cycles
     - 8 cycles
     - 7 cycles
     - 7 cycles
   * - Last release to ``cr_count``
     - 4 cycles
     - 5 cycles
     - 5 cycles
     - 5 cycles
     - 5 cycles
   * - Cycles lost by the write
     - 2
     - 2
     - 3
     - 3
     - 3
   * - Cycles lost by a read that competes
     - 2
     - 2
     - 2
     - 2
     - 2

The earlier model gave 6 and 4 because its translation (sub-bank ``s mod
2``) never put the word after a row's last word in the sub-bank of that row,
so a request transferred behind the last word could lose only once after it.
It did reach such requests, both reads and releases. The model now puts
slots 0 and 1 in one sub-bank and reaches the 7 and 5 cycles that the
specification gives as its worst cases, a release transferred in the cycle
after its row's last word among them.

Protocol model
--------------

The model has the compute array, the sequencer and the block as three actors.
The array presents words and takes returned data. The sequencer holds the
credits, the consumers' read requests and the knowledge of which rows are
complete. The block holds the write register, one request register (head) per
read port, the return buffers, the scoreboard and the memory contents.

.. list-table:: Messages
   :header-rows: 1

   * - Message
     - From, to
     - Carries
     - Unexpected, and an error, when
   * - Word write
     - Array to block
     - Layer and word, with the row number for checking
     - The word is not the block's next word of that layer, or the row is
       not the one for the block's next slot
   * - Read request
     - Sequencer to block
     - Layer, slot, consumer, release, with the expected row number
     - The row is neither resident nor waiting as a last word in the write
       register, or a release is not the consumer's next slot in order
   * - Release, when the read is served
     - Block scoreboard
     - Consumer
     - The row is not resident or the consumer's mask bit is clear
   * - Read return
     - Block to array
     - The row read
     - The memory holds another row or an incomplete one
   * - Credit (``cr_count``)
     - Block to sequencer
     - Rows counted per layer, in slot order
     - The sequencer would hold more credits than slots

A transfer takes place as soon as its ready allows, because every ready is a
function of registers. The block serves the write register and the heads in
any order, one action at a time.

The block counts the rows of each layer in slot order. It keeps a count
pointer and the number of completed rows not yet counted, and after every
free or row completion it counts the free rows from the pointer up to the
first resident one. In ``ftb_protocol_at_free`` every row is counted at its
free instead, as the block did before.

Sizes
~~~~~

- Two layers with two slots each (``RESIDENT_ROWS`` of 2), two words a row,
  two consumers and two read ports.
- Layer 0 is read by both consumers and layer 1 by consumer 0. Consumer 1
  may read a row any number of times before its release, as for a halo.
  Consumer 0 reads each row once, with the release.
- One return buffer entry per port, counting the request in the head.
- Layer 0's mask can be emptied once, at any time when no row of layer 0 is
  being written. Rows that complete afterwards are freed at once, while
  older rows of the layer can still be resident.

Checks
~~~~~~

- Ownership. A word never reaches a slot while a consumer still holds the
  slot's earlier row or a read of it is waiting at a port.
- Data. Every read finds, in the memory, all words of exactly the row that
  its consumer asked for, never a later one.
- Order. Words reach the memory in order. Each consumer's releases of a layer
  arrive in slot order.
- Credits. For each layer, the sequencer's credits, the credits on their way,
  the completed rows not yet counted and the rows being written always add up
  to the number of slots, and the sequencer never holds more credits than
  slots. Every resident row lies between the count pointer and the newest
  completed row, and a word in the write register never finds its slot
  resident.
- Deadlock. A state in which no action is possible is an error. A liveness
  property requires that from every reachable state the block can drain, with
  every register empty and every credit back at the sequencer.

The sequencer keeps the rules of *Chippewa-FTB interface* (sections Reads and
Release and credits). It writes into a layer only with a credit, requests a
row only after its last word was transferred, releases the rows of a layer in
slot order, issues a release only after its previous release was
transferred, and issues the release of a row only after its other reads of
that row were transferred.

No layer of the model feeds another, so the rule of a fused layer (input row
k-1 freed only after output row k is written) is not in ``make model``. The
deadlock of ``ftb_protocol_at_free`` does not need it, because the array
holding its returns closes the same loop. Because a credited write never
finds its slot resident, no wait of a consumer can reach the write register.
We also ran a copy in which consumer 1 writes layer 1 and releases a layer-0
row only after writing a layer-1 row since its previous release. It passed
with 7,118,720 states in 265 s, before the check on the write register was
added, and is too long for ``make model``.

What it leaves out
~~~~~~~~~~~~~~~~~~

- Words of a read, the halo shift and the join. A read stands for a row.
- Cycles and arbitration. The issue model covers them.
- Resets, BIST and APB.
- Mask changes other than emptying layer 0's mask. Restoring a mask is left
  out because the release order check then flags legal traffic, as the
  findings explain. A change while a row of the layer is being written is
  left out because the sequencer cannot tell which mask that row takes.
- Misuse by the sequencer, other than in the variants.
- Four words a row and 64 slots. Two words keep the order of words and the
  word held behind a full write register, and two slots keep a full layer and
  rows freed out of order.

Issue pipeline model
--------------------

One rule of the model is one clock edge of ``ftb_top``. Its parameters are
what the array and the sequencer present in the cycle before the edge. The
rule evaluates everything from the registers as they stand and then updates
them together, following the Pipeline section of *Bank partition and issue
pipeline*.

- The write register with its word, slot and eligibility. Eligibility is
  looked up at acceptance and woken by a slot freed at the same edge.
- Two read heads with their eligibility, the compare against a last word in
  the write register, and the wake-up when that word is granted.
- The rotating arbiter, with one pointer per sub-bank that moves past the
  winner of a conflict.
- The deferral of a release. A release defers while the other port's
  register holds a read of its row without release that was transferred at
  an earlier edge or at the same edge, and it takes no part in arbitration
  until that read is granted. It still counts as a requester of its
  sub-bank, so every grant there moves the pointer. While port 0 defers and
  the pointer stands at port 0, the pointer stays in place.
- The scoreboard, with a resident bit and a consumer mask per slot, taking
  the grant's release or row completion at E1.
- Free detection between E1 and E2, the freed slot cleared at E2, and
  ``cr_count`` registered at E2. Each layer counts up to two rows an edge in
  slot order, and a freed row behind a resident one waits for it.
- The sequencer's credits, updated from ``cr_count`` in the cycle after it
  appears, which is the earliest a real sequencer can use it.

Sizes
~~~~~

- One layer with ``RESIDENT_ROWS`` of 4, two words a row, two consumers and
  two ports.
- Two sub-banks, with slots 0 and 1 in sub-bank 0 and slots 2 and 3 in
  sub-bank 1. The word after the last word of slot 0 or 2 therefore meets the
  reads of that row, as a word of another layer can in the block, and the
  word after slot 1 or 3 does not. A write meets reads of older rows, and two
  reads meet each other, in every pattern.
- Both consumers read the layer. Consumer 1 also issues halo reads.
- The sequencer may write one row beyond its credits. With exact credits a
  write cannot wait for its slot, because every credit stands for a free
  slot, which the protocol model checks. The overdraft is what exercises the
  write interlock.

Checks
~~~~~~

- A read never reaches the memory before its row's last word, and always
  finds the row it asked for. Its row is resident in the grant cycle, which
  is what ``err_unwritten`` judges.
- A write never reaches a resident slot, a slot whose earlier row a consumer
  still holds, or a slot with a read of its earlier row still in a head.
  An invariant states the last point directly: when a write is eligible, no
  head holds a read of its slot's earlier row.
- The registered eligibility of every request always equals the condition it
  stands for (slot not resident, last word not in the write register), so no
  wake-up is lost.
- Credits are conserved per layer, so a row is freed exactly once even when
  both consumers release it in one cycle. Rows are counted in slot order.
- A deferring release has a read of its row waiting on the other port.
- A read that competes loses at most two cycles, and the write at most three.
- Read latency, from the transfer to ``rdN_valid`` three edges after the
  grant, is at most 7 cycles. Credit latency, from the transfer of a row's
  last release to the edge at which ``cr_count`` counts the row, is at most
  5 cycles.

What it leaves out
~~~~~~~~~~~~~~~~~~

- A second layer. With two layers of 4 slots the model passed 5 million
  states in eleven minutes without finishing, and we stopped it. The second
  layer only adds a field to ``cr_count`` and rows to the sub-banks, and the
  protocol model has two layers.
- The return trackers and return buffers. They only hold requests back, and a
  request that is held back is the same to the pipeline as one not yet
  presented, so the model lets each port accept a request in every cycle. The
  buffer depth is left to the testbench.
- The bank pipeline after the grant. Every access reaches its memory exactly
  one edge after its grant, in the top's view and in every bank, so the model
  applies each access at its grant and grant order is memory order.
- A liveness check. It took about 290 s more on one thread. Progress is
  covered instead by the wait bound, the latency bounds and the protocol
  model.
- Data values, halo shifts, BIST, resets and mask changes. Rows of a layer
  are therefore freed out of slot order only when grants pass each other.

Findings
--------

- Credits must be counted in slot order. When each row is counted at its
  free, a mask change while rows are resident hangs the buffer
  (``ftb_protocol_at_free``). A row that completes under the empty mask is
  freed and counted while an older row of its layer is still resident. The
  credited write then goes to that older row's slot and waits in the write
  register, holding the writes of every layer. The release of the older row
  cannot arrive, because the array holds its returns while its write waits,
  and in a fused pipeline also because the consumer first has to write its
  own output row. With rows counted in slot order the model passes, and a
  word in the write register never finds its slot resident.
- Releasing in slot order no longer guards against the hang. With credits in
  slot order, the protocol model with ``RELEASE_IN_ORDER`` false passed
  (7,812,960 states, 309 s), so that variant has left ``make model``. The
  rule is still needed for the credit latency, because a row freed ahead of
  an older row is counted only with it, and it is what ``err_order`` checks.
- Restoring a consumer mask sets ``err_order`` on legal traffic. A consumer's
  releases skip the rows that completed while its bit was clear, so its first
  release after the restore is not of the slot after its previous release. A
  copy of the protocol model that also restores layer 0's mask fails with
  "release out of slot order" in under a second (about 11,000 states).
  *Chippewa-FTB interface* must say how ``err_order`` treats skipped rows.
  Until it does, the model only empties the mask.
- A consumer must issue the release of a row only after its other reads of
  that row have been transferred, on either port
  (``ftb_protocol_early_release``). Without the rule a halo read can wait
  behind a full return buffer while the release on the other port frees the
  row, so the read finds a freed slot or the next row.
- A release must defer to an older read of its row on the other port
  (``ftb_issue_no_deferral``). A release and a read of one row on the two
  ports can compete in the same cycles, for example when both waited behind
  the row's last word. The release can win on the pointer and a word of
  another row can win after it, so the read is granted after the row is
  freed and sets ``err_unwritten`` although the traffic is legal. The earlier
  model could not reach this, because of its translation.
- A deferring release must count as a requester of its sub-bank
  (``ftb_issue_pointer_at_conflict``). If the pointer moves only at a
  conflict, the grant of the read that the release waits for, alone in its
  sub-bank, leaves the pointer where it was. A release transferred in the
  cycle after its row's last word then waits a cycle for that word, defers
  for a cycle, and still loses its sub-bank twice, so its data comes 8 cycles
  after its transfer. The model reaches this with the release on either port.
  On port 0 the pointer can stand at port 1 during the deferral, so the
  exception for port 0 does not apply. In that form credit latency stayed
  within 5 cycles, and a request transferred when its row's last word was no
  longer in the write register stayed within 7. In a copy of the model we
  also tried moving the pointer to port 0 at every grant to port 1 while
  port 0 defers. Chains of deferred pairs then held the write for more than
  four cycles, so that was not used.
- With the deferral, a read transferred before the release that frees its
  row, or at the same edge on the other port, is granted while the row is
  still resident. It sets no error bit, and no write can reach the slot
  before it. The protocol model relies on this, and the issue model checks
  it.
- The release order of one consumer is seen in reverse at the scoreboard when
  the earlier release loses arbitration twice. ``err_order`` must therefore
  be judged in the order in which the ports accept the releases, not in the
  order of their grants.
- With exact credits the write interlock never holds a write. It only acts on
  a sequencer that overdraws its credits.

Decisions
---------

These are the choices we made in writing the models, beyond what the
specification states.

- A credit is spent when the array presents word 0 of a row, and one credit
  covers the row's words.
- The array takes no returned data while its own write is held by a full
  write register. This is the least cooperative array that the interface
  allows, and it turns a release that cannot be issued into a deadlock.
- In the protocol model the write register also waits for reads of the slot's
  earlier row that are still in a head. The block has no such test, and the
  issue model shows that the case cannot arise.
- Rows are told apart by their count modulo twice the number of slots in the
  protocol model, and by one generation bit per slot in the issue model. The
  memory contents of a freed slot that no head reads are forgotten, to keep
  the state space small.
- In the issue model the sequencer presents, on each port, nothing, a
  consumer's next release in slot order, or a halo read of any row it still
  holds. A consumer releases one row of a layer per edge.
- Layer 0's mask changes only while no row of layer 0 is being written. A row
  takes the mask that stands when its last word reaches the memory, and the
  sequencer cannot tell when that is, so it could not know which consumers
  hold a row in flight.
- Cycles in which a release defers are counted with the wait for the last
  word, not as lost cycles, so the wait limit covers only the cycles in which
  a request competes.
- Credit latency is counted from the transfer of a row's last release. The
  earlier model counted each release from its own transfer. With the
  deferral, the release that frees a row can have been transferred before the
  other consumer's release, and its own wait is then not a credit latency.

Testbench cases
---------------

Each counterexample becomes a case of the ``ftb_top`` testbench. The model
traces are in ``build/model/*.log`` after ``make model``. The cases below are
given at full size, with 64 slots a layer, four words a row, four sub-banks
and eight return buffer entries a port.

Release out of slot order
~~~~~~~~~~~~~~~~~~~~~~~~~

From the protocol model with ``RELEASE_IN_ORDER`` false, which hung while
rows were counted at their free and now passes.

1. Configure layer 1 with consumer 0 only, and write 64 rows of layer 1 so
   that every slot is resident and the sequencer holds no layer-1 credit.
2. Hold ``rd0_ready`` low. On port 0, issue consumer 0's release of layer-1
   slot 1, then seven more reads without release, so that eight reads of
   port 0 are outstanding.
3. Present consumer 0's release of slot 0 on port 0. It waits, since
   ``rq0_ready`` is low.
4. Present a word of layer 0.

The release of slot 1 sets ``err_order``. Slot 1 is freed but not counted,
because slot 0 is still resident, so ``cr_count[3:2]`` stays 0 and the
sequencer has no layer-1 credit. The layer-0 word is taken. After
``rd0_ready`` rises, the eight returns carry the data of their rows, the
release of slot 0 is taken, and ``cr_count[3:2]`` is 2 at the edge that
frees slot 0. The next layer-1 row goes to slot 0 and is written without
waiting, and a later read of slot 0 returns the new row.

Mask emptied while rows are resident
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From ``ftb_protocol_at_free``.

1. Write ``CONFIG`` = 0x0012, so that consumer 1 reads layer 0 and consumer 0
   reads layer 1.
2. Write layer-0 rows 0 to 3. On port 1, consumer 1 reads rows 0 and 1
   without release.
3. Write ``CONFIG`` = 0x0010 and then ``CONTROL`` with no bit set. When the
   ``CONTROL`` write completes, the core has the empty mask of layer 0.
4. Write layer-0 rows 4 to 63.
5. Write a layer-1 row. Then issue consumer 1's releases of layer-0 rows 0 to
   3 in slot order.

Rows 4 to 63 complete under the empty mask and are freed, but
``cr_count[1:0]`` stays 0 while row 0 is resident, so the sequencer has no
layer-0 credit. ``wr_ready`` stays high and the layer-1 row is taken. The
releases of rows 0, 1 and 2 are each counted at the edge that frees the row.
At the edge that frees row 3, ``cr_count[1:0]`` is 2 (rows 3 and 4), and the
remaining 59 rows follow at two an edge, so 64 rows are counted in all. The
next layer-0 row goes to slot 0 and is written without waiting. When rows
were counted at their free, the sequencer still held 60 credits after step 4,
its next layer-0 row waited for slot 0 in the write register, and
``wr_ready`` stayed low for every layer.

Release before a halo read of the row was taken
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From ``ftb_protocol_early_release``.

1. Configure layer 0 with consumers 0 and 1, and write 64 rows so that the
   layer is full and its next write goes to slot 0.
2. Hold ``rd0_ready`` low and fill port 0 with eight outstanding reads.
3. Present consumer 1's read of slot 0, word 2, without release on port 0.
   It waits.
4. On port 1, issue consumer 1's release of slot 0 and then consumer 0's
   release of slot 0.
5. Take the credit and write the four words of the next layer-0 row, which go
   to slot 0.

Slot 0 is counted once on ``cr_count[1:0]``. The block sees only the slot,
so the outcome depends on when the waiting read is taken.

- Taken after the new row's last word was written, the read returns word 2
  of the new row and sets no error bit. This is the silent corruption that
  the rule prevents.
- Taken between the free and the new row's last word (raise ``rd0_ready``
  before writing), the read sets ``err_unwritten`` and returns word 2 as the
  memory holds it.
- With the rule kept, the read is taken before the releases and returns the
  old row with no error bit.

Release order at the scoreboard
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From ``ftb_issue_order_at_grant``. This is legal traffic, and it starts from
reset, with every sub-bank pointer at the write.

1. Configure layer 0 with consumers 0 and 1 (``CONFIG`` = 0x0003). Write
   layer-0 rows in slots 0 and 1, and let their words be granted.
2. At edge A, port 0 takes consumer 1's release of slot 0, and the write
   register takes word 0 of layer 1 slot 0 (physical row 64, sub-bank 0).
   The array then writes that row as ``wr_ready`` allows.
3. At A+2, port 0 takes consumer 0's release of slot 0 and port 1 takes
   consumer 0's read of slot 0 without release, so the release defers.
4. At A+3, port 1 takes consumer 0's release of slot 1 (sub-bank 1).

In sub-bank 0 word 0 wins at A+1, consumer 1's release at A+2, consumer 0's
read at A+3, word 1 at A+4 and consumer 0's release of slot 0 at A+5. Its
release of slot 1 is granted at A+4, one edge earlier. ``err_order`` stays
clear. Slot 0 is freed at A+6 and counted once on ``cr_count[1:0]``. Slot 1
stays resident for consumer 1.

Release and an older read of its row on the other port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From ``ftb_issue_no_deferral``. This is legal traffic from reset, with every
ready high and edges numbered from the first write.

1. Configure layer 0 with consumers 0 and 1 (``CONFIG`` = 0x0003).
2. At edges 1 to 4, write layer 0 slot 0.
3. At edge 6, port 0 takes consumer 0's release of slot 0, and the write
   register takes word 0 of layer 1 slot 0 (physical row 64, sub-bank 0).
   The array then writes that row as ``wr_ready`` allows.
4. At edge 8, port 0 takes consumer 1's read of slot 0, word 1, without
   release, and port 1 takes consumer 1's release of slot 0.

In sub-bank 0 word 0 wins at edge 7 and consumer 0's release at 8. Port 1's
release defers to the read, so word 1 wins at 9, the read at 10 and the
release at 11. Slot 0 is freed and counted on ``cr_count[1:0]`` at 12, the
read returns word 1 of the row, and no error bit is set. Without the
deferral the release is granted at 9 and word 1 at 10, slot 0 is freed at
10, and the read granted at 11 sets ``err_unwritten``.

Release that defers behind its row's last word
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From ``ftb_issue_pointer_at_conflict``. This is legal traffic from reset,
with every ready high and edges numbered from the first write.

1. Write ``CONFIG`` = 0x0013, so that consumers 0 and 1 read layer 0 and
   consumer 0 reads layer 1.
2. At edges 1 to 4, write layer 1 slot 0 (physical row 64, sub-bank 0).
3. At edges 5, 6, 8 and 9, write the four words of layer 0 slot 0 (sub-bank
   0), with ``wr_valid`` low at edge 7.
4. At edge 6, port 1 takes consumer 0's read of layer 1 slot 0 without
   release. At edge 9, port 0 takes the same read.
5. At edge 10, port 0 takes consumer 0's release of layer 0 slot 0 and port
   1 takes consumer 1's read of that row without release. Hold ``wr_valid``
   low at edges 10 and 11.
6. At edge 12, port 1 takes a second read of the row by consumer 1, and the
   write register takes word 0 of layer 2 slot 0 (physical row 128, sub-bank
   0).

In sub-bank 0 word 1 wins over port 1's read at edge 7, the read is granted
alone at 8, and word 2 at 9. Port 0's read wins over word 3 at 10, which
leaves the pointer at port 1. Word 3 is granted at 11, and because the
deferring release counts as a requester the pointer moves to port 0. Port
1's read is granted at 12 and the pointer stays at port 0, so the release
wins at 13 over port 1's second read and the layer-2 word. ``rd0_valid``
rises with its data at edge 16, 6 cycles after the transfer. With the
pointer moved only at a conflict, the pointer stays at port 1, the second
read wins at 13, the layer-2 word at 14 and the release at 15, and the data
comes at edge 18, 8 cycles after the transfer.

Cases the models reached
~~~~~~~~~~~~~~~~~~~~~~~~

These are not failures, but the testbench should reach them too.

- Worst credit latency. Both consumers' releases of a row are transferred
  at one edge, in the cycle after the row's last word. That word is granted,
  the release on port 1 wins over the next word of the write register, that
  word wins over the release on port 0, and ``cr_count`` counts the row 5
  cycles after the transfer of the releases.
- Write behind a deferred pair. The write loses to the read that a release
  on port 0 defers to, then to that release, which kept its turn, and then
  to a release taken by port 1 meanwhile, and is granted after three lost
  cycles.
- Write interlock. With a full layer and the release of the oldest slot
  still to come, the sequencer writes one row beyond its credits. Word 0
  waits with ``wr_ready`` low, becomes eligible at the edge that frees the
  slot, and is granted one edge later.
- Read after its row's last word. A read without release accepted at the
  edge after the last word's transfer waits for that word's grant and
  returns within 7 cycles.
- A freed row behind a resident one. When grants pass each other, a row is
  freed while an older row of its layer is resident, and both are counted at
  the older row's free, with ``cr_count`` of 2.
- One row released on both ports in one cycle. The two releases are granted
  on consecutive edges, and the row is counted once.
- Two rows of one layer freed at one edge, with ``cr_count`` of 2 for that
  layer.
