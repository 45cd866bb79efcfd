Runs
====

One line a run that decided something. Times are setup slack at the slow
corner (ASAP7 SS, 5% OCV, 27 ps uncertainty) in ``func``; ``bist`` gave the
same figures in every bank run so far. Hold is judged only once a clock tree
exists. Area is standard-cell area without taps and macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - bank-p1
     - 7c0b31e
     - bank
     - detailed placement
     - -49.6
     - -655.5
     - not run
     - not run
     - not run
     - 2,153
     - bank_placement.rst
   * - bank-p2
     - 9a88f7a
     - bank
     - detailed placement
     - -28.9
     - -339.6
     - not run
     - not run
     - not run
     - 2,107
     - bank_placement.rst
   * - bank-s1
     - c3e646a
     - bank
     - GDS and whole sign-off
     - -158
     - not read
     - -1.3 (FF)
     - 0
     - 0
     - 2,334
     - bank_signoff.rst
   * - bank-s2
     - 6e5b580
     - bank
     - GDS and whole sign-off
     - -160
     - -5,721
     - +9.1 (FF)
     - 0
     - 0
     - 2,363
     - bank_signoff.rst
   * - top-p1
     - 4c0a5b3
     - top
     - detailed placement
     - -190
     - not read
     - not run
     - not run
     - not run
     - not read
     - top_placement.rst
   * - top-p2
     - b198312
     - top
     - detailed placement
     - -30
     - not read
     - not run
     - not run
     - not run
     - not read
     - top_placement.rst
   * - bank-s4
     - 476ea0b
     - bank
     - GDS and whole sign-off
     - -165
     - -5,450
     - +8.9 (FF)
     - 0
     - 0
     - 2,389
     - bank_signoff.rst
   * - top-p3
     - b6b1bc4
     - top
     - detailed placement
     - -73.3
     - -1,167
     - not run
     - not run
     - not run
     - not read
     - top_placement.rst
