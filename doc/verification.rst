=========================================
Cubemap reprojection engine: verification
=========================================

The top-level testbench drives ``reproject`` through its ports only and checks every output word against a reference written from *Cubemap reprojection engine: specification* and *Cubemap reprojection engine: interface*. It was written without reading the RTL below the top's ports. It builds once with Verilator (``--binary --timing``) and runs nineteen times, each run selected by ``+test=NAME`` and an optional ``+seed=N``. Twelve runs form the bench that ``design.json`` names, and the two directed cases of section Directed cases and the five runs of section Repair runs form a second bench in sign-off's configuration. Every run ends with ``BENCH PASS`` or ``BENCH FAIL`` and has a watchdog of 2 ms of simulated time.

Testbench
=========

The bench instantiates the engine as ``dut`` with its default of two lanes, and surrounds it with models of what the SoC puts at its ports.

================================  ==============================================================================
File                              Contents
================================  ==============================================================================
``tb/reproject_tb.sv``            clocks, resets, the runs, register and frame sequences, counter checks
``tb/reproject_ref_pkg.sv``       the specification's arithmetic, tables, texture, walk order, filter, gradient
``tb/frame_check_pkg.sv``         the comparison of a frame's write bursts against the reference
``tb/bench_pkg.sv``               error count, burst record and the bench's random number generator
``tb/apb_driver.sv``              APB master, with the checks of each transfer
``tb/axi_read_memory.sv``         AXI read slave serving the input cubemap
``tb/axi_write_slave.sv``         AXI write slave collecting output bursts
``tb/model_vector_check.sv``      the check of the reference against the model's vectors
``tb/bench.mk``                   build and run targets
================================  ==============================================================================

The SRAM macro and the clock gate cell are simulated with the models in ``tb/models``.

Clocks and resets
-----------------

``clk`` runs at the period given by ``+period_ns`` (0.6666 ns by default, 0.666 ns after rounding to the 1 ps precision) and ``pclk`` at 10 ns, with unrelated phases. Every run starts with both resets asserted together, ``rst_n`` for 16 ``clk`` cycles and ``presetn`` for 8 ``pclk`` cycles, unless the run tests the resets themselves. Resets are released between clock edges. The bench drives APB between ``pclk`` edges and reads the engine's outputs at the edge, because the simulator executes assignments in a task as blocking ones.

Input memory
------------

The read memory serves six face planes at the addresses of the specification's Input cubemap section. Nothing is stored. Each pixel is a hash of face, column and row over the whole padded plane (columns and rows -2 to ``F_in`` + 1), with bits 31:30 random, so a texel taken from a wrong place, or input bits 31:30 that reach the filter, change the result. Bytes of a row beyond column ``F_in`` + 1 but inside the last 32-byte beat hold a different pattern, since the specification says they are never sampled.

A run can place several cubemaps, each with its own texture, as successive frames of a video would be. The reference takes the texture of the cubemap that the frame's input registers describe, and a frame whose registers describe none fails.

By default the memory answers after 200 cycles, one beat per cycle, in order, with ``arready`` and ``rvalid`` high whenever it can. A run can set the latency to a range (each burst draws its own, and beats still return in order), add random ``arready`` and ``rvalid`` gaps, and answer a share of beats with SLVERR or DECERR. Like the interconnect, it is reset by ``rst_n``, which drops every outstanding burst.

Output memory
-------------

The write slave accepts address and data in either order, pairs them, records each complete burst with its time, and answers in order. A run can add random ``awready`` and ``wready`` gaps, a response delay of up to 40 cycles and error responses.

Reference
=========

The reference package implements the ray generator, orientation, face projector, footprint and level select, sample position, bilinear filter, half-resolution averaging and gradient sum with 64-bit integers, exactly as the specification writes them. The four tables are computed from their formulas with ``$sin``, ``$tan``, ``$atan`` and ``floor`` when the bench is elaborated.

At the start of every run the bench reads the model's vectors (``tests/cases/model_vectors.hex`` and ``tests/cases/filter_vectors.hex``) and fails on any vector that its own functions do not reproduce, on a missing or empty file, and on a file that ends inside a vector. The last run found all 2380 model vectors and 2076 filter vectors in agreement.

Checks
======

These checks run in every run:

- Every read burst is checked for its fixed fields (ID 0, 32-byte beats, INCR, cache and protection 0), a 32-byte aligned address, at most five beats, no 4 KB crossing, no byte outside the six face planes, and at most 64 bursts outstanding.
- In every frame started from idle, the read bursts must follow the order of the fetch jobs (section Read order).
- Every write burst is checked for its fixed fields, one or two beats, a 64-byte aligned block row, a word-aligned gradient address, no 4 KB crossing, ``wlast`` on the last beat only, all strobes on a block row and exactly one word of strobes at or after the address of a gradient word.
- A channel that raises valid must hold its payload until ready, on AR, AW and W.
- From the first ``clk`` edge after ``rst_n`` falls until it rises, ``arvalid``, ``rready``, ``awvalid``, ``wvalid`` and ``bready`` must be low. The top of the bench samples them a quarter ``clk`` period after every edge at which ``rst_n`` is low, so the values left by the last edge before the release are judged too. From the first ``pclk`` edge after ``presetn`` falls, ``apb_pready`` must be low.
- Every APB transfer must complete within 4000 ``pclk`` cycles, and must not answer ``pslverr`` unless the run expects it.
- After each frame's interrupt, the bursts of that frame are held to the window: each block row written exactly once and in walk order, each of its sixteen pixels equal to the reference, each gradient word written once with the reference's sum, and nothing written outside the window. A frame whose interrupt does not come within the run's limit fails.
- After each frame, ``CNT_FRAMES`` is polled until the frame's counter snapshot arrives. ``CNT_PIXELS`` must equal the window, ``LAT_MIN`` must read 34 (at least 34 in half-resolution frames, see below), ``LAT_MAX`` must not be below it, ``CNT_FETCHES`` must lie between one and the number of read bursts, no stall counter may exceed ``CNT_CYCLES``, and ``CNT_DEMAND_MISSES`` may not exceed the frame's pairs. For a frame started from idle, ``CNT_CYCLES`` must lie within 64 cycles below the bench's own count from the START write to the interrupt, and ``STATUS`` must then show the engine idle with a counter snapshot (bit 0 clear, bit 3 set).
- Nothing may be written after the last frame's interrupt.
- At the start of every run, the model's vectors must agree with the reference (see Reference).

A run also fails when its scene does not show what it was written for, for example a window that samples fewer input faces than the run needs.

Read order
==========

*Cubemap reprojection engine: interface* (section Where requests meet) fixes the order of read bursts where fetch jobs compete. A job keeps the channel for both rows of a row pair and for both parts of a split row. Between row pairs the burst comes from the job that the waiting pixel pair asks for, else from the oldest job. The address of a burst gives its face, tile column and face row, so the bench can tell which tile it reads. The bench cannot see which pair waits, nor when a job was written, so it judges a burst only where the ports settle the question:

- An odd row of a tile column must come right after the even row above it, and the second part of a split row right after the first. A burst must begin at the first beat of a tile's row.
- A retag of the slot can end a job between the two parts of a split row. Its second part then never comes and the job reads no later row, while a new job for the tile starts again at the tile's first row. A first part alone is therefore accepted. Its second part may not come later unless the first part is read again, and no later row of that tile may follow before the tile column is read again at or above the split row. Only rows 4 to 27 of a tile, which no other tile holds, are judged for a later row.
- The waiting pair lies after every block row written before the choice, and no later than the first pair in walk order whose rows had not all arrived by then. It asks for the tile of one of its lanes. A row pair whose tile no pair in that window needs cannot have been asked for, so its job was the oldest.
- A job taken as the oldest stays older than every job written after it. Until it issues a later row of the same tile, with no new start of that tile in between, no other row pair may begin that the window does not explain.

