Release 1.2
===========

Release 1.2 is commit 4e9f6e9. It has the function of release 1.1 with 7.7% less standard-cell area, on a die 5.7% smaller. We cloned the commit into an empty folder beside the locked limits and ran, on 6 threads and with the sign-off command at ``-j 5``:

.. code-block:: text

   make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=5   # 5,134 s: synthesis, the flow to GDS, the whole sign-off run with the release bars, layout and netlist checks
   make handoff                                         # 154 s: the hand-off views and their check

Both ended with exit code 0. The sign-off command does not take ``--release`` and ``--record`` in one run, so the record ``runs/signoff.csv`` of this commit comes from a run of its own before it: ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=4`` on a clean clone of commit 9f80ee4, the same sources. The flow databases of a checkout of that commit were copied into that clone, and make found every stage's input hashes equal and rebuilt none. That run also ended in SIGNOFF PASS with 28 checks passed. The release run rebuilt the flow from an empty folder and gave the same DEF as the record run byte for byte, so the figures below hold for both, and the pictures in ``doc/`` show this layout.

What changed since release 1.1
------------------------------

- **An area account** (``area_account.rst``, ``make area-account``) books every cell of a flat netlist to a unit, lane and kind, and every added cell to the stage that made it.
- **Scan order by clock leaf** (commit 2ce13fa). The chains are re-ordered once the tree is built, so that few scan links join flip-flops behind different clock gates, and hold repair pads few of them.
- **Two functional ECOs** (commit 5dd69da, the specification, section RTL freeze). The orientation registers its partial products in carry-save form and reads the lane clone of the coefficients, and the skid buffer (2 beats), the row commits (4) and the output address queue (6) are smaller. The locked bench passes all its runs with the same pixels, gradient words, AXI transfers, register reads and interrupts, the same latency of 34 cycles and the same 1.7246 pixels per clock. A second testbench in ``tests/bench/`` drives the changed logic to its limits (``doc/verification.rst``, section Second testbench).
- **A smaller outline** (commits 732ee7f and 7d70742). Core 267.3 x 213.84 um and die 271.62 x 218.16 um at 1.25:1, with the banks of each row ordered by fill-word column, 20 um channels with 20 um soft blockages at their mouths, and the stack thinning across the whole width of the south row, stopping below the banks' keep-out (``area_recovery.rst``, section A smaller outline).
- **One more M7 pair** over the east bank column (commit 9f80ee4), which took the worst static drop from 2.86% to 2.05% (``area_recovery.rst``, section Static drop at the east bank column).
- **Flow items.** The shift-mode ECO passes a single setup margin to the routed repair and stops the stage if a setup move appears, and ``make tt-miss-probe`` showed a miss seen at TT alone mended by the judged routed repair (``both_mode_eco.rst``).

The outline and floorplan
-------------------------

At 62% utilization and 1.25:1 the ECO design needed a core of about 267 x 214 um. The core is 267.3 x 213.84 um, the smallest 1.25:1 core of whole rows that holds ten banks of 16.72 um and five 20 um channels in one row, and the die is 271.62 x 218.16 um (59,256.6 um2) against 279.72 x 224.64 um (62,836.3 um2). The floorplan keeps its rules: two rows of ten banks at the north edge, banks 0 to 9 in the north row and 10 to 19 in the south row with the half banks in the middle, AXI on the south edge (read pins west of the middle, write pins east), APB, the interrupt and scan on the west edge, and the clock at the southwest corner. Within each row the banks now stand in the order of the fill-word column that they hold (north 0, 4, 8, 1, 5, 9, 2, 6, 3, 7, south 12, 13, 10, 16, 17, 18, 19, 14, 11, 15), so that the buses of one fill beat no longer cross the band below the rows from end to end. Thirteen floorplan runs judged at global route are in ``area_recovery.rst``.

.. image:: ../doc/layout_placed.png
   :width: 420

.. image:: ../doc/congestion_global_route.png
   :width: 420

The first global route of the release run overflowed by 16 tracks on 16 gcell edges and by 11 after its repair, against 16 and 5 on release 1.1. The map shows the overflowed edges (magenta) in the band below the south row. Detailed routing ended with no marker.

The area account before and after
---------------------------------

Both accounts are ``scripts/area_account.py`` on the synthesized netlist and on the netlist of the final database (``area/release_1_1_*.rst``, ``area/release_1_2_*.rst``). The routed totals equal sign-off's ``cell_area_um2`` of each release.

======================  =============================  =============================  ========
Unit                    Release 1.1, routed            Release 1.2, routed            Change
                        cells / registers / um2        cells / registers / um2        (um2)
