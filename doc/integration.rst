===========================================
Cubemap reprojection engine: integration
===========================================

``reproject`` is delivered as one flat hard macro on ASAP7, 271.62 x 218.16 um, with its own clock trees for ``clk`` and ``pclk``, its own power mesh up to M9 and 16 scan chains. The level above places it, feeds its M9 straps, routes to the pins on its south and west edges and clocks it. Ports, registers and the frame sequence are in *Cubemap reprojection engine: interface*, and the design itself in *Cubemap reprojection engine: specification*.

The figures marked *(layout)* come from the layout of commit 732ee7f, the first at the outline of release 1.2, and from the runs made on it in a clean clone of that commit. Release 1.2 is not out yet. Commit 7d70742 then stopped the thinned band below the banks' keep-out, which leaves placement, pins and the tree as they are and changes the stacks of the band and the routing from global route on, so the wire lengths below are those of 732ee7f. No sign-off run of release 1.2 has completed yet, so the figures of sign-off and of the hand-off are still those of release 1.1 (commit 1a0f5a1, die 279.72 x 224.64 um, banks in another order). They are marked *(release 1.1)* and hold for that layout only.

===============  ==========================================================================================
Run              What it is
===============  ==========================================================================================
layout           the flow of commit 732ee7f in the clean clone: the RTL with the two area ECOs (the
                 specification, section RTL freeze), scan chains re-ordered by clock leaf after the
                 tree, and the outline, bank order, channel mouths and thinned stacks of release 1.2
                 (run record *Area recovery after release 1.1*)
layout checks    ``make layout-checks`` on its final database, run by the first ``make signoff``:
                 clock, SLVT and area PASS
netlist checks   ``make netlist-checks`` on its final netlist, run by the same: equivalent,
                 SCAN FLUSH PASS, FOUR STATE PASS
sign-off         none completed on the clean clone. With ``SIGNOFF_ARGS="--release --record"
                 SIGNOFF_JOBS=4`` the sign-off command stopped before its first check (``SIGNOFF
                 ERROR: CI and releases compare figures with the record``), and a later run with
                 ``SIGNOFF_ARGS=--record SIGNOFF_JOBS=5`` was ended after its macro checks. Neither
                 wrote a report. Sign-off figures are from release 1.1: ``make signoff
                 SIGNOFF_ARGS=--record SIGNOFF_JOBS=5`` on a clean clone of commit 1a0f5a1, both
                 modes, SIGNOFF PASS
hand-off         ``make handoff`` needs the sign-off run and has not been made on release 1.2.
                 Hand-off figures are from release 1.1, checked against its sign-off run
===============  ==========================================================================================

If the layout is redone, the figures marked *(layout)* in this document change with it and are refreshed from the new runs, and so are those marked *(release 1.1)*. That list is at the end as well.

Outline and placement
=====================

The die is 271.62 x 218.16 um (59,256.6 um2), fitted to the design after the area ECOs (the specification, section Floorplan). The core inside it is 267.3 x 213.84 um, 2.16 um from each edge. The die is a whole number of ASAP7 sites (5030 of 0.054 um) and rows (808 of 0.27 um), and the core holds 792 rows of 4950 sites.

- The macro is placed in R0 only. The pin edges, the bank rows at the north edge and the phase of the supply straps are set for R0, and a mirrored copy would put its straps off the grid of the level above.
- The pins sit on the block's M4 tracks (west edge) and M5 tracks (south edge), at 0.012 um plus a multiple of 0.048 um from the block's origin. The origin therefore goes on a multiple of 0.048 um from the origin of the top's M4 and M5 tracks, in x and in y, and on the top's site grid. Where the top's tracks and rows start at its origin as the block's do at its own, that is a multiple of 0.432 um in x and 2.16 um in y.
- The straps of the top's M9 grid over the block must coincide with the block's M9 straps (section Power), which ties x also to the 20 um pitch of the mesh.

The 20 banks fill the north 86.16 um of the core (y from 129.84 to 216.0 um) in two rows (the specification, section Floorplan). The banks that take one word of a fill beat (bank number mod 4) stand side by side where the rows allow. From west to east the north row holds banks 0, 4, 8, 1, 5, 9, 2, 6, 3 and 7, and the south row banks 12, 13, 10, 16, 17, 18, 19, 14, 11 and 15. The two banks of a pair face each other across a 20 um channel. Banks 0 and 12 start at x = 2.21 um, the pairs repeat every 53.44 um, and the rows span the core with 0.05 um free at each end *(layout)*.

