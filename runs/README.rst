Runs
====

One row a run that decided something. Slack is setup at SS with 5% OCV and 20 ps of uncertainty on ``clk`` (666.6 ps). Placement rows use ideal clocks and wires estimated from placement. Route rows give the flow's slack on extracted parasitics after the routed repair, and ECO rows the same on the ECO's own extraction, hold at FF, the overflow of the first global route, in tracks, and the router's markers. Hold, overflow and DRC are not measured before the clock tree and routing. Area is standard-cell area at the stage named, taps included, without the 20 macros (14,045 um2).

=========================================  ===============  =====  ========  ========  =====  ========  ===  ==========  =======================
Run                                        Commit           Stage  WNS (ps)  TNS (ps)  Hold   Overflow  DRC  Area (um2)  Record
=========================================  ===============  =====  ========  ========  =====  ========  ===  ==========  =======================
first full netlist, plan outline           uncommitted RTL  place  -3973.5   -828,716  n/a    n/a       n/a  19,183      `place_first_full.rst`_
core 264.6 x 211.68 um, reset bound fixed  uncommitted RTL  place  -58.9     -48,494   n/a    n/a       n/a  19,705      `place_first_full.rst`_
final memory system, SLVT allowed          afdcb78          place  +7.5      0         n/a    n/a       n/a  19,982      `place_first_full.rst`_
SLVT barred from repair                    9658355          place  -68.3     -50,465   n/a    n/a       n/a  20,043      `place_first_full.rst`_
pin regions follow the core width          3bca868          place  -50.5     -37,140   n/a    n/a       n/a  20,234      `place_first_full.rst`_
orientation over three stages              f2f562c          place  -8.2      -190      n/a    n/a       n/a  21,129      `clone_record.rst`_
clones folded back (experiment)            f2f562c          place  -60.9     -43,660   n/a    n/a       n/a  20,708      `clone_record.rst`_
trial outline routed, banks touching       uncommitted      route  -28.5     -20,000   +9.9   200       12   22,137      `route_first_full.rst`_
row gap, repair settings, SLVT free        e340af7          route  +6.8      0         +6.0   108       0    22,211      `route_first_full.rst`_
new crossing, SLVT pass on few cells       cb0bc86          route  -29.0     -10,217   +9.4   96        0    23,324      `route_first_full.rst`_
failing-path SLVT, 3 rounds                uncommitted      route  +0.2      0         +10.1  168       0    23,394      `route_first_full.rst`_
failing-path SLVT, core 275.4 x 220.32     53e5b26          route  +0.6      0         +6.2   202       0    23,221      `signoff_final.rst`_
job fields off the cancel, 1 um keep-out   58c63f8          route  +1.5      0         +10.2  141       0    22,802      `rtl_freeze.rst`_
routed setup margin 10 ps                  ef7c145          route  +6.0      0         +10.2  141       0    22,804      `rtl_freeze.rst`_
demand aim 0.9 (experiment)                dc6880f, hook    route  +6.2      0         +9.9   48        0    22,700      `global_route_overflow.rst`_
20 um channels (experiment)                dc6880f, hook    route  -1.4      -1.4      +6.4   46        0    22,435      `global_route_overflow.rst`_
20 um channels, demand aim 0.9             4c89046          route  +7.8      0         +10.0  26        0    22,597      `global_route_overflow.rst`_
clones folded back (experiment)            4c89046          route  +1.4      0         +9.9   18        0    22,382      `clone_record.rst`_
release 1.0, clean clone                   c109dce          route  +7.8      0         +10.0  26        0    22,597      `release_1_0.rst`_
M5 straps every 5.7 um (experiment)        7db73b9, grid    route  +10.3     0         +10.0  13        0    22,482      `global_route_overflow.rst`_
stacks thinned at global route (exp.)      7db73b9, edit    route  +8.2      0         +9.9   8         0    22,674      `global_route_overflow.rst`_
repair stages time both modes (exp.)       0a2e6a7          route  +6.2      0         +10.0  21        0    22,593      `both_mode_eco.rst`_
release 1.1, clean clone                   1a0f5a1          route  +8.4      0         +10.1  16        0    22,606      `release_1_1.rst`_
scan order by clock leaf                   2ce13fa          route  +6.1      0         +10.0  16        0    22,014      `area_recovery.rst`_
area ECOs and scan order, 1.1 outline      6620681          route  +2.3      0         +10.2  19        0    20,844      `area_recovery.rst`_
core 267.3 x 213.84, 20 um mouths (exp.)   5dd69da, edit    route  +9.0      0         +9.7   22        0    20,677      `area_recovery.rst`_
banks by column in rows, band to 127.5 um  7d70742          route  +9.9      0         +10.0  13        0    20,857      `area_recovery.rst`_
M9 mesh from 2 um (experiment)             f4dfd24, edit    route  +9.0      0         +9.4   13        0    21,023      `area_recovery.rst`_
M7 straps from 5 um (experiment)           f4dfd24, edit    route  +8.9      0         +9.8   24        0    20,695      `area_recovery.rst`_
M7 from 5 um, M9 from 2 um (experiment)    f4dfd24, edit    route  +9.9      0         +10.3  24        0    20,938      `area_recovery.rst`_
one more M7 pair over banks 7 and 15       9f80ee4          route  +8.6      0         +9.6   16        0    20,843      `area_recovery.rst`_
clones folded back (experiment)            9f80ee4          route  +6.7      0         +9.9   15        0    20,977      `clone_record.rst`_
release 1.2, clean clone                   4e9f6e9          route  +8.6      0         +9.6   16        0    20,843      `release_1_2.rst`_
spare cells, scan order as in 1.2          uncommitted      route  +3.0      0         +10.2  not kept  0    21,054      `unloaded_buffers.rst`_
spare cells, scan order drops orphans      1f2bf57          route  +8.0      0         +10.0  31        0    20,892      `unloaded_buffers.rst`_
ECO 1 on seven spares, 19 nets, M1 to M3   0339f55          eco    +8.0      0         +10.0  n/a       0    20,892      `eco1.rst`_
release 1.3 base, clean clone              e01d614          route  +8.0      0         +10.0  31        0    20,892      `release_1_3.rst`_
release 1.3 ECO 1, clean clone             e01d614          eco    +8.0      0         +10.0  n/a       0    20,892      `release_1_3.rst`_
release 1.4, three RTL faults repaired     66dbada          route  +1.0      0         +9.8   15        0    21,379      `release_1_4.rst`_
release 1.4, clean clone, old read order   59a021a          route  +1.0      0         +9.8   15        0    21,379      `release_1_4.rst`_
release 1.4, clean clone                   2d5bbc8          route  +1.0      0         +9.8   15        0    21,379      `release_1_4.rst`_
=========================================  ===============  =====  ========  ========  =====  ========  ===  ==========  =======================