Rows 0 to 3 of a tile are rows 28 to 31 of the tile above. A row pair there may belong to either job, so the check takes both readings when it looks for a waiting pair and neither when it marks a job as the oldest.

The read memory records every burst with the clock edge at which ``arvalid`` was first high, its handshake and its last beat. The choice behind a burst is made three cycles before ``arvalid`` rises, so a block row counts only if it was written five cycles before that edge. The check runs on every frame that ``run_frame`` starts from idle, after the read channel has been quiet for 64 cycles, because the fetch jobs of the frame before go on after its interrupt. The quiet wait lengthened no run by more than 0.6% of simulated time.

=================== ======= ========= ============ =======
Frame               Bursts  Row pairs Unexplained  Oldest
=================== ======= ========= ============ =======
workload            8,568   4,176     2,398        1,992
throughput scene    8,748   4,256     2,430        2,020
half rotated        10,028  4,880     2,923        2,423
=================== ======= ========= ============ =======

Unexplained row pairs are those whose tile no waiting pair can have asked for. Oldest counts those of them whose job then issued a later row, each of which opens a span in which the order is judged.

The check also counts split rows, 216 in the workload frame and 236 in the throughput scene, none of them cut by a retag. It used to require the second part right behind every first part. While we set up the ``split_row`` run (section Directed cases), the real RTL left the row split at 0x1007075000 with its first part alone, and a copy of the fetch unit that reports retags showed its slot retagged between the parts. The rule for a first part alone replaced the old one.

Runs
====

========== ====================================================================================== ========= ======
Run        What it does and checks                                                                Review    Time
========== ====================================================================================== ========= ======
workload   rotated EAC from 2560-pixel faces (F_out = 2560, yaw 30, pitch 20, roll 10 degrees),   R4, R8    2.6 s
           5 x 4 tiles across an input face edge, 200-cycle latency; prints ``pixels_per_cycle``
           and ``latency_cycles``; then the specification's throughput scene, held to the
           bounds of section Throughput scene, which prints ``scene_pixels_per_cycle``
erp_edges  ERP with a window on three input faces near the top face, then a window across the     R7        1.2 s
           latitude where the horizontal footprint reaches 2.0, so both levels appear; prints
           ``latency_cycles``
eac_corner EAC at F_in = 2560 with yaw 45, pitch 35.26 and roll 45 degrees, 3 x 3 tiles around    R10       0.9 s
           the corner of faces 0, 3 and 4; prints ``latency_cycles``
half       EAC with F_in = 2 F_out, so every pair takes half resolution, first axis-aligned and   R3        1.7 s
           then rotated, and a frame of F_in = F_out whose FP_LAT of 16 forces half resolution;
           prints ``half_pixels_per_cycle`` of the rotated frame; the aligned frame is held
           to the performance model's figures (section Half resolution)
axi_errors back-pressure on all five channels, varying read latency, error responses on both      none      1.7 s
           ports; interrupt status and enables bit by bit; a second frame with back-pressure
           alone, which must set no error bit
reset_core ``rst_n`` alone at its minimum length in mid-traffic, with output back-pressure;       none      1.7 s
           a START with no commit since the reset must start nothing, and COMMIT alone must not
           either; then a command opened while ``rst_n`` is low, which must run when the reset
           ends; then ``rst_n`` swept through a COMMIT handshake at 8 and at 100 cycles
           (section Core reset during a command), where a COMMIT repeated after the shadow set
           moved must commit the set that it first copied; then a frame
reset_apb  an access on the first ``pclk`` edge after ``presetn`` rises, which must wait for the  R2        3.8 s
           reset synchronizer, and the same access in test mode, which must not; shadow registers
           kept; ``presetn`` at its minimum length in each ``pclk`` cycle of a COMMIT handshake
           while a frame runs, after which that frame and the next must each be wholly one
           configuration
reset_both both resets from a random start state at their minimum lengths, twice; no traffic      none      0.7 s
           before a configuration; the first APB access on the first edge after ``presetn``
stale      read latency of 300 to 2500 cycles, more tiles per encoder tile than slots, and three  R1, S1    5.3 s
           frames chained by a held START, each with a new configuration committed in flight
           and a cubemap of its own; fails unless read bursts are in flight at a frame end
row_group  ERP with a zero vertical step, so every pair reads the same input rows while the       R11, S2   1.3 s
           tiles beside them fill; then one-tile frames with a zero horizontal step, one at
           each level, in which both lanes take the same quad and ``CNT_STALL_CONFLICT`` must
           read zero
bounds     base and stride registers written with the low bits that they drop set, output at      R8, R9    0.4 s
           bit 39 of the address space; the window reaches the last column and row of a
           2560-pixel face; fails unless reads reach the end of a plane
registers  register map, unused bits, ``pslverr``, a write waiting for an open command, a frame   none      1.6 s
           with the interrupt disabled, shadow writes during a frame, a held START, COMMIT then
           START; then four one-tile frames with registers drawn from the seed (format, sizes,
           bases, orientation, phase registers off their nominal values, footprint factors up
           to 2^23)
========== ====================================================================================== ========= ======

Times are the simulation wall-clock seconds of sign-off's bench check in the run of section Mutants, 22.9 s for all twelve runs against its limit of 40 s. The whole sign-off run at RTL freeze, whose bench had no read-order check, measured 29.5 s, and a first run with the check 26.2 s, so the check costs less than the machine's load moves the figure. Under ``make bench`` on a shared machine the twelve runs took 50 to 62 s of wall-clock time, against 62 s before the read-order check. The review column names the finding of *Cubemap reprojection engine: review* that the run covers. The two directed cases are listed in section Directed cases.

The ``presetn`` sweep found every COMMIT completed, in every offset. This follows from the specification: the core sees a request within three ``clk`` cycles, long before the synchronous reset of the ``pclk`` domain can clear it, so a cancelled command cannot be produced from the ports.

Half resolution
===============

In a half-resolution frame no marked pair gets through the stalled stages without a delay, so ``LAT_MIN`` reads more than 34 there. Two causes are built into the specification. A half-resolution tile adds 14 columns to its neighbour, so even with no rotation one pair in seven has its lanes in two tiles, which lie in two slots and need two words of one bank. And each output pixel needs four input pixels, so fills keep the read port busy and stall the frame for more than half its cycles. The ``half`` run and any drawn frame at half resolution therefore check that ``LAT_MIN`` is at least 34, and every other frame holds it to exactly 34. The ``erp_edges`` run, whose second window holds both levels, reads 34.

===================== ============== ============ ================= =========
Frame                 Cycles         Miss stalls  Conflict stalls   LAT_MIN
===================== ============== ============ ================= =========
half aligned, 2 x 1   13,918         7,730        576               46
half rotated, 3 x 2   47,881         28,576       2,078             36
===================== ============== ============ ================= =========

``python3 model/half_frame.py`` runs the performance model on the registers of the aligned frame, through its ``Model`` class with the defaults of its command line, and prints the figures below. The aligned frame is held to them with these margins:

================== ====== ================================ ========
Counter            Model  Bound                            Measured
================== ====== ================================ ========
CNT_CYCLES         12,810 at most 15,372, 20% above        13,918
CNT_DEMAND_MISSES  1      at most 8, 0.25 a block          2
CNT_FETCHES        87     70 to 104, 20% either way        87
================== ====== ================================ ========

A block of this frame covers 32 input pixels, more than the 28 columns that a tile adds to its neighbour, so every box names tiles that no earlier box named. A box that the prefetch loses therefore turns into demand misses here, while in the throughput scene the boxes beside it cover the loss. With a box queue of one entry, the script's second line, the model gives 80 demand misses and 151 fetches for this frame.

Throughput scene
================