Routing layers
--------------

=======  ===============================================  ===========================================
Layer    In the block                                     For the level above
=======  ===============================================  ===========================================
M1       cell pins and rails                              obstructed
M2-M7    signals (M2-M7) and clocks (M4-M7), supply       obstructed, but for a window at each pin
         straps on M5, M6 and M7
M8       supply mesh only, horizontal                     free between the straps
M9       supply mesh only, vertical, the supply pins      free between the straps
Pad      nothing                                          free
=======  ===============================================  ===========================================

The wire lengths of the release layout *(layout)*, as the router reports them after its last routing step, are 138.1 mm on M2, 248.8 on M3, 195.3 on M4, 175.5 on M5, 149.1 on M6, 94.3 on M7 and none on M8 and M9. The LEF abstract obstructs M1 to M7 over the whole die except a window at each signal pin: the pin grown by the layer's spacing (0.024 um) along the edge and behind it, 0.108 um deep. Wires of the block come within 0.04 um of the edge between pins *(layout)*, for instance ``scan_en`` on M4 between the pins of ``apb_pwdata[27]`` and ``apb_prdata[19]``. The obstruction between the windows covers them, so the top must not widen the windows. The abstract has no obstruction on M8 and M9; the straps there are part of the VDD and VSS pins, and the top can route between them with the layer's spacing.

Pins
====

All 816 signal pins are on the south edge (M5, 0.024 x 0.084 um) and the west edge (M4, 0.084 x 0.024 um). The clock and the core reset enter at the south-west corner, where the clock tree's trunk starts. The pin placer interleaves the ports of one interface, so the ranges below overlap. They give the pin centres along the edge, from the south-west corner, on the release layout *(layout)*, and the LEF abstract has the exact place of every bit.

South edge, M5
--------------

===============  ===  ====  ===================
Port             Dir  Bits  Range, um
===============  ===  ====  ===================
``clk``          in   1     1.020
``rst_n``        in   1     1.980
``axr_rdata``    in   256   5.004 to 123.468
``axr_rid``      in   4     6.540 to 6.828
``axr_rlast``    in   1     6.924
``axr_rresp``    in   2     101.868 to 101.964
``axr_rvalid``   in   1     108.684
``axr_rready``   out  1     110.028
``axr_araddr``   out  40    125.388 to 132.780
``axr_arburst``  out  2     126.348 to 129.420
``axr_arcache``  out  4     126.924 to 128.076
``axr_arvalid``  out  1     127.212
``axr_arid``     out  4     127.308 to 128.172
``axr_arlen``    out  8     127.500 to 129.324
``axr_arsize``   out  3     127.788 to 128.460
``axr_arready``  in   1     128.748
``axr_arprot``   out  3     128.844 to 129.036
``axw_awaddr``   out  40    138.828 to 173.292
``axw_bid``      in   4     140.268 to 140.748
``axw_awlen``    out  8     146.988 to 174.924
``axw_awburst``  out  2     148.524 to 173.196
``axw_awsize``   out  3     148.812 to 175.596
``axw_bresp``    in   2     150.156 to 150.252
``axw_bready``   out  1     152.556
``axw_bvalid``   in   1     152.652
``axw_awvalid``  out  1     157.548
``axw_awready``  in   1     157.836
``axw_wvalid``   out  1     158.220
``axw_wready``   in   1     160.044
``axw_awcache``  out  4     173.388 to 173.676
``axw_awid``     out  4     173.868 to 174.444
``axw_awprot``   out  3     175.116 to 175.308
``axw_wdata``    out  256   175.500 to 266.604
``axw_wstrb``    out  32    202.668 to 205.740
``axw_wlast``    out  1     204.204
===============  ===  ====  ===================

West edge, M4
-------------

===============  ===  ====  ===================
Port             Dir  Bits  Range, um
===============  ===  ====  ===================
``scan_in``      in   16    5.004 to 104.748
``apb_pwdata``   in   32    49.836 to 66.348
``apb_prdata``   out  32    51.084 to 77.196
``apb_pready``   out  1     52.524
``pclk``         in   1     53.100
``apb_paddr``    in   12    53.772 to 107.916
``apb_penable``  in   1     54.828
``apb_psel``     in   1     54.924
``apb_pwrite``   in   1     55.020
``apb_pslverr``  out  1     55.692
``irq``          out  1     57.036
``presetn``      in   1     59.628
``test_mode``    in   1     61.836
``scan_en``      in   1     65.388
``scan_out``     out  16    100.332 to 102.540
===============  ===  ====  ===================

