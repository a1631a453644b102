Record runs of the release 1.3 base and ECO 1
=============================================

The base of release 1.3 is the layout of release 1.2 with the spare cells and the scan order that removes the buffers it orphans. ECO 1 is the metal-only change on it. Before the release runs, each layout had a whole sign-off run with ``--record`` in a clone beside the locked limits, into which the flow folder of a checkout of the same sources was copied (make found every stage's inputs unchanged and rebuilt none). These runs wrote the rows of ``runs/signoff.csv``. The release runs with ``--release`` from a clean clone are in ``release_1_3.rst``.

=====================  ============================================  ==============================================
Run                    Base (``signoff/reproject.toml``)             ECO 1 (``signoff/reproject_eco1.toml``)
=====================  ============================================  ==============================================
commit                 e07ea64, ``make signoff-base``, ``-j 5``      0339f55, ``make signoff-eco``, ``-j 6``
verdict                SIGNOFF FAIL: 26 passed, coverage and         SIGNOFF PASS: 29 passed, frozen and goals
                       mutants failed                                among them
then                   commit 0a90e74, ``--only coverage,mutants``:  ``make handoff`` on the ECO's layout: 56
                       both passed; commit 0339f55, the whole run    of 56 lines passed; its LEF equals the
                       again: SIGNOFF PASS, 28 checks passed         base's byte for byte
layout checks          skew, insertion, SLVT, area, all PASS         the same, and unloaded buffers PASS (0)
netlist checks         EQUIVALENT, SCAN FLUSH PASS, FOUR STATE PASS  EQUIVALENT to the patched RTL, SCAN FLUSH
                                                                     PASS, FOUR STATE PASS
=====================  ============================================  ==============================================

The base run's coverage and mutant checks failed on the second bench, not on the design. Every run of it died at time 0 with ``Null pointer dereferenced`` at the line of ``commit_full`` that waited with ``@(posedge clk iff (...))`` in a forked process: the sign-off command's Verilator builds that condition into a trigger that reads the task's variables before the task runs, and the simulator behind ``make eco-bench`` does not. The wait is now a loop (commit 0a90e74), and the two checks passed on the base layout's sources: lines 100%, branches 99.8% by the design's own bench, mutants 27 of 30 and 19 of 20. The ECO's run, of a later commit, had the fix, and so did a second whole run of the base on commit 0339f55, which ended in SIGNOFF PASS with 28 checks passed, its layout and netlist checks passed too, and its record figures equal to the first run's.

The ECO's first run, on the six-gate version, failed the electrical check on the slew of ``apb_paddr[5]`` (``runs/eco1.rst``), and its netlist check found the ECO's netlist different from the RTL because make had handed the base's RTL list to the check. Both were mended before the run above.

Figures
-------

Sign-off's figures of the two runs, with those of the release 1.2 run for comparison. Slack is the worst of each kind in ps. Timing and power that touch the banks are estimates.

==================================  =================  =================  =================
Figure                              Release 1.2        1.3 base           ECO 1
==================================  =================  =================  =================
func setup SS / TT / FF             +11.8/+113.0/      +11.4/+107.8/      +11.4/+107.8/
                                    +164.0             +157.2             +156.7
func hold SS / TT / FF              +22.9/+13.9/+9.6   +24.3/+16.2/+9.9   +24.3/+16.2/+9.9
shift setup SS / TT / FF            +285.1/+521.8/     +288.4/+511.6/     +287.2/+510.9/
                                    +649.5             +637.3             +636.7
IR drop VSS / VDD                   2.05% / 1.91%      2.05% / 1.91%      2.05% / 1.91%
power                               204.1 mW           204.6 mW           204.6 mW
cell area                           20,652.7 um2       20,701.9 um2       20,701.9 um2
synthesized cells                   112,395            112,395            114,109 (patched RTL)
clk skew / insertion, SS            24.9 / 311.6 ps    25.9 / 313.2 ps    25.9 / 313.2 ps
SLVT share                          9.5%               9.0%               9.0%
branches, the design's bench alone  99.8%              99.8%              99.8%
frozen                              n/a                n/a                0 cells added, moved,
                                                                          resized or removed;
                                                                          19 nets rerouted
==================================  =================  =================  =================

The 1.3 base has 49 um2 more cell area than release 1.2 although the spares add 197.6 um2: the 444 orphaned buffers and inverters (21.9 um2) are gone, and the repair of this flow took less. With the directed cases both the base and the ECO cover 1,586 of 1,586 lines and 620 of 620 branches; the release bars count the design's own bench alone, which leaves one branch of the fetch unit open. The ECO's directed cases include ``read_only``. The ECO's synthesized cells are those of the patched RTL's own synthesis, the reference of its equivalence check, and not of its layout, whose cells are the base's.

The first hand-off of the ECO's layout ran ``make handoff`` with the ECO's files, sign-off run and checks, since ``make handoff-eco`` stopped at its first half: the base's views checked against the base's first whole run, whose verdict was FAIL, and against a GDS written again after that run. After the base's second whole run, ``make handoff-eco`` in that clone, with the ECO's layout and sign-off run copied in, passed both halves, 56 of 56 lines each, and found the ECO's LEF equal to the base's (exit 0).