The ``workload`` run ends with the sustained workload of the specification's throughput table: EAC from 2560-pixel faces to 2560-pixel faces, a window of 5 x 4 tiles at (9, 9) and the orientation matrix in Q1.16 as the table gives it, with the read memory at its default 200-cycle latency. The specification gives model figures for this scene and one RTL figure, 49,411 cycles from the memory-system testbench. It states no limit, so we hold the frame to bounds with a stated margin:

================== ===================== ================================ ========
Counter            Specification         Bound                            Measured
================== ===================== ================================ ========
CNT_CYCLES         49,411 (RTL)          at most 51,882, 5% above         49,441
CNT_DEMAND_MISSES  0.013 a block (model) at most 32, 0.1 a block          6
CNT_FETCHES        265 (model)           212 to 318, 20% either way       266
================== ===================== ================================ ========

A tile cache that stops prefetching, or prefetches the wrong tiles, leaves every tile to a demand miss. The frame then takes about twice the cycles and over a hundred demand misses, far outside these bounds, while the pixels stay correct.

The cycle bound was 10% above the specification's figure until we found that a fetch unit whose job age compare inverts bit 2 of the slot, and so often serves a younger job before the oldest, takes 54,051 cycles here, 9.3% more, with the same fetches and misses. The specification's figure is of this RTL and the bench reproduces it within 0.1%, so we lowered the margin to 5%.

Core reset during a command
===========================

The interface says that the core executes a command after its reset ends when ``rst_n`` falls while the command is open. The ``reset_core`` run sweeps the fall of ``rst_n`` through a COMMIT handshake, from the CTRL write until 20 cycles after the command would close undisturbed, twice:

- at the minimum length of 8 ``clk`` cycles, every fifth cycle
- at 100 ``clk`` cycles, every tenth cycle, so that the core is held in reset over several ``pclk`` cycles of the APB side's close

A frame register write placed behind the COMMIT waits until the command closes, and completes two ``pclk`` edges after the close. A fall in the last ``pclk`` cycle before that completion, or later, therefore comes a ``pclk`` cycle or more after the close and is not judged. At every other offset the command was open when ``rst_n`` fell, or had closed less than a ``pclk`` cycle before, and the specification (section Resets) has the core execute it when the reset ends. ``STATUS`` bit 2 must then read set once the command has closed, because the core reset clears the pending set and only a COMMIT executed after it sets the bit again. A COMMIT lost at any judged offset fails the run.

The completion moves by up to a ``pclk`` cycle with the phase of the two clocks. Each sweep therefore also fails when it judges fewer offsets than fall at least two ``pclk`` cycles before the undisturbed completion. Undisturbed, the write completes 120 ``clk`` cycles after the CTRL write, which makes 19 of the 29 offsets of the first sweep and 10 of the 15 of the second.

We ran both sweeps on both forms of the configuration crossing:

=================================== ============ ============ ============ ============ ==========
Configuration crossing              8 cycles,    8 cycles,    100 cycles,  100 cycles,  reset_core
                                    judged       lost         judged       lost
=================================== ============ ============ ============ ============ ==========
before the change for this case     21           9            11           5            fails
with the change                     22           0            12           0            passes
=================================== ============ ============ ============ ============ ==========

On the changed crossing we also ran both lengths, and 15 and 30 cycles, at every ``clk`` cycle of the handshake on a copy of the bench kept outside the repository. No COMMIT was lost in any of the 112 judged offsets of each length.

The write behind each COMMIT of the sweep moves the window (``WIN_X0`` from 1 to 4), and the bench writes it back before the next COMMIT. Where that write completed before ``rst_n`` rose and ``STATUS`` bit 2 then reads set, the core executed the COMMIT again after its reset, when the shadow set had already moved. The specification has the repeat commit the set that the COMMIT first copied. At the first such offset the bench therefore starts a frame with a START alone, requires its first block row to be the first of the unmoved window, and abandons the frame with a core reset of the minimum length. The 100-cycle sweep must find such an offset, and found five (60 to 100 cycles after the CTRL write). The 8-cycle sweep finds none, because its reset ends before the write can complete.

Before the change, every fall from 60 to 100 cycles after the CTRL write lost the COMMIT, at both lengths. There the core had already taken down its acknowledge when the reset came, and the APB side saw the acknowledge fall before the reset's fresh flag arrived, so the command closed without being raised again.

Directed cases
==============

Two holes of the runs above need the read memory to answer in a way that no run draws: a waiting pair that asks for another job between the two parts of a split row, and a new burst that becomes the head of the burst tracker in the cycle in which the only tracked burst ends. Each has a run of its own. Both are in ``BENCH_RUNS``, so ``make bench`` runs fourteen. The bench of ``design.json`` takes twelve runs at most, so sign-off's configuration names the two as a second bench (``[[extra_bench]]``). Sign-off's coverage and mutant checks take that bench too, though not in a run with ``--release``, and its bench check runs the twelve alone.

============ ================================================================================= ======
Run          What it does and checks                                                           Time
============ ================================================================================= ======
split_row    EAC from 2560-pixel faces at the workload's orientation, 2 x 2 tiles at (65, 50),   2.0 s
             200-cycle latency, ``arready`` 300 cycles late for every burst that ends on a
             4 KB line; fails unless the row pair of some split even row is followed by a row
             pair of another tile that a waiting pair can ask for
tracker_head EAC from 192-pixel faces (F_out = 128, yaw 30, pitch 20, roll 10 degrees), one     1.4 s
             tile at (1, 1), 4-cycle latency, the frame twice from a reset; fails unless the
             last beat of a lone outstanding burst is taken two cycles before the next
             ``arvalid`` is seen
============ ================================================================================= ======

Times are wall-clock seconds under ``make bench`` on a shared machine, where all fourteen runs took 91 s.

Split row
---------

In the twelve runs a fetch that does not keep the channel for the second part of a split row passes, because no waiting pair asks for another job in the two cycles between the parts. The ``split_row`` run widens that gap. Its read memory raises ``arready`` a cycle after ``arvalid``, and 300 cycles after it for a burst that ends on a 4 KB line, as the first part of a split row does. While the first part waits, no burst issues. The pairs run on with the rows that have arrived and come to wait, often for a tile other than the split row's whose job is still active.

On the real RTL the frame read 1,753 bursts with 44 split rows. In 6 of them the row pair of a split even row was followed by a row pair of another tile that a waiting pair can ask for, and the run fails if there is none. Two first parts were left alone by a retag (section Read order).

We ran the case on a copy of the fetch unit whose choice keeps the job for the odd row of a pair but not for the second part of a split row (``cur_mid`` without ``job_second_q``). It fails with six second parts that come after other bursts, the first of them::

    ERROR split_row 18596.385 ns: split_row: read burst 0x1007084000 at 3295.701 ns: second part of the row split at 0x1007084000, whose first part came at 3229.767 ns with other bursts since

None of its split even rows is followed by a row pair of another tile, so its scene check fails as well. The twelve runs still pass on that copy. The hold decides the case. With holds of 80, 100, 150, 200 and 300 cycles the copy failed with 0, 1, 2, 2 and 6 errors.

The rule for a first part alone failed once on a read memory whose record leaves out the second part of every split row. The ``workload`` run then reports::

    ERROR workload 32940.027 ns: workload: read burst 0x1006fed7e0 at 1529.469 ns: row 1166 of tile column (4, 82) follows the row split at 0x1006feb000, which had its first part only

Head of the burst tracker
-------------------------

The fetch unit keeps the head of its burst tracker in a register, refilled when a burst ends. The arm that refills it from the burst issued in that same cycle (``rtl/tile_fetch.sv``, line 527) needs a new burst in the cycle in which the last beat of the only tracked burst leaves. Within a job the next burst issues long before the last one ends, so the case comes only after the tracker has drained to one burst. The beat must then reach the engine two cycles before ``arvalid`` rises, which a memory that only reacts cannot arrange.