The north and east edges have no pins.

Clocks
======

``clk`` (1.5 GHz, 666.6 ps) and ``pclk`` (100 MHz, 10 ns) are asynchronous. Everything that crosses between them does so inside the block, behind handshakes and synchronizers, so the top needs no timing relation between the two clocks at this block. Each clock has its own tree, built from its pin.

The insertion delay and skew of ``clk`` from the routed database are, in the layout checks *(layout)*:

======  ===============  ==============  ==========
Corner  Insertion delay  Earliest sink   Skew
======  ===============  ==============  ==========
SS      314.5 ps         288.8 ps        25.7 ps
TT      241.3 ps         220.8 ps        20.5 ps
FF      201.2 ps         180.6 ps        20.6 ps
======  ===============  ==============  ==========

They are measured from the ``clk`` port driven as the SDC drives it, without OCV derates, and the sinks are the clock pins of 22,800 registers and 20 banks. The limits are 380 ps and 60 ps at every corner (the specification, section Layout limits). The timing views give the insertion from the pin itself as their clock tree paths, with no driver, at zero slew and without OCV derates. From the earliest to the latest sink, rising, they were on release 1.1 (hand-off *(release 1.1)*):

======  ==============  ==============  ===========================
Corner  ``clk``, ps     ``pclk``, ps    ``pclk`` pins at sign-off
======  ==============  ==============  ===========================
SS      258.0 to 309.3  90.0 to 108.0   118.9 to 126.3 ps
TT      198.3 to 238.8  68.9 to 84.3    87.2 to 94.9 ps
FF      162.6 to 200.6  57.0 to 70.8    69.4 to 77.2 ps
======  ==============  ==============  ===========================

The hand-off check times the routed database at each corner on sign-off's parasitics in the same terms. On release 1.1 *(release 1.1)* the clock tree paths of both clocks agreed with it to 0.01 ps, rising and falling, and with the SDC's 5% derates the ``pclk`` sinks spread from 85.5 to 120.2 ps at SS, 65.4 to 92.2 ps at TT and 54.2 to 77.1 ps at FF, over both edges. The ``pclk`` tree is judged there, within 2 ps.

Sign-off lists each clock pin at the mean of its early and late arrival, with the SDC's ``BUFx4_ASAP7_75t_L`` on the port. On ``pclk`` that driver added about 24 ps at SS on release 1.1 *(release 1.1)*, which is why sign-off's figures lie some 20 ps above those of the views. On ``clk`` it added 8 ps. The top times the pins with its own driver and tree in its place.

The layout checks extract the parasitics with the router's own rules, and the views carry sign-off's. With the SDC's driver added, the views of release 1.1 put the latest ``clk`` sink at 318.0 ps at SS, 244.8 ps at TT and 204.9 ps at FF, 4.8, 5.5 and 4.6 ps later than that layout's own clock checks and still within the limit (hand-off *(release 1.1)*).

The port budgets below count from the clock's arrival at the block's own registers, at the register nearest their mean arrival. In sign-off's slack check on release 1.1 *(release 1.1)* that mean was 290.0, 221.6 and 183.5 ps for ``clk`` at SS, TT and FF, and 123.5, 92.1 and 74.4 ps for ``pclk``, with the SDC's driver on the clock ports. The neighbours that exchange AXI, APB, ``irq`` and scan signals with the block must therefore have their registers clocked at that mean arrival: the top's tree reaches the block's ``clk`` pin earlier than the neighbours' sinks by the block's insertion delay. Any difference between the two comes out of the budgets.

Sign-off's clock check holds the block's ``clk`` port registers within 33.3 ps of the mean at SS. On release 1.1 *(release 1.1)* the 1,350 ``clk`` port registers of the ``func`` mode lay within 9.1 ps of it at SS, 7.7 ps at TT and 7.5 ps at FF, and the 591 ``pclk`` port registers within 4.2 ps.

Port budgets
============

These are the budgets of the ``func`` mode SDC. Times are ps, against the clock edge at the reference register. An input budget is the time that the level above may take from its launching edge to the block's pin. An output budget is the time that it needs from the block's pin to its capturing edge, so the block delivers the output that long before the next edge.

