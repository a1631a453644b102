Release 1.0
===========

Release 1.0 is commit c109dce. We cloned it into an empty folder and ran, on 6 threads and with the sign-off command at ``-j 3``:

.. code-block:: text

   make signoff SIGNOFF_ARGS=--record     # 7,990 s: synthesis, the flow to GDS, the whole sign-off run, layout and netlist checks
   make handoff                           # 140 s: the hand-off views and their check

Both ended with exit code 0. The flow took 5 minutes from synthesis to the GDS and rebuilt the DEF of the layout with 20 um channels byte for byte (``runs/global_route_overflow.rst``), so the pictures in ``doc/`` show this layout. ``runs/signoff.csv`` is the record that this run wrote.

Sign-off
--------

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 249 s
   PASS  lvs          7 of 7 items passed, 565 s
   PASS  electrical   13 of 13 items passed, 1431 s
   PASS  slack        45 of 45 items passed, 1439 s
   PASS  bench        16 of 16 items passed, 2410 s
   PASS  coverage     3 of 3 items passed, 2483 s
   PASS  ir           2 of 2 items passed, 2988 s
   PASS  gatesim      24 of 24 items passed, 6084 s
   PASS  drc          3 of 3 items passed, 7225 s
           note: the deck ran on 129 of the die's 644 windows; --seed draws others
           note: 80133 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 7420 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS reproject: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Size, placement, design, structure, grid, crossings, macros, parasitics, corners, power, the RTL check, routing, exceptions, constrained paths, clocks and the SDC check passed as well. The pending list is empty. Frozen, antenna, rebuilt, levels and faults do not apply to this configuration. The lock check is not applicable in a clone that has no locked limits beside it. In a second clone of commit c109dce beside them, ``signoff run signoff/reproject.toml --only lock`` passed (2 of 2 items), and the limits file of the commit equals the locked one byte for byte. The goals include the die area: 62,836.3 um2 against at most 62,836.4.

Timing and power rest on the kit's typical-only SRAM view and the limits' SRAM power, so they are estimates:

====== ============ ============ ================================
Corner Setup, func  Hold, func   Setup / hold and removal, shift
====== ============ ============ ================================
SS     +12.5 ps     +22.3 ps     +481.9 / +22.3 ps
TT     +122.6 ps    +14.7 ps     +645.7 / +14.7 ps
FF     +173.1 ps    +9.7 ps      +738.7 / +9.7 ps
====== ============ ============ ================================

- Static IR drop: VSS 2.15% (15.0 mV, at bank 4), VDD 1.97% (13.8 mV, at bank 3), each rail fed at its 14 M9 pin straps.
- Power: 205.5 mW, 144.3 mW of it in the banks.
- Bench: all twelve runs pass; the workload runs at 1.7246 pixels per clock and the latency is 34 cycles in every run. Gate-level simulation passed all twelve runs on the synthesized and the final netlist, from four start states each, so the read-order check of the bench has now run on both netlists too.
- Coverage: 1,577 of 1,577 lines and 609 of 610 branches; the open branch is ``rtl/tile_fetch.sv``, line 527.
- Mutants: 27 of 30 caught over all modules (26 needed) and 19 of 20 in control logic (14 needed).
- 123,772 cells after synthesis, 155,458 placed, 22,356.7 um2 of standard cells, wire 1,030 mm.

Layout and netlist checks
-------------------------

.. code-block:: text

   skew                     40.9       60.0  PASS     (SS; TT 29.1, FF 27.0 ps)
   insertion delay         315.5      380.0  PASS     (SS; TT 240.6, FF 199.9 ps)
   SLVT share                6.3       25.0  PASS
   utilization             60.4%      62.0%  PASS
   aspect ratio           1.2500  1.25 +-1%  PASS
   equiv: EQUIVALENT (exit 0)
   SCAN FLUSH PASS
   FOUR STATE PASS

Neither SDC limits the clock transition, so the clock-pin slew script checks nothing, and says so.

Hand-off
--------

The check of the views passed all 40 of its lines against this layout and this sign-off run (``build/handoff/check.txt``; the views stay in ``build/``):

.. code-block:: text

   PASS  signoff          run build/signoff/reproject: verdict PASS, 0 checks not run
   PASS  lef/pins         816 signal pins, name, direction, layer, edge and rectangle as in the DEF: 698 south on M5, 118 west on M4
   PASS  lef/obstructions M1 to M7 obstructed over the die but for windows at 816 pins, up to 0.108 um deep; none on M8 and M9
   PASS  netlist          reproject.v is build/flow/final/reproject.v, the netlist that the netlist checks read: EQUIVALENT (exit 0), SCAN FLUSH PASS, FOUR STATE PASS
   PASS  spef/SS          166628 nets, 157.736 pF of wire, sign-off's SS parasitics 157.736 pF
   PASS  liberty/SS/clocks      clk 256.7 to 312.6 ps; latest clock pin at sign-off 313.9 ps; ...
   PASS  liberty/SS/output_setup 406 ports, model minus sign-off -9.5 (apb_prdata[17]) to +1.0 ps (scan_out[4]), 377 within 5 ps; ...
   PASS  liberty/FF/input_hold  301 ports, model minus sign-off -49.3 (apb_paddr[7]) to +1.5 ps (axw_wready), 299 within 5 ps; ...
   PASS  sdc/model        the models were written from reproject_model.sdc: 2 clocks, 0 set_driving_cell lines

At SS sign-off's path reports hold no input path of ``clk``, so the model's own late and early arrivals at the budget reference stand in there, after its mean arrival agreed with sign-off's (289.0 against 288.9 ps). The ``pclk`` clock tree of the models is shown and not judged (``runs/handoff.rst``).

Not checked
-----------

- Sign-off's DRC ran the deck on 129 of the die's 644 windows, as the command draws them.
- The hand-off has no TT model, and no view was read by a tool of the level above.
- Commits after c109dce change documents and run records only. Sign-off was not run again on them.
