Whole sign-off run on the routed layout
=======================================

We ran the sign-off command once over the whole configuration, both modes, on the routed layout of commit 53e5b26 (``signoff run signoff/reproject.toml -D flow=... -j 3 --record``, with the pending list emptied, so that every miss shows as a failure). The layout is the last row of the run table: 275.4 x 220.32 um, setup +0.6 ps and hold +6.2 ps in the flow's own extraction, no router marker. The pending list was filled from this run afterwards.

What passed
-----------

Lock, size, placement, design, structure (67 constant outputs and 27 unread inputs listed with reasons), grid, crossings (every crossing listed with its scheme), macros, LVS, parasitics, corners, equivalence with the synthesized netlist, the RTL check, coverage, power, the bench, routing, exceptions, constrained paths, clocks (a built tree, clock-pin slew and port skew), the SDC check, the gate-level simulation of the twelve bench runs on the synthesized and the final netlist, and drc passed.

.. code-block:: text

   PASS  crossings    9 of 9 items passed, 296 s
   PASS  lvs          7 of 7 items passed, 1186 s
   PASS  equiv        6 of 6 items passed, 1388 s
   PASS  rtl          7 of 7 items passed, 2173 s
           note: not a full proof: 2726 of 78553 compare points rest on 20000 random cycles
   PASS  routing      6 of 6 items passed, 3828 s
   PASS  clocks       16 of 16 items passed, 6519 s
   PASS  gatesim      24 of 24 items passed, 7513 s
   PASS  drc          3 of 3 items passed, 8547 s
   PASS  mutants      2 of 2 items passed, 8811 s

Setup and hold in ``func`` mode are met at every corner. Paths into and out of the banks rest on the kit's typical-only SRAM view, so the slack figures are estimates.

====== ============ ============ ===================
Corner Setup, func  Hold, func   Hold/removal, shift
====== ============ ============ ===================
SS     +6.4 ps      +15.3 ps     -1.2 ps
TT     +108.2 ps    +9.7 ps      -6.6 ps
FF     +160.1 ps    +5.2 ps      -6.9 ps
====== ============ ============ ===================

What failed
-----------

.. code-block:: text

   FAIL  electrical   9 of 13 items passed, 1296 s
           fail slew/func/SS: 5 pins over; worst u_tile_fetch.u_control_gate.u_cell/SE 0.5486 ns (at most 0.32)
   FAIL  slack        42 of 45 items passed, 1302 s
           fail removal/shift/FF: -0.006937 ns (at least 0), rst_n to u_core_reset.release_q[1]$_DFF_PN0_/RESETN
   FAIL  ir           1 of 2 items passed, 3264 s
           fail drop/VSS: 3.1504 % (at most 3), 22.1 mV at clkbuf_8_1__f_clk (55.35, 221.94)

- **Removal in shift mode.** The asynchronous clear of the six reset-synchronizer flops reaches them a few picoseconds too early against the shift clocks. The flow repairs hold after the tree and after global routing with the scan enable freed, but the routed repair times the ``func`` mode alone, where the reset has no hold or removal check. A hold repair of the routed design in ``shift`` mode, or a delay cell on each clear, is the planned fix.
- **Scan-enable slew.** Five ``SE`` pins see 0.55 ns at SS against the Liberty limit of 0.32 ns. The scan-enable tree is built by the design-rule repair after placement, with ``scan_en`` freed, and gets no design-rule repair after the tree, because ``scan_en`` is held by case analysis there. We have not traced yet how these five loads came to a slow branch. Design-rule repair with ``scan_en`` freed in the tree and routed stages is the planned fix.
- **IR drop on VSS.** The static drop on VSS is 3.15% against 3%, worst at a clock buffer at the north edge above the banks, with the supplies fed only at the 14 M9 pin straps of each rail. VDD passes. The SRAMs' power is the limit's estimate of 3 mW each. A denser M8 and M9 mesh over the north rows of banks is the first thing to try.

Verdict and what was not judged
-------------------------------

.. code-block:: text

   SIGNOFF FAIL reproject (not signed off): 25 passed; failed: ir, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

With the three failures listed in ``signoff/pending`` the same results give SIGNOFF OPEN. Power is 207 mW in the sign-off figures, an estimate because the SRAM power is the limits' 3 mW a bank.

The run took 2 hours 27 minutes. Mutants (26 of 30 caught, and the control-logic bar) and the three goals passed. Record was not compared: the run wrote its 18 figures to ``runs/signoff.csv``, which is committed as the sign-off command wrote it. An earlier whole run, on the first routed layout of commit e340af7 (core 272.7 x 218.16 um, the crossing before its fix), passed drc on 129 of the die's 644 windows, with 78,069 markers in 17 rules that stock blocks break too, which the check does not judge. Its gate-level run of ``reset_core`` failed, because the bench had already been made to fail every COMMIT that the old crossing lost.

The four-state reset check of the project (``make four-state``) fails on the same netlist: ``axw_wlast`` is unknown after reset, because ``wlast_q`` in the output packer has no reset. It is listed in ``signoff/pending`` as ``reproject-four-state``.
