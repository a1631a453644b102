===========================================
Cubemap reprojection engine: integration
===========================================

``reproject`` is delivered as one flat hard macro on ASAP7, 271.62 x 218.16 um, with its own clock trees for ``clk`` and ``pclk``, its own power mesh up to M9 and 16 scan chains. The level above places it, feeds its M9 straps, routes to the pins on its south and west edges and clocks it. Ports, registers and the frame sequence are in *Cubemap reprojection engine: interface*, and the design itself in *Cubemap reprojection engine: specification*.

Release 1.4 is a new layout, not an ECO. Its RTL repairs three faults of release 1.3 (a command taken at power-up from the unreset APB side, half-resolution samples a quarter of a full-resolution pixel off, and a 24-bit phase step that drifted across a frame) and holds ECO 1's change, which release 1.3 wired on spare cells. The flow ran again from that RTL with the floorplan scripts, outline, pin placement scripts and power grid of release 1.3. The banks, edges and grid are where they were, but the pins moved along their edges and every view is new, so the level above takes the whole set again. Section Changes from release 1.3 lists what software and the top see.

Release 1.4 is commit 2d5bbc8, signed off. The whole sign-off run ends SIGNOFF PASS with 28 checks passed, the bench on the RTL and on both netlists, coverage, mutants, timing, IR drop, DRC, LVS and equivalence among them. A clean clone of commit 2d5bbc8 rebuilt the layout byte for byte from an empty build folder and passed the whole sign-off run with the release bars (SIGNOFF PASS, 29 checks), and the hand-off check on it passed all 56 lines.

The figures in this note are those of one layout and the runs on it. The flow was made at commit fdc044f, whose layout inputs are those of the release 1.4 RTL (commit 66dbada). The sign-off run, with its layout and netlist checks, was made on that layout at commit a6ab475, whose bench holds the locked read-order check, and the hand-off on the same build. Commit 2d5bbc8 adds the sign-off run's figures to the sign-off record.

===============  ==========================================================================================
Run              What it is
===============  ==========================================================================================
layout           the flow of commit fdc044f from the release 1.4 RTL, with the floorplan, outline, pin
                 placement scripts, power grid and 112 spare clusters of release 1.3, and the scan
                 chains re-ordered by clock leaf after the tree. Detailed routing left no violation
sign-off         ``make signoff SIGNOFF_ARGS=--record``, both modes at SS, TT and FF: SIGNOFF PASS,
                 28 checks passed
layout checks    ``make layout-checks`` on the final database: clock at SS, TT and FF, SLVT, area and
                 unloaded buffers PASS, with no unloaded buffer or inverter. The SDCs set no clock
                 transition limit, so no clock pin slew was checked
netlist checks   ``make netlist-checks`` on the final netlist: EQUIVALENT, SCAN FLUSH PASS, FOUR STATE
                 PASS
hand-off         ``make handoff`` on the same layout, checked against that sign-off run: all 56 lines
                 passed
===============  ==========================================================================================

If the layout is redone, the figures listed in the last section change with it and are refreshed from the new runs.

Changes from release 1.3
========================

- **Pins and views.** The pins keep their edges, layers and sizes, but the pin placer put many of them elsewhere along the edge (section Pins). The LEF abstract, netlist, SPEFs, timing models and SDCs are all new (section Views).
- **Phase step.** ``STEP_X`` and ``STEP_Y`` are 32-bit registers in units of 2^-32 turn, where release 1.3 had 24 bits in 2^-24 turn. Software computes them as the specification gives in section Phase. A step computed for release 1.3 and written unchanged steps 256 times too slowly.
- **Half-resolution position.** Samples from the half-resolution level move 1/8 of a half-resolution pixel left and up, to the centre that the specification gives in section Sample position. Output pixels of half-resolution regions therefore differ from those of release 1.3.
- **Resets.** ``presetn`` also passes a reset synchronizer of ``clk``, and both resets meeting an open command drop it (section Resets).

Outline and placement
=====================

The die is 271.62 x 218.16 um (59,256.6 um2), fitted to the design after the area ECOs (the specification, section Floorplan). The core inside it is 267.3 x 213.84 um, 2.16 um from each edge. The die is a whole number of ASAP7 sites (5030 of 0.054 um) and rows (808 of 0.27 um), and the core holds 792 rows of 4950 sites.

