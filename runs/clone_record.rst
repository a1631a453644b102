Clone record
============

Registers that fan out to every pipeline stage of both lanes are cloned in the RTL, so that each copy can be placed beside the loads of its region. Nine groups are cloned. The stall register has five copies (the walker and pair-wide stages, each lane's arithmetic, the tag stages and the candidate multiplexer). The orientation coefficients, the four phase registers, the face size, the output EAC flag and the level select have one copy per lane. This record gives the setup slack of each group with its clones and with every group folded into its first copy, on the frozen RTL, after placement, after the clock tree and on the routed design.

Runs
----

The layout with clones is that of release 1.1, the flow of commit 1a0f5a1 in the clean clone of the release run (run record *Release 1.1*), whose repair stages time both modes. The layout without clones is the same flow, run again from that layout's scan database with every group folded. Both ran on 6 threads, the second from the project's checkout with ``CLONE_WITH`` naming the clone's flow folder:

.. code-block:: text

   make clone-record CLONE_WITH=RELEASE/build/flow CLONE_DIR=build/clone_flow_r11 CLONE_RECORD_DIR=build/clone_rec_r11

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
stall          1     5 / 1      +28.7       +8.5           +37.3       +34.3          75 / 88
orientation    162   324 / 162  +339.5      +324.2         +322.1      +375.8         703 / 308
phase step x   24    48 / 24    +19.9       +10.7          +391.9      +404.0         98 / 128
phase start x  24    48 / 24    +40.2       +14.5          +373.6      +411.4         43 / 22
phase step y   24    48 / 24    +23.9       +14.0          +374.7      +372.9         84 / 122
phase start y  24    48 / 24    +26.6       +14.4          +388.4      +413.5         31 / 17
face size      13    26 / 13    +22.9       +12.7          +228.4      +262.9         79 / 92
output EAC     1     2 / 1      +117.9      +52.1          +395.4      +360.7         18 / 24
level select   1     2 / 1      +57.2       +43.7          +432.9      +421.5         0 / 0
=============  ====  =========  ==========  =============  ==========  =============  =========

The stall copies on the routed design, against the one stall register without clones:

=====================================  ==========  ==========  =======  =====
Register                               From        Into        Buffers  Loads
=====================================  ==========  ==========  =======  =====
``u_bank_arbiter.stall_pair_q``        +156.0      +43.3       0        4
``u_bank_arbiter.stall_lane0_q``       +140.9      +37.3       0        3
``u_bank_arbiter.stall_lane1_q``       +166.9      +37.3       0        2
``u_bank_arbiter.stall_tags_q``        +287.0      +65.3       0        2
``u_bank_arbiter.stall_select_q``      +28.7       +44.6       75       341
``stall_pair_q``, without clones       +8.5        +34.3       88       341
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
routed    +8.4 / +2.0      0 / 0            163,829 / 160,492    6.0% / 6.4%
========  ===============  ===============  ===================  ===============

Each cell gives the layout with clones first. The tree stage took 120 s with clones and 282 s without, and global routing 31 s and 151 s, on a machine that other runs shared.

What the clones buy
-------------------

- After the tree, every group but the orientation, the output EAC flag and the level select is within 7 ps of zero without its clones (+2.2 to +6.7 ps), and the layout misses setup by 7.8 ps. With the clones the same groups keep +5.9 to +31.7 ps and the layout meets.
- On the routed design the repair closes both layouts, so the clones show as slack kept rather than met or missed: 9.2 to 25.7 ps more for the stall, the phase registers and the face size, 65.8 ps more for the output EAC flag, and 13.5 ps more for the level select. The routed WNS is +8.4 ps with clones and +2.0 ps without. On the layout with the new repair stages before the stacks under the south row were thinned, the same target gave +6.2 and +1.4 ps and 0 to 13.2 ps more for those groups, and the first run of this record, whose routed repair timed ``func`` alone, +7.8 and +1.4 ps and 3.8 to 25.2 ps more. Each of these layouts parts from the last at one stage, so the group figures move by a few ps between them.
- Without clones the repair works harder where it matters for the tree: the tree stage took more than twice as long, and the phase step registers drive up to 128 buffers and inverters against 98. With clones the layout has 3,337 more standard cells, because the copies and their own buffer trees stand in both lanes; SLVT is lower (6.0% against 6.4%).
- After placement, with ideal clocks, the clones buy nothing: several groups read better without them, the phase step x by 13.3 ps. Their gain comes from the tree and the repair after it, where one register must reach both lanes' skewed clock branches.
- The orientation keeps more than 300 ps in either layout. Its loads are the local copies (``rot_copy``) in each ray generator. It stays cloned, as the specification asks.
- Of the stall copies, ``stall_select_q`` carries 341 of the 352 loads through 75 buffers and inverters and sets the group's slack (+28.7 ps). The other four keep 140 ps or more. If the stall becomes critical again, the copy of the candidate multiplexer is the one to split.

Buffered registers left uncloned
--------------------------------

We walked the output of every register of the routed layout with clones through buffers and inverters to the cells that it feeds. These are the uncloned registers with the most buffers and inverters (``build/clone_rec_r11/buffered.txt``; ``stall_select_q``, a clone, heads that list). Spread is the size of the box around the loads.

====================================================  =======  =====  ================  =======  ===========================
Register                                              Buffers  Loads  Spread (um)       Slack    Left uncloned because
====================================================  =======  =====  ================  =======  ===========================
``u_config_crossing.frame_start_q``                   46       345    161.0 x 67.0      +142.7   slack positive, by far
``u_tile_fetch.head_q[0]``                            34       819    61.6 x 25.9       +65.8    loads in the tile fetch
``gen_lane[0].u_ray_generator.value_6[56]``           24       101    14.7 x 24.8       +12.6    loads in one multiplier
``gen_lane[0].u_ray_generator.value_6[55]``           17       96     14.8 x 22.9       +33.7    loads in one multiplier
``gen_lane[0].u_ray_generator.value_6[66]``           17       96     22.8 x 24.6       +13.5    loads in one multiplier
``gen_lane[1].u_ray_generator.value_6[55]``           17       65     13.6 x 17.8       +17.4    loads in one multiplier
``u_tile_buffer.s28_upper_q[7]``                      17       61     46.0 x 24.3       +73.9    slack positive, by far
``u_tile_tags.demand_valid_q``                        16       63     14.1 x 11.1       +11.7    loads in the tag stages
``gen_lane[0].u_ray_generator.value_6[61]``           15       101    13.6 x 23.2       +13.0    loads in one multiplier
``gen_lane[0].u_ray_generator.d_z_8[7]``              15       82     99.2 x 70.5       +48.4    slack positive, by far
====================================================  =======  =====  ================  =======  ===========================

Every one keeps positive slack. Those with loads spread over more than 40 um keep 48 ps or more. The ``value_6`` registers feed one multiplier each, where a copy would stand beside the original and share its loads; they sit near the routed repair's 10 ps margin.

Earlier run on the layout of commit ef7c145
-------------------------------------------

The same target on the layout of commit ef7c145 (10 um channels, the layout of the sign-off run at RTL freeze) gave the same picture after the tree: without clones the six phase, stall and face-size groups lost 4.3 to 9.1 ps. Its routed layout without clones missed setup by 62.9 ps (TNS -6,451 ps) on paths from ``rst_n`` into the job fields of the tile fetch, none of them from a clone group. It stood at +4.1 ps after the routed repair. The shift-mode ECO then repaired the removal of the core reset synchronizer's clears (-38.2 ps before it) with two hold buffers, and one of them (``hold233402``) went into the ``rst_n`` trunk that these ``func`` paths share:

.. code-block:: text

   Startpoint: rst_n (input port)
   Endpoint: u_tile_fetch.job_address_q[110]$_DFFE_PP_
    45.5   50.3 ^ rebuffer1782/Y (BUFx2_ASAP7_75t_R)
    35.4  118.8 ^ hold233402/Y (HB1xp67_ASAP7_75t_R)
         -62.9   slack (VIOLATED)

That stage timed the ``shift`` mode alone, and no stage after it repairs ``func`` setup. This was a weakness of the flow, not of the clones. The routed repair and the two shift-mode stages now time both modes at SS, TT and FF and take back a change that costs a check of either mode (the run record Both modes in the repair stages). We rebuilt this layout from commit 7db73b9 with the settings of ef7c145 and ran this target on it with the old stages, which gave the -62.9 ps again, and with the new ones. The routed repair then mended the removal of the clears itself, with one hold buffer on the branch that feeds the clears alone, and left ``func`` setup at +4.1 ps. The ECO found nothing to do, and the final stage reads +4.0 ps without clones and +5.9 ps with them (+6.0 ps before). In the layouts of commits ef7c145 and 4c89046 with clones the old ECO inserted nothing on those paths either. On the release 1.1 layout without clones the routed repair left the clears over the ECO's margin, the ECO changed nothing, and ``shift`` hold stood at +21.9 / +15.4 / +9.9 ps at SS, TT and FF.

Not checked
-----------

- Each layout was run once. Runs repeat exactly at a fixed thread count, so how far a small change of placement moves the group slacks was not measured, and differences of a few ps may lie within it.
- Hold, the FF corner and the ``shift`` mode were not compared by group.
- The layout without clones was not taken through the routed-layout gate or sign-off. The router reported no DRC markers on it.
- The target checks that synthesis and the stages through scan of the run with clones follow the sources. Its later stages are taken as they are.
- The count of buffers and inverters does not tell the repair's cells from those that synthesis placed, such as the inverter that gives each orientation copy its polarity.

At the outline of release 1.2
-----------------------------

``make clone-record`` ran again on the layout of the release 1.2 outline: the ECO RTL (the orientation reads the lane clone of the coefficients directly, and the ray generator's own copy is gone) and the flow of commit 7d70742, from a checkout of commit 5dd69da with that commit's settings and repair stages, whose flow gave the same routed figures. Routed WNS at SS is +9.9 ps with clones and +8.6 ps without, and the layout without clones takes 21,014 um2 of cells against 20,857 (the flow's count). On the routed design:

.. code-block:: text

   group          bits   registers      from group      into group     buffers
   stall             1     5 /   1   20.5 /    9.0   52.3 /   28.7    91 / 161
   orientation     162   324 / 162   18.2 /   21.6  355.9 /  408.5   640 / 711
   phase_step_x     24    48 /  24   15.0 /   14.6  371.2 /  433.9    56 /  70
   face_size        13    26 /  13   11.5 /   11.8  312.6 /  265.8    55 /  91
   WNS                                9.9 /    8.6

After placement the layout with clones read -33.6 ps against -28.9 ps without, and after the tree -1.8 against +0.9 ps: on this layout the clones buy their slack in the routed repair, and the stall clones keep the most (20.5 against 9.0 ps from the stall register). The orientation clones now feed cycle 9's partial-product selection directly, and that group's own slack is 3.4 ps lower with clones than without.


With the east M7 pair
---------------------

``make clone-record`` ran once more on the release 1.2 layout, the flow of commit 9f80ee4 (one more M7 pair over the east bank column), from a checkout of that commit. Routed WNS at SS is +8.6 ps with clones and +6.7 ps without. The layout without clones takes 20,977 um2 of cells against 20,843 (the flow's count), and its first global route overflowed by 15 tracks against 16. On the routed design:

.. code-block:: text

   group          bits   registers      from group      into group     buffers
   stall             1     5 /   1   18.1 /    8.6   25.7 /   16.9    62 / 197
   orientation     162   324 / 162   38.7 /   33.6  351.9 /  420.7   677 / 661
   phase_step_x     24    48 /  24   13.8 /   20.9  373.6 /  442.3    59 /  98
   face_size        13    26 /  13   12.6 /   15.8  287.7 /  325.8    55 / 105
   WNS                                8.6 /    6.7

After placement the layout with clones read -43.7 ps against -31.5 ps without, and after the tree +0.1 against +1.8 ps. As on the layout before it, the clones gain their slack in the routed repair, and the stall clones keep the most (18.1 against 8.6 ps from the stall register). The layout without clones has 135 stall buffers more.
