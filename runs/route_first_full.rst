First routed layouts
====================

These runs took the full design through the clock tree, global and detailed routing, fill and the GDS merge for the first time, and then through a whole sign-off run. Each run below is a flow folder of its own, built by ``make gds FLOW_DIR=...`` on 8 threads (7 for the last). Slack is the flow's own figure on extracted parasitics at SS (setup) and FF (hold), ``func`` mode.

Routing the trial outline
-------------------------

The first routed run kept the placement outline of 264.6 x 211.68 um with the two rows of banks touching. It routed in about a minute, but missed setup by 28.5 ps and left 12 router markers:

.. code-block:: text

   Violations left: 10 Metal Spacing on M4, 2 Lef58EolKeepOut on M2.
   ...
   violation type: Metal Spacing
           srcs: net:_026676_ inst:u_tile_buffer.gen_bank\[10\].u_bank.u_macro
           bbox = (42.5560, 171.8400) - (42.5800, 171.8880) on Layer M4

Every south-row bank had one marker at its top pin, against the obstruction of the north-row bank above it. We opened a gap of 2.16 um between the rows, a multiple of both the row height and the M4 pitch, so both rows keep their pins on track. That run also showed setup repair after placement stopping early: with its default price, the router's repair judged a 20% miss out of reach after its first steps. The repair settings hook now prices speed higher and closes the ends within reach, and every port gets its own buffer, which the sign-off electrical check asks for.

SLVT in the repair after the tree
---------------------------------

The tree costs about 50 ps of setup between launch and capture branches at SS with the 5% derates. Repair with LVT and RVT alone left -45 to -55 ps after the tree. A second pass with SLVT allowed closed setup, but the router sizes every cell together in that pass, for slack and area, and the SLVT share depended on the run:

======================================  ==========  ==========  =====  ===========
SLVT pass after the tree                Routed WNS  Routed TNS  SLVT   Utilization
======================================  ==========  ==========  =====  ===========
none (only LVT and RVT)                 -29.0 ps    -10.2 ns    6.4%   62.8%
free, on the earlier RTL                +6.8 ps     0           22.7%  60.9%
free                                    +0.5 ps     0           38.1%  62.4%
free, then power recovery               +0.5 ps     0           38.1%  62.4%
threshold swaps and sizing only         -2.2 ps     -2.5 ps     40.9%  62.8%
cells of failing paths only, 3 rounds   +0.2 ps     0           9.1%   62.9%
same, 4 rounds, core 275.4 x 220.32 um  +0.6 ps     0           5.8%   61.4%
======================================  ==========  ==========  =====  ===========

Power recovery gave nothing back (``it saved no area, or it cost slack``), and a pass that changes only a few cells at a time was taken back by the router after full timing. Swapping SLVT cells back to RVT by their slack, in batches with a check of the worst slack, freed only 4,700 of 64,000 cells before every further batch broke timing. The last two rows hold every cell that is not on the worst path to a failing end by dont_touch during the SLVT pass, and look at the paths again in each round. The rounds took WNS after the tree from -51.7 ps to -27.4, -13.7 and -7.5 ps, and routing and the routed repair closed the rest.

Outline
-------

The routed area with three SLVT rounds was 37,439 um2 (23,394 um2 of standard cells, taps and tree included, and 14,045 um2 of banks), which filled the 272.7 x 218.16 um core to 62.9%. We grew the core to 816 rows, 275.4 x 220.32 um, the next height that keeps the north banks' pins on track. The last run, with four rounds, fills it to 61.4% (37,266 um2). The die is 279.72 x 224.64 um with the margin of 2.16 um.

Run table
---------

=====================================  ======  =========  ==========  =========  ========  ====  =====  ==========
Run                                    Stage   WNS (ps)   TNS (ps)    Hold (ps)  Overflow  DRC   SLVT   Util.
=====================================  ======  =========  ==========  =========  ========  ====  =====  ==========
trial outline, banks touching          route   -28.5      -19,999.9   +9.9       200       12    4.8%   64.6%
row gap, repair settings, SLVT free    route   +6.8       0           +6.0       108       0     22.7%  60.9%
new configuration crossing, no SLVT    route   -29.0      -10,216.8   +9.4       96        0     6.4%   62.8%
failing-path SLVT, 3 rounds            route   +0.2       0           +10.1      168       0     9.1%   62.9%
failing-path SLVT, 4 rounds, new core  route   +0.6       0           +6.2       202       0     5.8%   61.4%
=====================================  ======  =========  ==========  =========  ========  ====  =====  ==========

Overflow is what global routing left after its rounds (tracks over capacity), all of it cleared by detailed routing. We started detailed routing with it because it stood below 0.5% of the die and every run so far routed clean.

What the last run left open
---------------------------

- The routed repair times the ``func`` mode alone. In ``shift`` mode the asynchronous clear of the reset synchronizers misses removal by up to 10.6 ps at FF in the flow's own extraction (6.9 ps in sign-off). A hold repair on the routed design in ``shift`` mode, or a delay cell on each clear, is the next step.
- The scan-enable tree gets no repair after the clock tree, and 5 of its pins exceed the Liberty slew limit at SS and TT.
- The four-state reset simulation of the final netlist finds ``axw_wlast`` unknown after reset. It comes from ``wlast_q`` in the output packer, which has no reset and sits behind a clock gate. The RTL must reset it.
- The whole sign-off run on this layout is recorded in ``signoff_final.rst``.