======================  =============================  =============================  ========
tile fetch              28,894 / 9,147 / 5,261.8       24,388 / 8,457 / 4,832.2       -429.6
ray generator, lane 0   24,540 / 1,863 / 3,000.9       18,048 / 1,332 / 2,404.1       -596.8
ray generator, lane 1   24,144 / 1,863 / 2,962.1       18,019 / 1,332 / 2,406.1       -556.0
output packer           9,660 / 3,430 / 1,865.0        8,048 / 3,351 / 1,746.2        -118.8
tile buffer             15,623 / 520 / 1,792.1         14,608 / 520 / 1,805.4         +13.3
tile tags               8,926 / 1,844 / 1,381.0        8,826 / 1,844 / 1,414.7        +33.7
face projector, lane 0  10,221 / 829 / 1,257.1         9,727 / 829 / 1,223.4          -33.7
face projector, lane 1  10,288 / 829 / 1,258.1         9,772 / 829 / 1,237.4          -20.7
filters, both lanes     7,850 / 936 / 1,084.6          7,342 / 936 / 1,067.7          -16.9
all others              15,427 / 4,271 / 2,502.9       14,884 / 4,271 / 2,515.5       +12.6
total                   155,573 / 25,532 / 22,365.6    133,662 / 23,701 / 20,652.7    -1,712.9
======================  =============================  =============================  ========

At synthesis the block went from 123,772 cells and 18,299.6 um2 to 112,395 cells and 16,948.3 um2. By origin on the routed netlist:

==============================  =====================  =====================
Origin                          Release 1.1            Release 1.2
                                cells / um2            cells / um2
==============================  =====================  =====================
synthesis                       110,387 / 18,732.6     106,573 / 18,284.5
timing repair, remapped logic   18,415 / 1,660.0       7,587 / 707.4
timing repair, buffers          13,360 / 1,016.6       13,544 / 1,150.7
hold repair                     10,992 / 650.4         3,765 / 225.5
clock tree                      1,457 / 242.7          1,220 / 219.9
port buffers, other             962 / 63.2             973 / 64.7
==============================  =====================  =====================

