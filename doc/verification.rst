=========================================
Cubemap reprojection engine: verification
=========================================

The top-level testbench drives ``reproject`` through its ports only and checks every output word against a reference written from *Cubemap reprojection engine: specification* and *Cubemap reprojection engine: interface*. It was written without reading the RTL below the top's ports. It builds once with Verilator (``--binary --timing``) and runs twelve times, each run selected by ``+test=NAME`` and an optional ``+seed=N``. Every run ends with ``BENCH PASS`` or ``BENCH FAIL`` and has a watchdog of 2 ms of simulated time.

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
- Every write burst is checked for its fixed fields, one or two beats, a 64-byte aligned block row, a word-aligned gradient address, no 4 KB crossing, ``wlast`` on the last beat only, all strobes on a block row and exactly one word of strobes at or after the address of a gradient word.
- A channel that raises valid must hold its payload until ready, on AR, AW and W.
- From the first ``clk`` edge after ``rst_n`` falls until it rises, ``arvalid``, ``rready``, ``awvalid``, ``wvalid`` and ``bready`` must be low. From the first ``pclk`` edge after ``presetn`` falls, ``apb_pready`` must be low.
- Every APB transfer must complete within 4000 ``pclk`` cycles, and must not answer ``pslverr`` unless the run expects it.
- After each frame's interrupt, the bursts of that frame are held to the window: each block row written exactly once and in walk order, each of its sixteen pixels equal to the reference, each gradient word written once with the reference's sum, and nothing written outside the window. A frame whose interrupt does not come within the run's limit fails.
- After each frame, ``CNT_FRAMES`` is polled until the frame's counter snapshot arrives. ``CNT_PIXELS`` must equal the window, ``LAT_MIN`` must read 34 (at least 34 in half-resolution frames, see below), ``LAT_MAX`` must not be below it, ``CNT_FETCHES`` must lie between one and the number of read bursts, no stall counter may exceed ``CNT_CYCLES``, and ``CNT_DEMAND_MISSES`` may not exceed the frame's pairs. For a frame started from idle, ``CNT_CYCLES`` must lie within 64 cycles below the bench's own count from the START write to the interrupt, and ``STATUS`` must then show the engine idle with a counter snapshot (bit 0 clear, bit 3 set).
- Nothing may be written after the last frame's interrupt.
- At the start of every run, the model's vectors must agree with the reference (see Reference).

A run also fails when its scene does not show what it was written for, for example a window that samples fewer input faces than the run needs.

Runs
====

========== ====================================================================================== ========= ======
Run        What it does and checks                                                                Review    Time
========== ====================================================================================== ========= ======
workload   rotated EAC from 2560-pixel faces (F_out = 2560, yaw 30, pitch 20, roll 10 degrees),   R4, R8    0.8 s
           5 x 4 tiles across an input face edge, 200-cycle latency; prints ``pixels_per_cycle``
           and ``latency_cycles``
erp_edges  ERP with a window on three input faces near the top face, then a window across the     R7        0.8 s
           latitude where the horizontal footprint reaches 2.0, so both levels appear; prints
           ``latency_cycles``
eac_corner EAC at F_in = 2560 with yaw 45, pitch 35.26 and roll 45 degrees, 3 x 3 tiles around    R10       0.5 s
           the corner of faces 0, 3 and 4; prints ``latency_cycles``
half       EAC with F_in = 2 F_out, so every pair takes half resolution, first axis-aligned and   R3        1.2 s
           then rotated, and a frame of F_in = F_out whose FP_LAT of 16 forces half resolution;
           prints ``half_pixels_per_cycle`` of the rotated frame
axi_errors back-pressure on all five channels, varying read latency, error responses on both      none      1.0 s
           ports; interrupt status and enables bit by bit; a second frame with back-pressure
           alone, which must set no error bit
reset_core ``rst_n`` alone at its minimum length in mid-traffic, with output back-pressure;      none      0.5 s
           a START with no commit since the reset must start nothing, and COMMIT alone must not
           either; then a command opened while ``rst_n`` is low, which must run when the reset
           ends
