Scan chains
===========

Every flop of Chippewa-FTB is the kit's scan flop ``SDFH``, except the two
flops of each reset synchronizer, which keep their asynchronous clear. The
floorplan stage of each level swaps the plain flops for their scan twins and
leaves each scan input on the flop's own output. After global placement,
``flow/common/scan_stitch.tcl`` builds the level's chains by location and
writes a chain list beside the database. A shift simulation of the netlist
then checks that every chain carries a pattern from ``scan_in`` to
``scan_out``.

A bank has 10 chains of its own on ``scan_in[9:0]``. The top has 9 on
``scan_in[88:80]`` and passes ``scan_in[10b+k]`` and ``scan_out[10b+k]`` to
chain ``k`` of ``u_bank<b>``, as described in *Scan and BIST connection*.

Building the chains
-------------------

The script runs in the placement session of each level, on the loaded
database, and needs only ``scan_chain_file`` to be set. It works in these
steps.

- It takes as the level's own chains the ``scan_in`` ports that nothing reads
  yet, each paired with the ``scan_out`` port of the same index, which must be
  held by a tie cell. At the top, the ports of the bank chains already reach
  the bank instances and are left alone.
- It collects every ``SDFH`` flop and traces its clock pin through buffers and
  clock gates to a clock port (``clk`` or ``pclk``). A falling-edge scan flop,
  or a clock net driven by anything else, stops the script.
- Each clock gets the fewest chains that stay under the 400-flop limit, and
  the remaining ports go one at a time to the clock whose chains are longest.
  No chain holds flops of two clocks, so no lockup latch is needed.
- Each clock's flops are ordered along a serpentine over the die, in bands
  that run east and west in turn from the north edge down. The script tries
  bands of 2, 3, 4, 6 and 8 um and keeps the order with the shortest path.
  That order is cut into chains of equal length. A synchronizer pair is never
  split, so a cut may move by one flop.
- Each chain takes the free port pair nearest to its two ends.

The connections are then made.

- The scan input of the first flop goes on the ``scan_in`` port, and each
  later scan input on the output of the flop before it.
- A scan enable pin that already reaches ``scan_en``, through the buffers
  that timing-driven placement added, stays where it is. Any other goes on
  the ``scan_en`` net, and repair buffers it later.
- The tie cells of the level's ``scan_out`` ports are removed. Each
  ``scan_out`` is driven by a ``BUFx2`` placed beside the last flop, so that
  the flop's output net stays short and the buffer drives the wire to the
  pin. Legalization later moves the buffer to a free site.
- Buffers that placement had put between a flop's output and its own scan
  input, and that drive nothing after stitching, are removed.

A synchronizer's first stage is always followed in its chain by its own
second stage. The first stage then feeds nothing but the second stage, and
no chain ends on a first stage. The script finds the pairs by the register
names of ``ftb_sync`` (``stage1`` and ``stage2``).

The script refuses a database whose chains are already built, because no
``scan_in`` port is then free.

Chain list
~~~~~~~~~~

The chain list is a text file with a header line and one line per flop, in
shift order.

.. list-table::
   :header-rows: 1

   * - Column
     - Content
   * - ``chain``
     - Index of the level's ``scan_in`` and ``scan_out`` ports
   * - ``position``
     - 0 for the flop next to ``scan_in``, counting towards ``scan_out``
   * - ``instance``
     - Instance name as the database writes it
   * - ``clock``
     - Clock port of the flop

Chain lengths
-------------

The chain lengths of the final layouts, with their clocks and inversion, are
given in *Scan and BIST connection*. Before the final runs we stitched a
copy of the bank's global-placement database and of the top's placed
database to try the script. The wire column is the sum of Manhattan
distances from pin to flop to flop to pin, before routing.