Registers by role went from 11,596 to 10,838 in buffers and queues, 8,301 to 7,563 in the pipeline and 2,310 to 1,986 in configuration (the ray generators' own copy of the coefficients).

Each change with its gain
-------------------------

The gains are routed standard-cell area by sign-off's measure, each against the run before it (``area_recovery.rst``):

=========================================  ==========  =========  ==================================
Change                                     Area (um2)  Gain       What it removed
=========================================  ==========  =========  ==================================
release 1.1 (commit 1a0f5a1)               22,365.6    .          .
scan order by clock leaf                   21,772.8    -592.8     hold buffers on scan links (650 to
                                                                  218 um2) and some timing repair
orientation in carry-save form, smaller    20,603.2    -1,169.6   531 registers a lane, 769 queue
queues                                                            registers, and the timing repair
                                                                  of the orientation
new outline and bank order                 20,666.1    +62.9      none; a new placement
one more M7 pair (release 1.2)             20,652.7    -13.4      none; a new placement
=========================================  ==========  =========  ==================================

The aim of 15% (19,010 um2) was not reached. Release 1.2 is 7.7% under release 1.1. What limits it is in ``area_recovery.rst``, section Not reached: 10,838 registers of data in flight in the fill path and the output packer, all of them scan flip-flops since the banks are the only SRAM, about 1,700 um2 for scan itself, and about 1,860 um2 of timing repair because synthesis builds for a longer period than the clock. Two attempts that recovered nothing (the repair's price of speed, and synthesis at high effort or with the worst path relaxed) are recorded there as well.

Sign-off
--------

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 156 s
   PASS  lvs          7 of 7 items passed, 382 s
   PASS  slack        45 of 45 items passed, 739 s
   PASS  coverage     3 of 3 items passed, 763 s
   PASS  bench        16 of 16 items passed, 1689 s
   PASS  ir           2 of 2 items passed, 2652 s
           note: static, with ideal supplies: VDD over its 13 pin shapes on M9; VSS over its 14 pin shapes on M9
   PASS  gatesim      24 of 24 items passed, 3435 s
   PASS  drc          3 of 3 items passed, 3836 s
           note: the deck ran on 124 of the die's 616 windows; --seed draws others
           note: 76502 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 3962 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS reproject: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Size, placement, design, structure, grid, crossings, electrical, parasitics, corners, macros, the RTL check, power, exceptions, constrained paths, clocks, the SDC check and routing passed as well. The pending list is empty, and the lock check ran since the clone lies beside the locked limits. Frozen, antenna, rebuilt, levels and faults do not apply to this configuration. The record check compared the run's 20 main figures with ``runs/signoff.csv`` and found each within its bound. Every figure of the report equals that of the record run, but for the simulator's time and the branch coverage, which the release bars count by the twelve runs of ``design.json`` alone (99.8%).

Timing and power rest on the kit's typical-only SRAM view and the limits' SRAM power, so they are estimates. Figures that moved from release 1.1, in ps unless named:

================================  ==========================  ==========================
Figure                            Release 1.1                 Release 1.2
================================  ==========================  ==========================
Setup, ``func``, SS / TT / FF     +12.0 / +122.1 / +171.8     +11.8 / +113.0 / +164.0
Hold, ``func``, SS / TT / FF      +23.2 / +14.7 / +9.6        +22.9 / +13.9 / +9.6
Setup, ``shift``, SS / TT / FF    +472.8 / +638.4 / +732.9    +285.1 / +521.8 / +649.5
Removal, ``shift``, SS / TT / FF  +51.8 / +32.4 / +22.3       +61.4 / +34.8 / +20.4
Static IR drop, VSS / VDD         2.1489% / 1.9729%           2.0513% / 1.9070%
Power at TT, workload             205.5 mW                    204.1 mW
Cell area (sign-off)              22,365.6 um2                20,652.7 um2
Cells after synthesis             123,772                     112,395
Registers                         25,532                      23,701
Die area                          62,836.3 um2                59,256.6 um2
Wire                              1,030.7 mm                  986.6 mm
Timed endpoints                   106,219                     98,904
================================  ==========================  ==========================

- Hold in ``shift`` equals ``func`` hold at each corner.
- The ``shift`` setup figure is the output path from ``presetn`` to ``apb_prdata[6]`` at SS, a path of the same kind as in release 1.0's report. It is 188 ps lower than on release 1.1. The cause was not analysed.
- The worst static drop is at bank 8 in the north row, at (64.0, 194.8) um, for both rails. Power is 204.1 mW at TT on the workload test, 144.4 mW of it in the banks, 12.5 mW in the clock trees and 2.8 mW of leakage.
- Coverage is 100% of 1,586 lines and 620 branches with the second bench, and by the twelve runs of ``design.json`` alone, which bind with ``--release``, 100% of lines and 99.8% of branches.
- Mutants: 27 of 30 over all modules and 19 of 20 in control logic, the survivors of release 1.1 (``doc/verification.rst``).
- Bench: all twelve runs pass, with the same figures (1.7246 pixels per clock in the workload, 1.6566 in the scene test, 0.5132 at half resolution, latency 34 cycles). Gate-level simulation passed all twelve runs on both netlists from four start states each.

Layout and netlist checks
-------------------------

.. code-block:: text

   skew                     24.9       60.0  PASS     (SS; TT 20.8, FF 21.2 ps)
   insertion delay         311.6      380.0  PASS     (SS; TT 237.3, FF 198.1 ps)
   SLVT share                9.5       25.0  PASS
   utilization             61.0%      62.0%  PASS
   aspect ratio           1.2500  1.25 +-1%  PASS
   equiv: EQUIVALENT (exit 0)
   SCAN FLUSH PASS
   FOUR STATE PASS

The flow's own figures of the final stage: setup +8.6 ps at SS, hold +9.6 ps at FF, 20,843 um2 of standard cells with taps, 9.0% SLVT by the flow's count. Against release 1.1, skew at SS fell from 37.1 to 24.9 ps and insertion delay from 313.2 to 311.6 ps.

Hand-off
--------

The check of the views passed all 56 of its lines against this layout and this sign-off run (``build/handoff/check.txt``; the views stay in ``build/``). Its lines equal those of the hand-off made after the record run, but for the GDS's hash. Some of them:

.. code-block:: text

   PASS  signoff                run build/signoff/reproject: verdict PASS, 0 checks not run
   PASS  lef/size               271.620 x 218.160 um, die of the DEF 271.620 x 218.160 um
   PASS  lef/pins               816 signal pins, name, direction, layer, edge and rectangle as in the DEF: 698 south on M5, 118 west on M4
   PASS  lef/supply             VDD 13 M9 and 11 M8 straps, VSS 14 M9 and 11 M8 straps as the DEF's pins and special wires
   PASS  spef/TT                142221 nets, 154.099 pF of wire, sign-off's TT parasitics 154.099 pF
   PASS  liberty/TT/output_setup 406 ports, model minus sign-off -1.3 (apb_prdata[29]) to +0.0 ps (scan_out[1]), 406 within 5 ps; ...
   PASS  liberty/corners        3248 output arcs are faster at TT than at SS and at FF than at TT

The integration notes (``doc/integration.rst``) give the outline, pins, clocks, budgets, grid and drop of this layout.

Clone record
------------

``make clone-record`` ran on this layout from a checkout of commit 9f80ee4 (``clone_record.rst``, section With the east M7 pair). The routed WNS is +8.6 ps with clones and +6.7 ps without.

CI
--

A clean clone of commit 4e9f6e9 passed ``.ci/run`` with ``CI=true`` and an empty home in 1,736 s, on the same machine while the release run's sign-off ran beside it. Its flow gave the release run's DEF byte for byte.

Not checked and open
--------------------

- The 15% area aim was missed (above).
- Sign-off's DRC ran the deck on 124 of the die's 616 windows, as the command draws them.
- No view was read by a tool of the level above.
- The row-commit queue's overflow is not reached by any bench run.
- 516 buffers of 27.3 um2 on the routed netlist drive no load that the area account can trace to a register, bank, clock gate or port. They were not removed.
- The four grids of ``area_recovery.rst`` were each run once, so their differences in slack and area include run-to-run spread.
- Commits after 4e9f6e9 change documents and run records only. Sign-off was not run again on them.
