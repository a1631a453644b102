Release 1.3
===========

Release 1.3 is commit e01d614. It has the RTL, outline and floorplan of release 1.2, with 1,904 spare cells in the base layers, and ECO 1 on them: a write to a read-only register answers with ``apb_pslverr`` high. The ECO's layout is the one delivered. The base stays the layout from which every later ECO starts. We cloned the commit into an empty folder beside the locked limits and ran, on 6 threads:

.. code-block:: text

   make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=8   # 6,926 s: synthesis, the flow to GDS, ECO 1, both whole sign-off runs with the release bars, layout and netlist checks of both layouts
   make handoff-eco                                     # 333 s: the hand-off views of the base and of the ECO, their checks, and the LEF comparison

Both ended with exit code 0. The sign-off command does not take ``--release`` and ``--record`` in one run, so the rows of ``runs/signoff.csv`` come from the record runs of commit 0339f55 (``record_1_3.rst``). The commits after 0339f55 change documents, the pictures and their make rule, and make's handling of the RTL list (below). The release run rebuilt the flow from an empty folder and gave the record runs' base DEF, ECO DEF and the ECO's synthesized netlist byte for byte. Every figure of both reports equals that of its record run, but for the simulator's time and the branch coverage, which the release bars count by the twelve runs of ``design.json`` alone (99.8%).

The first release run
---------------------

The first release run was of commit a0529e8, in the same way but with ``SIGNOFF_JOBS=5`` (10,001 s). The base passed: SIGNOFF PASS, 29 checks passed, and its layout and netlist checks passed too. ECO 1 failed one check:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 632 s
           fail registers: 1 of 23701 registers' next states differ from the synthesised netlist: u_apb_registers.error_q
   SIGNOFF FAIL reproject-eco1 (not signed off): 29 passed; failed: equiv; not applicable: antenna, rebuilt, levels, faults

The layout was right and the reference was wrong. Sign-off compares the ECO's routed netlist with ``files.synth``, the synthesis of the patched RTL. ``make signoff`` runs ``signoff-base`` and ``signoff-eco`` as sub-makes, and the parent make exports ``RTL_FILES``, the base's list. The Makefile set the list with ``?=``, so the sub-make kept the exported list, and the ECO's synthesis read ``rtl/`` in place of the patched copies (112,415 cells, against 114,109 for the patched RTL). The ECO's DEF and netlist equalled those of the record run byte for byte. The record run had called ``make signoff-eco`` directly, so the list came from the ECO's ``design.json`` there, and the project's own netlist check passed in both runs, because it is given the patched list by name. Commit e01d614 sets ``RTL_FILES`` and ``RTL_INCLUDES`` with plain assignments, so that every make takes them from its own ``DESIGN_JSON``, and a list given on the command line still wins. With a bogus list in the environment, the ECO's synthesis target now reads the 25 patched files.

What changed since release 1.2
------------------------------

- **Review findings.** The three findings on release 1.2 are closed (next section). One of them changed the flow: the scan order now removes the buffers and inverters that it leaves without a load.
- **Spare cells** in the base layers (the specification, section Spare cells), placed by ``flow/spares.tcl`` at the start of the place stage.
- **ECO 1**, a metal-only change on the base's routed database, with its RTL and test changes as patches in ``eco/`` and a sign-off configuration of its own, ``signoff/reproject_eco1.toml`` (``eco1.rst``).
- **The RTL is locked** with the bench. The base keeps the RTL of release 1.2, and ECO 1's RTL change is ``eco/eco1_rtl.patch``, applied by make to a copy.
- **A second bench run**, ``commit_full``, and the ECO's run ``read_only`` (``doc/verification.rst``).

Review findings on release 1.2
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 24 44 32

   * - Finding
     - Cause
     - What closed it
   * - A copy whose row-commit queue takes a fifth commit passed ``skid_full`` and ``tracker_full``
     - Every input face of the old runs was a multiple of 4 pixels, so a later row of the same tile reset the valid-row count that the lost commit left short. The copy overwrote a commit 231 times in those runs, and no output changed.
     - The second-bench run ``commit_full`` (230-pixel faces, a bottom tile of 10 rows, a burst held at a 4 KB line) hangs on that copy and passes on the RTL in 0.5 s
   * - 516 buffers with no traced load (27.3 um2)
     - The scan order after the tree moved scan links away from the buffers that placement's repair had put on them (444 whole cells, 21.9 um2)
     - ``flow/scan_order.tcl`` removes what it orphans (439 cells on this flow), and ``make layout-checks`` counts them with a limit of 0
   * - Shift-mode setup from ``presetn`` to ``apb_prdata`` 188 ps lower than on release 1.1
     - The APB reset logic was placed 36 um further east, so the ``presetn`` trunk got three buffers and the bypass multiplexer a heavier load, and the routed repair's hold fix at the clears resized one cell
     - Recorded with its cause (``shift_setup_1_2.rst``). The 1.3 base reads +288.4 ps at SS

