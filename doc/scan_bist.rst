Scan and BIST connection
========================

Chippewa-FTB is tested in two ways. Scan covers the logic of the top and of all
eight banks through 88 chains. The 32 SRAM macros are tested at speed by a
March C- BIST engine in every bank, run by a controller in the top and read out
over APB. The chain lengths below come from the chains stitched after global
placement of each level (the scan chain notes describe how), on the placed
databases of the trial netlist runs.

Scan
----

Every flop is the kit's mux-D scan flop (``SDFHx*``), except the two flops of
each reset synchronizer, which keep an asynchronous clear and stay out of the
chains. The macros are not scanned.

- ``scan_en`` selects shift at every scan flop, about 25,000 pins. It also
  drives the test enable of every clock gate, so gated registers shift with
  the rest.
- ``test_mode`` is held at 1 during scan test. It passes ``rst_n`` and
  ``presetn`` straight from their pins to the logic. It also sets the collar
  bypass, which takes the read data of each collar from the macro's data
  inputs, so the crossbar behind the macro is loaded and observed by scan.
- In ``shift`` both clocks run at 5 ns from the tester. Each chain holds the
  flops of one clock only, so no lockup latch is needed. Scan ports have 2 ns
  budgets in that mode.

Chains
~~~~~~

.. list-table::
   :header-rows: 1

   * - Top ports
     - Connected to
     - Chains
     - Length (flops)
   * - ``scan_in[10b+k]``, ``scan_out[10b+k]``
     - ``u_bank<b>`` ``scan_in[k]``, ``scan_out[k]`` (``b`` 0 to 7, ``k`` 0
       to 9)
     - 80
     - 284 or 285
   * - ``scan_in[80+j]``, ``scan_out[80+j]``
     - Top chain ``j`` (``j`` 0 to 7)
     - 8
     - seven ``clk`` chains of 388 or 389, one ``pclk`` chain of 86

The limit is 400 flops a chain, and we planned 15% spare (340 flops). A bank
has 2,842 scan flops, and ten chains of 284 or 285 keep the spare. The top has
2,721 ``clk`` and 86 ``pclk`` scan flops. With one clock a chain, its seven
``clk`` chains hold 388 or 389 flops, under the limit but without the planned
spare. The port that carries the ``pclk`` chain is chosen by nearness and is
given in the chain list that the stitch writes. The bank's scan pins are on
its north edge and the top's on the north edge of the die.

Inversion
~~~~~~~~~

The ``SDFH`` flop has only a ``QN`` output, so it inverts between its scan input
and the next flop's scan input. A bit shifted into a chain of ``n`` flops
leaves it inverted when ``n`` is odd. The scan shift simulation takes the
length of every chain from the chain list and expects this parity.

BIST
----

The controller ``ftb_bist_ctrl`` in the top drains the ports, decides whether
the block may be tested, starts all eight engines together and collects their
results. Each bank's ``ftb_bist_engine`` tests its four macros through the
collars, at ``clk``.

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Seen on APB
   * - Start command
     - ``CONTROL.bist_start``
     - ``ftb_bist_ctrl``
     - Written by software
   * - ``bist_start``
     - ``ftb_bist_ctrl``
     - Every bank, one pulse after the drain
     -
   * - ``bist_busy``
     - Every bank
     - ``ftb_bist_ctrl``
     - ``STATUS.bist_busy`` from the start until the readies rise
   * - ``bist_pass``
     - Every bank
     - ``ftb_bist_ctrl``
     - ``STATUS.bist_pass`` when all eight banks pass
   * - ``bist_fail[m]`` of bank ``b``
     - Bank ``b``
     - ``ftb_bist_ctrl``
     - ``BIST_FAIL`` bit ``4b+m``
   * - Refusal
     - ``ftb_bist_ctrl``
     -
     - ``STATUS.bist_refused`` and ``STATUS.bist_done``

Memory ``m`` of a bank is the macro of sub-bank ``m``. The register fields and
the outcome of a refused start are specified in *Chippewa-FTB interface*, and
the steps software takes are in *Integration notes*.

Engine
~~~~~~

The engine runs March C- (w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, r0),
ten operations an address at one a cycle, with every bit of a word written to
the same value. Pass A tests memories 0 and 1 together, through the capture
registers of read ports 0 and 1. Pass B does the same for memories 2 and 3.
BIST reads take the functional read path, so they are timed in the same cycle:
the 218 ps access, the wire, and at most six gates into the capture flop.

The engine's select register switches all four collars. Around each change of
the select it keeps every memory enable low for six cycles, on both sides of
the collar.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - Drain of ports and pipelines
     - up to 64
   * - Select to BIST, enables low
     - 6
   * - Pass A, 256 addresses
     - 2,560
   * - Pass B, 256 addresses
     - 2,560
   * - Enables low, select back
     - 6
   * - Start, completion and readies
     - about 10 (estimated)
   * - Total, against the limit of 12,000
     - about 5,200 (estimated)

The total is planned. The ``bist`` run of the testbench will measure it from
the fall of the readies to their rise and print ``FIGURE bist_cycles``.
