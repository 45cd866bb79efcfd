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
rule at a time in three variants and requires each variant to fail with the
error that the rule prevents. The make target fails if a model finds an
error, gives no verdict, or if a variant passes or fails for another reason.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Time
     - Result
   * - ``ftb_protocol``
     - 2,206,640
     - 10,348,080
     - 76 s
     - No error, no deadlock, the drain property holds
   * - ``ftb_issue``
     - 706,552
     - 16,183,040
     - 96 s
     - No error
   * - ``ftb_protocol_unordered``
     - about 62,000
     - about 220,000
     - 1 s
     - Deadlock, as expected
   * - ``ftb_protocol_early_release``
     - about 5,600
     - about 16,000
     - below 1 s
     - Read of a freed row, as expected
   * - ``ftb_issue_order_at_grant``
     - about 3,400
     - about 12,000
     - below 1 s
     - Release out of order at the scoreboard, as expected

The times are wall-clock times on 4 threads and include the liveness check
of the protocol model. The failing variants stop at their first error, and
their state counts vary a little from run to run because the threads search
in a different order. The whole of ``make model`` takes about 3 minutes.

We also ran the issue model with tighter limits, by editing its constants.

.. list-table::
   :header-rows: 1

   * - Limits
     - Result
   * - Read latency 6, credit latency 4
     - No error, 706,552 states
   * - Read latency 5
     - Fails. A read that loses twice in arbitration returns after 6 cycles.
   * - Credit latency 3
     - Fails. A release that loses twice is counted 4 cycles after its
       transfer.
   * - Arbitration wait 1
     - Fails. A request can lose twice before it is granted.

So the worst case in the model is 6 cycles from request to data and 4 cycles
from the last release to ``cr_count``, against the limits of 7 and 5, and the
two-cycle wait bound is exact.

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
     - Rows freed per layer
     - The sequencer would hold more credits than slots

A transfer takes place as soon as its ready allows, because every ready is a
function of registers. The block serves the write register and the heads in
any order, one action at a time.

Sizes
~~~~~

- Two layers with two slots each (``RESIDENT_ROWS`` of 2), two words a row,
  two consumers and two read ports.
- Layer 0 is read by both consumers and layer 1 by consumer 0. Consumer 1
  may read a row any number of times before its release, as for a halo.
  Consumer 0 reads each row once, with the release.
- One return buffer entry per port, counting the request in the head.

Checks
~~~~~~

- Ownership. A word never reaches a slot while a consumer still holds the
  slot's earlier row or a read of it is waiting at a port.
- Data. Every read finds, in the memory, all words of exactly the row that
  its consumer asked for, never a later one.
- Order. Words reach the memory in order. Each consumer's releases of a layer
  arrive in slot order.
- Credits. For each layer, the sequencer's credits, the credits on their way,
  the resident rows and the rows being written always add up to the number of
  slots, and the sequencer never holds more credits than slots.
- Deadlock. A state in which no action is possible is an error. A liveness
  property requires that from every reachable state the block can drain, with
  every register empty and every credit back at the sequencer.

The sequencer keeps the rules of *Chippewa-FTB interface* (sections Reads and
Release and credits). It writes into a layer only with a credit, requests a
row only after its last word was transferred, releases the rows of a layer in
slot order, and issues a release only after its previous release was
transferred. The model adds one rule of its own, which the findings explain.
A consumer issues the release of a row only after its other reads of that row
were transferred.

What it leaves out
~~~~~~~~~~~~~~~~~~

- Words of a read, the halo shift and the join. A read stands for a row.
- Cycles and arbitration. The issue model covers them.
- Resets, BIST, APB and changes of the consumer masks while rows are
  resident, so a row never completes under an empty mask.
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
- The scoreboard, with a resident bit and a consumer mask per slot, taking
  the grant's release or row completion at E1.
- Free detection between E1 and E2, the freed slot cleared at E2, and
  ``cr_count`` registered at E2.
- The sequencer's credits, updated from ``cr_count`` in the cycle after it
  appears, which is the earliest a real sequencer can use it.

Sizes
~~~~~

- One layer with ``RESIDENT_ROWS`` of 4, two sub-banks (sub-bank ``r mod
  2``), two words a row, two consumers and two ports. Rows ``n`` and ``n+2``
  share a sub-bank, so a write meets reads of older rows, and two reads meet
  each other, in every pattern.
- Both consumers read the layer. Consumer 1 also issues halo reads.
- The sequencer may write one row beyond its credits. With exact credits the
  write register never waited for a slot in the model, because a credit can
  bring a write to the block only after every earlier release was granted. The
  overdraft is what exercises the write interlock.

Checks
~~~~~~

- A read never reaches the memory before its row's last word, and always
  finds the row it asked for.
- A write never reaches a resident slot, a slot whose earlier row a consumer
  still holds, or a slot with a read of its earlier row still in a head.
  An invariant states the last point directly: when a write is eligible, no
  head holds a read of its slot's earlier row.
- The registered eligibility of every request always equals the condition it
  stands for (slot not resident, last word not in the write register), so no
  wake-up is lost.