- The macro is placed in R0 only. The pin edges, the bank rows at the north edge and the phase of the supply straps are set for R0, and a mirrored copy would put its straps off the grid of the level above.
- The pins sit on the block's M4 tracks (west edge) and M5 tracks (south edge), at 0.012 um plus a multiple of 0.048 um from the block's origin. The origin therefore goes on a multiple of 0.048 um from the origin of the top's M4 and M5 tracks, in x and in y, and on the top's site grid. Where the top's tracks and rows start at its origin as the block's do at its own, that is a multiple of 0.432 um in x and 2.16 um in y.
- The straps of the top's M9 grid over the block must coincide with the block's M9 straps (section Power), which ties x also to the 20 um pitch of the mesh.

The 20 banks fill the north 86.16 um of the core (y from 129.84 to 216.0 um) in two rows (the specification, section Floorplan). The banks that take one word of a fill beat (bank number mod 4) stand side by side where the rows allow. From west to east the north row holds banks 0, 4, 8, 1, 5, 9, 2, 6, 3 and 7, and the south row banks 12, 13, 10, 16, 17, 18, 19, 14, 11 and 15. The two banks of a pair face each other across a 20 um channel. Banks 0 and 12 start at x = 2.21 um, the pairs repeat every 53.44 um, and the rows span the core with 0.05 um free at each end.

The rows below the south bank row carry 112 clusters of 17 spare cells, seven rows of 16 clusters on a 16.2 um grid, 1,904 cells and 197.6 um2 in all (the specification, section Spare cells). They are placed and fixed at the start of placement, their inputs are tied and their outputs open. Release 1.4 uses none of them, since ECO 1's change is now built by synthesis. The spares change neither the outline nor the pins, supply pins and obstructions of the abstract.

Routing layers
--------------

=======  ===============================================  ===========================================
Layer    In the block                                     For the level above
=======  ===============================================  ===========================================
M1       cell pins and rails                              obstructed
M2-M7    signals and clocks (M2-M7, but the 9 clock       obstructed, but for a window at each pin
         nets with double spacing keep to M4-M7 away      on M4 and M5
         from their pins), supply straps on M5, M6 and
         M7
M8       supply mesh only, horizontal                     free between the straps
M9       supply mesh only, vertical, the supply pins      free between the straps
Pad      nothing                                          free
=======  ===============================================  ===========================================

The wire lengths, as the router reports them after its last routing step, are 133.8 mm on M2, 265.3 on M3, 227.2 on M4, 175.5 on M5, 123.4 on M6, 67.8 on M7 and none on M8 and M9. The LEF abstract obstructs M1 to M7 over the whole die except a window at each signal pin on the pin's own layer: the pin grown by the layer's spacing (0.024 um) along the edge and behind it, 0.108 um deep. Between the windows the block's wires come within 0.048 um of the edge, and the vias that land them within 0.037 um, for instance ``apb_pwdata[21]`` on M4 between the pins of ``apb_pwdata[23]`` and ``apb_prdata[18]``, and ``axr_rdata[174]`` on M5 between those of ``axr_rdata[175]`` and ``axr_rdata[143]``. The obstruction between the windows covers them, so the top must not widen the windows. The abstract has no obstruction on M8 and M9. The straps there are part of the VDD and VSS pins, and the top can route between them with the layer's spacing.

Pins
====

All 816 signal pins are on the south edge (M5, 0.024 x 0.084 um) and the west edge (M4, 0.084 x 0.024 um). The clock and the core reset enter at the south-west corner, where the clock tree's trunk starts. The pin placer interleaves the ports of one interface, so the ranges below overlap. They give the pin centres along the edge, from the south-west corner, and the LEF abstract has the exact place of every bit. Most ranges differ from those of release 1.3.

South edge, M5
--------------

