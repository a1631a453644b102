Unloaded buffers after the scan order
=====================================

The area account of release 1.2 lists 516 cells (27.3 um2) on the routed netlist whose output reaches no register, bank, clock gate or port. They are 444 whole cells, 168 HB1xp67 buffers and 276 inverters (274 of them INVxp33) of 21.9 um2, and 71.6 cells' worth of shares of 474 cells upstream that also feed them. 434 of the 444 drive no pin at all, and the other 10 drive only such cells. Release 1.1, rebuilt from commit 1a0f5a1, has none.

Where they come from
--------------------

``scripts/unloaded_cells.tcl`` counts them in a database: every buffer and inverter, by its Liberty function, whose output drives no pin or port, or drives only buffers and inverters that are unloaded themselves. On the stage databases of release 1.2:

==============================  =======  =========  ==========
Stage                           Buffers  Inverters  Area (um2)
==============================  =======  =========  ==========
floorplan to place (7 stages)   0        0          0.0
cts                             168      276        21.9
shift_hold to final (5 stages)  168      276        21.9
==============================  =======  =========  ==========

They appear in the tree stage, and the later stages carry them unchanged. 437 of them are named ``rebuffer``, 3 ``load_slew`` and 4 keep synthesis names. They stand below the south bank row, from x = 2.8 to 251.1 um and y = 3.2 to 119.6 um.

On the placed database 429 of them drive the scan input (SI) of a flip-flop, 7 drive the first cell of a pair that does, and 5 drive the buffer of a ``scan_out`` port. 417 of them were added by the placement stage's repair (``repair_timing``, which puts the SI pin of a timed net behind a small buffer or a pair of inverters to take its load off the net, and ``repair_design`` for the ``load_slew`` cells). The other 27 are older: synthesis's buffers of the ``scan_out`` ports and cells that placement's repair had moved onto links. The tree stage then runs ``flow/scan_order.tcl``, which moves each SI pin and each ``scan_out`` buffer to the QN net of its new predecessor in the chain. Every driver that repair had put on the old link keeps its input and loses its only load. The remaining 3 cells fed functional loads as well. The tree stage's own repair later moved those loads to other drivers, and the orphaned cell on each net kept it in place.

Fix
---

The scan order removes what it orphans. It keeps the name of every net that an SI pin or a port buffer leaves, and after the last chain removes each buffer or inverter that drives such a net and now has no load, with its net, walking back through a cell before it that is left without a load in turn. It stops at any other cell, so the flip-flops' QN nets and the port buffers stay. The change is in ``flow/scan_order.tcl``:

.. code-block:: tcl

   # A buffer or inverter that repair put on a scan link drives nothing once the link moves. It is
   # removed with its net, and so is the one before it when that is left without a load too.
   proc remove_unloaded_drivers {net_names} {
     set block [ord::get_db_block]
     set removed 0
     foreach name [lsort -unique $net_names] {
       set net [$block findNet $name]
       while {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
         set driver [lindex [$net getITerms] 0]
         set inst [$driver getInst]
         if {![$driver isOutputSignal] || ![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} break
         set input [[$inst findITerm A] getNet]
         odb::dbInst_destroy $inst
         odb::dbNet_destroy $net
         incr removed
         set net $input
       }
     }
     return $removed
   }

with ``set left_nets {}`` after ``set links 0``, ``lappend left_nets [[$pin getNet] getName]`` before the SI pin is disconnected, ``lappend left_nets [[$input getNet] getName]`` before the port buffer's input is, and, at the end,

.. code-block:: tcl

   puts "scan order: [remove_unloaded_drivers $left_nets] buffers and inverters left without a load removed"

Proof on the tree stage
-----------------------

The tree stage was run twice from the placed database of release 1.2, on 2 threads, from copies of the flow scripts and with a flow folder of its own: once as it stands and once with the change. The run as it stands gave release 1.2's tree stage to the last figure, with the same 444 cells, so the differences below come from the change. The scan order is the same in both (``cts/scan_chains.txt`` identical). The log of the run with the change reads:

.. code-block:: text

   scan order: 23695 flops re-ordered by clock leaf in 16 chains
   scan order: 441 buffers and inverters left without a load removed

==========================  =============  =============
Tree stage                  As it stands   With the fix
==========================  =============  =============
Unloaded buffers            168            0
Unloaded inverters          276            0
Setup WNS / TNS at SS (ps)  +0.1 / 0.0     -7.9 / -21.6
Hold at SS / FF (ps)        +13.6 / +10.0  +13.6 / +10.0
Cell area (um2)             20,719         20,669
Standard cells              138,073        138,456
SLVT share                  9.2%           10.8%
Insertion delay at SS (ps)  348.7          348.3
==========================  =============  =============

The other 3 cells of the 444 keep their functional loads with the change. Without the orphaned cells on the flip-flops' nets, the stage's setup repair took another course and ended 7.9 ps short at SS, where the release ended at +0.1 ps, with 1.6 points more SLVT.

The later stages were then run on that database with the change, also on 2 threads. The final stage has no unloaded cell, and detailed routing left no marker. Against the final stage of release 1.2 (the flow's figures, on extracted parasitics):

===============================  ============  ============
Final stage                      Release 1.2   With the fix
===============================  ============  ============
Unloaded buffers, inverters 444  0
Setup WNS at SS (ps)             +8.6          +5.3
Hold at SS / FF (ps)             +23.0 / +9.6  +22.6 / +9.4
Cell area (um2)                  20,843        20,803
Standard cells                   140,197       140,664
SLVT share                       9.0%          10.6%
===============================  ============  ============

The routed repair ends 3.3 ps lower at SS with the change. Neither run reaches the routed repair's setup margin of 10 ps. The SLVT share stays far under the specification's 25%.

The unloaded-cell count fails on the release database with a limit of zero:

.. code-block:: text

   buffers       168       9.8 um2
   inverters     276      12.1 um2
   434 of them drive no pin at all, the others only unloaded buffers and inverters
   by name prefix: rebuffer 437 numbered 4 load 3
   FAIL 444 unloaded buffers and inverters, limit 0

On the release 1.3 base
-----------------------

The change went in with the spare cells (commit 1f2bf57). On that flow the scan order removed 439 buffers and inverters, and the final database holds none that ``scripts/unloaded_cells.tcl`` counts. The 336 spare buffers and inverters, whose inputs are tied and whose outputs are open by design, are counted apart. ``make layout-checks`` now runs the count with a limit of zero, and fails on the release 1.2 database (``FAIL 444 unloaded buffers and inverters, limit 0``).

================================  ==============  ==============
Flow figures, final stage         Spares, before  Spares, after
================================  ==============  ==============
Unloaded buffers and inverters    not counted     0
Setup WNS at SS (ps)              +3.0            +8.0
Hold at FF (ps)                   +10.2           +10.0
Cell area (um2)                   21,054          20,892
Utilization                       61.4%           61.1%
================================  ==============  ==============

The first column is the first flow with spare cells, on the scan order as it was, and the second the flow of commit 1f2bf57. Each was run once, so the 5 ps of setup between them include the spread from run to run.

Not checked
-----------

- Sign-off was not run on the layout with the change, and the area account was not made of it.
- Whether the lower setup slack with the change (7.9 ps at the tree stage, 3.3 ps routed) follows from the removal or from the repair's course alone was not separated. One run of each was made.
- The later stages were run once with the change and not as they stand at 2 threads. The release figures stand for the unchanged run, since its tree stage matched the release exactly.
- Stitching the chains only in the tree stage, so that placement's repair never sees a scan link, would avoid the buffers altogether. It was not tried, because the chain record and the first link of each chain come from global placement.