===========================================  =====  =========  =========  =========  ===============
Ports                                        Clock  In, max    In, min    Out, max   Out, min
===========================================  =====  =========  =========  =========  ===============
``axr_*``, ``axw_*``                         clk    300        0          270        0
``irq``                                      clk                          330        0
``scan_en``, ``test_mode``, scan 0 to 14     clk    266.64     0          266.64     0
``apb_*``                                    pclk   4500       0          4500       0
scan 15                                      pclk   4000       0          4000       0
===========================================  =====  =========  =========  =========  ===============

- Both clocks carry 20 ps of setup and 8 ps of hold uncertainty, and the block is timed with 5% OCV on cells and wires (10% on the banks).
- Every input is taken to be driven by a ``BUFx4_ASAP7_75t_L``. The AXI outputs drive 4 fF, and the APB, ``irq`` and scan outputs 10 fF.
- The scan budgets are 40% of the chain's clock period. The scan ports are held by ``scan_en`` and ``test_mode`` at 0 in ``func`` mode, so these paths are timed but not used.
- ``rst_n`` and ``presetn`` assert asynchronously. Their wires get a bound of 666.6 ps from the pin (ignoring clock latency) and no hold check. The assertion of ``presetn`` must reach the APB outputs within one ``pclk`` period, of which 4.5 ns lie outside the block.
- In ``shift`` mode (section Test) every port has 2000 ps against its clock, both ways.

In sign-off's slack check on release 1.1 *(release 1.1)* the worst port slacks were:

======  ============  ===========  =============  ============
Corner  Input setup   Input hold   Output setup   Output hold
======  ============  ===========  =============  ============
SS      +24.1 ps      +28.4 ps     +120.0 ps      +133.4 ps
FF      +171.8 ps     +11.0 ps     +218.2 ps      +62.5 ps
======  ============  ===========  =============  ============

The worst input setup was ``axr_rdata[25]`` into a skid entry of the fetch unit at SS and ``axw_wready`` into the output packer's ``out_ready_q`` at FF. The worst output setup was ``axw_awaddr[12]`` at SS and ``irq`` at FF. The worst input hold was ``apb_pwdata[13]`` at SS and ``scan_in[1]`` at FF. The table leaves out the reset paths, which have a bound and no budget. Sign-off's report gave one of them, the path from ``rst_n`` to ``axw_awvalid``, as its worst output setup at SS, with +104.9 ps of slack under the reset's bound. At FF the timing views reproduced the table to 1.1 ps (section Views).

Resets
======

Both resets are active low, assert asynchronously and are released through a three-stage synchronizer in their own domain (the specification, section Resets).

=============  ========  ====================================  ==================================================
Reset          Domain    Minimum length                        Alone
=============  ========  ====================================  ==================================================
``rst_n``      clk       8 ``clk`` cycles, ``clk`` running     abandons the frame, holds every AXI valid and
                                                               ready low, clears the pending and active
                                                               configurations, the core's interrupt enables and
                                                               status, and empties the tile cache
``presetn``    pclk      4 ``pclk`` cycles, ``pclk`` running   holds ``apb_pready`` low, keeps the shadow
                                                               registers, cancels an open command that the core
                                                               has not seen, lets a frame in flight finish
=============  ========  ====================================  ==================================================

- ``rst_n`` must be asserted together with the reset of the AXI interconnect that serves the block. The block forgets its outstanding bursts at its reset, so the interconnect must drop them as well.
- After a core reset alone, software writes ``IRQ_ENABLE`` again, since the register still reads its old value while the core's copy is cleared. A command that was open when ``rst_n`` fell is executed after the reset ends.
- The minimum lengths cover the synchronizer and the three cycles that the handshake synchronizers, which have no reset, take to show the other side's state.

Power
=====

The block has one supply, VDD and VSS. The pins are its M9 straps, 14 for VSS and 13 for VDD, 1.6 um wide and 213.86 um long (y from 2.151 to 216.009 um). Beneath them the mesh continues on M8 with 11 straps for each net, horizontal, and then on M7, M6 and M5 down to the M1 and M2 rails.

=====  =========  =========  ========  ==============================================
Layer  Width, um  Pitch, um  Straps    Position of the first, um from the origin
=====  =========  =========  ========  ==============================================
M9     1.6        20         14 VSS,   VSS centre x = 7.16, VDD centre x = 10.36
                             13 VDD
M8     1.6        20         11 each   VSS centre y = 7.16, VDD centre y = 10.36
M7     0.544      20                   sparse, lands the vias from M6 to M8
M6     0.288      5.4
M5     0.12       5.4
=====  =========  =========  ========  ==============================================