===============  ===  ====  ===================
Port             Dir  Bits  Range, um
===============  ===  ====  ===================
``clk``          in   1     1.020
``rst_n``        in   1     1.980
``axr_rdata``    in   256   5.004 to 129.036
``axr_rid``      in   4     6.540 to 6.828
``axr_rlast``    in   1     6.924
``axr_rresp``    in   2     69.324 to 69.420
``axr_araddr``   out  40    116.556 to 132.780
``axr_arburst``  out  2     117.900 to 120.972
``axr_arid``     out  4     118.092 to 119.532
``axr_arcache``  out  4     118.188 to 119.052
``axr_arlen``    out  8     119.724 to 129.420
``axr_arprot``   out  3     121.068 to 122.316
``axr_arsize``   out  3     121.548 to 122.412
``axr_rvalid``   in   1     123.564
``axr_rready``   out  1     123.948
``axr_arvalid``  out  1     128.460
``axr_arready``  in   1     129.132
``axw_awaddr``   out  40    138.828 to 173.772
``axw_awlen``    out  8     142.476 to 177.708
``axw_bresp``    in   2     143.724 to 143.820
``axw_bready``   out  1     145.356
``axw_bvalid``   in   1     145.452
``axw_awready``  in   1     150.252
``axw_awvalid``  out  1     150.348
``axw_wvalid``   out  1     151.116
``axw_awburst``  out  2     151.884 to 173.964
``axw_awsize``   out  3     152.076 to 178.188
``axw_wready``   in   1     152.556
``axw_wstrb``    out  32    167.340 to 170.604
``axw_wlast``    out  1     170.028
``axw_awcache``  out  4     174.156 to 174.636
``axw_awid``     out  4     174.828 to 175.500
``axw_awprot``   out  3     177.804 to 178.092
``axw_wdata``    out  256   178.284 to 266.604
``axw_bid``      in   4     262.956 to 263.628
===============  ===  ====  ===================

West edge, M4
-------------

===============  ===  ====  ===================
Port             Dir  Bits  Range, um
===============  ===  ====  ===================
``scan_in``      in   16    5.100 to 104.844
``irq``          out  1     32.844
``presetn``      in   1     37.548
``test_mode``    in   1     38.988
``apb_pwdata``   in   32    41.772 to 51.276
``pclk``         in   1     43.788
``apb_paddr``    in   12    43.884 to 107.916
``apb_penable``  in   1     44.076
``apb_psel``     in   1     44.172
``apb_pwrite``   in   1     44.268
``apb_prdata``   out  32    44.940 to 56.652
``apb_pslverr``  out  1     45.612
``apb_pready``   out  1     54.732
``scan_en``      in   1     56.748
``scan_out``     out  16    100.140 to 102.348
===============  ===  ====  ===================

The north and east edges have no pins.

The APB refuses a write to a read-only register. A write to ``ID``, ``STATUS``, the counters, ``LAT_MIN`` or ``LAT_MAX`` completes without wait states with ``apb_pslverr`` high and changes nothing (*Cubemap reprojection engine: interface*, section Access errors). Release 1.3 did this with ECO 1 on spare cells, and release 1.4 does it in the RTL. Software that writes these registers on purpose must stop, and a bus monitor at the top will see the error.

Clocks
======

``clk`` (1.5 GHz, 666.6 ps) and ``pclk`` (100 MHz, 10 ns) are asynchronous. Everything that crosses between them does so inside the block, behind handshakes and synchronizers, so the top needs no timing relation between the two clocks at this block. Each clock has its own tree, built from its pin.

The insertion delay and skew of ``clk`` from the routed database are, in the layout checks:

======  ===============  ==============  ==========
Corner  Insertion delay  Earliest sink   Skew
======  ===============  ==============  ==========
SS      306.1 ps         284.4 ps        21.7 ps
TT      232.3 ps         215.1 ps        17.2 ps
FF      192.9 ps         175.6 ps        17.3 ps
======  ===============  ==============  ==========

They are measured from the ``clk`` port driven as the SDC drives it, without OCV derates, and the sinks are the clock pins of 22,889 registers and 20 banks. The limits are 380 ps and 60 ps at every corner (the specification, section Layout limits). The timing views give the insertion from the pin itself as their clock tree paths, with no driver, at zero slew and without OCV derates. From the earliest to the latest sink, rising, they are (hand-off):

======  ==============  ==============  ===========================
Corner  ``clk``, ps     ``pclk``, ps    ``pclk`` pins at sign-off
======  ==============  ==============  ===========================
SS      266.3 to 304.7  98.7 to 126.9   133.7 to 148.6 ps
TT      203.1 to 232.9  77.3 to 100.8   99.2 to 113.0 ps
FF      167.6 to 193.7  65.2 to 87.5    79.9 to 94.2 ps
======  ==============  ==============  ===========================

