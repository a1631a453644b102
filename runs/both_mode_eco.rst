Both modes in the repair stages
===============================

The block has two timing modes. ``func`` runs ``clk`` at 666.6 ps with scan off and the reset synchronizers in use. ``shift`` runs both clocks at the scan rate with ``test_mode`` set, which bypasses the synchronizers, so ``rst_n`` and ``presetn`` are timed as ordinary inputs and the synchronizers' own asynchronous clears get a removal check. Until now the routed repair timed ``func`` alone, and the two shift-mode stages (the shift-mode hold stage after the tree and the shift-mode ECO after routing) timed ``shift`` alone, at SS and FF. On the layout of commit ef7c145 with every clone group folded, the ECO put a hold buffer on the ``rst_n`` trunk that ``func`` paths share and took ``func`` setup from +4.1 to -62.9 ps (the clone record, section Earlier run on the layout of commit ef7c145). No stage after the ECO repairs setup.

These three stages now load both modes at SS, TT and FF together, and keep a change only when no check of either mode loses by it. The flow's margins are unchanged.

How the stages load the modes
-----------------------------

``load_modes`` in ``flow/corners.tcl`` reads the SS, TT and FF libraries once each and defines six scenes: ``ss``, ``tt`` and ``ff`` in ``func``, and ``shift_ss``, ``shift_tt`` and ``shift_ff`` in ``shift``. The bank has a typical view only, which serves every corner with the derates of ``constraints/derates.sdc``. Each SDC refers its port budgets to the register nearest the mean clock arrival over the scenes that exist when it is read, so the TT scenes are defined after both SDCs. The budgets then stay those of the other stages, which read SS and FF. On the release layout the register was the same with TT defined first, and so was every scene's slack to 0.1 ps, but the two SDCs took 30 s to read against 16 s.

The other stages after placement (tree, global route, final) still load ``func`` at SS and FF. The stage reports keep their ``func`` lines and add a setup and hold line for each further scene (``setup_wns_tt_ps``, ``hold_ws_shift_ff_ps`` and so on). ``hold_before.txt`` and ``hold_after.txt`` of the shift stages now list the clears alone, in the three shift scenes.

=======================  =========================  ==================================  =====================  ==========
Stage                    Parasitics                 Repair                              Margins (ps)           Judgement
=======================  =========================  ==================================  =====================  ==========
shift-mode hold          placement estimates        hold, scoped to the clears          setup 0, hold 10       per end
routed repair            extraction                 setup and hold, every check         setup 10, hold 5       per scene
shift-mode ECO           extraction                 hold, scoped to the clears          setup 10, removal 10   per end
=======================  =========================  ==================================  =====================  ==========

Each change runs in a trial of the router (``judged_change`` in ``tools/routed_repair.tcl``). Before it and after it every scene is timed with scope removed, and ``slack_losses`` in ``flow/corners.tcl`` compares the two. For setup and for hold in each scene, the change loses when the worst slack ends below the margin or below where it stood, whichever is lower, or when the total negative slack grows. The per-end judgement of the two shift stages holds every end to the same rule. An end under the margin may not get worse, and an end at or over it may not fall under it. Differences under 0.05 ps are not counted. A change that loses is taken back with its wiring. Each stage writes ``judgement.txt`` (both figures per scene and the verdict) and ``changes.txt`` (cells added, resized or removed by the trial).

The routed repair is judged per scene only, because a repair of many ends trades slack between them as a matter of course. The shift stages should touch nothing but the clears, so there any end that loses counts.

The clears keep the wider margin of 10 ps, against 5 ps for the other hold checks after routing. Hold repair in the shift stages is therefore still scoped to the clears, by false paths on every other hold end in both modes. The scope is set inside the trial and removed with ``unset_path_exceptions`` before the change is judged. On the tree stage's database, setting and removing the scope left every scene's worst and total slack and every end under the margins as they were.

What the router does with two modes
-----------------------------------

