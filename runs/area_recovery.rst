Area recovery after release 1.1
===============================

The area account of release 1.1 (``area_account.rst``) found 22,365.6 um2 of standard cells at sign-off, with the fill-path buffers, the orientation's partial products, per-lane copies of the configuration, hold buffers on scan links and timing repair as the largest items. The aim was 15% less, 19,010 um2 or under, without changing what the block does. These runs took the changes that the account pointed at, one by one, and judged each by the flow's routed figures. Area here is sign-off's measure (standard cells without taps, from ``scripts/area_account.py``) unless a column says the flow's, which counts taps.

Changes kept
------------

- **Scan order by clock leaf** (commit 2ce13fa). Of the 6,617 scan links that hold repair had padded, 6,581 joined flip-flops behind different clock gates. Chains now keep their flops and are re-ordered once the tree is built, leaf by leaf. Links between gated branches fell from 14,232 to 2,198, hold-buffer area from 650 to 218 um2, timing-repair buffers from 1,017 to 920 um2, and the routed area from 22,365.6 to 21,772.8 um2 on the release RTL (``build/f2``, setup +6.1 ps at SS, hold +10.0 ps at FF). The scan flush passes on its netlist.
- **Orientation in carry-save form** (commit 5dd69da). Cycle 8 registers Booth digits, cycle 9 reduces the partial products of each row to six carry-save vectors kept only in the columns they occupy, and cycle 10 adds. The ray generator's own copy of the coefficients is gone. Each lane has 531 registers fewer, and synthesis gives 2,203 and 2,210 um2 for the ray generators against 2,700 and 2,704.
- **Smaller queues** (commit 5dd69da). The skid buffer holds two beats, the row commits four and the output address queue six, each with its basis in the specification's table Buffer sizes. 769 registers fewer, 267 um2 less at synthesis. The full- and half-bank write buffers, the burst tracker and the output W queue stay: the model or the bench showed that each smaller size loses throughput.

With the two ECOs and the scan order, at the release 1.1 outline, the layout routed with setup +2.3 ps at SS and hold +10.2 ps at FF, and 20,603.2 um2 (132,284 cells, 23,701 registers): 7.9% under release 1.1. Synthesis gave 16,948.3 um2 (112,395 cells) against 18,299.6.

=========================================  =======  =========  ==========  =========  =================
Run                                        Cells    Registers  Area (um2)  Flow area  Setup / hold (ps)
=========================================  =======  =========  ==========  =========  =================
release 1.1, rebuilt (commit 280cef3)      155,573  25,532     22,365.6    22,606     +8.4 / +10.1
scan order by clock leaf (``build/f2``)    147,564  25,532     21,772.8    22,014     +6.1 / +10.0
both ECOs and the scan order, 1.1 outline  132,284  23,701     20,603.2    20,844     +2.3 / +10.2
the same, new outline (commit 7d70742)     134,807  23,701     20,666.1    20,857     +9.9 / +10.0
=========================================  =======  =========  ==========  =========  =================

Tried and not kept
------------------

- **The repair's price of speed.** ``tools/repair_settings.tcl`` prices 1% of period at 20% of area, a figure for cores where area does not count. With ``-spend_slack 1`` added (slack beyond the target given back for area), placement came out 210 um2 smaller, but the tree stage's repair took it back and the routed flow area was 22,193 um2 against 22,014 (setup +5.1 ps). A price of 8 gave 21,093 um2 at placement against 21,028 with setup +2.5 ps, and the run was stopped. A first run at a price of 3 read RTL that was being edited and was discarded.
- **Synthesis at high effort.** 30,705.1 against 30,707.8 in synthesis's own area units, with the same registers: no gain.
- **Synthesis with the worst path relaxed.** Synthesis rates the clock out of reach (worst path in cycle 7 of the ray generator, 105 ps short by its estimate) and then builds every path for a longer period, which the layout's repair makes up. With cycle 7 given two cycles in a trial SDC, the next paths (the face projector's reciprocal) were still 66 ps short. Moving the estimate into reach would take RTL changes in several stages, which these runs did not make.

Not reached
-----------

The aim of 19,010 um2 was not reached. What limits it:

- The fill path and the output packer hold 10,838 registers of data in flight (write buffers, skid buffer, burst tracker, line buffer, W queue and the queues of the tags), 4,000 um2 as scan flip-flops. The banks are the only SRAM, the model and the bench keep their sizes, and scan stays on every flip-flop.
- Scan itself costs 0.073 um2 a flip-flop over a plain one, 1,700 um2 on 23,701 registers.
- Timing repair still adds about 1,800 um2 (buffers and remapped logic), because synthesis builds for a period it can reach and the layout closes the rest.

