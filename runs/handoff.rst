Hand-off views
==============

We wrote the hand-off views of the routed layout of commit ef7c145, the one that the whole sign-off run passed (run record *Layouts at RTL freeze*), and checked them against that layout and that run:

.. code-block:: text

   make handoff FLOW_DIR=build/exp12 HANDOFF_DIR=build/h8_handoff HANDOFF_SIGNOFF=build/signoff_r3

The working tree was at commit dc6880f, with the four hand-off files (``scripts/handoff.mk``, ``handoff_views.tcl``, ``handoff_corner.tcl`` and ``handoff_check.py``) changed as this record describes and not yet committed. The run took 2 min 32 s on 6 threads. It read the layout's DEF, database, GDS and final netlist and wrote nothing beside them. The views stay in ``build/``. All 40 checks passed.

What was built
--------------

- the GDS and the final netlist, copied;
- the LEF abstract and the SPEF, in one OpenROAD session, which reads the DEF;
- for SS and for FF, a session of the router with only that corner's libraries, which writes the timing model and the ``func`` and ``shift`` SDCs as read at that corner.

What the first version got wrong
--------------------------------

**The abstract.** ``write_abstract_lef -bloat_occupied_layers`` obstructs every layer in use over the whole die, the six implant layers included. The 816 pins lay under the obstructions of M4 and M5, and M8 and M9 were closed, although they carry only the supply mesh. The abstract is now written from the database. M1 to M7 are obstructed except a window around each pin, the pin grown by the layer's spacing along the edge and behind it. The M8 and M9 straps go into the VDD and VSS pins, and nothing else is on those layers.

**The parasitics.** The router's extractor gave 177.9 pF of wire, against 161.738 pF in sign-off's parasitics, and some nets less: the net after ``scan_in[7]``'s input buffer had 7.22 fF against 8.24 fF. The first version's SS model, written on that SPEF, put the setup slack of ``scan_in[7]`` 15.5 ps above sign-off's. The SPEF now comes from OpenROAD's extractor with the platform's rules and the cut resistances of its RC script, as sign-off's does. It equals sign-off's file line for line except ``*DATE``, and the router reads it for the models. The flow keeps the router's extractor for its own reports.

**The clock-to-output arcs.** ``write_timing_model`` leaves the SDC's OCV derates out of these arcs. At SS the late arc of ``irq`` read 502.1 ps, where the derated timer in the same session gave 530.4 ps. OpenROAD's ``write_timing_model`` on sign-off's own database gave 503.4 ps, so it was no help there. The setup and hold arcs did carry the derates, to within 0.3 ps, except one 5 ps off (``axw_wready``). Each sequential arc is now moved to the derated timer's time at zero slew and, on outputs, at the SDC's load. The arcs of the two resets, which only ``set_max_delay`` bounds, and the combinational arcs from ``presetn`` stay as written. At SS 2864 tables moved and 176 stayed.

**Smaller points.** The area was the cells' 36,312.9 um2 and is now the die's 62,836.3 um2. Nothing marked the models as estimates, and a comment in each library now does. Only the ``func`` SDC was written, at SS; now both modes are written at each corner, because the reference register of the budgets depends on the corner. ``make handoff`` named the layout database as a prerequisite. The layout stages' stamps would then have been rewritten in the flow folder, and a changed setting would have rebuilt the layout. The target now takes the layout as it stands and stops if a file is missing.

The two known traps stay handled. Each corner's model comes from a session with only that corner's libraries, and the model's SDC is the ``func`` SDC without ``set_driving_cell``. The driving cells are read back only at the end of the session, to measure the budget reference as sign-off does.

How the check compares
----------------------

``scripts/handoff_check.py`` prints one line per check, and a file it cannot read or a figure it cannot find is a FAIL. It checks:

- the sign-off run's verdict, and that the DEF and the handed GDS are the files that sign-off read (by their hashes in its report);
- the LEF against the DEF: size, each pin's name, direction, layer, edge and rectangle, the VDD and VSS shapes against the DEF's M9 pins and its M8 and M9 special wires, obstructions covering M1 to M7 except near pins, no obstruction on M8 and M9, no wire or via of another net in a pin window (the DEF's routing within 1 um of the edges, with the technology LEF's widths and vias), and no signal wire on M8 or M9;
- that the netlist is the flow's final one, that the equivalence check proved it (its input is this netlist less ``scan_out``), and that the scan flush and four-state checks passed on it;
- each SPEF's total wire capacitance against sign-off's figure for the corner;
- each model: the estimate comment, a session that read only its corner's libraries, every port with its direction, the die's area, clock pins with clock tree paths, and the insertion delay against the layout clock check;
- each model's port slacks against sign-off's. The budgets come from the handed SDC. The reference arrival is sign-off's (from its tables and reports), moved to the model's clock pin by the difference that the model states between its arrival without and with the SDC's driver. Inputs are driven as sign-off drives them, with the driving cell's added delay and slew from the kit's library. A model may read at most 5 ps better than sign-off at any port, an output at most 10 ps worse, and the worst slack of each kind must agree within 5 ps. Inputs may read worse without a bound, since sign-off keeps the worst path of each end only: ``apb_paddr[3]`` shows in its tables only at ends where another start is worse;
- that FF's clock-to-output arcs are faster than SS's;
- each SDC against sign-off's effective SDC of the same mode and corner, statement by statement, with the budgets' reference register left out;
- that the models' SDC has no ``set_driving_cell``.

Results
-------

Lines of ``check.txt``:

.. code-block:: text

   PASS  lef/pins                       816 signal pins, name, direction, layer, edge and rectangle as in the DEF: 698 south on M5, 118 west on M4
   PASS  lef/supply                     VDD 14 M9 and 11 M8 straps, VSS 14 M9 and 11 M8 straps as the DEF's pins and special wires
   PASS  lef/obstructions               M1 to M7 obstructed over the die but for windows at 816 pins, up to 0.108 um deep; none on M8 and M9
   PASS  lef/access                     816 pin windows hold no wire or via of another net (3162 routed shapes within 1 um of the edges on the pin layers, from the DEF)
   PASS  spef/SS                        167387 nets, 161.738 pF of wire, sign-off's SS parasitics 161.738 pF
   PASS  liberty/SS/reference           mean arrival at the budget reference with the SDC's drivers: clk 295.7 ps (sign-off 295.7), pclk 153.6 ps (sign-off 153.5)
   PASS  liberty/SS/clocks              insertion delay at zero slew, rise: clk 265.0 to 314.6 ps; with the SDC's driver 323.4 ps, layout clock check 321.8 ps; ...
   PASS  liberty/SS/output_setup        406 ports, model minus sign-off -6.9 (apb_prdata[8]) to -0.0 ps (axr_araddr[9]), 388 within 5 ps; worst 97.4 ps, sign-off 97.5 ps (estimate: ...)

The first version's views, written by its scripts from the same layout, and checked the same way. Its models were given the new models' reference lines, since they state none, and its folder the new SDCs, since it wrote only one:

==========================================  ======================  =====================
Figure                                      First version           Now
==========================================  ======================  =====================
pins under obstructions                     816                     0
M8 and M9                                   obstructed              supply pins only
SPEF wire capacitance (sign-off 161.738)    177.897 pF              161.738 pF
model area                                  36,312.9 um2            62,836.3 um2
SS output setup, model minus sign-off       +17.7 to +36.2 ps       -6.9 to 0.0 ps
SS output hold                              +12.8 to +28.7 ps       -0.1 to +0.1 ps
SS input setup, highest                     +15.5 ps                +3.7 ps
SS input hold, highest                      +14.8 ps                +4.3 ps
FF output setup                             +8.9 to +20.4 ps        -3.2 to 0.0 ps
FF output hold                              +6.3 to +14.4 ps        0.0 to +0.1 ps
checks passed                               23 of 40                40 of 40
==========================================  ======================  =====================

The LEF read into OpenROAD as one block with 818 terminals and 942 obstruction rectangles, and both models read into OpenSTA, without a warning.

The check on broken views
-------------------------

A copy of the views with ``apb_pwdata[21]`` moved one M4 track up in the LEF (onto the track where an M4 wire of ``apb_pwdata[7]`` runs) and the late ``irq`` arc of the SS model 30 ps early:

