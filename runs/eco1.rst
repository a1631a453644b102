ECO 1: a write to a read-only register answers PSLVERR
======================================================

ECO 1 is the first metal-only change on the spare cells of release 1.3. A write to ``ID``, ``STATUS``, the counters, ``LAT_MIN`` or ``LAT_MAX`` now completes at once with ``apb_pslverr`` high and changes nothing, where it was ignored without a sign. The RTL change and its tests are patches in ``eco/``. The layout change is ``eco/eco1_layout.tcl`` on the final database of the base, which ``make eco-layout`` runs with the routing steps of ``flow/eco_route.tcl``, ``scripts/eco_splice.py`` and ``flow/eco_finish.tcl``. The figures below come from the run of commit 0339f55 in ``build/flow/eco1``, unless a line names the sign-off run.

Logic before and after
----------------------

The APB error register's D input was ``ready_next & ~mapped``, with the synchronous reset folded in. Its net (``_086990_``) and the ready register's D net (``_086985_``, ``ready_next`` with the reset) are found through the two registers, and the APB inputs through their port buffers. The new D input is the old one OR the AND of ``apb_pwrite``, ``ready_next`` and the read-only decode. Outside the map the old input is already high, so the decode only has to be right inside it: ``~i6 & ~i5 & (i4 | i3 | ~i2 & ~i0)`` for ``i = apb_paddr[11:2]``. The first version of the script decoded the whole map and took fourteen spares of three clusters and 33 nets. The reduced form takes six spares of cluster 3,2 at about (61, 48.6) um, 7 to 8 um from the register at (68.4, 52.4) um, and one spare buffer of cluster 0,2.

================  ==========================  ======  =======================================
Signal            Spare                       Kind    Inputs
================  ==========================  ======  =======================================
index_65_zero     spare_3_2_nor2x1_1          NOR2    i6, i5
index_20_zero     spare_3_2_nor2x1_0          NOR2    i2, i0
index3_far        spare_0_2_bufx2_0           BUF     i3
index_43_any      spare_3_2_or2x2_0           OR2     i4, index3_far
read_only         spare_3_2_oa21x2_0          OA21    index_43_any, index_20_zero, index_65_zero
write_ready       spare_3_2_and2x2_0          AND2    apb_pwrite, ready_next
error_d           spare_3_2_ao21x1_0          AO21    read_only, write_ready, old D input
================  ==========================  ======  =======================================

``error_d`` drives the register's D pin. No cell is added, moved, resized or removed, and the fill stays.

The buffer came from sign-off. With the six gates alone, the electrical check failed at SS: ``slew/func/SS: 3 pins over; worst spare_3_2_or2x2_0/B 0.3278 ns (at most 0.32), rebuffer15157/A 0.3254 ns``. ``apb_paddr[5]`` has one load, 18 um from its port buffer, and the branch ran 41 um on from that load to the cluster. The script now takes the spare buffer of the cluster nearest that net's pins (at 15.6 um), and the buffer drives the way to the OR2. The electrical and frozen checks then passed (``--only electrical,frozen``, 13 of 13 and 19 of 19 items).

Nets
----

The plan names 19 nets, and the layout changes exactly those:

- routed anew (11): the seven new nets, the old D net, which lost the register's pin to the AO21's ``B``, and the three tie nets of the two clusters, which lost the spares' inputs;
- given a branch (8): the buffered ``apb_paddr[2]``, ``[4]`` to ``[8]`` and ``apb_pwrite``, and the ready register's D net.

A branch runs from the new pins to the net's nearest old pin, and a landing that the router cannot enter or whose branch ends against a third net moves to the next pin. On this run the ready register's D pin had no way in past the held metal, and the branches of ``apb_paddr[2]`` and ``[8]`` first ended with an end-of-line fault against ``_038986_`` and ``_006994_``, so those three landed one pin further on. In the first trials every net kept its wire in one session: the router moved four other nets to make way (37 nets changed), and the branches joined their nets on M4 to M7.

Layers
------

Only M1, V1, M2, V2 and M3 change: 95 VIA12 and 267 VIA23 shapes and their M1, M2 and M3 wires. Every mask from V3 up, and the base layers, stay as they are. The spares' tie nets are routed on M2 and M3 in the base, so that freeing a spare needs no upper layer. On the first base, without that, the tie nets held M4 wires that the ECO removed.

