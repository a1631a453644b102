Global-route overflow  
=====================

The routed run of commit ef7c145 left 141 tracks of overflow on 136 gcell edges after the first global route, 106 after its repair, against the capacity that the 0.25 layer adjustment leaves. The router cleared them, with no marker, but the overflow showed where the layout was short of room. This record finds where it lay, and gives the runs that judged the fixes at global route and the layout that was kept.

Where the overflow lay
----------------------

.. image:: congestion_ef7c145.png
   :width: 480

The map (``scripts/congestion_map.py`` on the guides of the first global route of the ef7c145 layout, stage rerun with its guides written) shows the worst use of each gcell's edges, blue to red at full use and white above it, with the overflowed edges in magenta. Nearly all of the overflow was horizontal, 94 tracks of it on M4, 30 on M6 and 16 on M2, in a band about 40 um deep below banks 17 to 19 of the south row. The router named the tightest gcells at (165.3, 115.1) um, 109% of what detailed routing can fill, and 0.7% of the die above 100%.

We listed the 1,111 nets that cross the overflowed gcells. The band holds the read multiplexer of the four half-resolution banks, whose 256 read bits each feed eight gates spread over 40 um, the fetch unit's write buffers and the buffered nets that run between the channel mouths under the south row, 80 to 120 um long. A probe route of the placed database of that run gave only 17 tracks of overflow. The tree and its repair added 2.7% of cell area to the band (rebuffering, remapped gates and hold buffers) and took the first global route after the tree to 132 tracks, because the placer had aimed routing demand at the full capacity there.

The map also shows two narrow, nearly full columns beside the outer banks. The 10 um channels left 29 um of the core idle at each end of the bank rows, and the placer had put write logic of inner banks there, 40 to 65 um from its pins, whose nets crossed the banks on M6.

Runs
----

Each run is the whole flow from synthesis with one change, on 6 threads, judged at its first global route. The experiments ran from a copy of the flow of commit dc6880f, with the change passed in by an environment hook. The two partial-blockage runs were stopped after the tree and judged by a probe route of that database with the flow's adjustment.

=======  ==========================================  ========  ========  =========  =====  ======  =====
Run      Change                                      Overflow  Tightest  WNS (ps)   Hold   Util.   SLVT
=======  ==========================================  ========  ========  =========  =====  ======  =====
ef7c145  none, 10 um channels, full demand aim       141       109%      +6.0       +10.2  60.7%   4.1%
r1       demand aim 0.9                              48        100%      +6.2       +9.9   60.6%   6.3%
r4       demand aim 0.85                             12        98%       +3.4       +9.0   60.5%   6.2%
r5       demand aim 0.8                              45        96%       +1.4       +7.1   60.6%   5.8%
r2       soft blockage, 45% density, under the band  39 (a)    109%      -14.0 (b)  n/a    n/a     n/a
r3       that blockage and demand aim 0.9            8 (a)     100%      0.0 (b)    n/a    n/a     n/a
r7       20 um channels                              46        105%      -1.4       +6.4   60.1%   6.9%
r6       20 um channels, demand aim 0.9              26        102%      +7.8       +10.0  60.4%   6.0%
r8       20 um channels, demand aim 0.85             14        96%       +4.1       +8.1   60.5%   5.9%
r9       20 um channels, aim 0.9, density 0.65       69        101%      -33.5      +6.2   60.5%   6.8%
=======  ==========================================  ========  ========  =========  =====  ======  =====

Overflow is in tracks after the first global route. Tightest is the router's figure for its fullest gcells, against what detailed routing can fill. WNS is the flow's setup slack at SS after the routed repair, and hold its FF slack, both on extracted parasitics. Utilization and SLVT share are those of the final stage. (a) probe route after the tree, (b) slack after the tree; the two blockage runs did not go on.

- Aiming the placer's demand at 90% of capacity left room for the tree's growth: 141 to 48 tracks, with the same slack. Lower aims moved the worst spot into the idle columns beside the banks and cost setup and hold (r4, r5).
- A partial blockage over the band pushed the band's cells out to its edges, where the tightest spot moved, and raised the routing demand by 7%.
- 20 um channels emptied the columns beside the banks and spread the nets of each mouth. With the 0.9 aim they gave 26 tracks, the best slack of all the runs, 200 um2 less cell area than ef7c145 and 6 ps less insertion delay at SS. A lower target density spread the logic further from its banks and missed setup (r9).

What was kept
-------------

We kept run r6: 20 um channels (``macro_channel``) and a demand aim of 0.9 (``routability_target``). The flow of the commit that sets them rebuilt the DEF of r6 byte for byte. Zero overflow was not reached without a loss of timing. The aim of 0.85 gave 14 tracks but took 3.7 ps of setup and 1.9 ps of hold at FF, and the aim of 0.8 moved the overflow elsewhere.

.. image:: ../doc/congestion_global_route.png
   :width: 480

