Layouts at RTL freeze
=====================

The whole sign-off run on the first routed layout (commit 53e5b26, ``signoff_final.rst``) failed three checks, and the project's four-state reset check failed on its netlist. These runs closed the four and froze the RTL. Each is a flow folder of its own, built by ``make gds FLOW_DIR=...`` on 6 threads. Slack is the flow's own figure on extracted parasitics, ``func`` mode, setup at SS and hold at FF, unless a row says otherwise.

The four misses and their causes
--------------------------------

- **axw_wlast unknown after reset.** ``wlast_q`` in the output packer had no reset and sits behind the write gate. It is now cleared by the core reset, and its gate is enabled in reset (commit ac76787).
- **Slew on five scan-enable pins**, 0.55 ns at SS against 0.32 ns. Case analysis holds ``scan_en`` in every stage after placement, so design-rule repair never saw the scan-enable tree after the clock tree. Design-rule repair now runs with ``scan_en`` freed after the tree and at global route (commit b35e592).
- **Removal of the reset synchronizers' clears in shift mode**, up to -6.9 ps. Only the ``shift`` mode times it, since ``test_mode`` bypasses the synchronizers there, and every repair ran in ``func`` mode. Two stages now repair it with the ``shift`` SDC: ``shift_hold`` after the tree and ``shift_eco`` on the routed database (commit 58c63f8).
- **Static drop on VSS**, 3.15% against 3%, at the rows of the bank channels near the north edge. With a 2 um keep-out beside each bank the rows of a channel were 6 um long. One M5 strap of each supply crossed them. The second stood in the keep-out, joined no rail and was trimmed at the last M6 strap, 3.3 um below the core edge. The cells at the top of each channel were then fed along 4 to 5 um of M1 and M2 rails, 18 nm wide. At 1 um the rows are 8 um long and both straps of each supply cross them in every channel (commit b5f5775).

Setup after the keep-out change
-------------------------------

The first run with the new keep-out and both shift-mode stages, on the RTL before the freeze, missed setup after routing by 20.4 ps. 377 ends missed, 297 of them job fields of the tile fetch (``job_address_q``, ``job_row_q`` and kin). The worst path ran from the tag lookup's registers (``demand_valid_q``, ``s27_lane_q``) through the allocation and the cancel of the job in stage B into each field's enable, 22 cells deep. The same ends had been the worst after global routing on the two runs before, and met timing after routing by under 1 ps. The fields are now written whenever stage B holds a job, and the cancel gates the slot's active bit alone (commit 3e01479). A cancelled job leaves its slot inactive, and nothing reads an inactive slot's fields before its next job writes them all. The bench gave the same pixels and figures.

That run also showed that a hold repair in ``shift`` mode must not see every hold end. Repaired in full, it put hold buffers on ``func`` paths into the banks, where the ``func`` repair had met hold with setup in view, and ``func`` setup fell from -20.4 to -38.2 ps. Both shift-mode stages now time the twelve clear pins of the synchronizer flops alone (``flow/shift_mode.tcl``). These false paths scope the repair only. The routed-layout gate and sign-off time every hold end of the ``shift`` mode.

The removal moved from placement to routing by more than any margin kept at placement: on that first run it read +17.6 ps after the tree and -21.0 ps on the routed database. ``shift_eco`` therefore repairs it on the routed database with the router's own repair, to a margin of 10 ps.

Setup at sign-off on the ports
------------------------------

The whole sign-off run on the layout of commit 58c63f8 (started with ``--record``, stopped after 17 of its checks, when the failure below was known) passed the electrical check and the IR check (VSS 2.30%, VDD 2.14%) and missed setup by 2.0 ps at SS on four AXI read-data inputs into the skid buffers:

.. code-block:: text

   FAIL  slack        44 of 45 items passed, 1659 s
           fail setup/func/SS: -0.001991 ns (at least 0), axr_rdata[239] to u_tile_fetch.gen_skid[2].entry_q[239]$_DFF_P_/D; 4 of 52699 endpoints miss, by 0.005853 ns in all

The flow read +2.5 ps on the same path. The input delay counts from the register nearest the mean clock arrival: sign-off took ``u_tile_fetch.gen_track[58].entry_q[3]`` at 321.6 ps, the flow ``u_tile_fetch.gen_skid[1].entry_q[0]`` at 314.8 ps. The routed repair now aims at 10 ps of setup slack (commit e3395e3). On the next run the flow read +6.0 ps, and sign-off's slack check alone read +10.7 ps setup and +10.1 ps hold.