The ``[frozen]`` table of ``signoff/reproject_eco1.toml`` keeps the ports, pins, pin order, outline, clock tree, placement and base layers, and every layer from V3 to M9. A trial with ``--only frozen`` read::

   pass ports: 0 changes               pass placement: 0 changes
   pass pins: 0 changes                pass base_layers: 0 changes
   pass pin_order: 0 changes           pass clock_tree: 0 changes
   pass outline: 0 changes
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=17

That trial, on the six-gate version, listed the layers to keep the wrong way round (M1 to M3), and so failed them, which showed that every change lies on those five layers. On the seven-spare version ``--only electrical,frozen`` passed all 19 items of the table as it stands.

Slack of the touched paths
--------------------------

The worst path through each end and net that the ECO touched, before and after, in the flow's timer on each layout's own extraction (ps). The worst setup path into the error register is the ``presetn`` path under the one-period ``max_delay`` of the reset synchronizer's bypass in ``test_mode``. On the six-gate version the AO21 added 46.8 ps to it, and the extra load on the AND4 that drives the old D input most of the rest.

==================  =========  ========  =======  =======  ========  =======
End or net          Setup SS   after     Hold SS  after    Hold FF   after
==================  =========  ========  =======  =======  ========  =======
error_q D           248.1      163.9     107.7    130.9    53.3      64.6
old D input         248.1      163.9     107.7    173.1    53.3      87.3
ready_q D           248.1      163.9     109.3    121.6    50.3      56.1
apb_pwrite          4,924.2    4,910.0   168.7    130.9    77.3      64.6
apb_paddr[2]        4,261.8    4,213.9   151.8    165.0    73.6      83.6
apb_paddr[4]        4,245.2    4,199.2   185.8    164.6    89.4      87.3
apb_paddr[5]        4,135.5    4,097.5   229.8    250.5    112.0     122.3
apb_paddr[6]        4,447.9    4,434.8   133.3    152.6    64.0      75.0
apb_paddr[7]        4,228.6    4,217.6   147.0    157.7    69.8      71.5
apb_paddr[8]        4,240.2    4,227.9   107.7    157.7    53.3      76.0
==================  =========  ========  =======  =======  ========  =======

The design's worst slacks do not move: setup +8.0 ps at SS and hold +10.0 ps at FF on both layouts.

What a spare costs
------------------

On the six-gate version the AO21 added 46.8 ps at SS with its output wire, within the 50 to 65 ps that the specification's section Spare cells gives for a spare at the far corner of its square. On this ``pclk`` path that is nothing. A ``clk`` path with less than about 65 ps of setup slack would need the nearest cluster, as here, or a base-layer change.

Tests
-----

- ``eco/eco1_test.patch`` adds the run ``read_only`` to the second bench. It writes the inverse of each read-only register's value, expects ``apb_pslverr`` with no wait state, reads the value back unchanged, and checks that ``IRQ_STATUS``, ``IRQ_ENABLE``, ``irq`` and the 33 frame registers did not change. The last write is made while a command is open. It fails on the unpatched RTL (13 errors, the first ``write to 0x000 answered pslverr 0 after 0 wait cycles, expected 1 after 0``) and on the base's netlist, and passes on the patched RTL and on the ECO's netlist.
- ``eco/eco1_unit.patch`` turns the control unit test's check of no error on a write to ``ID`` around.
- On the patched RTL all 14 runs of the main bench and all 8 of the second bench pass. On a copy of the ECO's routed netlist of the first, fourteen-spare version, the 14 and the 7 runs that it then had passed too, read_only in 10.6 s, in 25 minutes. That run of these targets was not repeated on the seven-spare netlist. Sign-off's gate-level check of the ECO's configuration ran the main bench's twelve runs on the patched RTL's synthesis and on the ECO's routed netlist from four start states each, and passed (24 of 24 items).

Not checked
-----------

- The slacks above are the flow's own figures. Sign-off's whole run of the ECO (``record_1_3.rst``) passed every check, with the worst setup and hold slack of the base (+11.4 ps at SS, +9.9 ps at FF).
- The branch landings are chosen by distance from the new pins, and moved only when the router refuses them or leaves a fault, so a branch can be longer than a join onto the net's wire would be. Branch lengths were not measured.
