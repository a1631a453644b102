Clone record
============

Registers that fan out to every pipeline stage of both lanes are cloned in the RTL, so that each copy can be placed beside the loads of its region. Nine groups are cloned. The stall register has five copies (the walker and pair-wide stages, each lane's arithmetic, the tag stages and the candidate multiplexer). The orientation coefficients, the four phase registers, the face size, the output EAC flag and the level select have one copy per lane. This record gives the setup slack of each group with its clones and with every group folded into its first copy, on the frozen RTL, after placement, after the clock tree and on the routed design.

Runs
----

The layout with clones is the flow of commit 4c89046 (20 um bank channels) with the repair stages that time both modes (the run record Both modes in the repair stages), built by ``make gds FLOW_DIR=build/f2``. The layout without clones is the same flow, run again from that layout's scan database with every group folded. Both ran on 6 threads:

.. code-block:: text

   make clone-record CLONE_WITH=build/f2 CLONE_DIR=build/clone_flow_new CLONE_RECORD_DIR=build/clone_rec_new

The target ``clone-record`` does the following:

- It copies the synthesis folder of the run with clones into ``CLONE_DIR`` (default ``build/clone_flow``) and redoes the stages from floorplan to scan there. A stamp holds the paths of the files it hashes, so only the synthesis stamp holds in another folder. The scan database redone there must equal that of the run with clones byte for byte, and it did.
- It folds every group (``CLONE_MODE=merge`` of ``scripts/clone_record.tcl``). The loads of each copy move to the first copy, and the copy is removed with any logic left without loads. 277 registers were folded, and the two clock gates that fed only copies of lane 1 were removed.
- It checks that make finds every stage through scan up to date, so that the folded database is kept, and runs the flow from global placement to the final stage with the same scripts and settings.
- It times both layouts with the same script at SS, as the flow's own report of each stage does: ideal clocks and placement estimates after placement, propagated clocks and placement estimates after the tree, and the final stage's SPEF on the routed design. The WNS and TNS that it reads equal the flow's reports of all three stages in both runs.

"From" is the worst setup slack of the paths that start at the group's registers. "Into" is the worst slack of the paths from registers to the group's data pins, without the two reset synchronizers. With them, the worst path into most groups started at ``rst_n`` or at the core reset synchronizer, which hid the path from the pending set. "Buffers" counts the buffers and inverters between the group's registers and the cells that they feed. Slack is in ps.

The run took 14 minutes, nearly all of it the flow without clones. A rerun on the same layouts takes about a minute. The tables after placement and after the tree are also those of the first run of this record, whose repair stages timed one mode at a time: the stages that changed come after the tree, and both runs gave the same databases up to it.

Slack after the clock tree
--------------------------

=============  ====  =========  ==========  =============  ==========  =============  =========
Group          Bits  Registers  From, with  From, without  Into, with  Into, without  Buffers
=============  ====  =========  ==========  =============  ==========  =============  =========
stall          1     5 / 1      +16.3       +2.4           +26.1       +27.9          75 / 87
orientation    162   324 / 162  +326.3      +288.5         +297.9      +371.4         448 / 234
phase step x   24    48 / 24    +17.7       +2.2           +380.7      +402.2         70 / 122
phase start x  24    48 / 24    +31.7       +3.9           +361.1      +420.1         20 / 9
phase step y   24    48 / 24    +15.9       +6.7           +361.6      +373.3         62 / 118
phase start y  24    48 / 24    +21.1       +2.5           +372.5      +413.9         13 / 7
face size      13    26 / 13    +5.9        +2.5           +192.4      +219.9         70 / 87
output EAC     1     2 / 1      +88.9       +64.4          +375.5      +346.0         18 / 24
level select   1     2 / 1      +75.6       +34.7          +420.9      +409.3         0 / 0
=============  ====  =========  ==========  =============  ==========  =============  =========

Slack on the routed design
--------------------------

=============  ====  =========  ==========  =============  ==========  =============  =========
Group          Bits  Registers  From, with  From, without  Into, with  Into, without  Buffers
=============  ====  =========  ==========  =============  ==========  =============  =========
stall          1     5 / 1      +26.4       +15.1          +34.7       +36.3          75 / 91
orientation    162   324 / 162  +325.7      +310.6         +318.9      +375.5         680 / 316
phase step x   24    48 / 24    +21.0       +13.4          +388.6      +397.8         99 / 129
phase start x  24    48 / 24    +17.7       +15.1          +377.2      +397.2         45 / 21
phase step y   24    48 / 24    +26.3       +13.1          +375.8      +371.1         81 / 124
phase start y  24    48 / 24    +22.4       +18.3          +377.2      +417.8         29 / 19
face size      13    26 / 13    +13.5       +13.5          +211.0      +258.4         78 / 95
output EAC     1     2 / 1      +112.9      +50.9          +386.8      +358.6         18 / 24
level select   1     2 / 1      +88.7       +43.5          +433.8      +417.6         0 / 0
=============  ====  =========  ==========  =============  ==========  =============  =========

The stall copies on the routed design, against the one stall register without clones:

=====================================  ==========  ==========  =======  =====
Register                               From        Into        Buffers  Loads
=====================================  ==========  ==========  =======  =====
``u_bank_arbiter.stall_pair_q``        +147.4      +34.7       0        4
``u_bank_arbiter.stall_lane0_q``       +142.9      +35.0       0        3
``u_bank_arbiter.stall_lane1_q``       +169.3      +37.4       0        2
``u_bank_arbiter.stall_tags_q``        +294.5      +65.2       0        2
``u_bank_arbiter.stall_select_q``      +26.4       +45.0       75       341
``stall_pair_q``, without clones       +15.1       +36.3       91       341
=====================================  ==========  ==========  =======  =====

Slack after placement
---------------------

=============  ====  =========  ==========  =============  ==========  =============  =========
Group          Bits  Registers  From, with  From, without  Into, with  Into, without  Buffers
=============  ====  =========  ==========  =============  ==========  =============  =========
stall          1     5 / 1      +36.2       +38.2          +24.3       +60.0          88 / 87
orientation    162   324 / 162  +356.8      +324.2         +358.2      +408.1         326 / 167
phase step x   24    48 / 24    +12.4       +25.7          +432.2      +451.4         52 / 65
phase start x  24    48 / 24    +20.7       +24.1          +396.1      +461.7         0 / 0
phase step y   24    48 / 24    +24.6       +19.7          +393.9      +441.8         46 / 56
phase start y  24    48 / 24    +33.0       +36.2          +405.2      +451.2         0 / 0
face size      13    26 / 13    +13.5       +15.6          +197.6      +304.9         39 / 49
output EAC     1     2 / 1      +93.5       +78.9          +395.5      +381.8         17 / 23
level select   1     2 / 1      +93.5       +72.3          +448.7      +448.9         0 / 0
=============  ====  =========  ==========  =============  ==========  =============  =========

Both layouts
------------

========  ===============  ===============  ===================  ===============
Stage     WNS (ps)         TNS (ps)         Standard cells       SLVT
========  ===============  ===============  ===================  ===============
place     +6.5 / +9.7      0 / 0            145,311 / 144,209    8.4% / 7.8%
cts       +2.3 / -7.8      0 / -9.0         157,612 / 154,436    6.2% / 6.7%
routed    +6.2 / +1.4      0 / 0            163,746 / 161,629    6.0% / 7.0%
========  ===============  ===============  ===================  ===============

Each cell gives the layout with clones first. The tree stage took 150 s with clones and 337 s without, and global routing 37 s and 167 s, on a machine that other layout runs shared. In the first run of this record the tree stage took 109 s and 267 s.

What the clones buy
-------------------

- After the tree, every group but the orientation, the output EAC flag and the level select is within 7 ps of zero without its clones (+2.2 to +6.7 ps), and the layout misses setup by 7.8 ps. With the clones the same groups keep +5.9 to +31.7 ps and the layout meets.
- On the routed design the repair closes both layouts, so the clones show as slack kept rather than met or missed: 2.6 to 13.2 ps more for the stall and the phase registers, the same for the face size, 62.0 ps more for the output EAC flag, and 45.2 ps more for the level select. The routed WNS is +6.2 ps with clones and +1.4 ps without. The first run of this record, whose routed repair timed ``func`` alone, gave +7.8 ps with clones and 3.8 to 25.2 ps more for the stall, the phase registers and the face size. One buffer chosen differently in the shift-mode hold stage set the layout with clones on another path from there.
- Without clones the repair works harder where it matters for the tree: the tree stage took more than twice as long, and the phase step registers drive up to 129 buffers and inverters against 99. With clones the layout has 2,117 more standard cells, because the copies and their own buffer trees stand in both lanes; SLVT is lower (6.0% against 7.0%).
- After placement, with ideal clocks, the clones buy nothing: several groups read better without them, the phase step x by 13.3 ps. Their gain comes from the tree and the repair after it, where one register must reach both lanes' skewed clock branches.
- The orientation keeps more than 300 ps in either layout. Its loads are the local copies (``rot_copy``) in each ray generator. It stays cloned, as the specification asks.
- Of the stall copies, ``stall_select_q`` carries 341 of the 352 loads through 75 buffers and inverters and sets the group's slack (+26.4 ps). The other four keep 142 ps or more. If the stall becomes critical again, the copy of the candidate multiplexer is the one to split.

Buffered registers left uncloned
--------------------------------

We walked the output of every register of the routed layout with clones through buffers and inverters to the cells that it feeds. These are the uncloned registers with the most buffers and inverters (``build/clone_rec_new/buffered.txt``; ``stall_select_q``, a clone, heads that list). Spread is the size of the box around the loads.

====================================================  =======  =====  ================  =======  ===========================
Register                                              Buffers  Loads  Spread (um)       Slack    Left uncloned because
====================================================  =======  =====  ================  =======  ===========================
``u_config_crossing.frame_start_q``                   46       345    161.0 x 67.0      +132.1   slack positive, by far
``u_tile_fetch.head_q[0]``                            34       819    61.6 x 25.9       +66.1    loads in the tile fetch
``gen_lane[0].u_ray_generator.value_6[56]``           24       101    14.7 x 24.8       +13.8    loads in one multiplier
``gen_lane[0].u_ray_generator.value_6[55]``           17       96     14.8 x 22.9       +33.5    loads in one multiplier
``gen_lane[0].u_ray_generator.value_6[66]``           17       96     22.8 x 24.6       +14.0    loads in one multiplier
``gen_lane[1].u_ray_generator.value_6[55]``           17       65     13.6 x 17.8       +12.3    loads in one multiplier
``u_tile_buffer.s28_upper_q[7]``                      17       61     46.0 x 24.3       +59.8    slack positive, by far
``u_tile_tags.demand_valid_q``                        16       63     14.1 x 11.1       +13.7    loads in the tag stages
``gen_lane[0].u_ray_generator.value_6[61]``           15       101    13.6 x 23.2       +13.1    loads in one multiplier
``gen_lane[0].u_ray_generator.d_z_8[7]``              15       82     99.2 x 70.5       +39.7    slack positive, by far
====================================================  =======  =====  ================  =======  ===========================

Every one keeps positive slack. Those with loads spread over more than 40 um keep 39 ps or more. The ``value_6`` registers feed one multiplier each, where a copy would stand beside the original and share its loads; they sit near the routed repair's 10 ps margin.

Earlier run on the layout of commit ef7c145
-------------------------------------------

The same target on the layout of commit ef7c145 (10 um channels, the layout of the sign-off run at RTL freeze) gave the same picture after the tree: without clones the six phase, stall and face-size groups lost 4.3 to 9.1 ps. Its routed layout without clones missed setup by 62.9 ps (TNS -6,451 ps) on paths from ``rst_n`` into the job fields of the tile fetch, none of them from a clone group. It stood at +4.1 ps after the routed repair. The shift-mode ECO then repaired the removal of the core reset synchronizer's clears (-38.2 ps before it) with two hold buffers, and one of them (``hold233402``) went into the ``rst_n`` trunk that these ``func`` paths share:

.. code-block:: text

   Startpoint: rst_n (input port)
   Endpoint: u_tile_fetch.job_address_q[110]$_DFFE_PP_
    45.5   50.3 ^ rebuffer1782/Y (BUFx2_ASAP7_75t_R)
    35.4  118.8 ^ hold233402/Y (HB1xp67_ASAP7_75t_R)
         -62.9   slack (VIOLATED)

That stage timed the ``shift`` mode alone, and no stage after it repairs ``func`` setup. This was a weakness of the flow, not of the clones. The routed repair and the two shift-mode stages now time both modes at SS, TT and FF and take back a change that costs a check of either mode (the run record Both modes in the repair stages). We rebuilt this layout from commit 7db73b9 with the settings of ef7c145 and ran this target on it with the old stages, which gave the -62.9 ps again, and with the new ones. The routed repair then mended the removal of the clears itself, with one hold buffer on the branch that feeds the clears alone, and left ``func`` setup at +4.1 ps. The ECO found nothing to do, and the final stage reads +4.0 ps without clones and +5.9 ps with them (+6.0 ps before). In the layouts of commits ef7c145 and 4c89046 with clones the old ECO inserted nothing on those paths either.

Not checked
-----------

- Each layout was run once. Runs repeat exactly at a fixed thread count, so how far a small change of placement moves the group slacks was not measured, and differences of a few ps may lie within it.
- Hold, the FF corner and the ``shift`` mode were not compared by group.
- The layout without clones was not taken through the routed-layout gate or sign-off. The router reported no DRC markers on it.
- The target checks that synthesis and the stages through scan of the run with clones follow the sources. Its later stages are taken as they are.
- The count of buffers and inverters does not tell the repair's cells from those that synthesis placed, such as the inverter that gives each orientation copy its polarity.
