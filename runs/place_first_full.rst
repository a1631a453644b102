First placements of the full netlist
====================================

These runs took the whole RTL (two lanes, 20 banks) through synthesis and placement for the first time, at 666.6 ps on ``clk`` with the SS libraries, 5% OCV derates and 20 ps of setup uncertainty. Placement timing uses ideal clocks and wires estimated from placement. Commands: ``make synth place check-floorplan``, read with ``report_checks`` on the placed database.

Outline
-------

The first synthesis gave 115,628 standard cells (24,138 registers, 6.7% SLVT). Placed in the plan's 245.7 x 196.56 um core it filled 68.8% of the core, against the 62% target:

.. code-block:: text

   FAIL utilization          68.8% of the core, target 62.0% +- 3.0

We grew the core to 264.6 x 211.68 um, which keeps 1.25:1 and a height of whole row groups, so that the north row of banks stays flush with the core edge with its pins on track. Placement then filled 60.3%. The outline is fixed at RTL freeze from the routed area.

A false reset path
------------------

The first placement reported WNS -3974 ps. The worst path ran from ``presetn`` to ``apb_prdata``, which ``presetn`` forces low while it is asserted. That path fell under the 666.6 ps bound on the asynchronous reset and also under the 4.5 ns APB output budget, so it could never be met. Synthesis took it as a clock miss of 4 ns and relaxed its effort (``the clock of 10000 ps is missed by 4039 ps``), and placement repair stopped early. The path now has its own bound of one ``pclk`` period, with its reason in the SDC. The next placement, on the same netlist, gave WNS -58.9 ps.

SLVT share
----------

Placement repair reached for SLVT first. On the final memory-system RTL (120,489 cells) it met timing but swapped 48,379 cells to another threshold and left 31.0% SLVT, over the specification's 25%. ``repair_timing -recover_power`` gave nothing back. Repair is now barred from SLVT, and the paths that then fail are left to the RTL.

=================================  ========  ===========  =======  ============  ===================
Run                                WNS (ps)  TNS (ps)     SLVT     Utilization   Cells (placed)
=================================  ========  ===========  =======  ============  ===================
245.7 x 196.56 um, false path      -3973.5   -828,715.5   7.2%     68.8%         128,786
264.6 x 211.68 um, SDC fixed       -58.9     -48,493.7    30.5%    60.3%         134,364
final memory system, SLVT allowed  +7.5      0            31.0%    60.7%         136,448
SLVT barred from repair            -68.3     -50,464.9    15.8%    60.9%         136,835
pin regions follow the core        -50.5     -37,139.8    10.4%    61.2%         140,130
=================================  ========  ===========  =======  ============  ===================

With SLVT barred, the failing endpoints are spread over the ray generator's orientation and direction products, the face projector's reciprocal and minor scaling, the footprint, and the fetch unit's write buffers, stale flags and row commit counters. Placed cell counts include about 7,100 tap and end cells.

Not checked in these runs: hold, clock tree, routing congestion and the shift mode.