The hand-off check times the routed database at each corner on sign-off's parasitics in the same terms. The clock tree paths of both clocks agree with it, rising and falling, to 0.01 ps. With the SDC's 5% derates the ``pclk`` sinks spread from 93.7 to 138.8 ps at SS, 73.5 to 111.9 ps at TT and 61.9 to 97.9 ps at FF, over both edges. The ``pclk`` tree is judged there, within 2 ps.

Sign-off lists each clock pin at the mean of its early and late arrival, with the SDC's ``BUFx4_ASAP7_75t_L`` on the port. At the reference register of the SS model that driver adds 28.6 ps to the mean arrival of ``pclk`` and 8.1 ps to that of ``clk``. The models leave the driver out, so sign-off's ``pclk`` pins lie above the views' paths, by 21.7 to 35.0 ps at SS. The hand-off check therefore judges only ``clk`` against sign-off, within 5 ps. The models' latest ``clk`` paths of 304.7, 232.9 and 193.7 ps at SS, TT and FF stand against sign-off's latest ``clk`` pins at 302.8, 231.6 and 192.8 ps. The top times the pins with its own driver and tree in its place.

The layout checks extract the parasitics with the router's own rules, and the views carry sign-off's. With the SDC's driver added, the views put the latest ``clk`` sink at 313.5 ps at SS, 238.9 ps at TT and 198.0 ps at FF, 7.4, 6.6 and 5.1 ps later than the layout checks and within the limit (hand-off).

The port budgets below count from the clock's arrival at the block's own registers, at the register nearest their mean arrival. In sign-off's slack check that mean was 292.4, 222.9 and 184.6 ps for ``clk`` at SS, TT and FF, and 142.4, 106.9 and 87.5 ps for ``pclk``, with the SDC's driver on the clock ports. The neighbours that exchange AXI, APB, ``irq`` and scan signals with the block must therefore have their registers clocked at that mean arrival: the top's tree reaches the block's ``clk`` pin earlier than the neighbours' sinks by the block's insertion delay. Any difference between the two comes out of the budgets.

Sign-off's clock check holds the block's ``clk`` port registers of the ``func`` mode within 33.3 ps of the mean at every corner. The 867 ``clk`` port registers lie within 6.7 ps of it at SS, 5.7 ps at TT and 4.8 ps at FF, and the 606 ``pclk`` port registers within 8.7, 7.7 and 7.6 ps.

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

In sign-off's slack check the worst port slacks were:

======  ============  ===========  =============  ============
Corner  Input setup   Input hold   Output setup   Output hold
======  ============  ===========  =============  ============
SS      +13.3 ps      +29.3 ps     +88.9 ps       +109.7 ps
FF      +152.8 ps     +10.9 ps     +221.8 ps      +57.1 ps
======  ============  ===========  =============  ============

The worst input setup was ``axw_awready`` into the output packer's ``outstanding_q[5]`` at both corners. The worst output setup was ``axr_arvalid`` at SS and ``irq`` at FF. The worst input hold was ``apb_pwdata[14]`` into the APB registers' ``gen_rot[7].element_q[14]`` at SS and ``apb_pwdata[1]`` into ``fp_lon_q[1]`` at FF, and the worst output hold was ``scan_out[2]`` at both corners. The table leaves out the reset paths, which have a bound and no budget. Sign-off's report gave one of them, the path from ``rst_n`` to ``axr_arvalid``, as its worst output setup at every corner, with +55.9 ps of slack under the reset's bound at SS. The timing views reproduced the table to 4.0 ps at SS and 1.6 ps at FF (section Views).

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
- From release 1.4 ``presetn`` also passes a three-stage reset synchronizer of ``clk``. While that copy is asserted the core takes no command request and no snapshot acknowledge from the APB side, whose registers may not have seen a ``pclk`` edge yet. After a power-up with both resets at their minimum lengths, release 1.3 could run a frame that nobody started, or raise ``irq`` with no enable written.
- ``IRQ_ENABLE`` reads the core's enables, so after a core reset it reads zero until software writes it again. ``presetn`` leaves it. A command that was open when ``rst_n`` fell is executed after the reset ends.
- When both resets meet an open command, the command is dropped. They count as meeting when ``presetn`` falls before the core leaves its reset (*Cubemap reprojection engine: interface*, section Where requests meet).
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
M7     0.544      20         14 each   VSS centre x = 12.16, VDD centre x = 13.248, and
                                       one more pair at x = 262.16 and 263.248
