Release 1.1
===========

Release 1.1 is commit 1a0f5a1. We cloned it into an empty folder beside the locked limits and ran, on 6 threads and with the sign-off command at ``-j 5``:

.. code-block:: text

   make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=5   # 5,382 s: synthesis, the flow to GDS, the whole sign-off run, layout and netlist checks
   make handoff                                        # 185 s: the hand-off views and their check

Both ended with exit code 0. The flow took 7 minutes from synthesis to the GDS and rebuilt the DEF of run g7 (``runs/global_route_overflow.rst``) byte for byte, so the pictures in ``doc/`` show this layout. ``runs/signoff.csv`` is the record that this run wrote.

What changed since release 1.0
------------------------------

- The shift-mode hold stage, the routed repair and the shift-mode ECO time ``func`` and ``shift`` at SS, TT and FF together, and take back a change that costs a check of either mode (``runs/both_mode_eco.rst``).
- At the start of global routing, every third stack between the rails and the M5 straps is taken out under the south bank row (``runs/global_route_overflow.rst``).
- The hand-off has a TT model, and each model's clock trees are checked against the routed database at its corner (``runs/handoff.rst``).
- The bench has two directed cases in a second bench of sign-off's configuration, ``split_row`` and ``tracker_head`` (``doc/verification.rst``).
- ``make mutant-proof-probe-slot`` proves the walker's probe-slot mutant with the model checker.

The RTL, the constraints, the outline and the placement are unchanged: the placed DEF is that of release 1.0 byte for byte, and the layouts part at the shift-mode hold stage.

Sign-off
--------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 270 s
   PASS  lvs          7 of 7 items passed, 519 s
   PASS  bench        16 of 16 items passed, 702 s
   PASS  coverage     3 of 3 items passed, 759 s
   PASS  slack        45 of 45 items passed, 1341 s
   PASS  ir           2 of 2 items passed, 3185 s
   PASS  gatesim      24 of 24 items passed, 4366 s
   PASS  drc          3 of 3 items passed, 4592 s
           note: the deck ran on 129 of the die's 644 windows; --seed draws others
           note: 79371 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 4737 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS reproject: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Size, placement, design, structure, grid, crossings, electrical, parasitics, corners, macros, the RTL check, power, exceptions, constrained paths, clocks, the SDC check and routing passed as well. The pending list is empty. The lock check ran here, since the clone lies beside the locked limits. Frozen, antenna, rebuilt, levels and faults do not apply to this configuration.

Timing and power rest on the kit's typical-only SRAM view and the limits' SRAM power, so they are estimates. Figures that moved from release 1.0, in ps:

================================  ==========================  ==========================
Figure                            Release 1.0                 Release 1.1
================================  ==========================  ==========================
Setup, ``func``, SS / TT / FF     +12.5 / +122.6 / +173.1     +12.0 / +122.1 / +171.8
Hold, ``func``, SS / TT / FF      +22.3 / +14.7 / +9.7        +23.2 / +14.7 / +9.6
Setup, ``shift``, SS / TT / FF    +481.9 / +645.7 / +738.7    +472.8 / +638.4 / +732.9
Static IR drop, VSS / VDD         2.1487% / 1.9727%           2.1489% / 1.9729%
Power                             205.5 mW                    205.5 mW
Cell area (sign-off)              22,356.7 um2                22,365.6 um2
Wire                              1,030.3 mm                  1,030.7 mm
Branch coverage                   609 of 610                  610 of 610
================================  ==========================  ==========================

- Hold in ``shift`` equals ``func`` hold at each corner. The removal of the reset synchronizers' clears in ``shift`` is +51.8 / +32.4 / +22.3 ps.
- The worst static drop is at bank 4 (VSS) and bank 3 (VDD), as on release 1.0, outside the band whose stacks were thinned.
- Coverage counts the two directed cases with the twelve runs. By the twelve runs alone, which bind in a run with ``--release``, branches stay at 609 of 610 and lines at 100%.
- Mutants: 27 of 30 over all modules and 19 of 20 in control logic, the same survivors as in release 1.0, each now proved (``doc/verification.rst``).
- Bench: all twelve runs pass, with the same figures (1.7246 pixels per clock in the workload, latency 34 cycles). Gate-level simulation passed all twelve runs on both netlists from four start states each.

Layout and netlist checks
-------------------------

.. code-block:: text

   skew                     37.1       60.0  PASS     (SS; TT 26.6, FF 27.3 ps)
   insertion delay         313.2      380.0  PASS     (SS; TT 239.3, FF 200.3 ps)
   SLVT share                6.3       25.0  PASS
   utilization             60.4%      62.0%  PASS
   aspect ratio           1.2500  1.25 +-1%  PASS
   equiv: EQUIVALENT (exit 0)
   SCAN FLUSH PASS
   FOUR STATE PASS

The flow's own figures of the final stage: setup +8.4 ps at SS, hold +10.1 ps at FF, 22,606 um2 of standard cells, 6.0% SLVT. Global routing's first route left 16 tracks of overflow on 16 edges and its repair 5. Detailed routing ended with no marker. Against release 1.0, skew at SS fell from 40.9 to 37.1 ps and insertion delay from 315.5 to 313.2 ps.

Hand-off
--------

The check of the views passed all 56 of its lines against this layout and this sign-off run (``build/handoff/check.txt``; the views stay in ``build/``). Lines of the new kinds:

.. code-block:: text

   PASS  signoff                run build/signoff/reproject: verdict PASS, 0 checks not run
   PASS  spef/TT                166743 nets, 156.902 pF of wire, sign-off's TT parasitics 156.902 pF
   PASS  liberty/SS/latency     ... pclk (901 sinks) earliest 90.0/94.2, database 90.0/94.2, latest 108.0/114.5, database 108.0/114.5 ...
   PASS  liberty/TT/latency     ... pclk (901 sinks) earliest 68.9/71.3, database 68.9/71.3, latest 84.3/87.8, database 84.3/87.8 ...
   PASS  liberty/FF/latency     ... pclk (901 sinks) earliest 57.0/58.8, database 57.0/58.8, latest 70.8/73.5, database 70.8/73.5 ...
   PASS  liberty/TT/output_setup 406 ports, model minus sign-off -6.4 (apb_prdata[10]) to +0.0 ps (scan_out[15]), 377 within 5 ps; ...
   PASS  liberty/corners        3248 output arcs are faster at TT than at SS and at FF than at TT

Clone record
------------

After the release run, ``make clone-record`` folded every clone group of this layout and ran the flow again (``runs/clone_record.rst``, 745 s). The routed WNS is +8.4 ps with clones and +2.0 ps without, and the shift-mode ECO changed nothing on the layout without clones.

CI
--

A clean clone of commit 1a0f5a1 passed ``.ci/run`` with ``CI=true`` and an empty home in 1,389 s, on the same machine while the release run's flow ran beside it.

Not checked
-----------

- Sign-off's DRC ran the deck on 129 of the die's 644 windows, as the command draws them.
- No view was read by a tool of the level above.
- Commits after 1a0f5a1 change documents and run records only. Sign-off was not run again on them.