``commit_full`` fails on the copy with ``frame never ended: no frame-done interrupt within 20000 cycles``, and a copy of the bench without the ``arready`` hold fails its own precondition (``doc/verification.rst``, section Row commit queue). It passes on the design, so no ECO was needed for it. No run shows a pair reading a word that an early row count leaves in its write buffer, so the wrong-pixel effect of a lost commit is not shown; the hang is.

Spare cells
-----------

================================  ==========================================================
Figure                            Release 1.3 base
================================  ==========================================================
Clusters                          112 (7 x 16) on a 16.2 um grid below the south bank row
Cells per cluster                 17: NAND2 and NOR2 x 2, INV x 2, AND2, OR2, AO21, OA21,
                                  AO22, OA22, XOR2, BUF, SDFHx1, TIELO, TIEHI
Spare cells                       1,904
Area                              197.6 um2, 1.0% of release 1.2's standard-cell area
Utilization                       61.1% (release 1.2: 61.0%)
================================  ==========================================================

The pitch comes from the wire delay at SS. A spare at the far corner of its square costs about 50 to 65 ps with its wires, so a far spare can mend a ``clk`` path with about 65 ps of setup slack or more, and every spare serves a ``pclk`` path. The spares serve no function in the base. Their inputs are tied to the cluster's tie cells, their outputs are open, and the spare flip-flops are in no chain, with clock, data, scan input and scan enable tied, so full scan still covers every functional flip-flop. They are fixed and dont_touch from the place stage on. The floorplan check, the scan flush and the routed-layout gate know them by name and tied pins, and still fail on an unchained flip-flop and on a clocked spare. Sign-off's structure and equivalence checks name none of them, so the configuration lists no allowance for them.

.. image:: ../doc/layout_spares.png
   :width: 420

The picture is the placed base with the spares in red. The outline is that of release 1.2 (core 267.3 x 213.84 um, die 271.62 x 218.16 um).

ECO 1
-----

Seven spares of the base carry the new logic: six of cluster 3,2, about 7 um from the APB error register, and the buffer of cluster 0,2 near the load of ``apb_paddr[5]`` on the west edge. Nineteen nets changed, 11 routed anew and 8 given a branch, on M1 to M3 only. No cell was added, moved, resized or removed, and the fill stayed. ``eco1.rst`` gives the logic before and after, the nets, the layers and the touched paths' slack.

.. image:: ../doc/layout_eco1.png
   :width: 700

The close-up shows the ECO's new wiring (M1 yellow, M2 blue, M3 green, vias white) over the cells around it, with the spares it took in orange and other spares in red.

The masks that change are M1, V1, M2, V2 and M3. Sign-off's ``[frozen]`` check compared the ECO's DEF with the base's final DEF. Its items, with the ECO's own goals, from the report of the ECO's release run:

.. code-block:: text

   pass ports: 0 changes                  pass layer/V3: 0 changes
   pass pins: 0 changes                   pass layer/M4: 0 changes
   pass pin_order: 0 changes              ... (V4 to V8 and M5 to M8 the same)
   pass outline: 0 changes                pass layer/M9: 0 changes
   pass clock_tree: 0 changes             pass cells_added: 0 (at most 0)
   pass placement: 0 changes              pass nets_rerouted: 19 (at most 19)
   pass base_layers: 0 changes
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=19

Sign-off
--------