.. list-table:: Trial stitch
   :header-rows: 1

   * - Level
     - Scan flops
     - Chains
     - Wire
   * - ``ftb_bank``
     - 2,842
     - 10 on ``clk``
     - 6.5 mm, 550 to 964 um a chain
   * - ``ftb_top``
     - 2,807
     - 7 on ``clk``, 1 on ``pclk``
     - 10.6 mm, 194 to 2,356 um a chain

The longest top chain runs along the write retiming flops of the south strip,
across the width of the die.

Shift simulation
----------------

``scripts/scan_shift_sim.sh`` takes a level's netlist, as ``write_verilog``
writes it from the stitched database, and the level's chain list. For the top
it also takes the bank's netlist and chain list, because the top holds the
banks as hard macros and the bank netlist stands in for them. The top's
``scan_in[10b+k]`` is then chain ``k`` of the ``b``-th bank instance.

The testbench holds ``test_mode`` and ``scan_en`` at 1 and every other input
at 0, and runs ``clk`` and ``pclk`` together at 5 ns. Every chain shifts its
own pseudo-random sequence from a 32-bit LFSR, all chains at once, for the
longest chain's length plus 100 cycles. A chain of ``n`` flops must return the
bit shifted in ``n`` edges earlier, inverted when ``n`` is odd, because each
``SDFH`` flop has only ``QN``. An unknown value counts as wrong. The
simulation passes only if every chain returns at least 100 such bits without
an error, and it prints one line for each failing chain with its port, or its
bank instance and bank chain, and its length.

- The cells are the kit's Verilog models, run in Icarus. The models exist
  only in RVT, so the LVT and SLVT cells of repair are simulated as their RVT
  twins of the same function.
- Each sequential output in the models gets 10 ps of delay. With none, a flop
  whose clock arrives through a gate or tree buffer can see its edge after the
  flop before it in the chain has already changed, and take the new value.
- The memories are our ``sim/fakeram_256x128.v``. They take no part in shift.

Results
~~~~~~~

The first two rows are the trial netlists above, written from the stitched
copies before clock tree synthesis and hold repair. The next two are the
final netlists of runs bank-s12b and top-r6 (the top with the bank netlist
of bank-s12b in every bank).

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Shifts
     - Time
   * - Bank, trial
     - All 10 chains pass
     - 385
     - 12 s
   * - Top with eight bank netlists, trial, about 160,000 cells
     - All 88 chains pass
     - 489
     - 4 min, 2.3 GB
   * - Bank-s12b, final netlist
     - All 10 chains pass
     - 390
     - not recorded
   * - Top-r6, final netlist, with eight bank-s12b netlists
     - All 88 chains pass
     - 496
     - not recorded
   * - Bank with the scan input of position 100 of chain 3 tied low
     - Chain 3 fails, 55 of 101 bits wrong, no other chain fails
     - 385
     - 12 s

Make targets
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Action
   * - ``scan-sim-bank``
     - Shift simulation of ``SCAN_BANK_NETLIST`` with ``SCAN_BANK_CHAINS``
   * - ``scan-sim-top``
     - Shift simulation of ``SCAN_TOP_NETLIST`` with ``SCAN_TOP_CHAINS``, and
       the bank's netlist and chain list for the bank instances
   * - ``scan-sim-broken``
     - Ties one scan input of bank chain 3 low in a copy of the bank netlist
       and requires the simulation to fail on chain 3 and no other
   * - ``scan-capture-top``
     - Scan capture simulation of two copies of ``SCAN_TOP_NETLIST``, one
       with a toggling ``scan_in`` through 64 cycles with ``scan_en`` low,
       which must unload alike (see *Project checks beside sign-off*, section Scan capture)
   * - ``scan-capture-broken``
     - The same with ``scan_en`` high through those cycles, which must fail
       on every chain
   * - ``scan-stitch-bank``, ``scan-stitch-top``
     - Stitch a copy of a placed database without chains
       (``SCAN_BANK_PLACED``, ``SCAN_TOP_PLACED``) and write its netlist and
       chain list under ``build/scan``