We loaded both modes into one session on the routed database of the release layout (``build/f1``, before the ECO) and tried the router's commands on them. The hand edit ran on the routed database of the new layout (``build/f2``). The experiments ran from scripts outside the project.

- Timing without a named scene covers every scene of every mode. Asked in ``func``, the worst hold slack was the 9.8 ps removal of an APB reset clear in ``shift_ff``, and ``report_checks`` listed the ``asynchronous`` group of ``shift``.
- A delay buffer put by hand on the ``rst_n`` trunk took ``func`` setup at SS of the paths from ``rst_n`` from +74.6 to -34.7 ps, and their hold and removal slack in ``shift_ff`` from +24.2 to +59.6 ps. Both modes were updated at once.
- Hold repair (``repair_timing -hold``) sees setup in every mode. We scoped ``shift`` hold to the 300 ends with the least ``func`` setup slack at SS and asked for 60 ps of hold margin. It inserted 698 hold buffers, took those ends from +21.4 to +31.2 ps in ``shift_ff``, left ``func`` setup at +7.8 ps and reported that it could not repair every hold check within the margin. Allowed to break setup (``-allow_setup_violations``), it reached +61.2 ps and ``func`` setup fell to -57.2 ps, and the router warned that ``func`` had met setup and now missed it.
- The routed repair reads both modes in its own figures. Its first line gave setup slack 7.774 ps, from ``func`` at SS, and hold slack 21.401 ps, from ``shift_ff``. On the same 300 ends with 60 ps of margin it kept one round (setup +7.844 ps, hold +31.153 ps) and reported that more hold margin at some ends would cost the setup margin, so it kept 23.4 ps there.

- Asked for 150 ps at the clears alone, hold repair put four hold buffers on the branch to the clears of the core synchronizer, after the last cell that ``func`` paths share, and slowed one buffer of the trunk. The paths from ``rst_n`` kept +50.6 ps of ``func`` setup at SS, and the worst slack stayed at +7.8 ps.

So the repair commands weigh every scene of both modes, and the judgement is a guard around them. It found one thing that they trade away. The routed repair also runs setup rounds, and in the ECO these ran under the hold scope, blind to the hold checks outside it. On the release layout they took the scan input ``gen_lane[1].u_face_projector.atn_fraction_20[6]`` from 10.0 to 8.1 ps of hold at FF, and the judgement took the ECO back:

.. code-block:: text

   taken back, 4 losses:
     ff hold: worst slack 8.1 ps, 10.0 ps before, margin 10 ps
     ff hold: gen_lane[1].u_face_projector.atn_fraction_20[6]$_DFF_P_/SI 8.1 ps, at or over the margin before

The ECO now gives the setup pass of the routed repair a margin far under any slack, which ends that pass at once with no setup violation found, while its hold repair keeps the routed setup margin of 10 ps (``repair_routed_hold`` in ``tools/routed_repair.tcl``). The ECO repairs hold alone. Asked in this way for 30 ps at the clears of the new release layout, it inserted four hold buffers and resized one buffer of the ``rst_n`` trunk, the judgement kept the change, and ``func`` setup stayed at +6.1 ps.

Conflicting fixes
-----------------

A hold fix in ``shift`` that would cost ``func`` setup meets three barriers. The repair itself does not insert a hold buffer where it would take setup below the setup margin, and puts the delay on the branch to the failing end where it can. Where it cannot, it leaves the end short of the hold margin and says so. A change that still costs a check of either mode is taken back whole by the judgement. A hold end left short then stays in the stage report, in the routed-layout gate and in sign-off, where it fails if its slack is negative. The flow never buys one mode's margin with the other's.

Release layout
--------------

``build/f2`` is a copy of the release flow folder ``build/f1`` run again with ``make FLOW_DIR=build/f2 gds`` on 6 threads. A stamp names its files with their folder, so every stage ran again in the copy, and the stages up to placement and the tree gave the databases of ``build/f1`` byte for byte. The layouts part at the shift-mode hold stage. Figures are the flow's, on the final stage's extracted parasitics, in ps. The clears row gives the removal slack of the reset synchronizers' clears, and the ``shift`` hold row every hold check of ``shift``, the clears among them.