reset_apb  an access on the first ``pclk`` edge after ``presetn`` rises; shadow registers kept;   R2        2.1 s
           ``presetn`` at its minimum length in each ``pclk`` cycle of a COMMIT handshake while a
           frame runs, after which that frame and the next must each be wholly one configuration
reset_both both resets from a random start state at their minimum lengths, twice; no traffic      none      0.3 s
           before a configuration; the first APB access on the first edge after ``presetn``
stale      read latency of 300 to 2500 cycles, more tiles per encoder tile than slots, and three  R1, S1    3.1 s
           frames chained by a held START, each with a new configuration committed in flight
           and a cubemap of its own; fails unless read bursts are in flight at a frame end
row_group  ERP with a zero vertical step, so every pair reads the same input rows while the       R11, S2   0.3 s
           tiles beside them fill
bounds     base and stride registers written with the low bits that they drop set, output at      R8, R9    0.2 s
           bit 39 of the address space; the window reaches the last column and row of a
           2560-pixel face; fails unless reads reach the end of a plane
registers  register map, unused bits, ``pslverr``, a write waiting for an open command, a frame   none      0.8 s
           with the interrupt disabled, shadow writes during a frame, a held START, COMMIT then
           START; then four one-tile frames with registers drawn from the seed (format, sizes,
           bases, orientation, phase registers off their nominal values, footprint factors up
           to 2^23)
========== ====================================================================================== ========= ======

Times are wall-clock seconds for one run of ``make bench`` on the development machine, about 11 s for all twelve. Sign-off's own build of the bench took 22 to 30 s of simulation for the twelve runs, against its limit of 40 s. The review column names the finding of *Cubemap reprojection engine: review* that the run covers.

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

Results
=======

On the RTL as it stood when this note was written, all twelve runs pass.

===================== ======== ===============================
Figure                Value    Goal
===================== ======== ===============================
pixels_per_cycle      1.7246   at least 1.6
latency_cycles        34       at most 38, equal in every run
half_pixels_per_cycle 0.5132   none
===================== ======== ===============================

The workload frame of 81,920 pixels took 47,494 cycles, of which 5,711 were stalled by misses and 313 by conflicts, with 261 tiles fetched and up to 64 read bursts outstanding. The ``stale`` run had 62, 10 and 29 read bursts in flight at its three frame ends. The ``presetn`` sweep covered 12 offsets of a handshake that closes within 9 ``pclk`` cycles.

Every check above was seen to fail once, except the interrupt checks of the ``axi_errors`` run, whose logic the ``registers`` run shows failing on the same faults, and the bound on ``CNT_DEMAND_MISSES``. Protocol, order and counter faults were put into a stand-in for the engine, and faults of the bench's own inputs (a texel served wrong, vector files changed, truncated, overlong or missing, a window moved off the face edge, no error responses, a watchdog too short) into copies of the bench. Neither is kept in the repository.

Mutants
=======

Sign-off's mutant check was run on the RTL of this note with the bench before its last change (output back-pressure in ``reset_core``). It caught 24 of the 30 mutants drawn over all modules, where 26 are needed, and 15 of the 20 in control logic, where 14 are needed. Of the six survivors over all modules, one changes which tiles are prefetched, so only the time taken changes, which the bench measures but does not judge. The others are the stale mark given at a frame start, a row carry in the bank arbiter's address, the reset of one delay stage, a synchronizer of the configuration crossing and a compare of burst order in the tile fetch, and none of them changed an output in any run. The item is listed in ``tb/pending``.

Not run
=======

- The bench has not been run on the synthesised or the routed netlist.
- Coverage is measured by sign-off and has not been run.
- A one-lane build is not run, because the bench instantiates the default of two lanes.

Running
=======

``make bench`` builds the bench into ``build/bench`` and runs every run, printing one line each with its verdict, time and figures. ``make bench-NAME`` runs one. Each run's log is ``build/bench/NAME.log``.
