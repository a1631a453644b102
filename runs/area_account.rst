Area account of release 1.1
===========================

Release 1.1 (commit 1a0f5a1) signs off with 22,365.6 um2 of standard cells, 123,772 cells and 25,532 registers after synthesis. The architecture plan gave about 84,000 cells and 14,600 to 16,800 um2 after scan, repair and hold buffering, a quarter of it scan flip-flops, which is 10,000 to 11,500 flip-flops at 0.3645 um2 each. The correction at RTL freeze raised the plan to about 124,000 cells and 22,800 um2, since one lane alone (84,500 cells) cannot reach 1.6 pixels per clock. This record says where the area goes, unit by unit and by kind, at synthesis and on the routed database.

How it was taken
----------------

We ran ``make final`` in a clean checkout of commit 280cef3, whose RTL, constraints and flow are those of release 1.1. It reproduced the release's flow figures exactly (setup +8.4 ps at SS, hold +10.1 ps at FF, 163,829 cells, 60.4%). ``make area-account`` (with ``FLOW_DIR`` and ``SYNTH_NETLIST`` naming that run, ``AREA_DIR=runs/area`` and ``AREA_NAME=release_1_1``) then ran ``scripts/area_account.py`` on its synthesized netlist and on the netlist written from its final database. The generated tables are ``area/release_1_1_synthesis.rst`` and ``area/release_1_1_routed.rst``, with the ends of the hold-buffer chains and the clock branches of the scan links. Their routed total, 22,365.6 um2, equals sign-off's ``cell_area_um2`` of the release run.

- Registers, clock gates and banks belong to the unit named by their instance path. Lane units are counted per lane.
- Every other cell is shared among the units whose registers, banks, clock gates or output ports its outputs reach through logic, in proportion to the pins reached. Logic is booked to the unit that it feeds, and the same rule books it to register groups.
- On the routed netlist, a cell whose name synthesis also wrote is a synthesis cell, resized or not. The others are classed by the names that the tree builder (``clkbuf``), hold repair (``hold``), timing repair (``rebuffer``, ``split``, ``remap``) and port buffering (``input``, ``output``) give them.
- Area is each cell's LEF size. Tap and filler cells are not in a netlist, so taps (about 240 um2) are left out, as sign-off's figure leaves them out.

As a cross-check of the attribution, ``make area-units`` synthesized the same RTL with every module kept and optimised over its borders. It gave 3,768 um2 for the tile fetch (the account 3,872), 2,596 um2 for each ray generator (2,700), 1,426 um2 for the output packer (1,439) and 1,075 and 1,067 um2 for the face projectors (1,069 and 1,074). The account books the banks' input logic to the tile buffer, whose module holds only part of it. ``scripts/area_account.py`` stops with an error on a cell that has no LEF view, a pin that its view lacks, a netlist cut short and a statement that it cannot read (each seen on a broken copy of the synthesized netlist).

By unit
-------

======================  ===============================  ===============================
Unit                    Synthesis                        Routed
                        cells / registers / um2          cells / registers / um2
======================  ===============================  ===============================
tile fetch              19,723 / 9,147 / 3,871.9         28,894 / 9,147 / 5,261.8
ray generator, lane 0   21,235 / 1,863 / 2,699.6         24,540 / 1,863 / 3,000.9
ray generator, lane 1   21,355 / 1,863 / 2,703.8         24,144 / 1,863 / 2,962.1
output packer           7,233 / 3,430 / 1,439.4          9,660 / 3,430 / 1,865.0
tile buffer             11,266 / 520 / 1,426.0           15,623 / 520 / 1,792.1
tile tags               7,250 / 1,844 / 1,106.9          8,926 / 1,844 / 1,381.0
face projector, lane 0  8,422 / 829 / 1,068.8            10,221 / 829 / 1,257.1
face projector, lane 1  8,468 / 829 / 1,073.5            10,288 / 829 / 1,258.1
filter, lane 0          3,250 / 468 / 468.6              3,996 / 468 / 549.0
filter, lane 1          3,265 / 468 / 468.4              3,854 / 468 / 535.6
config crossing         1,735 / 844 / 326.6              2,268 / 844 / 406.4
stages 1 to 23 tag      1,496 / 736 / 254.0              1,725 / 736 / 332.8
APB registers           1,173 / 580 / 248.0              1,372 / 580 / 317.4
top-level lane copies   816 / 544 / 183.4                1,160 / 544 / 250.2
all others              7,085 / 1,567 / 960.7            8,902 / 1,567 / 1,196.1
total                   123,772 / 25,532 / 18,299.6      155,573 / 25,532 / 22,365.6
======================  ===============================  ===============================

The lanes hold 9,563 um2 of the routed area (ray generator, face projector and filter, twice), 43%. The shared memory system (fetch, tags, arbiter, tile buffer, output packer) holds 10,483 um2, 47%.

By kind
-------

Registers are 9,495 um2 of the routed area (42%), against 7,453 um2 at synthesis. By role:

==================  =========  ==============  ============
Role                Registers  Synthesis um2   Routed um2
==================  =========  ==============  ============
buffers and queues  11,596     3,381.4         4,238.5
pipeline            8,301      2,426.3         3,128.7
control and status  3,325      971.1           1,249.1
configuration       2,310      674.2           878.5
==================  =========  ==============  ============

Of the logic, adders and XOR gates take 3,172 um2 routed, AND-OR and multiplexer cells 4,267 um2, simple gates 2,226 um2, buffers and inverters 2,955 um2 and clock gates 242 um2. Pipeline registers are spread evenly over cycles 1 to 34 (50 to 360 a cycle, both lanes) but for cycle 9 with 1,364 and cycle 10 with 464, the orientation's partial products.

The growth from synthesis to routing is 4,066 um2 (22%):

=================================  ======  =========  ==================================================
Origin                             Cells   Area um2   Where
=================================  ======  =========  ==================================================
scan flip-flops and resizing       .       about      every register: SDFHx1 is 1.35 um wide against
of synthesis cells                         +430       1.08 for DFFHQNx1 (+1,861 um2), less what timing
                                                      repair removed and remapped (-1,428 um2)
timing repair, remapped logic      18,415  1,660.0    ray generators 625, tile fetch 233, face
                                                      projectors 400
timing repair, buffers             13,360  1,016.6    tile fetch 240, tile buffer 213, ray generators 208
hold repair                        10,992  650.4      tile fetch 268, output packer 95, tile buffer 83
clock tree                         1,457   242.7      tile fetch 98, output packer 33
port buffers                       710     50.8
=================================  ======  =========  ==================================================

Of the 8,757 chains of hold buffers, 6,738 reach a scan input (SI), 1,006 a bank input and 630 a data input. Of the 6,617 scan links with hold buffers, 6,581 join two flip-flops behind different clock gates, and 36 join flip-flops behind one gate. Scan chains are stitched by location after global placement, before the tree exists, so a chain crosses between gated branches about 14,000 times.

The largest contributors over the plan
--------------------------------------

Each item gives what the specification needs and what the RTL spends beyond it. Areas are routed, with the input logic of the registers.

- **Fill-path and output buffers, 11,596 registers, 4,239 um2.** The fetch's write buffers (16 full banks of 4 words and 4 half banks of 2, 68 bits a word, 2,288 um2), the output packer's W buffer (8 beats of 240 bits, 816 um2), the skid buffer (4 beats, 465 um2), the burst tracker (64 bursts, 407 um2 with its stale bits apart) and the commit, line, request and box queues. Their sizes come from the specification's table Buffer sizes: the write buffer depth and the commit and box queues from the performance model at 1.6 pixels per clock, the skid buffer and the tracker as the specification's figures. The only SRAM is the twenty banks, so every buffer is built of flip-flops. The plan's whole register budget, a quarter of 14,600 to 16,800 um2, was smaller than these buffers alone. What they spend beyond the need is judged against the model in the recovery runs.
- **Orientation partial products, 1,332 registers, 2,450 um2 with their logic (both lanes).** Stage 9 of each ray generator resolves 27 products of a 6-bit digit of d by an 18-bit coefficient, each 25 bits wide, and registers all of them. The specification needs three 20-bit results, and the register cut can sit where the data are narrow, after a carry-save reduction. The 27 small multipliers each end in a carry-propagate adder that a carry-save form would not need.
- **Per-lane copies of the configuration, 868 registers, about 390 um2.** The orientation coefficients are held five times: the active set, a clone per lane at the top (cloned by region for timing) and a copy per lane inside the ray generator. The phase steps and starts have a clone per lane as well. The specification needs the shadow, pending and active sets of the commit handshake (about 1,400 registers); the copies beyond them serve timing alone.
- **Hold repair on scan links, about 500 um2.** The scan order ignores the clock tree, so 46% of the links between gated branches need hold buffers at FF. The specification needs scan, not this order.
- **Timing repair, 2,677 um2 of remapped logic and buffers.** Synthesis estimates the clock as out of reach (the worst path, stage 7 of the ray generator, short by 105 ps at the estimate), so it aims at a longer period and leaves the rest to the layout's repair, which remaps and rebuffers 31,775 cells. The tile fetch and the tile buffer take most of the buffers: their nets run from the logic to the banks along the north edge.
- **The bank multiplexer, 1,026 um2.** Each lane's four pixels are chosen from twenty banks and two halves of a word, 240 flip-flops behind 934 um2 of multiplexers. The specification needs this choice. Its structure was not examined further.

Release 1.2
-----------

The same account of release 1.2 (commit 4e9f6e9) is in ``area/release_1_2_synthesis.rst`` and ``area/release_1_2_routed.rst``, from ``make area-account AREA_NAME=release_1_2`` on the flow of commit 9f80ee4, which the release run rebuilt. Its routed total, 20,652.7 um2 with 133,662 cells and 23,701 registers, equals sign-off's ``cell_area_um2`` of the release run. ``release_1_2.rst`` compares it with release 1.1 by unit and origin.