===================================  ==========================  ==========================
Figure                               Before (``f1``)             After (``f2``)
===================================  ==========================  ==========================
``func`` setup, SS / TT / FF         +7.8 / +117.6 / +168.6      +6.2 / +113.9 / +164.3
``func`` hold, SS / TT / FF          +22.8 / +14.9 / +10.0       +25.4 / +14.9 / +10.0
``shift`` hold, SS / TT / FF         +22.8 / +14.9 / +10.0       +25.4 / +14.9 / +10.0
Clears, SS / TT / FF                 +52.5 / +33.3 / +22.4       +51.6 / +32.7 / +22.0
Clears before the ECO, FF            +9.8                        +22.0
Standard cells                       163,714                     163,746
===================================  ==========================  ==========================

What the stages changed:

- Before, the shift-mode hold stage inserted two hold buffers at the clears. Now it inserted one hold buffer (``hold84247``, HB3xp67) and resized ``rebuffer12095`` on the ``rst_n`` trunk from BUFx6f to BUFx2, and the judgement kept both. The clears went from -40.3 / -31.9 / -24.7 ps to +10.7 ps or more, and ``func`` slack in every scene stayed as it was.
- The routed repair added 1,661 cells and resized 55, and the change was kept. Because it now sees the clears, it took their removal to +22.0 ps at FF. The same stage in ``func`` alone, run on the same global-route database, gave the same ``func`` figures to 0.1 ps and left the clears at +8.3 ps.
- The shift-mode ECO changed nothing, because the clears stood at +22.0 ps, over the removal margin. Before, it inserted one hold buffer and resized one cell at the APB reset clears (+9.8 to +22.4 ps at FF).

``func`` setup at SS is 1.6 ps lower than on the release layout. The shift-mode hold stage chose a different buffer, and from there global routing and the routed repair worked on another database. The ``func``-only routed repair on the new global route reached the same +6.2 ps, so the loss lies in that run-to-run spread and not in the both-mode repair. It stays under the routed setup margin of 10 ps, as the release layout did.

We ran the sign-off command's slack check alone on the new release layout, which passed all 45 items in 7 minutes:

.. code-block:: text

   signoff run signoff/reproject.toml -D flow=build/f2 -j 6 --only slack --out build/signoff_f2

=============================  ==========================
Sign-off figure                SS / TT / FF
=============================  ==========================
``func`` setup                 +9.2 / +118.4 / +169.3
``func`` hold                  +25.3 / +14.7 / +9.5
``shift`` hold                 +25.3 / +14.7 / +9.5
``shift`` removal, clears      +49.7 / +31.5 / +21.1
=============================  ==========================

The release layout's sign-off record has +12.5 ps of setup at SS and +9.7 ps of hold at FF. Sign-off reads setup at SS 3.0 ps above the flow here, against 4.7 ps on the release layout.

Layout without clones
---------------------

The clone record folds every clone group of the release layout and runs the flow again from global placement (the clone record, section Runs). We ran it with the old stages (``build/clone_flow_base``, from a copy of commit 7db73b9) and with the new ones:

.. code-block:: text

   make clone-record CLONE_WITH=build/f2 CLONE_DIR=build/clone_flow_new CLONE_RECORD_DIR=build/clone_rec_new

The folded flows gave the same databases through the tree. Figures in ps:

===================================  ==========================  ==========================  ==============================
Figure                               Before                      After                       Release layout, after
===================================  ==========================  ==========================  ==============================
``func`` setup after routed repair   +1.5                        +1.5                        +6.2
``func`` setup, SS / TT / FF         +1.4 / +107.1 / +157.3      +1.4 / +107.1 / +157.4      +6.2 / +113.9 / +164.3
``func`` hold, FF                    +9.9                        +9.9                        +10.0
``shift`` hold, SS / TT / FF         +21.2 / +15.6 / +9.9        +21.2 / +15.6 / +9.9        +25.4 / +14.9 / +10.0
Clears, SS / TT / FF                 +66.1 / +42.5 / +30.7       +48.2 / +28.5 / +20.3       +51.6 / +32.7 / +22.0
Clears before the ECO, FF            +9.3                        +20.3                       +22.0
ECO                                  1 hold buffer, 2 resized    nothing                     nothing
===================================  ==========================  ==========================  ==============================

On this layout the old ECO did no harm either. Setup was +1.5 ps after the routed repair, and the final stage read +1.4 ps in both flows, whether the ECO had changed cells or not. The shift-mode hold stage inserted one hold buffer in both. ``func`` hold at FF is +9.9 ps in both, 0.1 ps under the flow's margin, as before.

Layout of commit ef7c145 without clones
---------------------------------------

The -62.9 ps of the clone record came from the layout of commit ef7c145 (10 um channels, no demand aim). We rebuilt it from commit 7db73b9 with the settings and global-placement script of ef7c145, ran the clone record on it with the old stages and again with the new ones (``build/ef_old``, ``build/clone_ef_old``, ``build/ef_new``, ``build/clone_ef_new``). The old stages gave the figures of the clone record to 0.1 ps: +6.0 ps routed with clones, and +4.1 ps after the routed repair without them, then -62.9 ps (TNS -6,451.1 ps) after the ECO. Figures in ps:

=========================================  ==========================  ==========================
Figure, without clones                     Before                      After
=========================================  ==========================  ==========================
``func`` setup after routed repair         +4.1                        +4.1
Clears after routed repair, SS / TT / FF   -4.1 / -4.2 / -1.9          +51.3 / +29.3 / +19.5
ECO                                        2 hold buffers, 2 resized   nothing
``func`` setup, SS / TT / FF               -62.9 / +114.2 / +166.5     +4.0 / +114.2 / +166.5
``func`` setup TNS, SS                     -6,451.1                    0
``func`` hold, FF                          +9.9                        +9.9
``shift`` hold, SS / TT / FF               +26.4 / +16.2 / +9.9        +26.4 / +16.2 / +9.9
Clears, SS / TT / FF                       +98.8 / +60.7 / +41.3       +51.4 / +29.4 / +19.5
``func`` setup with clones, SS             +6.0                        +5.9
=========================================  ==========================  ==========================

Before, the routed repair left the clears failing removal, and the ECO mended them on the ``rst_n`` trunk: it slowed ``rebuffer1782`` (BUFx6f to BUFx2) and ``rebuffer31722`` (BUFx3 to HB3xp67) and inserted ``hold233402`` between them, all ahead of the branch to ``u_tile_fetch``. Now the routed repair sees the clears itself and puts one hold buffer (``hold232342``) on the branch that feeds them alone, after ``load_slew176083``, which drives the ``func`` paths as well:

.. code-block:: text

   Startpoint: rst_n (input port)
   Endpoint: u_core_reset.release_q[0]$_DFF_PN0_ (recovery check, func, ss)
    36.1  171.4 ^ load_slew176083/Y (BUFx6f_ASAP7_75t_L)
    48.8  220.3 ^ hold232342/Y (HB1xp67_ASAP7_75t_R)

   Startpoint: rst_n (input port)
   Endpoint: u_tile_fetch.job_address_q[110]$_DFFE_PP_ (func, ss)
    37.2  177.9 v load_slew176083/Y (BUFx6f_ASAP7_75t_L)
    61.9  239.8 v _135686_/Y (AO222x2_ASAP7_75t_L)
          26.5   slack (MET)

The path that missed by 62.9 ps now has +26.5 ps, and the ECO found the clears over its margin and changed nothing.

Runtime
-------

