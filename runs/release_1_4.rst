Release 1.4
===========

Release 1.4 repairs three faults of the release 1.3 RTL, takes ECO 1's change into the RTL, and lays the design out again with the floorplan, limits and targets of release 1.3. None of the three repairs could be made on spare cells: the phase step widens two registers and the phase multiply by 8 bits in each lane, and the power-up repair adds a reset synchronizer. So the layout is a new run of the flow from the repaired RTL, not an ECO. ECO 1's patches and scripts stay in ``eco/``, ``flow/eco_*.tcl`` and ``scripts/eco_*.py`` and run at commit e01d614.

The three faults
----------------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Fault
     - Cause
     - Repair and test
   * - At power-up with both resets at their minimum lengths, about one start state in sixteen ran a frame that nobody started, or raised ``irq`` with no enable written
     - ``request_q``, the command data and the snapshot acknowledge of the ``pclk`` domain keep their power-up values until the first ``pclk`` edge, and the core took a high synchronized request as a command as soon as its own reset ended, which can be before that edge
     - ``presetn`` also passes a three-stage reset synchronizer of ``clk`` (``u_core_apb_reset``). While it is asserted the core takes the request and the snapshot acknowledge as low, and ``held_q`` clears. Both resets meeting an open command now drop it. Unit test ``power_up_tb`` (200 power-ups): 54 failures on release 1.3, none now. Bench runs ``power_up_early``, ``_middle`` and ``_late``
   * - Half-resolution samples lay 8/64 of a half-resolution pixel right of and below their place
     - The specification, the model, the testbench's reference and the RTL used ``x_h = (x_q - 16) >> 1``, where half-resolution pixel j is centred at full position 2j + 1/2, which gives ``(x_q - 32) >> 1``
     - The formula is mended in all four, and ``tile_tags`` adds 96 in place of 112. Bench run ``half_centre`` (pixel (64, 0) of an EAC frame at half resolution against half-resolution pixel (0, 0)) and unit test ``tb_tile_tags``
   * - The phase of the last column of a 7680-pixel ERP frame lay 1.64 output pixels past its longitude
     - ``STEP_X`` and ``STEP_Y`` were whole units of 2^-24 turn, so ``round(2^24 / W)`` drifted by up to half a unit a column
     - The steps are 32-bit registers in 2^-32 turn, and the phase is ``(START + ((c * STEP + 2^7) >> 8)) mod 2^24`` in the same two pipeline stages. The worst drift at 7680 is 0.0065 pixels. Bench run ``phase_drift`` and a unit test that sweeps every phase of four frames

Each new test failed on the release 1.3 RTL and passes on this one (``doc/verification.rst``, section Repair runs). The model vectors were regenerated from the repaired model, and the model check passes.

The locked bench's read-order check places a half-resolution quad at ``(x_q - 32) >> 1``, as the specification does (section Sample position). The first sign-off run of this layout was made before the check took that position, and stopped there (section First sign-off run).

Layout
------

The flow ran from the repaired RTL on 6 threads with the scripts, settings and floorplan of release 1.3 (``make final``, 1,577 s of it in the tree stage, whose repair ended at -51.6 ps with the reset distribution from ``rst_n`` worst and was closed by the global-route repair). Synthesis gave 113,241 cells, 846 more than the release 1.3 base, with 23,806 registers, 105 more: 100 for the wider steps (16 in the APB step registers, 16 in the crossing's pending set, 32 in the lanes' copies of the steps, 36 in the stage-1 phase products) and five for the new reset synchronizer and the two flip-flops that sample it. The rest are the wider phase adders and ECO 1's decode. The flow's own figures, against the base of release 1.3 built on this machine from commit 3e16e23 in the same way:

=================================  ====================  ====================
Flow figure                        Release 1.3 base      Release 1.4
=================================  ====================  ====================
Synthesized cells                  112,395               113,241
Placement, WNS / TNS               -35.3 / -3,337 ps     -40.2 / -1,984 ps
After the tree stage, WNS          +0.4 ps               -51.6 ps
First global route, overflow       31 tracks             15 tracks
After its repair                   24 tracks             12 tracks
Final, setup SS / hold FF          +8.0 / +10.0 ps       +1.0 / +9.8 ps
Router markers                     0                     0
Cell area (flow)                   20,892 um2            21,379 um2
SLVT share                         8.6%                  9.9%
=================================  ====================  ====================