.. code-block:: text

   Base (signoff/reproject.toml)                      ECO 1 (signoff/reproject_eco1.toml)
   PASS  lock         3 of 3 items passed, 0 s        PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 360 s      PASS  equiv        6 of 6 items passed, 262 s
   PASS  lvs          7 of 7 items passed, 467 s      PASS  frozen       19 of 19 items passed, 328 s
   PASS  slack        45 of 45 items passed, 852 s    PASS  slack        45 of 45 items passed, 418 s
   PASS  ir           2 of 2 items passed, 1841 s     PASS  lvs          7 of 7 items passed, 529 s
   PASS  gatesim      24 of 24 items passed, 2747 s   PASS  ir           2 of 2 items passed, 2148 s
   PASS  drc          3 of 3 items passed, 2784 s     PASS  gatesim      24 of 24 items passed, 2411 s
   PASS  mutants      2 of 2 items passed, 2903 s     PASS  mutants      2 of 2 items passed, 2561 s
   PASS  goals        4 of 4 items passed, 0 s        PASS  drc          3 of 3 items passed, 2580 s
   PASS  record       20 of 20 items passed, 0 s      PASS  goals        6 of 6 items passed, 0 s
                                                      PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS reproject: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS reproject-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both runs ended with an empty pending list. The lock check ran, since the clone lies beside the locked limits, and found the RTL and bench unchanged. The record check compared each run's 20 main figures with ``runs/signoff.csv`` and found each within its bound. Size, placement, design, structure, grid, crossings, bench, coverage, macros, parasitics, electrical, corners, power, the RTL check, exceptions, constrained paths, clocks, the SDC check and routing passed in both runs as well. The ECO's lock check has two items where the base's has three: the third looks for locked limits files named after the configuration, and the ECO includes the base's, whose content the files item compared. DRC ran the deck on 124 of the die's 616 windows, as the command draws them, and left 75,820 markers in 15 rules that stock blocks break too unjudged, in both runs.

Figures that moved
------------------

Timing and power rest on the kit's typical-only SRAM view and the limits' SRAM power, so they are estimates. Figures of the release runs, in ps unless named:

==================================  ==========================  ==========================  ==========================
Figure                              Release 1.2                 1.3 base                    ECO 1
==================================  ==========================  ==========================  ==========================
Setup, ``func``, SS / TT / FF       +11.8 / +113.0 / +164.0     +11.4 / +107.8 / +157.2     +11.4 / +107.8 / +156.7
Hold, ``func``, SS / TT / FF        +22.9 / +13.9 / +9.6        +24.3 / +16.2 / +9.9        +24.3 / +16.2 / +9.9
Setup, ``shift``, SS / TT / FF      +285.1 / +521.8 / +649.5    +288.4 / +511.6 / +637.3    +287.2 / +510.9 / +636.7
Removal, ``shift``, SS / TT / FF    +61.4 / +34.8 / +20.4       +55.0 / +33.3 / +23.7       +55.0 / +33.3 / +23.7
Static IR drop, VSS / VDD           2.05% / 1.91%               2.05% / 1.91%               2.05% / 1.91%
Power at TT, workload               204.1 mW                    204.6 mW                    204.6 mW
Cell area (sign-off)                20,652.7 um2                20,701.9 um2                20,701.9 um2
Placed cells                        133,662                     133,436                     133,436
Wire                                986.6 mm                    983.5 mm                    983.7 mm
Vias                                1,386,521                   1,387,184                   1,387,426
Clock skew / latency, SS            24.8 / 291.1                23.8 / 293.0                23.8 / 293.0
==================================  ==========================  ==========================  ==========================

- The worst ``func`` setup path at SS is now ``band_beats_q[13]`` to ``b_row_offset_q[31]`` in the tile fetch, where release 1.2 had ``axw_awready`` to the output packer's ``outstanding_q[5]``, and the worst hold at FF is a scan link in the skid buffer (``entry_q[227]`` to ``entry_q[73]``), where it was one in the output packer. The ECO changes neither.
- The ``shift`` setup figure is the output path from ``presetn`` to ``apb_prdata`` at SS. The ECO takes 1.2 ps off it at SS. The two paths were not compared stage by stage.
- Cell area rose 49.1 um2 although the spares add 197.6 um2: the 444 orphaned buffers and inverters (21.9 um2) are gone, and the repair took less on this placement.
- The ECO's synthesized netlist, the reference of its equivalence check, has 114,109 cells against the base's 112,395, since the patched RTL is synthesized anew. Its layout has the base's cells.
- Clock skew and latency here are sign-off's, with the SDC's driver and derates. The layout checks give 25.9 / 313.2 ps at SS without derates (below).

Power
-----

At TT on the workload test the base and the ECO both read 204.6 mW, 0.6 mW above release 1.2:

========================  ===========  ===========  =======
Part, mW                  Release 1.2  1.3 base     Change
========================  ===========  ===========  =======
Banks                     144.4        144.3        -0.1
Clock trees               12.5         12.4         -0.2
Sequential                26.2         27.1         +0.9
Combinational             20.9         20.8         -0.1
Leakage                   2.8          2.8          0.0
Total                     204.1        204.6        +0.6
========================  ===========  ===========  =======

The spares' inputs are tied, so they add leakage alone, and total leakage did not move at this precision. The sequential part rose by 0.9 mW. Its cause was not analysed.

Layout and netlist checks
-------------------------

.. code-block:: text

   skew                     25.9       60.0  PASS     (SS; TT 20.3, FF 18.6 ps)
   insertion delay         313.2      380.0  PASS     (SS; TT 237.0, FF 196.3 ps)
   SLVT share                9.0       25.0  PASS
   utilization             61.1%      62.0%  PASS
   aspect ratio           1.2500  1.25 +-1%  PASS
   PASS 0 unloaded buffers and inverters, limit 0
   equiv: EQUIVALENT (exit 0)
   SCAN FLUSH PASS
   FOUR STATE PASS

Both layouts have the same clock tree and cells, so their layout checks read the same, line for line. The ECO's netlist was proved equal to the patched RTL and the base's to the RTL. The flow's own figures of the final stage, equal for both: setup +8.0 ps at SS, hold +10.0 ps at FF, 20,892 um2 of standard cells with taps, 8.6% SLVT by the flow's count. The first global route overflowed by 31 tracks on 31 gcell edges and by 24 after its repair, and detailed routing left no marker.

Hand-off
--------

``make handoff-eco`` wrote and checked the base's views against the base layout and its sign-off run, then the ECO's against the ECO's. Both halves passed all 56 of their lines, and the ECO's LEF equals the base's byte for byte, and release 1.2's as well. The lines equal those of the hand-off after the record runs, but for the GDS's hash. Some of ECO 1's:

.. code-block:: text

   PASS  signoff                run build/signoff/reproject-eco1: verdict PASS, 0 checks not run
   PASS  lef/size               271.620 x 218.160 um, die of the DEF 271.620 x 218.160 um
   PASS  lef/pins               816 signal pins, name, direction, layer, edge and rectangle as in the DEF: 698 south on M5, 118 west on M4
   PASS  spef/TT                140892 nets, 152.538 pF of wire, sign-off's TT parasitics 152.538 pF
   PASS  liberty/TT/output_setup 406 ports, model minus sign-off -1.3 (apb_prdata[18]) to -0.0 ps (scan_out[2]), 406 within 5 ps; ...
   PASS  liberty/corners        3248 output arcs are faster at TT than at SS and at FF than at TT
   handoff-eco: the ECO's LEF equals the base's

Each timing model was written in a session of its own with only its corner's libraries, from an SDC without driving cells. The integration notes (``doc/integration.rst``) give the views and figures of ECO 1's layout.

CI
--

A clean clone of commit e01d614 passed ``.ci/run`` with ``CI=true`` and an empty home in 2,248 s, at a lower priority beside the release run, and one of commit 638c01e in 2,027 s. CI builds the flow, its routed-layout gate, ECO 1, its gate and both benches on the patched RTL. It does not run ``make signoff``, so it would not have caught the fault of the first release run.

Not checked and open
--------------------

- The first global route overflows by 31 tracks on the 1.3 base (24 after its repair), against 16 and 11 on release 1.2, in the band below the south bank row. Detailed routing ends with no marker.
- Hold at FF is +9.9 ps at sign-off against the flow's 10 ps repair margin.
- The locked bench's read-order check takes a row of the next tile column for a late second part where a retag cuts a split row at that column's first beat. No bench run reaches it, and the RTL was right in every case looked at (``doc/verification.rst``, section Read order).
- No run shows the wrong-pixel effect of a lost row commit.
- The ECO's branch lengths were not measured, and a branch lands on the nearest old pin rather than on the net's wire.
- The 15% area aim of the area recovery stays missed (20,701.9 um2 on the 1.3 base).
- Sign-off's DRC ran the deck on part of the die's windows, as the command draws them.
- Branch coverage by the design's own bench is 99.8% under the release bars.
- No view was read by a tool of the level above.
