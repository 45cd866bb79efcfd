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

Return buffer after the routed bank (runs bank-p3 to bank-p5)
-------------------------------------------------------------

The routed bank (bank-s4) missed by 165 ps on ``rdN_ready`` into the
enables of the return buffers' head and next clock gates. Three placements
of the bank then decided the buffer's structure. Each is the bank's
placement stage alone, slow corner, ideal clock.

Run bank-p3 (commit 8840c7e) opened the gates from registers and put a
ready select in front of each of the 256 head and next flops of a port. The
select was mapped as an inverter and two NAND gates, and repair strung the
ready through three buffers::

    715.0  715.0 v input external delay
     26.4  749.9 v input12/Y (BUFx16f_ASAP7_75t_SL)
     48.8  798.6 v place5053/Y (BUFx12f_ASAP7_75t_SL)
     35.4  834.0 v place5052/Y (BUFx6f_ASAP7_75t_L)
     26.5  860.5 ^ u_buffer1.g_data_select[9].u_next/_4_/Y (INVx2_ASAP7_75t_R)
     17.4  877.9 v u_buffer1.g_data_select[9].u_next/_5_/Y (NAND2x2_ASAP7_75t_R)
     15.7  893.6 ^ u_buffer1.g_data_select[9].u_next/_6_/Y (NAND2x2_ASAP7_75t_R)
    -41.9  840.1   library setup time
                   -53.6   slack (VIOLATED)

Run bank-p4 (commit c4cadbb) gave the select the ready's complement on its
own net, so it became two NAND gates (23 ps). Repair then built each of the
two trees as a chain of up to eight buffers, and a tree built by location in
the placement stage still needed three levels and the inverter ahead of the
complement: -67.2 ps.

Each port has 2 x 128 flops that the ready must reach within the 167 ps that
the bank keeps, less 41 ps of setup. Run bank-p5 (commit 0168859) therefore
changed the buffer itself. Three output registers rotate and a freed
register is filled one edge later from registers, so the ready reaches only
the shown pointer (one copy for every 16 bits) and the counts, 33 flops a
port. The worst path is now the port's data output through the three-way
select.

.. list-table::
   :header-rows: 1

   * - Run
     - Ready loads a port
     - WNS (ps)
     - TNS (ps)
     - Worst path
   * - bank-p3
     - 272
     - -53.6
     - -27,355
     - ``rd1_ready`` to ``next_low``
   * - bank-p4
     - 272 and 272
     - -67.2
     - -36,020
     - ``rd1_ready`` to ``head_low``
   * - bank-p5
     - 33 and 33
     - -15.9
     - -49.5
     - shown pointer copy to ``rd1_data``