M6     0.288      5.4
M5     0.12       5.4
=====  =========  =========  ========  ==============================================

The VSS and VDD straps of a pair are 1.6 um apart (the flow's settings, GRID). The top feeds every M9 strap, either with its own M9 straps on the same places or from above. The VDD strap of a fourteenth pair would lie at x = 270.36 um, beyond the core, so VDD has 13 M9 straps, the last at x = 250.36 um. The M7 straps land the vias from M6 to M8. The last pair of their 20 um pitch stands at the west edge of the east bank column (banks 7 and 15), so one more pair at x = 262.16 um (VSS) and 263.248 um (VDD) feeds that column. The VDD straps on M8 end on that extra M7 strap at x = 263.52 um, and east of it VDD has no strap on M7, M8 or M9. The M5 straps keep the 5.4 um pitch over the whole core, 50 of each net, with no strap off the pitch.

The bottom of the grid is thinner below the south bank row. In the band from x = 6 to 261 um and y = 93.5 to 127.5 um, below the banks' keep-out, each M5 strap joins only two rails of its net in three, and the stacks of V2 to V4 to the third rail are left out, with the pattern shifted from strap to strap. The flow takes these stacks out at the start of global routing to free M2 and M4 tracks in that band. The band holds 47 straps and 63 rails of each net, and 1,974 of its 5,922 stacks are gone. The pins and the M9 and M8 straps do not change, and neither do the M5 straps themselves, so the level above sees the same block.

In sign-off's IR check the static drop was 2.05% on VSS (14.4 mV) and 1.91% on VDD (13.3 mV), against the specification's 3%, with ideal supplies at the 14 VSS and 13 VDD straps on M9. The worst point of both nets was on bank 8, at (64.01, 194.784) um on VSS and (64.01, 195.168) um on VDD, well north of the thinned band. Inside the band the worst drop was 8.9 mV on VSS, at about (206.2, 127.4) um, and 8.2 mV on VDD, at about (111.2, 98.0) um. The IR and power checks take each bank at the power of its typical view on the workload test, about 4.2 mW, plus the 3 mW that the limits give a bank at full access, 7.2 mW in all. In sign-off's power check the block's power at TT on the workload test was 205.9 mW, 144.4 mW of it in the banks. The drop of the top's own grid comes on top of these figures.

Test
====

The 16 chains hold 23,797 flip-flops, chains 0 to 14 on ``clk`` and chain 15 on ``pclk``, and no chain mixes the clocks. Each chain keeps the flip-flops that placement gave it and is ordered by clock leaf once the tree is built. ``scan_en`` selects shift and is also the test enable of every clock gate. ``test_mode`` bypasses the three reset synchronizers, so that the resets act as plain inputs during test. Chain lengths are from the scan flush of the netlist checks:

=============================  ===========  ===============
Chain                          Flip-flops   ``scan_out``
=============================  ===========  ===============
0, 2, 4, 6, 8, 10, 12          1525 each    inverted
1, 3, 5, 7, 9, 11, 13          1526 each    true
14                             1526         true
15                             914          true
=============================  ===========  ===============

The scan flip-flops have an inverting output only, so a chain of odd length comes out inverted at ``scan_out``. The tester takes each chain's polarity from this table. The nine flip-flops of the reset synchronizers keep their asynchronous clear and are in no chain. The 112 spare flip-flops are in no chain either. Their clock, data, scan input and scan enable are tied low.

Shift runs at 200 MHz: the ``shift`` mode SDC gives both clocks 5 ns, holds ``scan_en`` and ``test_mode`` at 1, and gives every port 2000 ps against its clock's mean arrival. Chain 15 and the APB ports are on ``pclk``, all other ports on ``clk``. ``presetn`` has its 2000 ps against both clocks, because it also clears the ``clk`` synchronizer of the APB reset.

Views
=====

``make handoff`` writes the views of a layout into a folder of its own and checks them against that layout and its sign-off run. On release 1.4 all 56 lines passed. They check the sign-off verdict, the LEF against the DEF, the netlist against the netlist checks, the three SPEFs against sign-off's parasitics (168.576 pF of wire on 144,099 nets), every port's setup and hold slack in the SS, TT and FF models against sign-off's, within 5 ps where a model reads better and 10 ps where an output reads worse, each model's clock tree paths against the routed database (section Clocks), and the SDCs of both modes.

===============================  ========================================================================
View                             Contents
===============================  ========================================================================
``reproject.gds``                the GDS of the layout, the file that sign-off read
``reproject.lef``                abstract: size, 816 signal pins, VDD and VSS on M9 and M8, obstructions
                                 on M1 to M7. The pins are not where release 1.3 had them
``reproject.v``                  the final netlist, which the equivalence check proved equal to the RTL
``reproject_SS.spef``            parasitics, equal to those of the sign-off checks
``reproject_TT.spef``            the same parasitics as at SS and FF, since one set of extraction rules
``reproject_FF.spef``            serves every corner. The three files differ only in their date line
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
- Each model names, in a comment, the reference register of the budgets and its arrival from the pin, without and with the SDC's driver. Timed with those arrivals and the budgets above, the models gave the slacks of sign-off's slack check as in the table below (hand-off). Sign-off keeps only the worst path of each end, so an input is compared where sign-off recorded it, and a model may read it worse. The differences come from the router's timer, which wrote the models, against the timer of sign-off on slow slews.
- The reference register in the SDCs is the one that the router's timer finds nearest the mean arrival. The register in a model's comment is picked without the driving cells. The budgets refer to the SDC's. The SDCs name another register than sign-off's for ``clk`` at every corner and for ``pclk`` at SS and FF, and the same ``pclk`` register at TT. The models name the SDCs' ``clk`` register at every corner and another ``pclk`` register. The models' mean arrivals with the SDC's driver agree with sign-off's to 0.1 ps at every corner.

======  =============================  ============================  ========================
Corner  Outputs, model minus sign-off  Inputs, most above sign-off   Worst slack of each kind
======  =============================  ============================  ========================
SS      -2.5 to +0.2 ps                +4.9 ps                       within 4.0 ps
TT      -1.5 to +0.2 ps                +2.5 ps                       within 2.4 ps
FF      -3.2 to +0.1 ps                +1.7 ps                       within 1.6 ps
======  =============================  ============================  ========================

Sign-off's worst port slacks at TT, which the section Port budgets leaves out, were +104.4 ps for input setup, +22.5 ps for input hold, +186.8 ps for output setup and +76.8 ps for output hold.

Estimates
=========

The kit has one view of ``fakeram_256x64``, at typical conditions, and the same view serves at SS, TT and FF. The banks are derated by 10% in the SDC for that reason. These figures rest on it and are estimates:

- the three timing models, which the libraries mark as estimates in their comment, and every slack of sign-off's slack check, since paths into and out of the banks are part of the block's timing;
- the clock insertion and skew, whose sinks include the 20 bank clock pins;
- the IR drop and the power, which add 3 mW for each bank to the power of its typical view.

No port's worst path in sign-off's slack check starts or ends at a bank.

Figures to refresh after a new layout
=====================================

The die, the core, the pin layers and edges, the grid's widths and pitches, the budgets and the reset lengths are fixed by the specification and the flow settings. The next layout changes the figures below, which are then taken again from its own runs:

- the bank positions, the number of M7 and M9 straps of each net, any M5 strap off the pitch and the thinned stacks below the south row (from the new DEF and the global route log),
- the pin centres in the two pin tables (from the new DEF, or the new LEF abstract),
- the wire lengths by layer, the clock nets with double spacing, and the closest wire and via to the edge between pins,
- the spare cells that an ECO takes,
- the insertion delay, earliest sink and skew of ``clk`` (new layout checks),
- the clock tree paths of the timing models, their latest sink against sign-off's latest clock pin, the driver's share at the reference register, the ``pclk`` pins at sign-off, the mean arrivals at the reference register and the spread of the port registers (new hand-off and sign-off runs),
- the worst port slacks, and the models' largest difference from them,
- the IR drop, its worst point, the drop in the thinned band, the power of the banks and of the block (new sign-off run),
- the chain lengths and polarities (new netlist checks),
- the hand-off check's result.

Each of these is taken from one run of the new layout, and the runs table at the top names it.