- Credits are conserved per layer, so a row is freed exactly once even when
  both consumers release it in one cycle.
- Every eligible request is granted within two cycles.
- Read latency, counted to ``rdN_valid`` three edges after the grant, is at
  most 7 cycles. Credit latency, counted to the ``cr_count`` edge one edge
  after the grant of the release, is at most 5 cycles.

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
- Data values, halo shifts, BIST, resets and mask changes.

Findings
--------

- Releasing in slot order is needed. Without it the buffer hangs, as the
  Release and credits section of *Chippewa-FTB interface* warns. The first
  counterexample below shows it.
- A second rule is needed and is missing from *Chippewa-FTB interface*. A
  consumer must issue the release of a row only after its other reads of that
  row have been transferred, on either port. A read transferred on the other
  port at the same edge counts as earlier, and the issue model shows that
  case safe. Without the rule a halo read can wait behind a full return
  buffer while the release on the other port frees the row, so the read
  finds a freed slot or the next row.
- A read accepted before the release that frees its row is always granted
  before any write reaches that slot. The slot is freed one edge after the
  freeing grant, and any other read of the row was accepted no later and
  waits at most two cycles. The protocol model relies on this, and the issue
  model checks it.
- The release order of one consumer is seen in reverse at the scoreboard when
  the earlier release loses arbitration twice. ``err_order`` must therefore
  be judged in the order in which the ports accept the releases, not in the
  order of their grants.
- With exact credits the write interlock never holds a write. It only acts on
  a sequencer that overdraws its credits.
- The worst cases are 6 cycles of read latency and 4 of credit latency, with
  one layer and two sub-banks. A read accepted just after its row's last word
  also stays within 6 cycles in the model.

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

Testbench cases
---------------

Each counterexample becomes a case of the ``ftb_top`` testbench. The model
traces are in ``build/model/*.log`` after ``make model``. The cases below are
given at full size, with 64 slots a layer, four words a row, four sub-banks
and eight return buffer entries a port.

Release out of slot order
~~~~~~~~~~~~~~~~~~~~~~~~~

From ``ftb_protocol_unordered``.

1. Configure layer 1 with consumer 0 only, and write 64 rows of layer 1 so
   that every slot is resident and the sequencer holds no layer-1 credit.
2. Hold ``rd0_ready`` low. On port 0, issue consumer 0's release of layer-1
   slot 1, then seven more reads without release, so that eight reads of
   port 0 are outstanding.
3. Present consumer 0's release of slot 0 on port 0. It waits, since
   ``rq0_ready`` is low.
4. Slot 1 is freed. Take the credit and write word 0 of the next layer-1
   row, then present a word of layer 0.

The release of slot 1 sets ``err_order``, and ``cr_count[3:2]`` counts
slot 1 once. The layer-1 word waits in the write register because its
slot is slot 0, which is still resident, so ``wr_ready`` stays low and the
layer-0 word is not taken. Nothing changes for at least 100 cycles while
``rd0_ready`` stays low. After ``rd0_ready`` rises, the eight returns carry
the data of their rows, the release of slot 0 is taken, slot 0 is freed and
counted once, the write completes, and a later read of slot 0 returns the
new row.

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

1. Configure layer 0 with consumers 0 and 1. Write layer-0 rows in slots 0
   and 1.
2. At edge A, port 0 takes consumer 1's release of slot 0 and port 1 takes
   consumer 1's read of slot 0 without release. Both are in sub-bank 0.
3. At edge A+1, port 0 takes consumer 0's release of slot 0.
4. At edge A+2, port 1 takes consumer 0's release of slot 1 (sub-bank 1),
   and the write register takes word 0 of a row in sub-bank 0, for example
   layer 1 slot 0 (physical row 64).

In sub-bank 0 the first release wins at A+1, the halo read at A+2
and the write at A+3, so consumer 0's release of slot 0 is granted at A+4,
one edge after its release of slot 1. ``err_order`` stays clear. Slot 0 is
freed at A+5 and counted once on ``cr_count[1:0]``. Slot 1 stays resident
for consumer 1.

Cases the models reached
~~~~~~~~~~~~~~~~~~~~~~~~

These are not failures, but the testbench should reach them too.

- Worst read and credit latency. Port 1 takes consumer 0's release of row
  ``n``, the last one the row needs, at edge A while the write register holds the last word of row
  ``n+4`` of the same layer, which wins the sub-bank at A+1. At A+1 port 0
  takes a read of row ``n+4``, woken by that grant, which wins at A+2. The
  release is granted at A+3, ``cr_count`` counts row ``n`` at A+4, and
  ``rd1_valid`` rises with its data at A+6.
- Write interlock. With a full layer and the release of the oldest slot
  still to come, the sequencer writes one row beyond its credits. Word 0
  waits with ``wr_ready`` low, becomes eligible at the edge that frees the
  slot, and is granted one edge later.
- Read after its row's last word. A read accepted at the edge after the last
  word's transfer waits for that word's grant and returns within 6 cycles.
- One row released on both ports in one cycle. The two releases are granted
  on consecutive edges, and the row is counted once.
- Two rows of one layer freed at one edge, with ``cr_count`` of 2 for that
  layer.
