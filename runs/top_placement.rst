Top placement at 909 ps
=======================

The top level placed with its eight banks as hard macros from the bank's
placement views, scan flops swapped in, 5% OCV and the 27 ps setup
uncertainty, ideal clock (``make top-place``, commit 4c0a5b3). It holds 22,669
placed cells and 2,819 flops, most of them in the west half of the center
channel, where the request registers, the arbiter copy and the scoreboard are
guided.

The commit's run ended at -190 ps in ``func`` and ``bist`` and +400 ps in
``shift``. A later placement of the same RTL with the top flow's scripts then
in progress gave these worst endpoints at the slow corner::

    u_tracker1.outstanding[3]$_SDFF_PP0_/D   -103.18
    u_tracker0.outstanding[3]$_SDFF_PP0_/D    -76.84
    u_credit.event_mask[7]$_DFF_P_/D          -35.42
    u_bank4/rd1_ready (ftb_bank)              -34.92
    u_scoreboard.g_slot[42].consumers[3]$_DFF_P_/D  -24.39

The return trackers' counters took ``rdN_ready`` (450 ps into the cycle at the
pin, at the middle of the south edge) through their add and subtract. The
tracker now forms its next state for both values of the ready from registers
and the request transfer, and the ready only selects, through the kept
``ftb_ready_select`` cells (commit f14fb16). That change has not been placed
yet. The ``rd1_ready`` pins of the north banks miss their budget by 35 ps on
the 400 um from the pin, which the bank's budget leaves no room for.

Run top-p2 (commit b198312) placed the restructured trackers, packed the
scoreboard beside the request registers and placed at a density of 0.7. It
reached -30 ps in ``func`` and ``bist`` and +451 ps in ``shift``, with 23,581
cells and 7.3% SLVT.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS func, SS (ps)
     - WNS shift, SS (ps)
     - Cells
   * - top-p1
     - -190
     - +400
     - 22,669
   * - top-p2
     - -30
     - +451
     - 23,581

Run top-p3 (commit b6b1bc4) placed the reset synchronizers at their pins and
left the BIST controller to placement, on the bank's newer views from its
clock-tree stage. It ended at -73.3 ps (TNS -1,167 ps) in ``func`` and
``bist`` and +465.5 ps in ``shift``. The same inputs built in another folder
gave -54.4 ps, so placement varies by about 20 ps between runs. The worst
paths::

    -73.3  u_bank0/bist_busy -> u_bist_ctrl.fail_reg  (219 ps in the bank, 500 um, OR5 AO21 AOI221 NOR2 OA21)
    -30.2  rd1_ready -> u_bank7/rd1_ready             (the bank's part, 214 ps against 167 ps kept)
    -25.5  u_credit.event_consumer -> scoreboard held (release decode)
    -24.5  rq1_valid -> u_tracker1.outstanding        (increment ahead of the ready select)

The first and last are RTL paths for the next pass: the BIST controller should
register the eight banks' status before combining it, and the tracker's
request transfer should meet one select, as ``rdN_ready`` does. The top's
placement target (about -45 ps) is therefore met in top-p2 but not by the
flow as it stands in top-p3.

Not run: the clock tree, routing and any hold analysis of the top.

.. image:: pictures/top_place_p2.png
   :width: 500