The ``tracker_head`` run therefore runs its frame twice, each time from a reset. In the first run the read memory holds the last beat of a lone outstanding burst, if no ``arvalid`` is raised, until the next ``arvalid`` is first seen or for 1,000 cycles, and notes each wait. The first wait of three cycles or more is chosen. In the second run the memory holds the beats as before up to the chosen wait, which it ends three cycles before the ``arvalid`` came. The engine starts both frames in the same state and sees the same inputs up to that point, so it runs cycle for cycle as before. That ``arvalid`` came while the beat was held, so giving the beat earlier cannot move it, and the beat is taken two cycles before ``arvalid`` is seen. The run fails unless it is.

In the first run the waits were 1, 121 and 34 cycles, and one at the frame's end that no ``arvalid`` ended. The second run ended the 121-cycle wait after 118 cycles, and the beat was taken at cycle 15,410 of the memory's count and ``arvalid`` seen at 15,412. Sign-off's coverage data show the arm taken once, in this run.

The run's own check failed once with the beat given two cycles before ``arvalid`` instead of three::

    ERROR tracker_head 12900.000 ns: tracker_head: the last beat of wait 1 was taken at cycle 15411 and the next arvalid seen at 15412, not two cycles later

and once with an orientation of yaw 25, pitch 15 and roll 30 degrees, where the only wait came at the frame's end::

    ERROR tracker_head 5090.000 ns: tracker_head: no arvalid came 3 cycles or more into a wait, the run checks nothing

The ports show only that the last beat of the memory's only outstanding burst was taken in the cycle in which the new burst issued. A beat of an earlier burst still in the engine's skid buffer, behind a full write buffer, would leave two bursts tracked, which the ports cannot tell. The coverage data are therefore the evidence that the arm is taken.

Repair runs
===========

Three faults of release 1.3 have a run each, and ``make bench-repair`` runs the five (``tests/bench/repair_bench.mk``). Each failed on the release 1.3 RTL and passes on the RTL of this release.

.. list-table::
   :header-rows: 1
   :widths: 18 72 10

   * - Run
     - What it does and checks
     - Time
   * - ``power_up_early``, ``power_up_middle``, ``power_up_late``
     - power-up from a random start state (``+verilator+rand+reset+2``, seeds 45, 8 and 38), both resets falling at 50 ps and released at their minimum lengths, ``pclk``'s first edge at 9.0, 9.5 or 10.0 ns (``+pclk_edge_ns``); no AXI request and no ``irq`` until software's first frame, ``STATUS`` bits 2:0 and ``CNT_FRAMES`` zero after 6,000 cycles, a START alone ignored; fails unless the core leaves its reset before ``pclk``'s first edge; then both resets swept through 13 offsets of a COMMIT and START handshake, after each of which the command must be dropped, and a frame
     - 3.1 to 4.1 s
   * - ``half_centre``
     - EAC, F_in = 128, F_out = 64, ``FP_LAT`` 2^17, one tile at (1, 0); pixel (64, 0) must equal half-resolution pixel (0, 0) of input face 1, averaged from the input texels, and the window the reference; fails unless that pixel is on face 1 at ``x_q`` = ``y_q`` = 32 at half resolution
     - 0.7 s
   * - ``phase_drift``
     - ERP 7680 x 3840 from 2560-pixel faces, the tile at column 119, row 30; the reference must put every column and row within 1/128 pixel of its angle, and the window must equal the reference; prints the worst column and row error
     - 0.7 s

On the release 1.3 RTL the power-up runs took a command from the unreset APB side: ``power_up_early`` reported read bursts while ``presetn`` was low (``arvalid 1 (0x4e0bfc4a80) ... before software started a frame`` at 36.5 ns), and the other two ``STATUS`` 0x4 with nothing written. The seeds were chosen on that RTL, where 5 of 64 seeds failed at each of the three phases. The simulator draws each flop's start value from its name, so the runs keep their start states only while the handshake registers keep their names. On this release all 192 runs of seeds 1 to 64 at the three phases pass. ``half_centre`` got ``0x1d394ebd`` for pixel (64, 0) against ``0x1e7a5706`` for the half-resolution pixel. ``phase_drift`` cannot program a 32-bit step into the 24-bit register of release 1.3 and times out. A copy of the reference with the old phase rule puts column 7679 1.64 output pixels from its longitude and fails the run, and fails the model-vector check on 1,182 of 2,380 vectors. On this release the worst errors are 0.0065 pixels in columns and 0.0033 in rows.

In the sweep of both resets the earliest reset falls about 8 ``clk`` cycles after the ``CTRL`` write completes, so the core has always seen the request. The ``irq`` part of the quiet check failed once, in sign-off's coverage build of ``power_up_early``, while the bench still waited for the resets' rising edges in a process forked in the instant they fell: there the simulator did not pass the first fall of ``rst_n`` to the synchronizers' asynchronous clears, the core kept its power-up state over the first ``clk`` edge, and the check reported ``irq 1 before software started a frame`` at 0.5 ns. ``reset_both`` now notes the releases itself and nothing waits on a reset's edge. The ``CNT_FRAMES`` check after power-up was not seen to fail.

The control unit tests hold the same power-up case at unit level (``tests/unit/control/power_up_tb.sv``, 200 power-ups with the handshake registers set at random and ``pclk`` stopped until 9 to 10 ns): the release 1.3 crossing failed 54 of them, and this release passes all. The arithmetic unit tests check every phase of ERP 7680 x 3840, 5760 x 2880, 8192 x 4096 and of an EAC face of 2560 against its exact angle, and every ``x_q`` of ``tile_tags`` at both levels for F_in of 56, 2560 and 4096 (``tests/unit/arith/tb_tile_tags.sv``). Both fail on the release 1.3 units.

Results
=======

All twelve runs pass, under ``make bench`` and in sign-off's bench check, with the read-order check placing a half-resolution quad at ``(x_q - 32) >> 1`` as the specification does (section Sample position).

===================== ======== ===============================
Figure                Value    Goal
===================== ======== ===============================
pixels_per_cycle      1.7517   at least 1.6
latency_cycles        34       at most 38, equal in every run
half_pixels_per_cycle 0.4995   none
===================== ======== ===============================

The workload frame of 81,920 pixels took 46,761 cycles, of which 4,961 were stalled by misses and 306 by conflicts, with 254 tiles fetched. The throughput scene read 1.6768 pixels per cycle in 48,847 cycles, against the memory-system testbench's 1.678 for the same RTL. The ``stale`` run had 62, 10 and 29 read bursts in flight at its three frame ends. The ``presetn`` sweep covered 12 offsets of a handshake that closes within 9 ``pclk`` cycles.

Every check above was seen to fail once, except the interrupt checks of the ``axi_errors`` run, whose logic the ``registers`` run shows failing on the same faults, and the bound on ``CNT_DEMAND_MISSES`` of every frame. Protocol, order and counter faults were put into a stand-in for the engine, and faults of the bench's own inputs (a texel served wrong, vector files changed, truncated, overlong or missing, a window moved off the face edge, no error responses, a watchdog too short) into copies of the bench. Neither is kept in the repository. The read-order check failed on the copies listed in section Mutants.

Mutants
=======

On the RTL of release 1.4 the mutant check of the whole sign-off run (``make signoff`` with ``--record`` on commit a6ab475) caught 27 of the 30 mutants drawn over all modules, where 26 are needed, and 19 of the 20 in control logic, where 14 are needed, one more of those proved equivalent. The twelve runs alone, which is what binds at a release, catch as many. The four survivors are those of earlier releases, at the same lines (below). The check caught 27 and 19 on release 1.0's RTL as well, and the whole sign-off run at RTL freeze, with the bench before the read-order check, 26 and 19 of the same draw. The runs that catch the survivors of earlier mutant runs are these:

==================================================== ========== ============================================================
Mutant                                               Run        Check that fails
==================================================== ========== ============================================================
lower-row address of lane 0 in the lane compare      row_group  ``CNT_STALL_CONFLICT`` of the zero-step frame reads 340
fresh flag of the configuration crossing held low    reset_core COMMITs lost at offsets 40 to 100 of the 100-cycle sweep
prefetch never allocates a slot                      workload   cycles and demand misses of the throughput scene
head of the box requests loaded on the wrong state   workload   cycles and demand misses of the throughput scene
column base of the corner store stuck                workload   cycles and demand misses of the throughput scene
every box written into entry 5 of the box queue      half       aligned frame: 28,811 cycles, 70 demand misses, 152 fetches
new-command term of the core's take held high        reset_core first block row of the repeat frame at 0x20_0001_8400
job age compare of slot 3 with bit 2 inverted        half       a row pair of tile (1, 6, 8) begins while the older job of
                                                                tile (1, 5, 9) is active
==================================================== ========== ============================================================

The last three were caught by checks added for them. Writing every box into entry 5 loses the box that waits there whenever another arrives behind it, which the half-resolution frame turns into demand misses (section Half resolution). With the new-command term held high, a COMMIT repeated after a core reset copies the shadow set again, so the frame shows the moved window (section Core reset during a command). The real RTL passes all twelve runs under both ``make bench`` and sign-off's bench check.

The job age mutant inverts bit 2 of the slot in the compare that marks job 3 as the newest (``rtl/tile_fetch.sv``, line 361). A write of job 7 then marks job 3 newer than jobs 4 to 7, and a write of job 3 leaves its age unchanged, so a younger job takes the channel from an older one between row pairs. Its pixels are correct, and it costs 1.6% in the throughput scene (50,253 cycles), inside any bound that the specification's figures support. The read-order check (section Read order) catches it. In sign-off's run the ``half`` run fails on it with 24 errors, the first of them::

    ERROR half 10647.009 ns: half aligned: read burst 0x1000178720 at 2413.000 ns begins row 0 of tile (1, 6, 8), which no waiting pair needs, while the older job of tile (1, 5, 9) is active and issues its row 27 at 2580.000 ns

On a copy of the RTL with the change, five of the twelve runs fail (``workload``, ``erp_edges``, ``eac_corner``, ``half`` and ``axi_errors``).

Four survive, three drawn over all modules and one in control logic. We found no input that shows any of them at the ports. One is proved with the equivalence checker on a unit, one with the model checker and two by the written proofs below.

**Stale mark of commit entry 2 at a frame start** (``rtl/tile_fetch.sv``, line 825, ``frame_start`` stuck at 0 for entry 2). Proved as follows. Call the RTL G and the mutated copy M, started from one state, and let s2 be the slot held in commit entry 2. M differs from G only in the next value of ``commit_stale_q[2]``, and only at a frame start. We show that in every cycle:

1. every register is equal in G and M except ``commit_stale_q[2]`` and the valid row counts ``valid_rows_q``,
2. where ``commit_stale_q[2]`` differs, ``tag_valid_q[s2]`` is clear,
3. where the valid row count of a slot differs, that slot's ``tag_valid_q`` bit is clear.

All three hold at the start. Where the mark first differs, a frame start has just cleared every tag valid bit. A tag valid bit of slot s is set only by a retag of s (``alloc_valid`` with ``alloc_slot`` = s), and at that edge both designs clear the row count of s and mark every commit of s stale, entry 2 included, because the retag term is not mutated. Entry 2 takes another slot only when a new commit is written into it, which sets its mark alike in both. A commit that completes sets its slot's row count differently only if its marks differ, and by 2 that slot's tag valid bit is then clear. The mark is read only by the row count update, and a row count only by the arbiter's ready term ``src_match & (valid_rows >= needed)``, where ``src_match`` of a slot includes its tag valid bit. Every other next value and every output therefore sees equal values, so 1 to 3 hold in the next cycle, and the ports are equal in every cycle for every input sequence.

**Reset of the third valid bit of the back delay** (``rtl/stage_delay.sv``, line 70, in ``u_back_delay``). Proved with the equivalence checker on the core's reset synchronizer with the back delay behind it, as ``reproject`` connects them, with outputs ``rst``, ``out_valid`` and ``out_data``. The netlist synthesized from the mutated copy is equal to the RTL of that unit in every cycle after a reset of 8 ``clk`` cycles, with registers compared by behaviour rather than one to one, and with ``scan_en`` and ``test_mode`` held low. ``make mutant-proof`` runs it on the unit ``tests/mutants/back_delay_unit.sv`` in 16 s and passes only when the checker proves the two equal with ``test_mode`` low (exit 0) and finds the difference below with it free (exit 1). With the reset of stage 1 taken out instead, the target fails (not equivalent with ``test_mode`` low). Nothing outside the unit reads its registers, so the whole design is equal at its ports for every input sequence with ``test_mode`` low. With ``test_mode`` free the checker finds a difference: ``test_mode`` drops over one ``clk`` edge a cycle after ``rst_n`` rises, while the synchronizer's own output is still low, which makes a core reset over that single edge, and the mutated bit keeps its value through it. A core reset that short is below the specification's minimum of 8 cycles (section Resets), and ``test_mode`` is high only in shift mode.

**Bit 1 of the walker's probe slot counter** (``rtl/tile_walker.sv``, line 468, stuck at 0 at the register's output). Proved by induction with the model checker, in two checks. With two lanes a block has one or two probe slots, because the probe cursor starts at block 0 of a column and never rests on block 2, so the counter counts 0, or 0 and 1, and returns to 0. It could reach 2 only if the number of slots fell between the two slots of one block, which needs ``out_eac`` to change while the walker is active. The checks show that this never happens in the design:

- The walker check (``tests/mutants/probe_slot_walker_check.sv``) runs the RTL walker beside the mutated copy with free inputs, except that a promote loads the active configuration and a frame start is taken only while ``walk_done`` is high. The RTL powers up in the mutant's state, with its counter holding what the mutant's counter reads, and the reset is held over the first two edges. All outputs are equal in every cycle. The induction adds that every register but bit 1 of the counter is equal, and that while the walker is active this bit is clear and the counter holds 1 only in a block with two slots.
- The frame check (``tests/mutants/probe_slot_frame_check.sv``) proves of the RTL that a promote and a frame start come only while ``walk_done`` is high. It holds the frame control of ``config_crossing``, the walker and every stage that carries the tag to the frame done: stages 1 to 23, the tag stages 24 to 27 with the candidate multiplexer, the arbiter's read stage, stages 28 and 29, the back delay, and the packer's stages 34 to 37 with its gradient word and frame queue. What the lanes, the tags' lookups, the fetch, the SRAMs and the write port give these modules is free, so the arbiter may stall or pass any pair. Its induction is the stage-by-stage check that the earlier argument lacked. At most one stage holds a valid tag with ``frame_last`` set (stage 27 counts only while the stall selects it, since it keeps a copy of a pair that has gone on), such a tag is held only after the walk has ended and while ``running_q`` is set, the walk runs only while ``running_q`` is set, the clones of the stall register are equal, and a read stage that is done has a lane.

Both checks hold ``scan_en`` low, model the kit's clock gate as a latch that is open while the clock is low (``tests/mutants/cell_models.sv``), and leave the core and APB clocks free against each other. Together they show that every run of the design with the mutant is a run of the RTL from a power-up state that differs only in the bit that the mutant never reads. Matching power-up states are needed, because a reset edge can load the coordinate register from the power-up state, so from one and the same state the two designs may differ in ``crd_tag`` before the first slot, while ``crd_valid`` is low.

``make mutant-proof-probe-slot`` runs both checks and passes only when each is proved (exit 0) and when a bounded run of the walker check with bit 0 stuck instead finds a difference at the ports (exit 2). That run shows the RTL's second probe slot of the first block (``crd_tag`` 0x80530000) against the mutant's repeat of the first (0x80220000), 13 steps after power-up. The target took 44 s and 36 s in two runs, of which the walker check took 14 s and 10 s, the bounded run 14 s and 11 s, and the frame check 3 s and 2 s. With ``PROBE_SLOT_BIT=0`` the walker check fails on bit 0 and the target fails. A copy of the tile buffer whose stage 29 loads its tag on ``rd_done``, a cycle early, fails the frame check's induction on the rule of one mark.

