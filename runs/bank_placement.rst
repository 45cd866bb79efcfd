Bank placement at 909 ps
========================

The first two placements of the full-size bank, in ``func`` and ``bist`` at the
slow corner with scan flops swapped in, clock gates, 5% OCV and the 27 ps setup
uncertainty, ideal clock. Both come from ``make bank-place bank-reports``.

Run bank-p1
-----------

The bank placed at 118.8 x 118.8 um, 55.7% utilization with the memories.
Every failing endpoint was a return-buffer register behind ``rdN_ready``::

    setup slow: WNS -49.6 ps, TNS -655.5 ps
    rd1_ready -> u_buffer1.write_slot[*] D: port buffer, AND4, OR3, buffer, OA21, OA21

Synthesis had folded the ready into the enable logic of the slot pointers and
into the adder of the buffer count, although the RTL chose between two
register-only candidates. ``rdN_ready`` arrives 715 ps into the cycle under the
bank's budget, so those extra levels cannot be bought back by sizing.

Fix: each ready-steered select stands in its own module,
``ftb_ready_select``, which synthesis keeps (``SYNTH_KEEP_MODULES``).

Run bank-p2
-----------

::

    setup slow: WNS -28.9 ps, TNS -339.6 ps
    rd1_ready (in) 715.0, input12 BUFx12f 743.7, place3917 775.4, rebuffer3952 801.9,
    clone3928 820.0, u_select INV/NAND2/NAND2 850.8, AND2 (reset) 870.3, count[0] D

The select is now one mux behind four buffers, but the synchronous reset
still sat after it as an AND2. The reset was then folded into both candidates,
so the select drives the flop directly (commit 5117c45). That change has not
been placed on its own: it is part of the back-end pass.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
     - Cells
   * - bank-p1
     - -49.6
     - -655.5
     - ``rdN_ready`` to buffer state
     - 14,438
   * - bank-p2
     - -28.9
     - -339.6
     - ``rdN_ready`` to buffer state
     - 14,213

Not checked in these runs: hold, the clock tree, routing and the scan
chains, which were not stitched yet.

.. image:: pictures/bank_place_r2.png
   :width: 400