A smaller outline
-----------------

At 62% the ECO design needs a core of about 267 x 214 um. Cores in this flow are 2.16 um multiples in height (the north banks' M4 pins stay on track) at exactly 1.25:1, so the candidates were 264.6 x 211.68 um and 267.3 x 213.84 um. Ten banks of 16.72 um and five channels of 20 um are 267.2 um, so the rows of the smaller cores either narrow the channels or span the core from side to side. Each run is the whole flow on the ECO RTL from a checkout of commit 5dd69da with the new shift-mode ECO, on 6 threads, and was judged at its first global route against release 1.1's 16 tracks. The band is the region below the south row where global routing drops every third V2 to V4 stack of the M5 straps.

==========================  ========  =====  ==================  ========  ========  ============  ======
Core (um)                   Channel   Mouth  Thinned band        Overflow  After     Setup / hold  Util.
                            (um)      (um)                       (tracks)  repair    (ps, routed)
==========================  ========  =====  ==================  ========  ========  ============  ======
264.6 x 211.68              17.8      12     under banks 17-19   21        20        +4.1 / +9.7   62.5%
267.3 x 213.84              18.4      12     under banks 17-19   41        33        +1.6 / +9.8   61.2%
267.3 x 213.84              18.4      12     and 13 um lower     38        34        stopped
267.3 x 213.84              18.4      12     whole row width     39        31        stopped
267.3 x 213.84 (aim 0.85)   18.4      12     under banks 17-19   39        .         -15.5 (tree)
267.3 x 213.84              18.4      20     whole row width     29        .         stopped
267.3 x 213.84              20        12     under banks 17-19   42        31        stopped
267.3 x 213.84              20        20     whole row width     22        17        +9.0 / +9.7   60.7%
267.3 x 213.84              20        30     whole row width     25        .         +4.7 / +9.5   .
the same, every second      20        20     whole row width     30        .         stopped
stack dropped
banks ordered by column     20        20     whole row width     18        11        +2.8 / +8.0   61.5%
columns, rows kept          20        20     whole row width     11        6         +8.9 / +10.1  61.0%
the same, band to 127.5 um  20        20     whole row width     13        8         +9.9 / +10.0  61.1%
==========================  ========  =====  ==================  ========  ========  ============  ======

The smaller core (264.6 um) gave 21 tracks but filled 62.5% of its core after routing, over the specification's 62%. On the 267.3 um core the channels' soft blockage decided most: reaching 20 um below the south row in place of 12, it took the first route from 41 to 29 tracks with 18.4 um channels and from 42 to 22 with 20 um channels. Thinning the stacks over the whole row width changed little on its own, a deeper blockage (30 um) or thinning every second stack did no better, and a lower placement aim cost 15 ps of setup at the tree for no gain.

.. image:: congestion_outline_267.png
   :width: 480

The map is the first global route of the best run in numeric bank order (20 um channels, 20 um mouths, ``scripts/congestion_map.py``). The overflowed edges (magenta) lie 5 to 35 um below the south row, at x = 57 to 60, 119 to 137 and 161 to 191 um, 10 of the 22 tracks on M4, 6 on M2 and 6 on M6. Of the 313 nets that cross the overflowed gcells, 195 join only logic and repair cells, 76 reach registers of the tile fetch, 26 of the tile buffer and 5 a bank pin. Each 60-bit word of a fill beat goes to the four banks of one column, and in the release order (banks 0 to 9 in the north row, 10 to 15 with the half banks in the south row) those four banks lie across the whole width, so the fill path's buses cross the band from end to end.

One run ordered the banks so that the four banks of each word column stand side by side (north row 0, 4, 8, 12, 1, 5, 9, 13, 2, 6; south row 3, 7, 11, 15, 16 to 19, 10, 14). Its first route overflowed by 18 tracks, 11 after the repair. It routed with setup +2.8 ps and hold +8.0 ps, but with 21,083 um2 of cells by the flow's count, 406 um2 more than the numeric order, and the tree stage first read -110 ps from ``rst_n`` to the fetch unit's job table, which the later repairs closed. That order also broke the specification's floorplan (banks 0 to 9 in the north row).

The last run kept each row's banks and ordered them by column within the row: north row 0, 4, 8, 1, 5, 9, 2, 6, 3, 7 and south row 12, 13, 10, 16, 17, 18, 19, 14, 11, 15, so that the half banks stay in the middle of the south row. Its first global route overflowed by 11 tracks on 11 edges, 6 after its repair, against 16 and 5 on release 1.1, and it routed with setup +8.9 ps at SS, hold +10.1 ps at FF, 61.0% of the core and 20,844 um2 of cells by the flow's count. The floorplan check passes on its placement. This outline and order were committed as 732ee7f.

The routed-layout gate of a CI dry run on 732ee7f failed on one router marker, Min Area on M3 on VDD at (126.87, 128.23) um, which the run's detailed routing had left (``DRT-9910``). At the foot of the channel beside bank 17, three VDD stacks stand 27 nm off the axis of their M5 strap. The thinning counted them as a strap of their own, and one of them lost its V2 via and M3 pad while its V3 and V4 vias stayed. The band now stops at y = 127.5 um, below the banks' keep-out (commit 7d70742). The rerun routed with no marker, 13 tracks of overflow at the first global route and 8 after its repair, setup +9.9 ps at SS, hold +10.0 ps at FF, 61.1% of the core and 20,857 um2 of cells by the flow's count.

At this width the M9 mesh has 13 VDD straps and 14 VSS straps, because the fourteenth VDD strap would lie outside the core, and no strap of either net runs on M7 east of x = 253.5 um, over banks 7 and 15.

Sign-off at the new outline
---------------------------

A clean clone of commit f4dfd24 (the layout of 7d70742) beside the locked limits ran ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=4``: SIGNOFF PASS with 28 checks passed, and its layout and netlist checks passed. Setup was +10.8 ps at SS and hold +9.9 ps at FF, with 20,666.1 um2 of standard cells and 203.8 mW. Its record was committed as 4abd045, and a second clean clone of that commit ran ``make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=4`` to SIGNOFF PASS with 29 checks passed, the record compared among them. That layout was not released, because the grid change below followed. The static drop was 2.51% on VDD and 2.86% on VSS, against the specification's 3% and release 1.1's 1.97% and 2.15%, and both rails had their worst point on bank 7 at the east edge:

.. code-block:: text

   drop/VDD | 2.5083 % (at most 3), 17.6 mV at u_tile_buffer.gen_bank[7].u_bank.u_macro (261.05, 195.168)
   drop/VSS | 2.8613 % (at most 3), 20 mV at u_tile_buffer.gen_bank[7].u_bank.u_macro (261.05, 194.784)

Static drop at the east bank column
-----------------------------------

The M7 straps run at a 20 um pitch from x = 10 um in the core, so the last pair stands at x = 252.2 and 253.2 um on the die, on the west edge of banks 7 and 15 (x = 252.7 to 269.4 um). The M5 and M6 straps over those banks reach M8 only through that pair. Four grids went through the whole flow on 6 threads, each judged at its first global route, on its routed figures and by sign-off's IR check alone (``signoff run ... --only ir``). Each grid gives its own placement, since the placer's routability estimate sees the straps and their vias, so differences of a few picoseconds or a hundred um2 between the rows are run-to-run spread.

================================  ========  ======  ============  =========  =============  ===========
Grid                              Overflow  After   Setup / hold  Flow area  Drop VDD /     Worst point
                                  (tracks)  repair  (ps, routed)  (um2)      VSS (%)
================================  ========  ======  ============  =========  =============  ===========
commit 7d70742                    13        8       +9.9 / +10.0  20,857     2.51 / 2.86    bank 7
M9 from 2 um (14 VDD straps)      13        12      +9.0 / +9.4   21,023     2.70 / 3.02    bank 7
M7 from 5 um                      24        17      +8.9 / +9.8   20,695     2.10 / 1.60    banks 7, 5
M7 from 5 um, M9 from 2 um        24        12      +9.9 / +10.3  20,938     1.63 / 1.89    bank 5
one more M7 pair at 260 um        16        11      +8.6 / +9.6   20,843     1.91 / 2.05    bank 8
================================  ========  ======  ============  =========  =============  ===========

- Moving the M9 straps 3 um west gave VDD its fourteenth strap but moved the VSS straps away from bank 7, whose VSS drop then failed the specification (3.02%).
- Starting the M7 pitch at 5 um put a pair over the east column and cut the drop by a third, but it moved every V6 stack of the grid, and the first global route rose to 24 tracks, over the 16 of release 1.1 that this outline may not exceed.
- One more M7 pair at x = 260 um in the core (262.2 and 263.2 um on the die) leaves every other strap where it was. Its first route overflowed by 16 tracks, 11 after the repair, and the drop fell to 1.91% on VDD and 2.05% on VSS, with the worst point now on bank 8 in the north row (x = 64 um). This grid was kept (commit 9f80ee4), and its drop figures are those of the sign-off run of that commit.