The equivalence checker gave no answer on this mutant (exit 2), on the walker with free inputs after 350 s, on the walker behind a configuration loaded only with ``walk_done`` after 450 s, and with that configuration held at its reset value after 270 s. Each time it found no relation between the registers. Those netlists kept every register, because the usual synthesis ties 13 bits of the coordinate register, which no reset sets, to the only value that they load, and the RTL's power-up then differs from the netlist's at the ports. The proof needs bit 1 of the counter to be clear only while the walker is active, which is no relation between registers of the two designs.

**Reset value of ``CNT_DEMAND_MISSES``** (bit 21 set), in control logic (``rtl/perf_counters.sv``, line 46). Proved as follows. G and M, started from one state, differ only in the value that a core reset loads into the counter. The counter is read only by its own update and by the snapshot register of the status crossing, which loads only when ``capture`` is high. We show that ``capture`` stays low from a cycle with ``rst`` high until the next frame start with ``rst`` low:

- ``rst`` clears ``frame_start_q``, the walker's ``waiting_q``, ``starting_q`` and ``active_q``, and every valid bit on the way to the output packer: the coordinate register, the 23 stages of the stage delay, stages 24 to 27 of the tags, the arbiter's read flag, stages 28 and 29 of the tile buffer, the filter and the back delay, and stages 34 to 37 of the packer.
- The walker emits only while ``active_q`` is set, which happens only in the cycle after ``starting_q``, three cycles after a frame start. Each valid bit above takes the bit of the stage before it, or holds while stalled, so all stay clear until then.
- The packer's ``word_pending_q`` is set only by a valid stage 37, ``frame_queued_q`` only by a word push, which needs ``word_pending_q``, and ``frame_done_q`` only from ``frame_queued_q``. ``frame_end_q`` of the status crossing follows ``frame_done``, and ``capture`` needs ``frame_end_q``. All are cleared by ``rst`` and stay clear.

Over the same cycles ``running_q`` stays clear, so the counter only holds its reset value. At the frame start it loads its event bit in both designs, and from then on G and M are in one state until the next core reset, after which the same holds again. The ports are therefore equal in every cycle for every input sequence.

We also tried the equivalence checker on the whole design, for the back-delay mutant (with ``test_mode`` held low) and for the counter's reset value. The netlist synthesized from each mutated copy was proved equal to that copy, but against the RTL the search found no relation between the registers within its budget and gave no answer, after 2,326 s and 2,312 s. Those attempts are no proof, and the results above rest on the unit and on the written proofs.

The read-order check was seen to fail once on each of its parts, on copies kept in the build folder: on the job age mutant (above), on a fetch whose job does not keep the channel for the second row of a pair (``row 1289 of tile column (0, 1) does not follow row 1288 of that column``), on a fetch whose rows begin one beat late (``begins inside the row of a tile``), and on a read memory whose record leaves out the second part of every split row (``the row split at 0x1006feb000 had its first part only``). A fetch that does not keep the channel for the second part of a split row passes all twelve runs and fails the ``split_row`` run (section Directed cases).

Coverage
========

Line and branch coverage come from the coverage check of the sign-off command. It builds the RTL with Verilator's line coverage, runs the twelve runs of the bench, the two directed cases, the five repair runs and the second bench, and counts each module once, however many instances it has. Every run must pass for coverage to be measured, and lines and branches must each reach 90%. No code is excluded. The figures are those of the whole sign-off run on the RTL of release 1.4 (commit a6ab475). In a run with ``--release`` only the twelve runs count.

========= ============== ======== ================ =====
Measure   Covered        Share    Twelve runs      Bar
========= ============== ======== ================ =====
Lines     1,592 of 1,592 100 %    100 %            90 %
Branches  621 of 621     100 %    99.8 %           90 %
========= ============== ======== ================ =====

Eight points in constant functions, or in code that parameters switch off, are not counted. The ``test_mode`` arm of the reset synchronizer's output is now taken in the ``reset_apb`` run, whose first access after ``presetn`` in test mode must wait no longer than any other (3 waits without test mode, none with it).