Run table
---------

=================================================  ===========  ======  ========  ========  =========  ========  ===  =====  =====
Run                                                Commit       Stage   WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC  SLVT   Util.
=================================================  ===========  ======  ========  ========  =========  ========  ===  =====  =====
WLAST reset, scan-enable repair (trial)            uncommitted  route   +0.3      0         +10.1      n/a       0    n/a    n/a
keep-out 1 um, shift stages, full shift repair     uncommitted  route   -38.2     -3,516    +9.8       199       0    7.1%   61.8%
job fields off the cancel, clears alone            58c63f8      route   +1.5      0         +10.2      141       0    4.1%   60.7%
routed setup margin 10 ps                          ef7c145      route   +6.0      0         +10.2      141       0    4.1%   60.7%
=================================================  ===========  ======  ========  ========  =========  ========  ===  =====  =====

The trial's overflow, SLVT share and utilization were not kept. The second row is taken after the shift-mode ECO; before it the same layout read -20.4 ps. The last two runs are the same up to detailed routing. The whole flow took 563 s on the last run, against 25 to 30 minutes before the job-field change, most of it in the repair after the tree.

Whole sign-off run
------------------

We ran ``make signoff FLOW_DIR=... SIGNOFF_ARGS=--record`` on the layout of commit ef7c145: the sign-off command over the whole configuration, both modes, with an empty pending list, and then the project's layout and netlist checks. It took 2 hours 30 minutes with ``-j 3``.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 2638 s
   PASS  slack        45 of 45 items passed, 2644 s
   PASS  ir           2 of 2 items passed, 6113 s
   PASS  gatesim      24 of 24 items passed, 7215 s
   PASS  drc          3 of 3 items passed, 8320 s
           note: the deck ran on 129 of the die's 644 windows; --seed draws others
           note: 80568 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 8630 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS reproject: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Lock, size, placement, design, structure, grid, crossings, LVS, equivalence, macros, bench, the RTL check, parasitics, corners, coverage, routing, power, exceptions, clocks, constrained paths, the SDC check and the goals passed as well. Frozen, antenna, rebuilt, levels and faults do not apply to this configuration, and record was written, not compared. Slack and IR drop rest on the kit's typical-only SRAM view and the limits' SRAM power, so they are estimates:

====== ============ ============ ================================
Corner Setup, func  Hold, func   Setup / hold and removal, shift
====== ============ ============ ================================
SS     +10.7 ps     +24.3 ps     +295.3 / +24.3 ps
TT     +115.6 ps    +15.8 ps     +526.6 / +15.8 ps
FF     +165.4 ps    +10.1 ps     +656.8 / +10.1 ps
====== ============ ============ ================================

Static IR drop is 2.30% on VSS (16.1 mV) and 2.14% on VDD (14.9 mV), with each rail fed at its 14 M9 pin straps. Power is 205.9 mW, 144.4 mW of it the banks at the limits' figure. Coverage reached every line and 99.8% of branches. The one branch left is the ``then`` side of the track head's choice in the tile fetch, where an issue writes the track that follows the head. Mutants: 26 of 30 caught over all modules and 19 of 20 in control logic. The survivors are the same kinds as on the first whole run: a frame start stuck at 0 in the stale mark of a commit, a slot bit of the tile walker, a reset term of a stage delay, a slot bit in the job age and a constant bit of a counter's reset.

The project's checks after it, on the same final database and netlist:

.. code-block:: text

   skew                     35.1       60.0  PASS     (SS; TT 24.6, FF 24.9 ps)
   insertion delay         321.8      380.0  PASS     (SS; TT 242.7, FF 202.4 ps)
   SLVT share                4.4       25.0  PASS
   utilization             60.7%      62.0%  PASS
   aspect ratio           1.2500  1.25 +-1%  PASS
   equiv: EQUIVALENT (exit 0)
   SCAN FLUSH PASS
   FOUR STATE PASS

Neither SDC limits the clock transition, so the clock-pin slew script checks nothing, and says so. The routed area is 36,849 um2 (22,804 um2 of standard cells, taps and tree included, and 14,045 um2 of banks), 60.7% of the 275.4 x 220.32 um core.

A CI run of commit ef7c145 on a clean clone (``.ci/run`` with ``CI=true`` and an empty home) took 26 minutes, passed, and rebuilt the layout with the same slack figures in the routed-layout gate.