.. _place_first_full.rst: place_first_full.rst
.. _clone_record.rst: clone_record.rst
.. _route_first_full.rst: route_first_full.rst
.. _signoff_final.rst: signoff_final.rst
.. _rtl_freeze.rst: rtl_freeze.rst
.. _global_route_overflow.rst: global_route_overflow.rst
.. _release_1_0.rst: release_1_0.rst
.. _both_mode_eco.rst: both_mode_eco.rst
.. _release_1_1.rst: release_1_1.rst
.. _release_1_2.rst: release_1_2.rst
.. _area_recovery.rst: area_recovery.rst
.. _unloaded_buffers.rst: unloaded_buffers.rst
.. _eco1.rst: eco1.rst
.. _release_1_3.rst: release_1_3.rst
.. _release_1_4.rst: release_1_4.rst

Where the standard-cell area of release 1.1 goes, by unit, kind and origin: `area_account.rst`_.

.. _area_account.rst: area_account.rst

Review of release 1.2: the cause of the lower shift-mode output setup in `shift_setup_1_2.rst`_ and of the unloaded buffers in `unloaded_buffers.rst`_. Sign-off of the release 1.3 base and of ECO 1 before the release runs: `record_1_3.rst`_.

.. _shift_setup_1_2.rst: shift_setup_1_2.rst
.. _record_1_3.rst: record_1_3.rst