Stage times of the release layout on 6 threads, in seconds. Other layout runs shared the machine during the run after (load average 12 to 14 on 15 cores), which slowed every stage. The tree stage, whose script is unchanged and whose database came out byte for byte the same, took 150 s against 109 s.

==================  ======  =====
Stage               Before  After
==================  ======  =====
cts                 109     150
shift_hold          6       36
global_route        41      37
detailed_route      59      142
shift_eco           21      63
final               11      14
==================  ======  =====

The routed stage in ``func`` alone took 72 s on the same input under the same load, so six scenes about double its time. About 15 s of each both-mode stage goes to reading the SDCs, and each judgement times every scene twice.

Not checked
-----------

- Whether the router's repair mends a miss that shows only at TT was not seen in these runs, where TT was never the worst scene. The section A miss at TT alone, below, shows it on a later layout.
- Slew, capacitance and fanout limits are not part of the judgement. The routed repair still mends them in its own rounds.
- The tolerance of 0.05 ps lets a loss smaller than the reports' last digit pass.
- Runs repeat exactly at a fixed thread count (``build/f2`` came out byte for byte the same in three runs), so each layout is a single draw. A change of one buffer at the shift-mode hold stage moved ``func`` setup of the release layout by 1.6 ps, so small differences between the columns above are not effects of the stages.
- The routed-layout gate passed on ``build/f2`` (``func`` setup +6.2 ps at SS and hold +10.0 ps at FF, ``shift`` hold +25.4 ps at SS and +10.0 ps at FF), and so did the slack check of sign-off. Neither ran on the other layouts, and no other check of sign-off ran on any of them.
- The take-back was seen on the ECO's setup pass and on hand edits. It has not yet refused a change in a run of the flow as it stands.

A miss at TT alone
------------------

``make tt-miss-probe`` (``scripts/tt_miss_probe.tcl``) loads a routed database in both modes at SS, TT and FF as the routed repair does, slows the data paths through the typical libraries' cells alone (``set_timing_derate -late -data -cell_delay``), and then runs the routed repair in its judged trial. We ran it on the routed database of the area ECOs at the 267.3 x 213.84 um outline (commit 5dd69da with the flow changes of this record, ``func`` setup +1.6 ps at SS before the probe). With a derate of 1.5, TT setup fell from +110.0 to -4.8 ps and every other scene kept its slack. The repair resized 53 cells and added 10 buffers and 21 hold buffers, raised TT to -0.8 ps (TNS -12.1 to -0.8 ps) and SS setup from +1.6 to +1.7 ps, changed no other scene, and the judgement kept it:

.. code-block:: text

   scene      check  worst_before  worst_after   tns_before    tns_after     margin
   ss         setup           1.6          1.7          0.0          0.0         10
   tt         setup          -4.8         -0.8        -12.1         -0.8         10
   ff         setup         162.8        162.8          0.0          0.0         10
   kept

So a miss seen only at TT is repaired by the same rounds as any other, up to the repair's three rounds, and the change stands on the judgement of all six scenes. A derate of 1.3 left TT setup at +22.6 ps and also slowed TT's clock paths (hold -7.2 ps), and the probe stopped with ``the derate gives no TT-only miss``. It now derates data paths alone.

The shift-mode ECO's setup margin
---------------------------------

The ECO gave the routed repair the routed setup margin of 10 ps and, among the options of its setup pass, a second margin of -1000 ps, and relied on the later one winning. It now passes a single margin of -1000 ps to the routed repair (a setup repair under a margin below 0 ends at once and gives no slack away), keeps late nets on their layers, and stops the stage if any cell that setup repair names (``rebuffer``, ``split``, ``remap``, ``clone``) appears during the ECO (``repair_routed_hold`` in ``tools/routed_repair.tcl``). The check stopped on a probe cell named ``rebuffer_probe`` added to a routed database. The trial around the ECO still holds every ``func`` end to the routed setup margin, so hold repair that takes setup slack below 10 ps is taken back. On the run above the ECO was kept and added no such cell.