The VSS and VDD straps of a pair are 1.6 um apart (the flow's settings, GRID). The top feeds every M9 strap, either with its own M9 straps on the same places or from above. The VDD strap of a fourteenth pair would lie at x = 270.36 um, beyond the core, so VDD has 13 M9 straps, and east of x = 253.52 um it has no strap on M7, M8 or M9 *(layout)*. The M5 straps keep the 5.4 um pitch over the whole core, 50 of each net, with no strap off the pitch *(layout)*.

The bottom of the grid is thinner below the south bank row *(layout)*. In the band from x = 6 to 261 um and y = 93.5 to 127.5 um, below the banks' keep-out, each M5 strap joins only two rails of its net in three, and the stacks of V2 to V4 to the third rail are left out, with the pattern shifted from strap to strap. The flow takes these stacks out at the start of global routing to free M2 and M4 tracks in that band, and 1,974 of the 5,922 stacks there are gone (commit 7d70742). With the band reaching y = 129.8 um (commit 732ee7f), one VDD stack at the foot of a channel lost only its lower via and M3 pad and left a Min Area marker on M3, so the band now stops below the keep-out. The pins and the M9 and M8 straps do not change, and neither do the M5 straps themselves, so the level above sees the same block.

In sign-off's IR check on release 1.1 *(release 1.1)* the static drop was 2.15% on VSS (15.0 mV) and 1.97% on VDD (13.8 mV), against the specification's 3%, with ideal supplies at the 14 M9 straps of each net. The worst point was on bank 4, at (121.5, 201.264) um, and the worst of VDD on bank 3, both well north of that layout's thinned band (x = 105 to 200 um, y = 100 to 136.3 um). Inside that band the worst drop was 9.2 mV on VSS and 6.9 mV on VDD. The analysis takes each bank at 3 mW, its power at full access as the limits give it. In sign-off's power check on release 1.1 the block's power at TT on the workload test was 205.5 mW, 144.3 mW of it in the banks. The drop of the top's own grid comes on top of these figures.

Test
====

The 16 chains hold 23,695 flip-flops, chains 0 to 14 on ``clk`` and chain 15 on ``pclk``, and no chain mixes the clocks. Each chain keeps the flip-flops that placement gave it and is ordered by clock leaf once the tree is built. ``scan_en`` selects shift and is also the test enable of every clock gate. ``test_mode`` bypasses both reset synchronizers, so that the resets act as plain inputs during test. Chain lengths are from the scan flush of the netlist checks *(layout)*:

==========  ===========  ===============
Chain       Flip-flops   ``scan_out``
==========  ===========  ===============
0, 5, 10    1519 each    inverted
1 to 4      1520 each    true
6 to 9      1520 each    true
11 to 14    1520 each    true
15          898          true
==========  ===========  ===============

The scan flip-flops have an inverting output only, and chains 0, 5 and 10 come out inverted at ``scan_out``. The tester takes each chain's polarity from this table. The six flip-flops of the reset synchronizers keep their asynchronous clear and are in no chain.

Shift runs at 200 MHz: the ``shift`` mode SDC gives both clocks 5 ns, holds ``scan_en`` and ``test_mode`` at 1, and gives every port 2000 ps against its clock's mean arrival. Chain 15 and the APB ports are on ``pclk``, all other ports on ``clk``.

Views
=====

``make handoff`` writes the views of a layout into a folder of its own and checks them against that layout and its sign-off run. On release 1.1 all 56 of its lines passed *(release 1.1)*: the LEF against the DEF, the netlist against the netlist checks, the three SPEFs against sign-off's parasitics (156.902 pF of wire), every port's setup and hold slack in the SS, TT and FF models against sign-off's, within 5 ps where a model reads better and 10 ps where an output reads worse, each model's clock tree paths against the routed database (section Clocks), and the SDCs of both modes. At SS sign-off's path reports held no input path of ``clk``, so the SS model's own late and early arrivals at the budget reference stood in, after its mean arrival agreed with sign-off's (290.1 against 290.0 ps).

===============================  ========================================================================
View                             Contents
===============================  ========================================================================
``reproject.gds``                the GDS of the layout, byte for byte
``reproject.lef``                abstract: size, 816 signal pins, VDD and VSS on M9 and M8, obstructions
                                 on M1 to M7
``reproject.v``                  the final netlist, which the equivalence check proved equal to the RTL
``reproject_SS.spef``            parasitics, equal to those of the sign-off checks
``reproject_TT.spef``            the same file as at SS and FF, since one set of extraction rules serves
``reproject_FF.spef``            every corner
``reproject_SS.lib``             timing model at SS, from a session with only the SS libraries
``reproject_TT.lib``             timing model at TT, from a session with only the TT libraries
``reproject_FF.lib``             timing model at FF, from a session with only the FF libraries
``reproject_func_SS.sdc``        the ``func`` SDC as read at SS, and likewise ``reproject_func_TT.sdc``
                                 and ``reproject_func_FF.sdc``
``reproject_shift_SS.sdc``       the ``shift`` SDC as read at SS, and likewise ``reproject_shift_TT.sdc``
                                 and ``reproject_shift_FF.sdc``
===============================  ========================================================================

Each SDC is meant to be read alone, on the routed netlist with its SPEF and propagated clocks. It names the reference register of the port budgets at its corner and needs no other file.

- The timing models have every port, and setup, hold and clock-to-output arcs with the SDC's OCV derates and no clock uncertainty, which the top adds itself. Their clock tree paths have no derates. Their area is the die's. They were written without the SDC's driving cells, so the top's own drivers and tree take their place.
- Each model names, in a comment, the reference register of the budgets and its arrival from the pin, without and with the SDC's driver. Timed with those arrivals and the budgets above, the models gave the slacks of sign-off's slack check on release 1.1 as in the table below (hand-off *(release 1.1)*). Sign-off keeps only the worst path of each end, so an input is compared where sign-off recorded it, and a model may read it worse. The differences come from the router's timer, which wrote the models, against the timer of sign-off on slow slews.
- The reference register in the SDCs is the one that the router's timer finds nearest the mean arrival. The register in a model's comment is picked without the driving cells. The budgets refer to the SDC's. On release 1.1 the SDCs named another register than sign-off's for both clocks at every corner, and for ``pclk`` the models named another than the SDCs *(release 1.1)*. On release 1.1 the models' mean arrivals with the SDC's driver agreed with sign-off's to 0.1 ps at every corner *(release 1.1)*.

======  =============================  ============================  ========================
Corner  Outputs, model minus sign-off  Inputs, most above sign-off   Worst slack of each kind
======  =============================  ============================  ========================
SS      -9.8 to +0.1 ps                +3.7 ps                       within 3.7 ps
TT      -6.4 to +0.1 ps                +2.4 ps                       within 2.3 ps
FF      -4.6 to +0.1 ps                +1.6 ps                       within 1.1 ps
======  =============================  ============================  ========================

Sign-off's worst port slacks at TT on release 1.1 *(release 1.1)*, which the section Port budgets leaves out, were +122.1 ps for input setup, +20.2 ps for input hold, +183.5 ps for output setup and +87.7 ps for output hold.

Estimates
=========

The kit has one view of ``fakeram_256x64``, at typical conditions, and the same view serves at SS, TT and FF. The banks are derated by 10% in the SDC for that reason. These figures rest on it and are estimates:

- the three timing models, which the libraries mark as estimates in their comment, and every slack of sign-off's slack check, since paths into and out of the banks are part of the block's timing;
- the clock insertion and skew, whose sinks include the 20 bank clock pins;
- the IR drop and the power, which take 3 mW for each bank.

No port's worst path in sign-off's slack check on release 1.1 starts or ends at a bank *(release 1.1)*.

Figures to refresh after a new layout
=====================================

The die, the core, the pin layers and edges, the grid's widths and pitches, the budgets and the reset lengths are fixed by the specification and the flow settings. A new layout changes the figures marked *(layout)* and *(release 1.1)*:

- the bank positions, the number of M9 straps of each net, any M5 strap off the pitch and the thinned stacks below the south row (from the new DEF and the global route log),
- the pin centres in the two pin tables (from the new DEF, or the new LEF abstract),
- the wire lengths by layer, and the closest wire to the edge between pins,
- the insertion delay, earliest sink and skew of ``clk`` (new layout checks),
- the clock tree paths of the timing models, their latest sink against sign-off's latest clock pin, the ``pclk`` pins at sign-off, and the mean arrivals at the reference register (new hand-off and sign-off runs),
- the worst port slacks, and the models' largest difference from them,
- the IR drop, its worst point, the drop in the thinned band and the power (new sign-off run),
- the chain lengths and polarities (new netlist checks),
- the hand-off check's result.

Each of these is taken from one run of the new layout, and the runs table at the top names it.
