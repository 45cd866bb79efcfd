Bank floorplan
==============

The bank partition ``ftb_bank`` is hardened once and placed eight times, all
in R0. Its four ``fakeram_256x128`` memories (16.72 x 84 um, pins on the west
long edge on M4 in R0) stand in the north part as two facing pairs, and the
read crossbar, aligners and return buffers fill the part below them, next to
the pins on the south edge. The floorplan script places every object by query:
the memories by master, in the order of their instance names, and the pins by
port name.

Outline
-------

We sized the first outline from the synthesized netlist for 54% utilization,
counted as sign-off counts it (cells, taps and macros over the core). The
width of the plan's first outline is kept, so the column pitch of the top
stays near 130 um and each channel between two memories keeps room for their
2 x 267 pins. The height follows from the area. At the RTL freeze the outline
was set again from the area that the sign-off of bank-s9 measured.

.. list-table::
   :header-rows: 1

   * - Item
     - First outline
     - At RTL freeze
   * - Memories
     - 5,617.9 um\ :sup:`2` (4 x 16.72 x 84 um)
     - 5,617.9 um\ :sup:`2`
   * - Standard cells and taps
     - 2,006.9 um\ :sup:`2`, synthesized, less ABC buffers, plus scan flops
     - 2,460 um\ :sup:`2`, measured on the routed bank-s9
   * - Core for 54%
     - 14,120 um\ :sup:`2`
     - 14,960 um\ :sup:`2`
   * - Width
     - 118.8 um, 2,200 sites of 0.054 um
     - 118.8 um
   * - Height
     - 118.8 um
     - 127.44 um
   * - Core
     - 118.8 x 118.26 um, 14,049 um\ :sup:`2`
     - 118.8 x 126.9 um, 15,076 um\ :sup:`2`
   * - Utilization of the measured area
     - 57.5%
     - 53.6%

Each height is the core height that the area needs, plus one row at each
edge, set to the nearest multiple of 2.16 um. Runs up to bank-s11 and
top-r6 use the first outline, later runs the one set at the freeze.

The height is a multiple of 2.16 um because the memories end flush with the
north edge. Their origin is then a multiple of 0.048 um, which keeps their M4
pins on the M4 tracks, and the rows fill the core exactly.

The core keeps one row clear of the south and north edges. pdngen drops the
vias of a rail that lies on the die edge, which leaves that rail floating, and
such a rail would also stick out of the bank by half its width. The memories
still reach the north edge of the die.

Against the plan's 118 x 126 um, the bank set at the freeze is 1.44 um
higher. The clock pin, 4.3 um above half height, is then 68.1 um from the
center channel in the north row and 59.4 um in the south row.

Memories
--------

From west to east the memories stand as S0 (MY), west channel, S1 (R0), S2
(MY), east channel, S3 (R0). S0 and S3 are flush with the west and east edges,
S1 and S2 stand back to back at the middle, and all four end at the north edge.
Each pair turns its pin edge to the channel between them, so each channel holds
the collars of two memories.

.. list-table::
   :header-rows: 1

   * - Memory
     - Orientation
     - Lower left (um)
   * - S0 (``u_sram0``)
     - MY
     - 0, 34.8
   * - S1 (``u_sram1``)
     - R0
     - 42.68, 34.8
   * - S2 (``u_sram2``)
     - MY
     - 59.4, 34.8
   * - S3 (``u_sram3``)
     - R0
     - 102.08, 34.8

The channels are 25.96 um wide. The part below the memories is 34.8 um high.
Along a memory's pin edge, the read data leaves at the south end (0 to 37 um),
the write data enters in the middle (39 to 76 um) and the address and controls
at the north end. The read data thus runs straight south into the crossbar.

Every memory has a halo of 2 um, in which no row is made, so no cell stands
against a memory. Rows are cut around the memories, and every row segment, the
short ones in the channels too, has a tap cell at both ends and every 25 um, so
every cell lies within the kit's 30 um of a tap.

Pins
----

Every functional pin is on the south edge on M5, and every pin sits on an M5
track that the power straps leave free.

- The command, reset and BIST pins (51) are at the west end, 1.0 to 10.4 um,
  four tracks apart. The top's request registers and BIST controller sit at the
  west end of the center channel.