The branch that the twelve runs leave open is in the fetch unit (on release 1.4, by the twelve runs' coverage files of the sign-off run merged: nine branch points unreached in ``rtl/``, eight of them in constant functions or in code that ``LANES`` switches off), where a new burst becomes the head of the burst tracker in the cycle in which the only tracked burst ends (``rtl/tile_fetch.sv``, line 527). The ``tracker_head`` run takes it (section Directed cases). The drawn frames of the ``registers`` run had not, with a read latency of 1 to 8 cycles, nor of 1 to 40 cycles with ``rvalid`` gaps, on a copy of the RTL that reports the case. With the longer latency the tracker drained to one burst 19 times, and the next burst issued two cycles after the last beat at the closest.

The check still takes one case the wrong way. Tile column i + 1 starts its rows at beat floor(3.5 (i + 1)), inside the last beat of column i's row, so where a 4 KB line falls on that beat column i's row splits at the very address where column i + 1's row begins. If a retag cuts column i's job between the two parts, and column i + 1's job later reads that row, the check takes the new row for a late second part and fails. Random scenes found this twice while we searched for a scene that fills the row-commit queue (the search bench was not kept). An audit of every split row in traces of the fetch unit from four such scenes found the RTL right: 10,292 of 10,302 split rows kept together and 10 cut by a retag, each cut followed by nothing more of that job. No run of either bench reaches the case. A mend that takes such a burst as a row start when it has the row length of column i + 1 passes both benches and still fails the ``split_row`` run on a copy that ignores the split flag, but the check lies in the locked bench and stays as it is.

Gate-level runs
===============

The whole sign-off run at RTL freeze, on the routed layout of commit ef7c145, ran the bench in its gate-level check. All twelve runs passed on the synthesized netlist and on the final netlist, each from four start states (three random, seed1 to seed3, and all ones), 96 runs in 7,215 s. That bench had no read-order check. The whole sign-off run of release 1.0 (commit c109dce, run record *Release 1.0*) ran the bench with it in the same way: 24 of 24 items passed in 6,084 s. Its mutant check caught 27 of 30 and 19 of 20, and its coverage check reached 1,577 of 1,577 lines and 609 of 610 branches. On release 1.4 the whole sign-off run (commit a6ab475) ran the twelve runs on both netlists from the same four start states: 24 of 24 items passed in 3,662 s.

Not run
=======

- A one-lane build is not run, because the bench instantiates the default of two lanes.
- The gate-level check runs the twelve runs alone; the directed runs, the repair runs and the second bench run on the RTL alone.

Running
=======

``make bench`` builds the bench into ``build/bench`` and runs every run, printing one line each with its verdict, time and figures. ``make bench-NAME`` runs one. Each run's log is ``build/bench/NAME.log``.

Second testbench
================

The orientation multiply of the ray generator and the buffers of the fetch path and the output packer were reworked for area (the specification, section RTL freeze), and neither change may alter what the engine reads or writes. The second testbench holds directed cases for that logic. Like the main bench it is written from *Cubemap reprojection engine: specification* and *Cubemap reprojection engine: interface*, it instantiates ``reproject`` once as ``dut``, and every run ends with ``BENCH PASS`` or ``BENCH FAIL`` behind a watchdog of 2 ms of simulated time. It uses the main bench's packages and models as they are: the reference, ``check_writes`` and ``check_read_order`` of the frame check, the APB driver, the read memory and the write slave. Sign-off runs it as a further bench of the same top.

=================================== ================================================================
File                                Contents
=================================== ================================================================
``tests/bench/reproject_eco_tb.sv`` clocks, resets, frame set-up, the runs, range and counter checks
``tests/bench/axi_stall_gate.sv``   closes the R, AW, W and B channels for stretches of drawn length
``tests/bench/axi_port_monitor.sv`` checks at the engine's AXI ports and the figures of each run
``tests/bench/eco_bench.mk``        build and run targets, included after ``tb/bench.mk``
=================================== ================================================================

Stall gate
----------

The models of the main bench stall a channel only for single cycles drawn at random. The gate sits between them and the engine and closes a channel for a stretch whose length is drawn between two bounds, then opens it for another. A closed channel loses valid on the receiving side and ready on the sending side, so the model keeps its beat and the engine waits. The models run with ready always high while a gate is in use, because they would otherwise see a valid drop. The read address channel is never gated, since the read-order check dates each burst by the cycle in which its ``arvalid`` rose.

Checks
------

Every check of the main bench's models and frame check applies, and every frame started from idle is also held to the read order. The second bench adds these:

- The read bursts outstanding at the port never exceed the limit given by ``+read_burst_limit``, 64 by default (the specification, section Tile fetch). A burst whose last beat is taken at an edge no longer counts against one accepted at the same edge.
- No read burst is accepted in the cycle after another, since a burst is issued only into an empty address register.
- ``arvalid``, ``awvalid`` and ``wvalid`` stay high with their payload until ready, also while the gate holds the channel.
- At each frame-done interrupt every write burst accepted has all its beats and its response (the interface, section Frame sequence).
- In the orientation runs the bench computes e_r of every window pixel. It must fit 20 bits signed (the specification, section Orientation), and each lane's x_q and y_q must lie in -32 to 64 F_in - 32 (section Pixel scaling).
- After each frame ``CNT_PIXELS`` must equal the window, and ``LAT_MIN`` must read 34 in the two orientation runs and at least 34 elsewhere. For a frame started from idle, ``CNT_CYCLES`` must lie within 64 cycles below the bench's own count.

A run also fails when its scene does not reach what it was written for, as listed with the runs.

Runs
----

The ERP orientation frames are 256 x 128 pixels from faces of 56 pixels, so one tile spans a quarter turn of longitude. The EAC frames have faces of one tile from faces of 64 pixels, so each frame renders a whole output face with its corners. Both runs take the same fourteen matrices, one frame each, with a read latency of 20 cycles:

- identity, every coefficient at 131071, and every coefficient at -131072,
- mixed signs at the extremes (a checkerboard and rows of mixed signs), and a diagonal of 131071, -131072 and 131071,
- the null diagonal, whose rows are (0, c, -c), so that every ray with d_y = d_z rotates to zero, as the diagonal of EAC output face 0 does,
- three signed permutations of 65536, and 65536 with mixed signs in every position,
- two sets drawn over the whole 18-bit range and one drawn from -131072, -131071, -65536, -1, 0, 1, 65536 and 131071.

At an EAC corner all three components of d are 65536 in size, so e_r reaches about 3 * 2^17 there and its top bit carries data. ERP directions are unit vectors, and e_r stays below about 227,000.

============ ================================================================== ============================== =====
Run          Scene                                                              Must reach                     Time
============ ================================================================== ============================== =====
rot_erp      fourteen ERP frames of one tile                                                                   3.9 s
rot_eac      fourteen EAC frames of one output face                             e_r beyond 2^18 of both signs, 3.7 s
                                                                                a zero ray
rot_chain    five frames, ERP and EAC by turns, each committed with its START   four held STARTs,              2.2 s
             while the one before runs, with R, AW, W and B gated (seed 2)      an output stall
tracker_full EAC from faces of 2560 pixels at the specification's throughput    the limit, for 1,000 cycles    1.8 s
             orientation, one tile, read latency of 1,500 cycles, then 100 to   and then for 100
             2,000 cycles drawn per burst with ``arready`` at 50%
skid_full    ERP of 17 x 9 tiles from faces of 540 pixels with a zero vertical  ``rready`` low with a beat     1.6 s
             step, two tiles, R closed for 100 to 400 cycles at a time, then    offered, in each frame
             EAC at half resolution (F_in = 2 F_out = 512), one tile
write_full   EAC from faces of 256 pixels, one tile, four frames: AW closed for ``CNT_STALL_OUTPUT`` above     3.1 s
             100 to 300 cycles at a time, W closed alike, B closed for 500 to   zero, save with B closed
             1,500, then every channel with ``arready`` at 50%
commit_full  EAC output faces 1 and 2 from faces of 230 pixels, read latency of ``arready`` held 200 cycles    0.5 s
             100 cycles, AW closed for 160 cycles from the first read of the    for row 8 of the bottom tile,
             bottom tile (8, 8) of input face 4, ``arready`` held 250 cycles    then a beat of row 3 of the
             for its row 8 (section Row commit queue)                           tile above held by ``rready``
                                                                                for 50 cycles
============ ================================================================== ============================== =====

The times are of one run of ``make eco-bench`` on the RTL of commit 5dd69da, which holds the area changes, 16.8 s for the seven runs while other jobs loaded the machine. Every run passed, with these figures:

============ ========================================================================================
Run          Figures
============ ========================================================================================
rot_erp      e_r from -227,000 to 185,343
rot_eac      e_r from -386,860 to 386,859, 64 rays rotated to zero
rot_chain    4 of 4 STARTs held, 22,277 cycles of output stall
tracker_full 64 bursts outstanding at most, at that limit for 9,370 and 15,653 cycles
skid_full    ``rready`` held a beat in 100 cycles at full resolution and in 451 at half resolution
write_full   ``CNT_STALL_OUTPUT`` 6,112, 7,773, 15,203 and 9,968, at most 63 write bursts outstanding
commit_full  row 8 of the bottom tile held 251 cycles at ``arready``, row 3 of the tile above 126 cycles by ``rready``
============ ========================================================================================

A full write buffer is not visible at the ports, and its stalls count in no counter. A full skid buffer is, because ``rready`` falls only when the skid buffer will be full after this cycle's push and pop (the specification, section Tile fetch), and its head beat waits only for room in the write buffers of its banks or for a row commit. In ``skid_full`` the zero vertical step keeps both lanes on the banks of two row groups while the tiles beside them fill, and a horizontal footprint of 1.99 keeps the fills coming, so beats wait for the full banks. The half-resolution frame fills the two-word buffers of the half banks. With the rotated workload scene in its place, the full-resolution frame never held a beat (``rready never held a beat, so the skid buffer never filled``).

Row commit queue
----------------

Row commits wait in a queue of four entries with 2-bit pointers, and a row end that finds four waits in the skid buffer (``rtl/tile_fetch.sv``, line 660). A copy of 5dd69da whose stall compares with five lets a fifth commit in. The write pointer then equals the read pointer, so the new commit replaces the oldest one, which never completes. The new commit completes first, as soon as the words of its own row group are written, and sets its slot's valid rows ahead of the three commits behind it. The queue drives nothing but the valid row counts, so beyond timing the copy can only keep a pair waiting for good or let it read a word before the word is written. No beat is lost or repeated at the ports.

The copy passes the six runs above, in which it took a fifth commit 231 times (149 in ``rot_erp``), each time a row of the replaced row's group, whose commit also waits for the replaced row's words. Most replaced rows were followed by a later row of their tile, which sets a higher count, and the rest were rows 30 and 31, which no quad reads, or rows that no pair needed afterwards. Early counts reached rows with words still buffered 44 times, and no pair read such a word before its write. Every input face of those runs is a multiple of four pixels, so every tile holds a multiple of four rows and a job's commits take the row groups in turn.

``commit_full`` uses faces of 230 pixels, whose bottom tiles hold 10 rows. The queue can then hold rows 8 and 9 of the bottom tile (8, 8) of input face 4 and rows 0 and 1 of the tile above it, while the next two row ends, rows 2 and 3 of the tile above, lie in groups that no lane reads. The first two columns of the run's matrix are opposite, so every ray of output face 1 lands on one quad of input face 4, in row groups 0 and 1, and the rays of output face 2 move down column 222 into the bottom tile. The output is held while rows 0 to 7 arrive, and the base (0x10_0000_0640) and strides (960 and 225,280 bytes) end the burst of row 8 on a 4 KB line, where the memory holds ``arready``. Rows 8 and 9 and rows 0 and 1 of the tile above then wait in the buffers that face 1 reads. The tile column at the plane's edge is 10 pixels wide, so a row leaves two words in a bank and those buffers never fill, which would force their writes. The design holds the end of row 2 of the tile above until face 1 ends. The copy takes rows 2 and 3 in place of rows 8 and 9, the bottom tile's valid rows stay at 8, and from 4,480 cycles into the run the pair of face 2 that needs rows 7 and 8 waits with both lanes on that slot::

    ERROR commit_full 14629.689 ns: frame never ended: no frame-done interrupt within 20000 cycles

With the hold taken from a plusarg on a copy of the bench, the RTL copy hung for holds of 150 to 350 cycles at row 8 and passed with 100 and 380.

Seen to fail
------------

Each check was seen to fail on a copy of the RTL or of the bench kept in the build folder. The copies were made from commit 280cef3, before the area changes, and the changes that matter most were made again on 5dd69da.

================================================ ======== ============ ================================================================================
Broken copy                                      RTL      Run          First error
================================================ ======== ============ ================================================================================
ray generator, rounding constant 2^14 for 2^15   280cef3, rot_erp,     ``ERP checkerboard: pixel (207, 42) ... expected 0x2fbad9c1, got 0x2f9ad5c1``,
                                                 5dd69da  rot_eac,     and wrong pixels in the EAC checkerboard and in chain frame 1
                                                          rot_chain
fetch, tracker issues while it holds 64 bursts   280cef3, tracker_full ``65 read bursts outstanding after the burst at 0x10041a0b40, the limit is 64``
                                                 5dd69da
fetch, issue while the address register is full  280cef3  tracker_full ``read burst at 0x100419bb80 accepted in the cycle after the one before``
fetch, ``arvalid`` held for one cycle only       280cef3  tracker_full ``arvalid dropped or read address changed before arready``
fetch, ``rready`` high with the skid buffer full 280cef3  skid_full    half-resolution pixel (334, 66) wrong
                                                 5dd69da  skid_full    full-resolution pixel (344, 192) wrong
fetch, write buffer room for one word more       280cef3  skid_full    full-resolution pixel (337, 192) wrong
fetch, the same for the full banks only          280cef3  skid_full    full-resolution pixel (337, 192) wrong
                                                 5dd69da  skid_full    full-resolution pixel (341, 192) wrong
packer, ``awvalid`` dropped without ``awready``  280cef3  write_full   ``awvalid dropped or write address changed before awready``
packer, W register reloaded without ``wready``   280cef3  write_full   ``wvalid dropped or write data changed before wready``
packer, frame done before the responses          280cef3  write_full   ``frame done with 714 of 771 write bursts answered``
packer, AW reserve three entries short           280cef3  write_full   ``block row 15 ... written where walk order expects row 7``
packer, AW queue wraps one entry late            5dd69da  write_full   ``block row at 0x2000030100 (pixels 64..79, row 64) written twice``
packer, W reserve four entries short             280cef3  write_full   pixel (64, 79) wrong in the frame with W closed
bench, ``+read_burst_limit=63``                  280cef3  tracker_full ``64 read bursts outstanding after the burst at 0x100419e320, the limit is 63``
bench, ``+read_burst_limit=65``                  280cef3  tracker_full ``the tracker held 64 bursts at most and was at the limit of 65 for 0 cycles,``
                                                                       ``the run needs 1000``
bench, e_r held to 19 bits                       280cef3  rot_eac      ``EAC all 131071: pixel (64, 33) has e_0 = -263792, outside 19 bits signed``
bench, face position bound lowered by one        280cef3  rot_eac      ``pixel (64, 0) samples x_q -32 y_q 4064, outside -32 to 4063``
bench, EAC reach conditions applied to ERP       280cef3  rot_erp      ``EAC: e_r ranged from -227000 to 185343, the run needs both signs beyond 2^18``
                                                                       and ``EAC: no ray rotated to zero, so M = 0 was not reached``
bench, first ``write_full`` frame not gated      280cef3  write_full   ``CNT_STALL_OUTPUT reads 0, the output buffers never refused a pair``
bench, chain without the gate                    280cef3  rot_chain    ``chain: no output stall, so the pipeline never held a pair for the write port``
bench, chain START written after each interrupt  280cef3  rot_chain    ``chain: only 0 of 4 STARTs were written while the frame before ran``
bench, run ended with the last frame running     280cef3  rot_chain    ``92 write bursts arrived after the last frame ended, 0 await a response``
fetch, row commit queue takes a fifth commit     5dd69da  commit_full  ``frame never ended: no frame-done interrupt within 20000 cycles``
bench, no ``arready`` hold for row 8             5dd69da  commit_full  ``row 8 of the bottom tile waited 0 cycles for arready, the run needs 200``
bench, output held for 600 cycles                5dd69da  commit_full  ``row 3 of the tile above waited 0 cycles for rready, the run needs 50``
bench, bottom tile watched at a wrong address    5dd69da  commit_full  ``the bottom tile was never read, so the output was not held for its rows 0``
                                                                       ``to 7``
================================================ ======== ============ ================================================================================

The output packer keeps room for 16 pairs behind ``out_ready``. Copies of 280cef3 whose W threshold was raised by one to three entries passed ``write_full``, and so did copies of 5dd69da whose AW threshold was raised by one or two, so this traffic never fills the packer past its reserve. We did not work out how many pairs can be in flight at most, so these passes prove no margin. A copy of 280cef3 with write buffers of three words for the full banks passed ``skid_full`` and ``tracker_full``, with ``rready`` holding a beat in 63 cycles at full resolution.

The copy of 280cef3 that lets the full-bank write buffers take a fifth word shows how narrow the full-resolution frame is. At a latitude phase of 0x010000 it overfilled a buffer 31 times, no later quad sampled a lost word, and the frame passed. At 0x020000, which the run now uses, lost words are sampled. We found that latitude with a copy of the bench that counted the pushes into full buffers inside the RTL. The bench itself reads only the ports.

Not covered
-----------

- No run has a pair read a word that an early valid row count of the copy (section Row commit queue) leaves in its write buffer, so a wrong pixel from that copy is not shown.
- The specification gives no limit for outstanding write bursts, so ``write_full`` prints the most it saw (63) and holds it to no bound.
- The orientation runs use faces of 56 and 64 pixels only. Their frames stall on misses and lane conflicts alone, and output back-pressure reaches the orientation stages only in ``rot_chain``.
- The model's vectors are checked by the main bench and not by this one.

Running the second testbench
----------------------------

``make eco-bench`` builds the bench into ``ECO_BENCH_DIR`` (``build/eco_bench`` by default) and runs the eight runs, printing one line each with its verdict, time and figures. ``make eco-bench-NAME`` runs one. ``ECO_BENCH_RTL`` points the bench at other RTL files. ``ECO_READ_BURSTS`` sets the outstanding read limit that ``tracker_full`` checks, and must follow the specification if the tracker shrinks.

Writes to read-only registers
=============================

The second bench's run ``read_only`` reads each of the 12 read-only registers after one small frame, writes the inverse of the value, and expects ``apb_pslverr`` high with no wait state and the value unchanged when read back. It then checks that ``IRQ_STATUS``, ``IRQ_ENABLE``, ``irq`` and the 33 frame registers did not change. The last write falls while a command is open, and the run checks that the command was open. The run takes 0.6 s. The control unit test expects the error on a write to ``ID``.