The 26 tracks that remain lie on 25 edges, one of them two tracks over, in the band 3 to 25 um below banks 17 to 19. The router's tightest gcells are below the mouth of the channel of banks 19 and 13. 21 of the 25 edges lie within half a gcell (0.45 um) of an M5 supply strap, where about one gcell in five would at random, so we take the straps' via stacks down to the rails, which block M2 and M4 tracks, as the cause of the last track on those edges. The router rates its tightest gcells at 102% of what detailed routing can fill and no share of the die above 100%. Global routing's own repair leaves 21 tracks, and detailed routing ends with no marker. The overflow stays open at 26 tracks: the RTL is frozen, the half-resolution banks stay in the middle of the south row as the floorplan requires, and the M5 straps carry the supply of the rows.

Layout of the kept run against ef7c145 (``make check-route`` and ``make layout-checks``):

==========================================  ====================  ====================
Figure                                      ef7c145               20 um channels
==========================================  ====================  ====================
Global-route overflow, first route          141                   26
Global-route overflow, after its repair     106                   21
Setup at SS, hold at SS and FF (func)       +6.0, +23.6, +10.2    +7.8, +22.8, +10.0
``clk`` skew at SS, TT, FF                  35.1, 24.6, 24.9      40.9, 29.1, 27.0
``clk`` insertion delay at SS, TT, FF       321.8, 242.7, 202.4   315.5, 240.6, 199.9
Standard-cell area                          22,804 um2            22,597 um2
Utilization, SLVT share                     60.7%, 4.4%           60.4%, 6.3%
Router markers                              0                     0
==========================================  ====================  ====================

The sign-off command's slack, electrical, power and IR checks on the layout of run r6 (``signoff run signoff/reproject.toml -D flow=... --only ir,power,slack,electrical``) all passed, against the whole sign-off run on ef7c145:

==========================================  ====================  ====================
Figure (sign-off)                           ef7c145               20 um channels
==========================================  ====================  ====================
Setup, ``func``, SS / TT / FF               +10.7 / +115.6 /      +12.5 / +122.6 /
                                            +165.4 ps             +173.1 ps
Hold, ``func``, SS / TT / FF                +24.3 / +15.8 /       +22.3 / +14.7 /
                                            +10.1 ps              +9.7 ps
Static IR drop, worst rail                  2.30% (VSS)           2.15%
Power                                       205.9 mW              205.6 mW
==========================================  ====================  ====================

Setup and IR drop are better. Hold is 0.4 to 2.0 ps lower at each corner and stays at +9.7 ps or more, on top of the 8 ps of hold uncertainty in the constraints. The worst hold is where the flow's repair stops, at its 10 ps margin, so it moves by a few tenths from layout to layout; we did not raise the margin. Timing that touches the banks and the power and IR figures are estimates, on the typical-only SRAM view and the limits' SRAM power.

Attempts at the grid
--------------------

The runs above changed the channels and the placer's aim. The next five changed the supply grid, because 21 of the 26 overflowed edges lie beside an M5 strap. Each M5 strap meets every rail of its net with a stack of V2, V3 and V4, one every 0.54 um along the strap, whose M2 and M4 pads take horizontal tracks from the gcells that hold them. On the release layout a gcell edge beside a strap pair had a capacity of 14 to 16 tracks, against 21 or 22 away from the straps. The router's gcells are 0.57 um, counted from the die's origin, and the 5.4 um pitch is 9.47 gcells, so the pairs fall on gcell edges in some columns and inside a gcell in others.

Each run is the flow of commit 7db73b9 from synthesis, on 6 threads, with one change to the grid (the straps' pitch and offset in the flow's settings, GRID, or a step after the grid generator that takes out stacks in the band 105 to 200 um in x and 100 to 136.3 um in y, below the south row). A thinned strap keeps the stacks of alternate rails, or two rails in three, with the pattern shifted from strap to strap, so that each rail still meets a strap of its net every 10.8 or 16.2 um.

=====  ==========================================  ========  ========  ========  ========  =====  ======  ==================
Run    Change                                      Overflow  Repaired  Tightest  WNS (ps)  Hold   Util.   Static drop
=====  ==========================================  ========  ========  ========  ========  =====  ======  ==================
r6     release 1.0: M5 pairs every 5.4 um          26        21        102%      +7.8      +10.0  60.4%   2.15% (2.17%)
g1     pitch 5.7 um (10 gcells), each pair inside  13        3         100%      +10.3     +10.0  60.2%   2.21% (2.38%)
       one gcell
g2     5.4 um, alternate stacks out in the band    12        3         104%      +4.0      +9.7   60.7%   (2.26%)
g3     g1 and g2 together                          9         8         102%      +0.5 (a)  n/a    n/a     n/a
g4     pitch 5.13 um (9 gcells), each pair inside  34        n/a       101%      n/a       n/a    n/a     n/a
       one gcell
g5     5.4 um, one stack in three out in the band  11        5         102%      -22.8     +9.9   60.6%   (2.16%)
=====  ==========================================  ========  ========  ========  ========  =====  ======  ==================