- The data pins follow from 13.8 to 117.8 um in lane order. For each bit ``i``,
  ``wr_data[i]``, ``rd0_data[i]`` and ``rd1_data[i]`` stand side by side and
  ``i`` rises from west to east, so that no bus turns between the die's column
  and the bank.
- ``rd0_ready`` and ``rd1_ready`` stand between bits 63 and 64, at the middle of
  the data pins, close to the clock gates of both halves of the return buffers.
  Their port buffers are fixed beside the pins, one in each of the two south
  rows, because the bank keeps only 167 ps of the ready path.

The test pins (``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out``) are
on the north edge on M5, eleven above each channel, clear of the memories.
``clk`` is on M6 on the west edge at 68.06 um, over S0, between the strap
pair above the second M6 band and the third band. Half height (63.72 um)
lies in the second band, and there, up to bank-s13, the pin and its wire
took 13 of the band's tracks from the top.

Routing layers and M6 bands
---------------------------

The bank routes on M1 to M6 (signals from M2). A third of the M6 tracks stay
free for the top in six bands of 113 track pitches (7.232 um) each. The
bands lie over the memories, one every 14 um from 43.44 um up, and are
routing blockages in the bank's database. A third of the bank's 1,991
tracks is 111 a band, but a band of n pitches leaves only n - 1 tracks clear
of the blockages on either side by half a wire, so each band has two
pitches more. With bands of 111 pitches bank-s13 left 650 tracks free, and
bank-s14 leaves 675 (33.9%, design targets check on top-r19). The bank's own horizontal
traffic is in the part below the memories, where the aligners shift bytes
across the lane, and that part keeps all of its M6 tracks.

The abstract for the top blocks M1 to M5 over the whole bank and M6 between
the bands. It has no obstruction in the bands or on M7, so the top routes over
the bank on M7 and uses the bands for the jogs that M7 cannot make.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes
     - Pitch and place
   * - M1, M2
     - Rails, 0.018 um, on every row edge
     - 0.54 um
   * - M5
     - VDD and VSS straps, 0.12 um, 0.072 um apart, over the whole bank
       including the memories
     - 2.7 um from x = 1.0 um
   * - M6
     - VDD and VSS straps, 0.544 um, 0.096 um apart, to the east and west
       edges; these are the bank's supply pins
     - 14 um, each pair 0.6 um above a band, and at 6.6, 14.1 and 28.1 um
       below the bands
   * - Memories
     - Their M4 supply stripes connect to the M5 straps above them
     -

The pair at 6.6 um breaks the 14 um pitch. Without it the logic next to
the south edge was fed from one side only, and the first routed bank
dropped 1.25% there, against the bank's 0.8%.

The M5 offset keeps every strap pair clear of the memory edges (at 0, 0.52
and 2.18 um modulo 2.7 um), so every pair that crosses a memory lands its
vias. The M5 pitch was 5.4 um up to run bank-s7, where a clock buffer
between the memories dropped 0.93% against 0.8%. Its rails met an M2 to M5
via stack only every 5.4 um, and M5 was 14% used, so the pitch was halved. The M6 straps are the widest that M6 allows, because they are sparse,
and they leave the upper part of each gap between bands free, where the clock
pin is. pdngen also makes pins of the M1 and M2 rail ends on the west and east
edges; the flow removes those shapes, because the top feeds the bank over its
M6 pins only.

Checks
------

The flow stops on a macro outside the die, off the manufacturing grid,
unfixed or on another macro, and on a supply pin that is not on a net of its
kind. The grid stage runs the power grid check before any cell is placed, and
the placement stage runs it again on the legal placement.

The floorplan check reads a placed database and holds it to these targets:
utilization within 4 points of 54%, the orientation and north alignment of the
memories, no row in a halo, the pin sides and lane order, supply pins on M6,
no signal layer above M6, at least a third of the M6 tracks in bands with no
supply shape in them, and no flop without a scan input or scan enable. Once
the chains are stitched it also counts them, at most 400 flops each. A copy of
the placed database with S1 turned to MY must fail it, and the build shows
that on every run of the check's bad-input target.