The tree stage's miss came from the ``rst_n`` path-delay group: the synchronous reset fans out from the synchronizer's bypass gate through ten buffers and inverters to ``u_output_packer.wvalid_q``, and two hold buffers of the stage sat on the shared end of that path. The global-route stage's repair brought the worst path to -0.7 ps and the routed repair to +1.0 ps, with 487 um2 more cells than the release 1.3 base in the end. The first global route overflows by 15 tracks, so the target of a first route no worse than release 1.1's 16 tracks is met again (``doc/congestion_global_route.png``).

.. image:: ../doc/layout_routed.png
   :width: 420

Sign-off of the layout
----------------------

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=8`` on commit a6ab475 (the layout's inputs are those of 66dbada; the commits after it change the locked bench file, the pending list, the power-up runs of the bench and the interface document) took 71 minutes for the sign-off run. Its figures are the rows of ``runs/signoff.csv`` (commit 2d5bbc8).

.. code-block:: text

   PASS  lock         3 of 3 items passed          PASS  slack        45 of 45 items passed
   PASS  design       14 of 14 items passed        PASS  corners      11 of 11 items passed
   PASS  size         2 of 2 items passed          PASS  rtl          7 of 7 items passed
   PASS  placement    4 of 4 items passed          PASS  power        4 of 4 items passed
   PASS  structure    7 of 7 items passed          PASS  ir           2 of 2 items passed
   PASS  grid         7 of 7 items passed          PASS  exceptions   3 of 3 items passed
   PASS  equiv        6 of 6 items passed          PASS  clocks       16 of 16 items passed
   PASS  crossings    10 of 10 items passed        PASS  constrained  19 of 19 items passed
   PASS  macros       7 of 7 items passed          PASS  sdc          21 of 21 items passed
   PASS  lvs          7 of 7 items passed          PASS  routing      6 of 6 items passed
   PASS  electrical   13 of 13 items passed        PASS  drc          3 of 3 items passed
   PASS  parasitics   3 of 3 items passed          PASS  goals        4 of 4 items passed
   PASS  bench        16 of 16 items passed        PASS  coverage     3 of 3 items passed
   PASS  gatesim      24 of 24 items passed        PASS  mutants      2 of 2 items passed
   SIGNOFF PASS reproject: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The bench check passed its twelve runs. The gate-level check ran the same twelve on the synthesized and on the final netlist, each from four start states (seed1 to seed3 and all ones). The coverage check, with the directed cases, the repair runs and the second bench beside the twelve, reached 1,592 of 1,592 lines and 621 of 621 branches, and the twelve alone, which is what binds at a release, all lines and 99.8% of branches. The mutant check caught 27 of the 30 mutants drawn over all modules (26 needed) and 19 of the 20 in control logic (14 needed), the same with the twelve runs alone. Its four survivors are those of earlier releases, at the same lines, each with its proof (``doc/verification.rst``, section Mutants); ``make mutant-proof`` and ``make mutant-proof-probe-slot`` passed on this RTL. The size check counted 112,847 cells without buffers and ties against its bar of 126,000 (84,000 planned). ``make layout-checks`` passed (clock skew and insertion at SS 21.7 / 306.1 ps, TT 17.2 / 232.3 ps, FF 17.3 / 192.9 ps, SLVT 10.4%, utilization 62.0% at its limit of 62.0%, 0 unloaded buffers), and ``make netlist-checks`` gave EQUIVALENT, SCAN FLUSH PASS and FOUR STATE PASS. ``make handoff`` on the same build passed all 56 of its lines in 291 s.

An earlier start of this run, on commit a2b0c98, was stopped once a run of the coverage and mutant checks alone beside it (``signoff run ... --only coverage,mutants``) had failed both on ``power_up_early``: in the coverage build, and in the RTL as the mutant flow reads it, the run reported ``irq 1 before software started a frame`` at 0.5 ns. The bench waited for the resets' rising edges in a process forked in the instant they fell, and in those builds the simulator then did not pass the first fall of ``rst_n`` (at 50 ps) to the synchronizers' asynchronous clears, so the core kept its random power-up state over the first ``clk`` edge. The bench's own build (``make bench-repair``) had passed the run, and 24 seeds of it. Commit a6ab475 lets ``reset_both`` note the releases itself; in a scratch copy of the coverage build the fall is then seen at 0.050 ns, the synchronizer clears at once and the run passes.

Figures that moved
------------------

Timing and power rest on the kit's typical-only SRAM view and the limits' SRAM power, so they are estimates. Figures of sign-off, in ps unless named:

==================================  ==========================  ==========================
Figure                              Release 1.3, ECO 1          Release 1.4
==================================  ==========================  ==========================
Setup, ``func``, SS / TT / FF       +11.4 / +107.8 / +156.7     +4.3 / +104.4 / +152.8
Hold, ``func``, SS / TT / FF        +24.3 / +16.2 / +9.9        +22.2 / +14.7 / +9.8
Setup, ``shift``, SS / TT / FF      +287.2 / +510.9 / +636.7    +33.3 / +323.0 / +483.5
Hold, ``shift``, SS / TT / FF       not recorded                +22.2 / +14.7 / +9.8
Removal, ``shift``, SS / TT / FF    +55.0 / +33.3 / +23.7       +58.4 / +33.8 / +20.2
Static IR drop, VSS / VDD           2.05% / 1.91%               2.05% / 1.91%
Power at TT, workload               204.6 mW                    205.9 mW
Cell area                           20,701.9 um2                21,188.4 um2
Synthesized cells                   114,109                     113,241
Placed cells                        133,436                     136,214
Wire                                983.7 mm                    993.0 mm
Vias                                1,387,426                   1,346,752
Workload, pixels per clock          1.7246                      1.7517
Half scene, pixels per clock        0.5132                      0.4995
==================================  ==========================  ==========================

The worst ``func`` setup path at SS runs in the face projector, from ``reciprocal_16`` to ``across_high_17`` of lane 1, and not through the phase stages. The worst hold paths are scan links, as before. The shift-mode setup figure is a path from ``presetn`` to ``apb_prdata[3]`` timed from ``clk``: the shift constraints give ``presetn`` an input delay on ``clk`` as well, so that the removal of the new synchronizer of ``clk`` is checked, and the crossing bound from ``clk`` to ``pclk`` ignores the latency of the ``pclk`` tree. The workload and the throughput scene read more pixels per clock because their sample positions moved with the exact steps, and so did their tile fetches.

Release run
-----------

A clean clone of commit 2d5bbc8, in an empty folder beside the locked limits with an empty build folder, ran on 6 threads:

.. code-block:: text

   make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=8   # 7,139 s: synthesis, the flow to GDS, the whole sign-off run with the release bars, layout and netlist checks
   make handoff                                         # 248 s: the hand-off views and their check

The flow gave the record run's synthesized netlist, final DEF and final netlist byte for byte, and every figure of the sign-off report equals the record run's but the simulator's time. With the release bars, coverage and mutants count the twelve runs alone:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 234 s
   PASS  coverage     3 of 3 items passed, 333 s     lines 1,592 of 1,592, branches 620 of 621 (not rtl/tile_fetch.sv:527)
   PASS  gatesim      24 of 24 items passed, 3670 s
   PASS  mutants      2 of 2 items passed, 4054 s    27 of 30 caught, and 19 of 20 in control logic
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS reproject: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The layout checks and the netlist checks passed as in the record run (EQUIVALENT, SCAN FLUSH PASS, FOUR STATE PASS). ``make handoff`` passed all 56 of its lines, and its LEF abstract equals the record run's byte for byte. Release 1.4 is commit 2d5bbc8.

A CI dry run of the same commit (``.ci/run`` with ``CI=true`` and an empty home, in a clean clone, while the release run loaded the machine) passed in 4,124 s. The commits after 2d5bbc8 change documents and run records alone.

First sign-off run
------------------

The first sign-off run of this layout, on commit fdc044f with the same layout (figures committed as 59a021a), ended in SIGNOFF OPEN: 24 checks passed, and the bench, coverage, mutant and gate-level checks were open on one run. The locked read-order check then placed a half-resolution quad at ``(x_q - 16) >> 1``, so on the repaired RTL the run ``half`` failed there, on the RTL and on both netlists:

.. code-block:: text

   ERROR half 45175.113 ns: half rotated: read burst 0x10001234c0 at 21344.000 ns begins row 0 of tile (1, 12, 2),
   which no waiting pair needs, while the older job of tile (1, 13, 3) is active and issues its row 27 at 21470.

The coverage and mutant checks stop when a run fails on the unmutated RTL, so they gave no figure. A clean clone of 59a021a ran ``make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=8`` in 7,369 s: it rebuilt the synthesized netlist, final DEF and final netlist byte for byte, and ended in SIGNOFF FAIL with 25 checks passed (record 19 of 19) and the same four failed. ``make handoff`` on it passed 55 of its 56 lines, the 56th asking for a verdict of PASS. The lock now holds the check with ``(x_q - 32)``, and commit 9e29fbd copied it into ``tb/``.

Not run or not checked
----------------------

- The clone record was not run on this release.
- In the power-up runs' sweep of both resets the core has always seen the request.
- A one-lane build is not run by either bench.