Overflow is in tracks after the first global route and after its repair; WNS and hold are as in the first table. Static drop is the worst rail of sign-off's ir check (``signoff run signoff/reproject.toml --only ir`` on g1, and the release run on r6), and in parentheses the router's own static analysis of the final database at SS, with one switching activity on every net. That analysis is the same for every run and serves only to compare them. (a) after the tree; g3 and g4 were stopped after global routing.

.. image:: congestion_m5_pitch_5p7.png
   :width: 480

The map of g1 (above, drawn like the one of the release layout) keeps the band below banks 16 to 19, with 13 single-track edges in it.

- The overflow follows the number of stacks in the band. Pairs on every ninth gcell (g4), which adds three pairs of each net, took it to 34 tracks; pairs on every tenth (g1), three fewer, to 13; a third or a half of the stacks out in the band took it to 11 or 12, and both changes together to 9. Keeping each pair inside one gcell did not by itself cut the overflow (g4).
- Every cut in the stacks raises the static drop. At 5.7 um sign-off reads 2.21% on VSS, at a leaf clock buffer at the top of the channel of banks 4 and 5, and 2.05% on VDD at bank 2, against 2.15% and 1.97% on the release layout. With alternate stacks out, the band's rails carry their current twice as far, and its worst drop rose from 1.49% to 2.26% in the router's analysis, above the release layout's worst.
- Any change to the grid moves the placement, and the routed repair's result moves with it by tens of ps (g5, g2). A grid change must therefore be judged after the routed repair.

Of the attempts at the grid stage, none held setup, hold, static drop and utilization at once. g1 came closest: half the overflow, 2.5 ps more setup, the same hold and 0.2 points less utilization, but 0.06 points more static drop. The best figure of these runs is 9 tracks after the first global route (g3) and 3 after its repair (g1, g2). What limits it is that the stacks that block the band's tracks are the ones that feed its rails. Zero overflow needs a band with fewer stacks and a grid that brings back the lost drop elsewhere, for example more M5 straps over the banks, whose rails hold the worst drop of g1. A first try of that was stopped at the grid stage: M5 straps of the bank grid at a 4 um pitch with g1's core grid put a VDD strap of bank 0 37 nm from a VSS strap of the core grid, below the layer's spacing of 72 nm, so the two grids' straps over a bank would need one pattern.

The attempts at the grid stage also moved the placement, because the placer's routability mode reads the grid's blockages. Two more runs therefore took stacks out only at the start of global routing, after the tree, so that placement and the tree are those of the whole grid:

=====  ==========================================  ========  ========  ========  ========  =====  ======  ==================
Run    Change                                      Overflow  Repaired  Tightest  WNS (ps)  Hold   Util.   Static drop
=====  ==========================================  ========  ========  ========  ========  =====  ======  ==================
g6     one stack in three out in the band, at      8         8         102%      +8.2      +9.9   60.5%   2.15% (2.17%)
       global route; stages of commit 7db73b9
g7     as g6, with the repair stages that time     16        5         105%      +8.4      +10.1  60.4%   2.15% (a)
       both modes (commit 0a2e6a7)
f2     those repair stages, no stacks out          21        n/a       n/a       +6.2      +10.0  60.4%   n/a
=====  ==========================================  ========  ========  ========  ========  =====  ======  ==================

(a) 2.1489% on VSS and 1.9729% on VDD at banks 4 and 3 in the release run of commit 1a0f5a1, which built g7's DEF byte for byte. Sign-off's slack and ir checks (``--only ir,slack``) on g6 read setup +11.0 / +116.1 / +166.0 ps and hold +23.1 / +15.3 / +9.3 ps at SS / TT / FF, and 1.9723% (VDD, bank 3) and 2.1487% (VSS, bank 4) of static drop, against 1.9727% and 2.1487% on the release layout. Its slack check on g7 read setup +12.0 / +122.1 / +171.8 ps and hold +23.2 / +14.7 / +9.6 ps. On f2, which differs from g7 only in the stacks, it read +9.2 ps of setup at SS and +9.5 ps of hold at FF (the run record *Both modes in the repair stages*).

We keep g7's thinning for release 1.1 (``thin_strap_stacks`` in ``flow/global_route.tcl``, with the band and period in the flow's settings, GLOBAL ROUTE). With the same repair stages it took the first route from 21 to 16 tracks, and setup at sign-off from +9.2 to +12.0 ps and FF hold from +9.5 to +9.6 ps, with the same utilization. Against release 1.0 setup at SS is 0.5 ps lower and FF hold 0.1 ps lower. That difference comes from the repair stages, whose layout parts from release 1.0 at the shift-mode hold stage, and not from the thinning, which gained 2.8 ps of setup over the same stages without it. The worst static drop lies at banks 3 and 4, outside the band, and rose by 0.0002 points on each rail (2.1489% on VSS). Zero overflow was not reached.