.. code-block:: text

   $ make handoff-check FLOW_DIR=build/exp12 HANDOFF_DIR=build/h8_bad HANDOFF_SIGNOFF=build/signoff_r3
   FAIL  lef/pins                       816 signal pins, name, direction, layer, edge and rectangle as in the DEF: 698 south on M5, 118 west on M4; 1 wrong, first apb_pwdata[21]: LEF [('M4', [0.0, 56.976, 0.084, 57.0])] against DEF M4 [0.0, 56.928, 0.084, 56.952]
   FAIL  lef/obstructions               M1 to M7 obstructed over the die but for windows at 816 pins, up to 0.108 um deep; none on M8 and M9; a pin on M4 at [0.0, 56.976, 0.084, 57.0] lies under an obstruction
   FAIL  lef/access                     816 pin windows hold no wire or via of another net (3162 routed shapes within 1 um of the edges on the pin layers, from the DEF); 1 pins have no window, first at [0.0, 56.976, 0.084, 57.0]
   FAIL  liberty/SS/output_setup        406 ports, model minus sign-off -6.9 (apb_prdata[8]) to +30.0 ps (irq), 387 within 5 ps; worst 113.8 ps, sign-off 97.5 ps (estimate: fakeram_256x64 has a typical view only)
   make: *** [scripts/handoff.mk:51: handoff-check] Error 1

The other 36 lines passed. A second copy had its SS model written from the ``func`` SDC with its driving cells and its FF model from a session with the SS and FF libraries both loaded. The check failed on eight lines, among them:

.. code-block:: text

   FAIL  liberty/SS/clocks              ...; clk latest 314.6 ps with the driver, layout clock check 321.8
   FAIL  liberty/SS/input_setup         297 ports, model minus sign-off -501.1 (apb_paddr[3]) to -4.5 ps (axr_rdata[150]), 11 within 5 ps; worst 4.9 ps, sign-off 10.7 ps; ...
   FAIL  liberty/FF/session             the session read 15 FF cell libraries and 15 of other corners, e.g. asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz
   FAIL  sdc/model                      the models were written from reproject_model.sdc: 2 clocks, 2 set_driving_cell lines

Changes for the release layout
------------------------------

The views of the layout with 20 um channels (the flow of commit 4c89046), checked against sign-off's slack, power and IR checks on the same DEF, failed two kinds of line that did not depend on the run being partial:

- ``liberty/SS/reference``: the check takes sign-off's late and early arrival at its budget reference from an input path of the clock in sign-off's path reports. Those reports hold the worst paths only, and on this layout no input path of ``clk`` at SS. The model's own late and early arrivals now stand in where sign-off reports none, once the mean arrival agrees with sign-off's within 5 ps, and the line says so.
- ``liberty/SS/clocks`` and ``liberty/FF/clocks``: the model's latest ``clk`` pin with the SDC's driver was 321.3 ps at SS against 315.5 ps in the layout clock check, over the 5 ps bound, because the layout check times the router's own extraction and the models sign-off's parasitics. The model's latest ``clk`` pin is now compared with sign-off's latest ``clk`` pin (the clock pins listed in sign-off's timing tables), on the same parasitics: 312.6 against 313.9 ps at SS and 200.9 against 200.8 ps at FF. The layout check's figure is shown beside it and not judged. ``pclk`` is shown and not judged either: its weak driving cell gives its pins a slow slew at sign-off, which the model's zero-slew figure leaves out (107.8 against 126.9 ps at SS).

With these changes every model line passed on that layout. A copy of its SS model with the latest ``clk`` path 10 ps early failed ``liberty/SS/clocks`` (``clk latest 302.6 ps, sign-off's latest clock pin 313.9 ps``). On the views of ef7c145, whose layout checks are no longer in the build, the two clock lines now fail for want of the layout clock check's figure.

TT model and the pclk tree
--------------------------

We added a model at TT and a check of each model's clock trees against the routed database, and ran the whole target on the release 1.0 layout and its sign-off run, from the clean clone of commit c109dce, writing only into our own folder:

.. code-block:: text

   make handoff THREADS=2 FLOW_DIR=$R/flow HANDOFF_DIR=build/handoff_tt HANDOFF_SIGNOFF=$R/signoff/reproject \
     LAYOUT_CHECKS_DIR=$R/layout_checks NETLIST_CHECK_DIR=$R/netlist_checks

``$R`` is the clone's ``build`` folder. The working tree was at commit 7db73b9, with the four hand-off files changed as below and not yet committed. It was run twice, the second time after comments were edited, and took 331 s and 309 s on 2 threads, where the same command with the scripts of 7db73b9 (SS and FF only) took 207 s. All 56 lines passed both times, with the same output.

**TT.** ``HANDOFF_CORNERS`` is now SS TT FF, and the TT model comes from a session of its own with only the TT libraries, like the other two. Sign-off reports TT in the same places as SS and FF: the port slacks in ``timing/func/TT/sta.tsv`` (406 output setup and 406 output hold ends, and the setup and hold paths that start at ports), the clock pins and the budget reference in the same file, the path reports beside it, ``effective.sdc`` of both modes, ``parasitics/TT.spef`` and the wire capacitance at TT in ``report.json``. Nothing is missing at TT, so no figure of another corner stands in. As at FF, the TT path reports contain input paths of ``clk`` in the setup report only, so the early arrival at the ``clk`` reference is derived from sign-off's mean and the late arrival, as the check already did. The corner order check now compares each pair of neighbouring corners, SS with TT and TT with FF.

**The pclk tree.** The models' clock tree paths are the earliest early and the latest late sink arrival without the SDC's OCV derates, from the pin at zero slew. Sign-off lists each clock pin at the mean of its early and late arrival, with the SDC's ``BUFx4_ASAP7_75t_L`` on the port. In a router session on the release database with sign-off's SS parasitics and the models' SDC, that mean at the latest ``pclk`` pin went from 103.1 to 126.9 ps when the driving cells were added, and at the latest ``clk`` pin from 305.9 to 314.0 ps. Sign-off's figures are 126.9 and 313.9 ps. The driver on ``pclk`` is therefore what puts sign-off's pins some 20 ps above the model, and on ``clk`` the driver and the mean nearly cancel.

Each corner's session now times the routed database first, on sign-off's parasitics of that corner (``parasitics/SS.spef`` and so on, or the flow's extraction where sign-off has none), with the models' SDC, and writes the earliest and latest sink of each clock, rise and fall, with and without the derates, to ``run/latency_<corner>.tsv``. It then reads the handed SPEF over every net and the SDC again, which brings back the derates, and writes the model as before. The SS and FF models so written are byte for byte those of the unchanged scripts, except the comment, which now also says that the clock tree paths carry no derates. The check's new ``liberty/<corner>/latency`` line compares the model's ``min_clock_tree_path`` and ``max_clock_tree_path`` at zero slew with these figures. It judges every clock except ``clk``, whose tree the clocks line judges against sign-off's pins, and shows ``clk`` beside it.

The tolerance is 2 ps. Both sides come from the router's timer on the same database, libraries, SDC and parasitics, and they agree to the model's rounding (0.00 ps at all three corners, for both clocks). The 2 ps cover the flow's extraction where it stands in: timed in a router session on the flow's ``reproject.spef`` at SS, the ``pclk`` sinks moved by at most 0.65 ps and the ``clk`` sinks by up to 5.9 ps, which is one more reason why ``clk`` is not judged in this line.

**Paths of another checkout.** Sign-off and the layout checks record their inputs relative to the checkout they ran in (``build/flow/final/reproject.def``). Pointed at the clone, the run with the scripts of 7db73b9 therefore failed the ``def`` and ``gds`` lines and both clock lines, although the files were the same. The check now takes a recorded path relative to the current folder or to any folder above the run's own, and accepts it only where it names the same file, so a copy still fails (below).

New lines on the release layout:

.. code-block:: text

   PASS  spef/TT                        166628 nets, 157.736 pF of wire, sign-off's TT parasitics 157.736 pF
   PASS  liberty/SS/latency             clock tree paths at zero slew without derates against the routed database on sign-off's SS parasitics, rise/fall in ps: clk (24651 sinks) earliest 256.7/267.8, database 256.7/267.8, latest 312.6/325.6, database 312.6/325.6, with the SDC's derates 243.8 to 341.9, not judged here; pclk (901 sinks) earliest 89.9/94.1, database 89.9/94.1, latest 107.8/114.4, database 107.8/114.4, with the SDC's derates 85.4 to 120.1; largest difference 0.00 ps (...)
   PASS  liberty/TT/reference           mean arrival at the budget reference with the SDC's drivers: clk 220.7 ps (sign-off 220.7), pclk 92.5 ps (sign-off 92.6)
   PASS  liberty/TT/clocks              insertion delay at zero slew, rise: clk 197.6 to 240.7 ps; latest clock pin at sign-off 241.2 ps; with the SDC's driver 246.7 ps, layout clock check 240.6 ps on the router's extraction; pclk 68.8 to 84.3 ps; latest clock pin at sign-off 95.3 ps, not judged here (...)
   PASS  liberty/TT/latency             ... pclk (901 sinks) earliest 68.8/71.2, database 68.8/71.2, latest 84.3/88.0, database 84.3/88.0, with the SDC's derates 65.3 to 92.3; largest difference 0.00 ps (...)
   PASS  liberty/TT/input_setup         296 ports, model minus sign-off -379.4 (apb_paddr[3]) to +1.9 ps (apb_pwdata[27]), 294 within 5 ps; worst 123.9 ps, sign-off 122.6 ps; ...
   PASS  liberty/TT/input_hold          301 ports, model minus sign-off -65.2 (apb_paddr[7]) to +2.4 ps (apb_pwdata[4]), 299 within 5 ps; worst 23.5 ps, sign-off 21.9 ps (...)
   PASS  liberty/TT/output_setup        406 ports, model minus sign-off -6.3 (apb_prdata[10]) to +0.1 ps (scan_out[15]), 377 within 5 ps; worst 182.1 ps, sign-off 182.2 ps (...)
   PASS  liberty/TT/output_hold         406 ports, model minus sign-off -0.1 (scan_out[15]) to +0.1 ps (scan_out[0]), 406 within 5 ps; worst 88.6 ps, sign-off 88.6 ps (...)
   PASS  liberty/FF/latency             ... pclk (901 sinks) earliest 57.0/58.8, database 57.0/58.8, latest 71.0/73.6, database 71.0/73.6, with the SDC's derates 54.1 to 77.2; largest difference 0.00 ps (...)
   PASS  liberty/corners                3248 output arcs are faster at TT than at SS and at FF than at TT

The other new lines are ``liberty/TT/estimate``, ``session``, ``ports`` and ``area``, and ``sdc/func/TT`` and ``sdc/shift/TT``, all as at SS and FF.

=====================================  =====================  ==========================
Figure                                 Before                 Now
=====================================  =====================  ==========================
corners with a model                   SS, FF                 SS, TT, FF
``pclk`` tree of the models            shown, not judged      judged, 0.00 ps off at each
SPEFs                                  2                      3
check lines passed on the release      40 of 40 (in clone)    56 of 56 (from this tree)
runtime on 2 threads                   207 s                  309 to 331 s
=====================================  =====================  ==========================

Two copies of the views had faults put in by hand and were checked with ``make handoff-check`` and the arguments above. The first, ``build/handoff_tt_bad_a``, had the late ``irq`` arc of the TT model 30 ps early, the setup arc of ``axw_wready`` and the hold arc of ``apb_pwdata[13]`` 30 ps lower, the early arc of ``axr_araddr[34]`` 30 ps later, the latest ``clk`` tree path at TT 10 ps later, the latest ``pclk`` path 10 ps later at SS and TT, and the earliest 10 ps earlier at FF. Eight lines failed and 48 passed:

.. code-block:: text

   FAIL  liberty/SS/latency             ... pclk (901 sinks) earliest 89.9/94.1, database 89.9/94.1, latest 117.8/124.4, database 107.8/114.4, ...; largest difference 10.00 ps (...); pclk latest rise 117.8 ps, database 107.8 ps; pclk latest fall 124.4 ps, database 114.4 ps
   FAIL  liberty/TT/clocks              insertion delay at zero slew, rise: clk 197.6 to 250.7 ps; ...; clk latest 250.7 ps, sign-off's latest clock pin 241.2 ps
   FAIL  liberty/TT/latency             ... pclk (901 sinks) earliest 68.8/71.2, database 68.8/71.2, latest 94.3/98.0, database 84.3/88.0, ...; pclk latest rise 94.3 ps, database 84.3 ps; pclk latest fall 98.0 ps, database 88.0 ps
   FAIL  liberty/TT/input_setup         296 ports, model minus sign-off -379.4 (apb_paddr[3]) to +31.3 ps (axw_wready), 293 within 5 ps; worst 128.2 ps, sign-off 122.6 ps; ...
   FAIL  liberty/TT/input_hold          301 ports, model minus sign-off -65.2 (apb_paddr[7]) to +32.3 ps (apb_pwdata[13]), 298 within 5 ps; worst 23.5 ps, sign-off 21.9 ps (...)
   FAIL  liberty/TT/output_setup        406 ports, model minus sign-off -6.3 (apb_prdata[10]) to +29.9 ps (irq), 376 within 5 ps; worst 208.1 ps, sign-off 182.2 ps (...)
   FAIL  liberty/TT/output_hold         406 ports, model minus sign-off -0.1 (scan_out[15]) to +30.0 ps (axr_araddr[34]), 405 within 5 ps; worst 88.6 ps, sign-off 88.6 ps (...)
   FAIL  liberty/FF/latency             ... pclk (901 sinks) earliest 47.0/48.8, database 57.0/58.8, ...; pclk earliest rise 47.0 ps, database 57.0 ps; pclk earliest fall 48.8 ps, database 58.8 ps
   make: *** [scripts/handoff.mk:55: handoff-check] Error 1

The second, ``build/handoff_tt_bad_b``, was given with a copy of the DEF (``HANDOFF_DEF``) and had, at TT: no "Estimate" in the model's comment, ``scan_out[15]`` as an input, the area of the cells, the ``pclk`` reference 10 ps later with the driver, the late arc of ``axr_arlen[2]`` 300 ps later, an SS library in the session's log, 1 pF more on one net of the SPEF, one APB output budget of 4400 ps in the ``func`` SDC, the hold uncertainty of ``clk`` gone from the ``shift`` SDC, a cut line in ``latency_TT.tsv`` and no ``latency_FF.tsv``. Sixteen lines failed, among them:

.. code-block:: text

   FAIL  def                            sign-off's inputs have no build/handoff_tt_bad_b/reproject.def
   FAIL  spef/TT                        166628 nets, 158.736 pF of wire, sign-off's TT parasitics 157.736 pF
   FAIL  liberty/TT/estimate            the library says "fakeram_256x64 has one typical view, used at every corner. S..."
   FAIL  liberty/TT/session             the session read 15 TT cell libraries and 1 of other corners, e.g. asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz
   FAIL  liberty/TT/ports               816 pins, 816 port bits with their direction; wrong or missing: scan_out[15]
   FAIL  liberty/TT/area                36312.9000 um2, die 62836.3008 um2
   FAIL  liberty/TT/reference           mean arrival at the budget reference with the SDC's drivers: clk 220.7 ps (sign-off 220.7), pclk 102.5 ps (sign-off 92.6)
   FAIL  liberty/TT/latency             latency_TT.tsv line 19 is not understood: sink	pclk	901	none	max	rise
   FAIL  liberty/FF/latency             no file build/handoff_tt_bad_b/run/latency_FF.tsv
   FAIL  liberty/corners                3244 output arcs are faster at TT than at SS and at FF than at TT; 2 are not, first axr_arlen[2] cell_rise late 687.4 at TT, 537.7 at SS
   FAIL  sdc/func/TT                    1 of sign-off's statements missing, 1 extra, e.g. set_output_delay 4500.000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin REFERENCE [get_p
   FAIL  sdc/shift/TT                   1 of sign-off's statements missing, 0 extra, e.g. set_clock_uncertainty -hold 8.000 clk

The four TT slack lines failed with them, from the moved reference, the arc and the budget. Every new line failed at least once.

Open points
-----------

- The models are up to 9.5 ps worse than sign-off on the ``pclk`` outputs at SS and 6.3 ps at TT (``apb_prdata``), and 377 of 406 outputs are within 5 ps at both. On the layout of ef7c145 the router's timer read the slow nets after ``u_apb_reset.release_q[2]`` later than sign-off did. The check allows 10 ps on that side.
- Inputs are compared one way only. Where sign-off recorded a port at an end that another start dominates, the model reads far worse (``apb_paddr[3]``, -583.2 ps at SS on the release layout), and nothing checks those ports from the other side.
- The arcs of ``rst_n`` and ``presetn`` and the combinational arcs from ``presetn`` to the APB outputs carry no OCV and are not compared.
- The clocks line compares the model's latest ``clk`` sink, without derates and driver, with sign-off's mean of early and late with the driver. The two agree within 1.3 ps at every corner because the driver and the mean nearly cancel on ``clk``. The latency line shows the like-for-like figures for ``clk`` but does not judge them.
- The reference register named in each model's comment is picked without the driving cells, the one in the handed SDCs with them. At TT they differ for both clocks and at FF for ``pclk``. The check compares the mean arrivals, which agree within 0.1 ps, not the names.
- The flow's extraction as the parasitics of the latency timing was not run through ``make handoff``, since the sign-off run has a SPEF of every corner. Only the make variable (``make -n``) and the timing of one session on it at SS were seen.
- The SPEF check compares the total capacitance, and the line-for-line match with sign-off's file was seen by hand once.
- With both corners' libraries loaded, the router's FF model still had the FF clock-to-output arcs. The check found that session by its log, its inputs and its SDCs, not by its outputs.
- The GDS is checked by its hash only, so sign-off's DRC and LVS stand for it.
