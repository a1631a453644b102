==========================================
Cubemap reprojection engine: specification
==========================================

The engine reads an equi-angular cubemap (EAC) from memory and writes either an equirectangular (ERP) frame or an EAC frame rotated to a per-frame orientation. It walks the output in 64x64 encoder tiles and computes two horizontally adjacent output pixels per clock at 1.5 GHz. For every output pixel it forms a ray, rotates it, finds the input face and the face position at 1/64 pixel, reads a 2x2 quad from an on-chip tile cache and filters it bilinearly. The block is one flat hard macro on ASAP7, named ``reproject``. Ports and registers are tabled in the interface document (*Cubemap reprojection engine: interface*). This document fixes the arithmetic, the memory organisation, the clocks, resets and floorplan, and the figures that verification checks.

Output pixels are bit-exact against the reference model in ``model/``. Every width, table and rounding rule that the model and the RTL share is given here once.

Conventions
===========

- ``>>`` is an arithmetic shift right (floor for negative values) and ``&`` a bitwise AND on two's complement values.
- "Round half up" of ``v / 2^k`` is ``(v + 2^(k-1)) >> k``.
- Q-format values are signed two's complement unless marked unsigned. Unity in Q1.16 is 65536.
- A table entry is computed in IEEE double precision and rounded with ``floor(value + 0.5)``. No entry lies within 10^-6 of a rounding tie, so the order in which the expression is evaluated does not change the tables.
- Phases are fractions of a full turn in 24 bits, so that 2^24 is 360 degrees. Phase arithmetic wraps modulo 2^24.

Pixels and frames
=================

A pixel is one 32-bit word holding 10-bit YCbCr 4:4:4.

========  =====================
Bits      Field
========  =====================
9:0       Y
19:10     Cb
29:20     Cr
31:30     ignored on input, written as zero
========  =====================

Cube faces are numbered as below. Each face has a normal N and two in-face axes U (face column, x) and V (face row, y). A direction d lies on the face whose normal has the largest dot product with it, at face coordinates ``s = d.U / d.N`` and ``t = d.V / d.N``, both in [-1, 1]. The same numbering and axes are used for input faces and for the faces of an EAC output frame.

====  ======  ============  ============  ============
Face  Name    N             U             V
====  ======  ============  ============  ============
0     +X      (+1, 0, 0)    (0, 0, -1)    (0, -1, 0)
1     -X      (-1, 0, 0)    (0, 0, +1)    (0, -1, 0)
2     +Y      (0, +1, 0)    (+1, 0, 0)    (0, 0, +1)
3     -Y      (0, -1, 0)    (+1, 0, 0)    (0, 0, -1)
4     +Z      (0, 0, +1)    (+1, 0, 0)    (0, -1, 0)
5     -Z      (0, 0, -1)    (-1, 0, 0)    (0, -1, 0)
====  ======  ============  ============  ============

Input cubemap
-------------

The input holds six face planes of ``F_in`` x ``F_in`` pixels (``IN_FACE_SIZE``). ``F_in`` is even and lies in 56 to 4096. Each plane is padded by two pixels of the neighbouring faces on every side, so it stores face columns and rows -2 to ``F_in`` + 1. Face pixel (x, y) of face f is at byte address::

    IN_BASE + f * IN_PLANE_STRIDE + (y + 2) * IN_STRIDE + (x + 2) * 4

``IN_BASE``, ``IN_STRIDE`` and ``IN_PLANE_STRIDE`` are multiples of 32 bytes, and ``IN_STRIDE`` is at least ``(F_in + 4) * 4``. A plane is ``F_in + 4`` rows of ``IN_STRIDE`` bytes. In each row the engine reads only the bytes of columns -2 to ``F_in + 1``, widened to whole 32-byte beats, and it reads nothing outside the planes.

Output frames
-------------

An ERP frame is ``64 * OUT_TILES_X`` pixels wide and ``64 * OUT_TILES_Y`` high. An EAC output frame holds six faces of ``F_out = 64 * OUT_FACE_TILES`` pixels in three columns and two rows, so face ``3 * row + column`` covers frame columns ``column * F_out`` onwards; software sets ``OUT_TILES_X = 3 * OUT_FACE_TILES`` and ``OUT_TILES_Y = 2 * OUT_FACE_TILES``. A frame is rendered over a window of encoder tiles, columns ``WIN_X0`` to ``WIN_X0 + WIN_COLS - 1`` and rows ``WIN_Y0`` to ``WIN_Y0 + WIN_ROWS - 1``, and only the window is written. Frame pixel (X, Y) is written at::

    OUT_BASE + Y * OUT_STRIDE + X * 4

``OUT_BASE`` and ``OUT_STRIDE`` hold bits 39 to 6 only, so that no 64-byte block row crosses a 4 KB boundary. The gradient word of encoder tile (tx, ty) is written at ``GRAD_BASE + 4 * (ty * OUT_TILES_X + tx)``.

Walk order
==========

Encoder tiles of the window are visited in rows from top to bottom and, inside a row, from left to right. An encoder tile holds 4 x 4 blocks of 16 x 16 pixels. The k-th tile of a window row (k counted from 0) visits its block columns from left to right, each column top-down when k + column is even and bottom-up when it is odd. Inside a tile each block starts next to the block before it. Tile k starts at its top-left block when k is even and at its bottom-left block when k is odd. Inside a block the rows go from top to bottom, and each row is eight pixel pairs from left to right. Lane 0 takes the even pixel of a pair and lane 1 the odd one. A build with one lane emits sixteen single pixels per block row.

Probe slots are inserted into this stream as described under *Prefetch*. They produce no output.

Ray generator
=============

Each lane receives a coordinate pair (c_x, c_y), 13 bits each. For ERP output they are the frame column and row (X, Y). For EAC output they are the column and row inside output face f_out, and f_out comes with them.

Phase
-----

::

    p_x = (START_X + ((c_x * STEP_X + 2^7) >> 8)) mod 2^24
    p_y = (START_Y + ((c_y * STEP_Y + 2^7) >> 8)) mod 2^24

``STEP_X`` and ``STEP_Y`` are 32-bit registers in units of 2^-32 turn, so each step carries 8 fraction bits below the 24-bit phase. ``START_X`` and ``START_Y`` are 24-bit registers. The product is taken modulo 2^32, which is enough because only the phase modulo 2^24 is kept. Software computes the four registers. For ERP output of width W and height H:

- ``STEP_X = round(2^32 / W)``, ``START_X = round(2^24 / (2W)) - 2^23`` (longitude from -180 degrees at the left edge),
- ``STEP_Y = 2^32 - round(2^32 / (2H))``, ``START_Y = 2^22 - round(2^24 / (4H))`` (latitude from +90 degrees at the top).

For EAC output of face size F_out, in both axes:

- ``STEP = round(2^32 / (4 F_out))``, ``START = (round(2^24 / (8 F_out)) - 2^21) mod 2^24``.

The rounding of a step leaves at most 2^-9 phase units per pixel, so over the largest frame of 8192 pixels a phase lies within 1/128 of an output pixel of its exact angle.

Sine and tangent tables
-----------------------

::

    SIN[i] = round(sin(pi/2 * i/256) * 2^16)      i = 0 .. 256
    TAN[i] = round(tan(pi/4 * i/256) * 2^16)      i = 0 .. 256

The sine of phase p (Q1.16, range -65536 to 65536):

1. q = p[23:22], r = p[21:0]. If q is 1 or 3, r = 2^22 - 1 - r (the 22-bit complement).
2. i = r[21:14], f = r[13:0].
3. m = SIN[i] + (((SIN[i+1] - SIN[i]) * f + 2^13) >> 14).
4. The sine is m for q = 0 or 1 and -m for q = 2 or 3.

The cosine of p is the sine of ``(p + 2^22) mod 2^24``.

The tangent of phase p, which EAC output keeps within plus or minus 1/8 turn:

1. Take p as a signed 24-bit value ps, and a = min(abs(ps), 2^21 - 1).
2. i = a[20:13], f = a[12:0].
3. m = TAN[i] + (((TAN[i+1] - TAN[i]) * f + 2^12) >> 13).
4. The tangent is m for ps >= 0 and -m otherwise.

Direction
---------

ERP output, with lambda = p_x (longitude) and phi = p_y (latitude), all Q1.16::

    d_x = (cos(phi) * sin(lambda) + 2^15) >> 16
    d_y = sin(phi)
    d_z = (cos(phi) * cos(lambda) + 2^15) >> 16

EAC output, with t_a = tan(p_x) and t_b = tan(p_y), on output face f_out with axes N, U and V from the face table::

    d = 65536 * N + t_a * U + t_b * V

The EAC direction is not normalised. The projector needs only ratios. The output face f_out is 0 to 5.

Orientation
-----------

``ROT_rc`` (r, c = 0 to 2) are 18-bit signed Q1.16 coefficients of the orientation matrix R, written by software for each frame. The rotated direction is::

    e_r = (R_r0 * d_x + R_r1 * d_y + R_r2 * d_z + 2^15) >> 16       r = 0, 1, 2

Each e_r fits 20 bits signed for any register values.

Face projector
==============

Major axis
----------

The axis is x if ``|e_x| >= |e_y|`` and ``|e_x| >= |e_z|``, else y if ``|e_y| >= |e_z|``, else z. The input face is ``2 * axis + (e_axis < 0)``, with x, y, z numbered 0, 1, 2. With the face's axes from the face table::

    M = e . N      (M >= 0)
    s = e . U
    t = e . V

Reciprocal
----------

::

    RCP[i] = round(2^27 / (256 + i))     i = 0 .. 256

1. If M = 0, M = 1.
2. n = floor(log2(M)), 0 to 19.
3. m = M << (19 - n), so that 2^19 <= m < 2^20.
4. i = m[18:11], f = m[10:0].
5. r = RCP[i] - (((RCP[i] - RCP[i+1]) * f + 2^10) >> 11).

r approximates 2^(19+n) / M.

Minor scaling
-------------

::

    t_s = (s * r + 2^(n+2)) >> (n + 3)
    t_t = (t * r + 2^(n+2)) >> (n + 3)

Each is then clamped to -65536 to 65536.

Arctangent
----------

::

    ATN[i] = round(4/pi * atan(i/256) * 2^16)     i = 0 .. 256

For v = t_s or t_t:

1. ``a = abs(v)``, ``i = a >> 8``, ``f = a & 255``.
2. If i = 256, m = 65536. Otherwise m = ATN[i] + (((ATN[i+1] - ATN[i]) * f + 2^7) >> 8).
3. The result is m for v >= 0 and -m otherwise.

This gives the EAC face coordinates a_s and a_t in Q1.16, from -65536 to 65536.

Pixel scaling
-------------

The face position in 1/64 pixel, with pixel centres at integers::

    x_q = (((a_s + 65536) * F_in + 2^10) >> 11) - 32
    y_q = (((a_t + 65536) * F_in + 2^10) >> 11) - 32

Both lie in -32 to ``64 * F_in - 32``.

Footprint and level select
==========================

A pair is filtered from the full-resolution face or from its half-resolution copy. The footprint is the angular step between output pixels at the ray over the angular size of an input pixel, ``(pi/2) / F_in``. Software writes two unsigned Q8.16 factors: ``FP_LON``, the horizontal footprint of an ERP row at the equator (``round(2^16 * 4 F_in / W)``, zero for EAC output), and ``FP_LAT``, the vertical one (``round(2^16 * 2 F_in / H)`` for ERP, ``round(2^16 * F_in / F_out)`` for EAC). The pair takes half resolution when::

    FP_LAT >= 2^17   or   (ERP output and cos(phi) * FP_LON >= 2^33)

where cos(phi) is lane 0's latitude cosine from the ray generator. The cosine is signed, so a negative cosine never selects half resolution. The threshold is a footprint of 2.0. Both lanes of a pair lie in one row and share the level. A one-lane build gives the same level, since the rule uses no neighbouring ray.

Sample position
---------------

At full resolution the quad's top-left pixel and weights are::

    x_0 = x_q >> 6      f_x = x_q & 63
    y_0 = y_q >> 6      f_y = y_q & 63

At half resolution, where half-resolution pixel j is the average of full pixels 2j and 2j + 1 in each axis and so is centred at full-resolution position 2j + 1/2::

    x_h = (x_q - 32) >> 1      x_0 = x_h >> 6      f_x = x_h & 63

and rows alike. The quad is pixels (x_0, y_0), (x_0 + 1, y_0), (x_0, y_0 + 1) and (x_0 + 1, y_0 + 1) of the chosen level.

Bilinear filter
===============

For each of Y, Cb and Cr, with p00 at (x_0, y_0), p10 at (x_0 + 1, y_0), p01 at (x_0, y_0 + 1) and p11 at (x_0 + 1, y_0 + 1)::

    h_0 = (64 - f_x) * p00 + f_x * p10
    h_1 = (64 - f_x) * p01 + f_x * p11
    v   = ((64 - f_y) * h_0 + f_y * h_1 + 2^11) >> 12

This is round half up of the exact bilinear value. Bits 31:30 of the output pixel are zero.

Half-resolution copy
--------------------

Each component of half-resolution pixel (j, k) is ``(a + b + c + d + 2) >> 2`` over the full-resolution pixels (2j, 2k), (2j + 1, 2k), (2j, 2k + 1) and (2j + 1, 2k + 1).

Gradient sum
============

For each 16 x 16 block the gradient is the sum of ``|Y(c + 1, r) - Y(c, r)|`` over rows r = 0 to 15 and columns c = 0 to 14, plus the sum of ``|Y(c, r + 1) - Y(c, r)|`` over r = 0 to 14 and c = 0 to 15, on the output luma. The gradient word of an encoder tile is the sum over its sixteen blocks, an unsigned 32-bit value. It is written after the tile's last block row.

Tile cache
==========

Input tiles
-----------

Input tile (f, i, j) of face f covers face columns ``28i - 2`` to ``28i + 29`` and rows ``28j - 2`` to ``28j + 29``, 32 x 32 pixels. Neighbouring tiles overlap by four pixels. A full-resolution quad with top-left pixel (x_0, y_0) uses::

    i = floor((x_0 + 2) / 28)      c_x = x_0 + 2 - 28 i      (0 to 27)
    j = floor((y_0 + 2) / 28)      c_y = y_0 + 2 - 28 j

A half-resolution quad uses the same tile numbering, since the half-resolution copy of tile (f, i, j) covers half-resolution pixels ``14i - 1`` to ``14i + 14``::

    i = floor((x_0 + 1) / 14)      c_x = x_0 + 1 - 14 i      (0 to 13)

and rows alike. The quad occupies local columns c_x and c_x + 1 and local rows c_y and c_y + 1.

Banks and addresses
-------------------

The tile buffer has eight slots. Each holds one tile at full resolution in banks 0 to 15 and its half-resolution copy in banks 16 to 19. A bank is a 256 x 64 single-port SRAM whose word holds two horizontally adjacent pixels, the even local column in bits 31:0 and the odd one in bits 63:32.

======  ===============================================  ======================================
Level   Bank of local pixel (c_x, c_y)                   Address
======  ===============================================  ======================================
full    ``4 (c_y mod 4) + ((c_x >> 1) mod 4)``           ``{slot[2:0], c_x[4:3], c_y[4:2]}``
half    ``16 + 2 (c_y mod 2) + ((c_x >> 1) mod 2)``      ``{slot[2:0], c_x[3:2], c_y[3:1]}``
======  ===============================================  ======================================

A quad touches two or four words, each in a different bank. Two lanes reading one word share the read. Two lanes that need different words of one bank conflict, and lane 1 then reads one cycle after lane 0.

Tile fetch
----------

A tile is fetched as one burst per stored row: rows ``max(28j - 2, -2)`` to ``min(28j + 29, F_in + 1)``, and in each row the bytes of columns ``28i - 2`` to ``min(28i + 29, F_in + 1)``, widened to whole 32-byte beats. A row is four beats for even i and five for odd i, fewer where the plane ends. A burst that would cross a 4 KB boundary is split there. Rows and columns beyond the plane are never read, and the words that they would fill are never sampled.

Reads use ID 0, INCR bursts of 32-byte beats (``ARSIZE`` = 5), ``ARCACHE`` = 0 and ``ARPROT`` = 0. A read response other than OKAY does not stop the fill. The beat is written as received, and the read-error status bit is set.

A retag starts a fetch job for its slot. Two cycles work out the tile's row address and geometry: ``IN_BASE + f * IN_PLANE_STRIDE + 28 j * IN_STRIDE`` plus ``floor(3.5 i)`` beats, the stored rows ``min(32, F_in + 4 - 28 j)``, and the beats of one row, ``((c + 8) >> 3) - ((28 i) >> 3)`` with ``c = min(28 i + 31, F_in + 3)``. A row read thus ends at the end of the beat that holds column ``F_in + 1``, inside the row's stride, because ``IN_STRIDE`` is a multiple of 32.

- Bursts issue one row at a time, a row that crosses a 4 KB line as two bursts split there. A burst is issued only into an empty address register, so at most one every other cycle.
- The job chosen is the slot that the candidate waits for, else the oldest job. A job keeps the channel for both rows of a row pair (2v, 2v + 1), so that the half-resolution copy finds row 2v in its line buffer when row 2v + 1 arrives.
- At most 64 bursts are outstanding. Each is recorded with its slot, row, first beat and length, in issue order, which is the order of the read data, so ``RID`` and ``RLAST`` are not used.
- Every retag sets the stale flag of each recorded burst of that slot, and a frame start sets all of them. A burst issued in the cycle of the retag is recorded stale. Beats of a stale burst leave the skid buffer with no write, no line buffer update and no change to row state.
- ``RREADY`` is a register, set when the skid buffer's count after this cycle's push and pop is below two, so a beat accepted while it is high always finds an entry.

Beat k of a row holds local columns 8k to 8k + 7, or 8k - 4 to 8k + 3 for odd i. It gives one word to each bank of the row's group that it covers. Words outside local columns 0 to 31 are not written. The pixel pairs of an even row leave their sums (per component, 11 bits) in the line buffer. The odd row below adds its own, rounds with ``(sum + 2) >> 2``, and writes the half-resolution words. Bits 31:30 of every stored pixel are zero.

A beat waits in the skid buffer until every bank that it writes has room. Fill writes take every bank that no lane reads, one word a bank and cycle. A retag marks the buffered words of its slot, and a frame start marks all of them, and a marked word leaves its buffer without a write.

When a row's last beat has been split, the row is committed with, for each bank of its group and of its half group, the count of words pushed so far. The oldest commit completes when every word pushed before it into those banks has been written, and the slot's valid row count becomes the row number plus one. Commits complete in order. A row is therefore valid only after its own words and those of the half row that it completes are in the SRAMs, and commits left over from a slot's previous tile, marked at the retag, never count.

Tags and replacement
--------------------

A slot holds its tile, a valid bit, a claim (block number, four bits, and a valid bit) and its place in a least-recently-used order. The arbiter's candidate (below) is compared with all eight tags in the cycle in which it is decided, so a retag is seen by the next pair at once.

- A slot that the candidate pair hits is busy and is never evicted.
- A claim protects its slot from prefetch evictions while the pixel pairs have not finished the claimed block. Claims count blocks modulo 16 and expire when the pairs finish the block.
- The prefetch victim is an empty slot, else the least recently used slot that is neither busy nor protected. With none, the prefetch waits.
- A demand miss takes an empty slot, else the least recently used slot that is neither busy nor protected, else the least recently used slot that is not busy. A demand miss never waits for a slot.
- Issuing a pair, a prefetch hit and a retag make the slots concerned the most recently used.

A pair whose tile is absent names it in the cycle of the miss. The next cycle retags the victim for it (or finds that a prefetch has just done so), and from then on the pair hits and waits for its rows. At most one retag happens a cycle, the demand ahead of the prefetch. A frame start empties every tag, claim and queue.

Arbitration and stalls
----------------------

The tag and arbiter stages are:

=====  ============================================================================
Cycle  Work
=====  ============================================================================
24     level, sample position, ``n = x_0 + 2`` (full) or ``2 (x_0 + 1)`` (half) per axis
25     tile index ``floor(n / 28)`` as ``(n * 2341) >> 16``, exact for n below 5487
26     local position, bank mask of each lane, equality of the lanes' tiles
27     the pair held for the bank reads; the arbiter's registers
28     SRAM read
29     bank multiplexer register
=====  ============================================================================

The stall register acts one cycle after the decision that sets it. Each cycle the arbiter therefore decides for the candidate, which is the pair in stage 27 when the stall register is set and the pair in stage 26 otherwise. Both are compared with the tags and checked against the row state, and the stall register picks the result. The candidate is in stage 27 in the next cycle, and its reads reach the SRAM inputs then.

The candidate issues when each lane hits a tile whose needed rows are valid (``valid_rows >= c_y + 2`` at full resolution, ``valid_rows >= 2 c_y + 4`` at half), the output packer has room (``out_ready``), and no bank that it reads has a full write buffer. Otherwise it stays, with the stall register set, in this order of causes:

1. miss: a lane's tile is absent or its rows are not valid. The banks serve fill writes meanwhile.
2. output: ``out_ready`` is low.
3. full write buffer: every bank with a buffered word writes it, and no lane reads.
4. lane conflict: both lanes need different words of one bank (lanes in different tiles that share a bank, or different addresses in one tile). Lane 0 reads in this cycle with the stall set, and lane 1 reads in the next. Two lanes that need the same word share the read.

A probe issues at once and reads no bank. It does not enter stage 28, so it never reaches the filter.

The stall register has five copies, all set alike, each driving the gate enables of its own region:

==================  =========================================================================
Register            Drives
==================  =========================================================================
``stall_pair_q``    the walker, the footprint, and the valid and tag carriers of stages 1 to 23
``stall_lane0_q``   lane 0's ray generator and face projector
``stall_lane1_q``   lane 1's ray generator and face projector
``stall_tags_q``    the gates of stages 24 to 27
``stall_select_q``  the candidate multiplexer and the choice between the two decisions
==================  =========================================================================

The SRAM inputs come from registers through one multiplexer. For each bank the arbiter registers whether it reads or writes in the next cycle, which lane reads, and each lane's slot. The word address of a read is formed from the pair held in stage 27, and a write takes its address and data from the head of the bank's write buffer, which leaves the buffer in the cycle of the write. Data read in cycle 28 pass the bank multiplexer into the stage-29 register. After a lane conflict, lane 0 holds its quad there for one cycle until lane 1 has read, and the pair then goes to the filter with one bubble behind it.

Buffer sizes
------------

Every buffer is built of flip-flops, since the banks are the only SRAM. Each size is the smallest that keeps the workload at 1.6 pixels per clock with margin in the performance model (``--vary`` sweeps one size) and passes the testbench's throughput bound, unless the basis says otherwise. The model's figures are pixels per clock for the workload and the half-resolution scene.

==========================  ========  ==================================================================================
Buffer                      Entries   Basis
==========================  ========  ==================================================================================
skid buffer                 2 beats   a beat leaves one cycle after it arrives, so two keep ``RREADY`` high at a beat a
                                      cycle; model 1.056 with 1, 1.670 with 2 to 4; every bench frame takes the same
                                      cycles with 2 as with 4
write buffer, full banks    4 words   model 1.594 with 3, 1.671 with 4; with 3 the bench's throughput scene misses its
                                      cycle bound (1.5737)
write buffer, half banks    2 words   a word is written two cycles after its push; with 1 the workload falls to 1.4606
row commits                 4         model 1.595 with 1, 1.666 with 2, 1.671 with 4; bench scene 1.6404 with 2,
                                      1.6566 with 4
outstanding bursts          64        model 1.641 with 48 and 1.665 with 56; with 48 the model holds 1.6 only up to
                                      about 215 cycles of read latency, against 250 with 64
box requests                4         two can arrive a cycle at a frame start
box queue                   8         model, half-resolution scene: 0.157 with 4, 0.185 with 6, 0.195 with 8
output W queue              8 beats   with 7 the packer drops ``out_ready`` several times as often under the bench's
                                      write back-pressure
output AW queue             6         the reserve of two block rows and two gradient words, plus two; every bench run
                                      writes the same bursts in the same cycles as with 8
probe distance              3 blocks  model: 1.507 at 2, 1.671 at 3, 1.663 at 4
==========================  ========  ==================================================================================

Events
------

=====================  =========================================================================
Event                  Meaning
=====================  =========================================================================
``ev_stall_miss``      level, a stall cycle with cause miss
``ev_stall_conflict``  level, the first cycle of a lane conflict
``ev_stall_output``    level, a stall cycle with cause output
``ev_demand_miss``     pulse, a pair found its tile absent and named it for a retag
``ev_fetch``           pulse, a slot was retagged and its fetch started
``ev_read_error``      pulse, a beat with a response other than OKAY was accepted
``fetch_idle``         level, no burst outstanding or waiting, no fetch job active
=====================  =========================================================================

Stall cycles for a full write buffer are counted by none of the three stall counters.

Pipeline and latency
====================

A pair leaves the coordinate register in cycle 0 and its pixels are in the output pixel register in cycle 34 when it hits in the tile cache without a conflict. The latency is the same for ERP and EAC output, because the shorter EAC path is padded to the ERP path. The requirement allows 38 cycles, so four remain in reserve for paths that placed timing may show.

=========  ================================  ==========================================================================
Cycles     Unit                              Stages
=========  ================================  ==========================================================================
0          ``tile_walker``                   coordinate register
1 to 11    ``ray_generator``                 phase multiply 2, fold and table 2, interpolation 2, direction 2, orientation 3
12 to 23   ``face_projector``                major axis 2, reciprocal 3, minor scaling 2, arctangent 3, pixel scaling 2
24 to 27   ``tile_tags``, ``bank_arbiter``   level and sample position, tile index and tag compare, bank and address, arbitration
28 to 29   ``tile_buffer``                   SRAM read, bank multiplexer register
30 to 33   ``bilinear_filter``               weights and horizontal products, horizontal sum, vertical products, vertical sum with rounding
34         ``output_packer``                 output pixel register
=========  ================================  ==========================================================================

The footprint runs beside the ray generator and the face projector, from the latitude cosine in cycle 6 to the level in cycle 23.

The orientation takes cycles 8 to 11, with its registers where the data are narrow. Cycle 8 registers the radix-4 Booth digits of d_x, d_y and d_z (a plus-or-minus-one, a plus-or-minus-two and a negative flag for each of nine digits, 81 registers a lane). Cycle 9 selects the 27 partial-product rows of each e_r from the digits and the lane's coefficients, adds one constant row (2^18 for the inverted sign bits, the rounding constant 2^15 and the negations of the top digits), and reduces the 28 rows through four levels of carry-save adders to six vectors. These are registered only in the columns that they occupy, and the three lowest columns, which never carry into bit 16, are dropped (426 registers a lane). Cycle 10 completes the reduction and the carry-propagate add and registers bits 35:16 (60 registers), and cycle 11 holds the result.

Stalls
------

A stall freezes cycles 0 to 27 together. It is computed in the arbiter and leaves a register (``stall``), which drives the enables of one clock gate per stage and lane, so it loads about sixty gate enables rather than every pipeline flip-flop. Cycles 28 to 34 never stall. Their registers are gated by the valid bit of the stage. A stall has three causes:

- a demand miss, until the rows that the pair reads are valid,
- a lane conflict, for one cycle, in which lane 0 reads; lane 1 reads in the next cycle, and the pair goes on with one bubble behind it,
- output back-pressure: the arbiter issues a pair only when the output packer has room for every pair between the tag stage and the output register.

A fill write that takes a bank whose write buffer is full also sends one bubble down.

Registers that fan out to every pipeline stage of both lanes are cloned by region: the stall register, the orientation coefficients and the level select. The clone record in the run records lists each with its slack before and after. Cycle 9 reads the lane's clone of the coefficients directly. The clone loads only at a frame start, and the first slot of a frame reaches cycle 9 twelve cycles later, after the previous frame has drained.

Clock gates
-----------

Every register group sits behind a clock gate, so that every branch of the clock tree has the same depth. Gates of stalled stages are enabled by the inverted stall, gates of cycles 28 to 34 by the stage's valid bit, and control registers that must run every cycle sit behind a gate whose enable is tied high. Every gate's test enable is ``scan_en``. A gate in front of registers with a synchronous reset is also enabled while its reset is asserted. The gate of the pending set is the exception while a COMMIT is held for a repeat, so that the repeat commits the set that the COMMIT first copied.

Prefetch
========

Probe slots carry rays through the same pipeline as pixel pairs, ahead of the blocks that use them. Each lane of a probe slot carries one corner of the 16 x 16 block grid. Neighbouring blocks share corners, and each corner is probed once. At the tag stage a probe reads no bank.

Probe schedule
--------------

The walker numbers the blocks of a frame 0, 1, 2 and so on in walk order. Block n has a list of probe slots P(n), which carry the grid corners that block n is the first to need. The walker emits P(0) to P(3) before the first pixel pair of the frame, and P(n + 4) after the last pair of block n, so every corner is probed three blocks before the block that needs it (the probe distance, set under *Throughput*). The walk itself is unchanged by the probes.

Inside a block column the corners lie on two lines: the left line of the column and the right line, which is the left line of the next column. Rows of corners are numbered 0 to 4 from the top of the tile, and m counts them in walk order, so m is the row for a top-down column and 4 minus the row for a bottom-up one. The k-th block of a column (k = 0 to 3 in walk order) has these slots:

===  =================================  ==========================  ===========
k    Lane 0                             Lane 1                      Boxes
===  =================================  ==========================  ===========
0    right line, m = 0                  right line, m = 1           block 0
1    right line, m = 2                  right line, m = 3           blocks 1, 2
2    no slot
3    left line, m = 4                   right line, m = 4           block 3
===  =================================  ==========================  ===========

A column is fresh when its left line has not been probed: the first column of a window row, and in EAC output the first column of an output face, whose corners lie in another face. The blocks k = 0 and k = 1 of a fresh column have a further slot ahead of the one above, which carries the left line at the same two rows and forms no box. This gives twelve probe slots per encoder tile and two more for a fresh column, 0.6% of the slots. A one-lane build sends each slot as two single slots, lane 0's corner first. Only the second forms boxes.

A corner at output pixel (16 b_x, 16 b_y) is clamped to the face (EAC, 0 to F_out - 1) or to the frame (ERP). Corners are evaluated in the face of the tile that the probing column belongs to.

A probe slot reuses the pipeline tag. Its ``x`` and ``y`` fields carry the corners and the boxes, and the other flags are zero:

========  =========================================================
Bits      Field
========  =========================================================
x[2:0]    lane 0 corner row (0 to 4)
x[3]      lane 0 line, 0 left, 1 right
x[6:4]    lane 1 corner row
x[7]      lane 1 line
x[8]      new column: the right line becomes the left line first
x[9]      first box valid
x[11:10]  first box, block k of the column
x[12]     second box valid
y[1:0]    second box, block k of the column
y[2]      column walks bottom-up
========  =========================================================

Prefetch queue
--------------

At the tag stage a probe writes its corners into a store of two lines of five corners, each the full-resolution tile (face, i, j) of the corner's sample position. When a probe names a box, the four corners of that block are copied into a request queue (four entries), because the store moves on with the next column.

A box is formed for every face that the four corners touch. It spans the tiles of the corners on that face. For each other face among the corners, the box grows toward the edge that the two faces share, by at most two tiles and never past tile 0 or tile floor((F_in + 1) / 28). Faces that share no edge add nothing. Boxes enter a queue of eight entries, one a cycle. A request that finds its queue full is dropped, and its block then misses on demand.

The prefetch engine takes one tile of the head box a cycle, row by row. A resident tile is claimed for the box's block and becomes the most recently used. An absent tile retags a victim slot and starts its fetch. The engine waits while no slot may be evicted.

Throughput
==========

The figures below are model figures from the transaction-level performance model (``model/perf_model.py``), which steps the walk, the probe slots, the tags with their claims, the fill path with its buffers and a read memory of 200 cycles fixed latency that returns one beat a cycle in order. Sample positions come from the reference model. Output back-pressure is not modelled. The orientation is R = Rz(30) Ry(20) Rx(10) in degrees:

=========  =========  =========
+0.813798  -0.440970  +0.378522
+0.469846  +0.882564  +0.018028
-0.342020  +0.163176  +0.925417
=========  =========  =========

(Q1.16: 53333, -28899, 24807, 30792, 57840, 1182, -22415, 10694, 60648.)

=======================  =======================================  ================================
Figure                   Sustained workload                       Half-resolution scene
=======================  =======================================  ================================
scene                    rotated EAC, F_in = F_out = 2560,        EAC, F_in = 2560, F_out = 1024,
                         window 5 x 4 tiles at (9, 9), crosses     window 4 x 2 tiles at (5, 4)
                         the edge of input faces 0 and 2
pixels per clock         1.692                                    0.196
demand misses per block  0.009                                    1.508
tiles fetched            265                                      1002
read port occupancy      0.765 beats per clock                    0.775 beats per clock
stall cycles             miss 5644, conflict 930,                 miss 127541, conflict 12809,
                         full write buffer 598, probe slots 248   full write buffer 10166
=======================  =======================================  ================================

The command was ``python3 model/perf_model.py --scene workload`` (and ``--scene half``, and ``--sweep`` for the probe distance and buffer depths). A one-lane build reaches 0.974 pixels per clock on the sustained workload (``--lanes 1``), 58% of the two-lane figure.

On the RTL the bench measures these figures (runs of the same names, commit bd7e68c):

===============  ============================================================  ===================
Run              Scene                                                         Pixels per clock
===============  ============================================================  ===================
``workload``     rotated EAC, F_in = F_out = 2560, 5 x 4 tiles, 81,920 pixels  1.7246
``half``         half resolution, the bench's own scene                        0.5132
===============  ============================================================  ===================

The bench's workload window and its measure (window pixels over the cycles from the START write to the frame-done interrupt) differ from the model's, so the two figures are close but not equal.

The workload is limited by the read bandwidth. It needs about 0.45 beats per output pixel, because a rotated 64 x 64 tile touches 12 to 17 input tiles and slot capacity refetches about a fifth of them within a tile row, and misses come from prefetches that return late rather than from tiles never prefetched. The memory-system testbench measures 48,817 cycles for the same 40,960 pairs in the RTL, 1.678 pixels per clock.

At half resolution the engine is limited by the tile format. A block at 2.5 input pixels per output pixel touches 4 to 10 tiles, so the eight slots cannot hold two neighbouring block columns, and every tile is fetched at full resolution. The scene reads 4 beats per output pixel at 77% of the read port, about 0.2 pixels per clock. Lane conflicts, which the half banks make frequent, cost far less than the fetches here. A faster half-resolution mode would need a tile whose half-resolution copy covers a larger area, or a smaller fetch for half-resolution tiles.

Clocks, resets and modes
========================

=====  =======  ===========  ==========================
Mode   Clock    Port         Period
=====  =======  ===========  ==========================
func   clk      ``clk``      666.6 ps (1.5 GHz)
func   pclk     ``pclk``     10 ns, asynchronous to clk
shift  both     same ports   5 ns (200 MHz)
=====  =======  ===========  ==========================

Everything on the AXI ports and ``irq`` is timed on ``clk``. Everything on the APB port is timed on ``pclk``.

Resets
------

Both resets are asserted asynchronously and released through a three-stage reset synchronizer in their own domain. ``presetn`` also passes a three-stage reset synchronizer of ``clk``, and while that copy is asserted the core takes the command request and the snapshot acknowledge as low, since the APB registers behind them may not yet have seen a ``pclk`` edge. All other flip-flops take the synchronized reset synchronously, so that they map to scan cells. ``test_mode`` bypasses all three synchronizers.

In ``shift`` mode ``test_mode`` is high, so ``rst_n`` and ``presetn`` are timed as ordinary inputs, and the asynchronous clears of the nine synchronizer flip-flops get a removal check against the shift clocks. The ``func`` mode has no such check, since the release is synchronized there. The flow repairs that removal in two stages of its own, with the ``shift`` constraints, after the clock tree and on the routed database.

- ``rst_n`` resets the core domain alone. The frame in progress is abandoned, every AXI valid and ready is low while it is asserted, the pending and active configurations and the core's interrupt enables and status are cleared, and the tile cache is emptied. A command that is open when ``rst_n`` falls, or that closed less than one ``pclk`` cycle before, is executed when the reset ends, and a COMMIT then commits the pending set that it first copied. ``IRQ_ENABLE`` reads the core's enables, so after a core reset it reads zero until software writes it again. ``presetn`` leaves it. A core reset within four ``pclk`` cycles of a frame's last write response may drop that frame's counter snapshot, and the counters then keep the frame before. It must be asserted together with the AXI interconnect's reset. Its minimum length is 8 ``clk`` cycles with ``clk`` running.
- ``presetn`` resets the APB domain alone. ``apb_pready`` is low while it is asserted. The shadow registers keep their contents. An open command is cancelled if the core has not yet seen it and completes if it has. A frame in flight finishes with its committed configuration. It clears ``STATUS`` bit 3, and the counters read zero until a frame's snapshot arrives after it. Its minimum length is 4 ``pclk`` cycles with ``pclk`` running.

The synchronizers that carry the handshake between the domains have no reset, so that after either reset they show the other side's true state within three cycles of their own clock. The minimum lengths cover those three cycles and the reset synchronizer. When both resets meet an open command, the command is dropped.

Configuration crossing
----------------------

Frame registers are written over APB into a shadow set in the ``pclk`` domain. A write to ``CTRL``, ``IRQ_ENABLE`` or ``IRQ_STATUS`` opens a command, carried to the core by a four-phase request and acknowledge handshake. The command's data are held stable in the ``pclk`` domain while it is open. The core executes the command as soon as it sees the request, then acknowledges:

- ``CTRL.COMMIT`` copies the shadow set into the core's pending set,
- ``CTRL.START`` requests a frame start,
- ``IRQ_ENABLE`` and ``IRQ_STATUS`` set the interrupt enables and clear interrupt status bits.

A command closes three ``pclk`` cycles after the synchronized acknowledge rises. The request stays up one cycle longer, and the core keeps the command until it sees the request fall, so that a core reset in that time is followed by a repeat from the core's own copy. An APB write to a frame or command register waits (``apb_pready`` low) while a command is open, so the shadow set never changes under a copy. A frame starts when the core is idle and a start is requested. A committed pending set is then promoted to the active set, and the frame runs with it to the end.

Status crossing
---------------

Status bits (busy, command open, errors) cross to the ``pclk`` domain through two-stage synchronizers. Counters are snapshot in the core at the end of each frame and carried by a second request and acknowledge handshake, so that APB reads a consistent set.

Interrupt
---------

``irq`` is a ``clk`` register. It is high while any interrupt status bit is set together with its enable. Status bits are set by a frame end, a read error response and a write error response, and cleared by writing ones to ``IRQ_STATUS``.

Scan
----

Scan chains never mix the two clocks. There are sixteen chains, chain 15 holding the ``pclk`` domain. They are stitched by location after the first global placement, and no chain ends on the first stage of a synchronizer. Scan flip-flops have no asynchronous reset on ASAP7, which is why the core uses synchronous resets.

Floorplan
=========

The core is 267.3 x 213.84 um (792 rows), inside a die of 271.62 x 218.16 um. The outline is 1.25:1. It was fixed at RTL freeze at 275.4 x 220.32 um and fitted again after the area ECOs, so that the routed design fills 62% of the core or less (61% on the release 1.2 layout).

- The 20 banks stand in two rows at the north edge, the north row flush with the core edge so that its M4 pins are on track. Each pair puts a mirrored bank beside an unmirrored one, pins facing a 20 um channel. The rows span the core's width from side to side. The south row holds banks 10 to 15 with the half-resolution banks 16 to 19 in its middle, 2.16 um below the north row, because a south bank's top pin touching the north bank's obstruction breaks M4 spacing.
- Each word of a fill beat goes to the four full banks of one column (bank number mod 4), so the banks of a column stand side by side where the rows allow: the north row holds 0, 4, 8, 1, 5, 9, 2, 6, 3, 7 and the south row 12, 13, 10, 16, 17, 18, 19, 14, 11, 15 from west to east. In numeric order each word's bus crossed the band below the south row from end to end.
- AXI read pins are on the west half of the south edge and AXI write pins on the east half. APB, ``irq``, scan and ``test_mode`` are on the west edge. ``clk`` and ``rst_n`` enter at the south-west corner.
- Cells keep 1 um from the sides of a bank and 2 um from its top and bottom. So the rows of each channel are 18 um long, and at least three M5 straps of each supply cross them. With 2 um at the sides one strap of each supply fell outside the rows, and the channels' rows held the worst static drop.
- Soft blockages keep global placement out of each channel and 20 um of its mouth below the south row, and the placer aims routing demand at 90% of global-route capacity, so that the clock tree and its repair still fit in the band below the south row.
- Signals route on M2 to M7 and clocks on M4 to M7. Supplies have M1 rails, straps on M5 and M6, sparse M7 straps that land the via stack, and a mesh on M8 and M9 whose M9 straps are the supply pins. The M7 straps run at a 20 um pitch with one more pair over the east bank column (banks 7 and 15), which the pitch would leave without one, so that the far end of the bank rows is fed as the rest.
- The tree builder buffers the clock from the south-west pin and spreads it as an H-tree. The clock gates hang from its taps and the banks sit on the register tree.

Spare cells
-----------

The base layers carry spare gates, so that a fix found after the masks are made can be wired in metal alone. A cluster of 17 cells stands at the centre of each square of a 16.2 um grid over the rows below the south bank row, moved along its row past taps, keep-outs and the channels' soft blockage where it must. There are 7 x 16 clusters, 1,904 cells and 197.6 um2, about 1% of the standard-cell area of release 1.2 (20,652.7 um2).

==============  ============  ======  ===================================================
Kind            Cells         Each    Reason
==============  ============  ======  ===================================================
NAND, NOR       NAND2x1,      2, 2    the usual glue of a fix
                NOR2x1
Inverter        INVx2         2       polarity, and the select of a multiplexer
AND, OR         AND2x2,       1, 1    the design's commonest two-input gates (9,694 on
                OR2x2                 the release 1.2 netlist)
AND-OR, OR-AND  AO21x1,       1 each  half the logic cells of that netlist (35,328 of
                OA21x2,               71,938 without buffers and inverters)
                AO22x1,
                OA22x2
Multiplexer     AO22x1 and    none    the kit has no two-input multiplexer
                an inverter
XOR             XOR2xp5       1       compares and parity (7,830 XOR and XNOR cells)
Buffer          BUFx2         1       a slew or a split load
Flip-flop       SDFHx1        1       a register, in the design's commonest flop size
Tie cells       TIELOx1,      1, 1    the spares' inputs
                TIEHIx1
==============  ============  ======  ===================================================

The pitch follows from the wire delay at SS. A spare at the far corner of its square lies 16.2 um from the cluster in Manhattan distance, so wiring it into a path adds at most 32.4 um of wire, 16.2 um on each side. With the platform's signal wire (32.3 ohm/um and 0.173 fF/um) each half is 2.8 fF, about 18 ps on an x1 driver at SS, and its own RC delay is under 1 ps. With the spare's own delay of 15 to 30 ps, one spare gate at the far corner costs about 50 to 65 ps at SS.

- On a ``clk`` path (666.6 ps) that is one tenth of the period, so a far spare can mend a path with about 65 ps of setup slack or more, and a near one less. A fix on a path with less slack must take the spares of the nearest cluster or be made at the next base-layer change.
- On a ``pclk`` path (10 ns) every spare of the die serves.
- Hold is only helped by the extra delay.

Spares serve no function in the base: their inputs are tied and their outputs are open. The tie cells are the cluster's own, low for every input except those of the NAND and AND gates, which are tied high. The spare flip-flops are outside the scan chains, with clock, data, scan input and scan enable tied, so full scan still covers every functional flip-flop. The spares are fixed and dont_touch from the place stage on, so timing repair, buffer removal, the tree, scan stitching and filler leave them where they are, as they are.

RTL freeze
==========

The RTL is frozen. The last changes that the layout runs called for are in, each with its reason in its commit: the output packer resets the register behind ``axw_wlast`` (commit ac76787), and the tile fetch writes a job's fields whenever its stage B holds one, which takes the tag lookup's cancel off the job table's enables (commit 3e01479). A change to a released layout is an ECO (section ECOs) where spare cells can make it. A change that they cannot make, such as the wider phase step, the reset synchronizer of ``presetn`` in ``clk`` and the half-resolution position of release 1.4, goes into the RTL, and the layout is built again from it with the released floorplan and limits.

Two functional ECOs recover area that the area account of release 1.1 (in the run records) found. Neither changes a pixel, gradient word, AXI transfer or register value that the bench reads, nor the latency. Performance counters read the cycles that a frame takes, which moved by two cycles in one bench scene.

- The orientation registers its partial products in carry-save form after four levels of reduction, in place of 27 resolved digit products, and the ray generator's own copy of the coefficients is gone (section Pipeline and latency). Each lane has 531 registers fewer.
- The skid buffer holds two beats in place of four, the row commits four in place of eight, and the output packer's address queue six in place of eight (section Buffer sizes). Together 769 registers fewer.

ECOs
====

An ECO leaves the base as it is: its RTL and scripts still rebuild the base's database, and the ECO is a script on that database. Any RTL or test change is a patch in ``eco/`` with its reason, which make applies to copies (``eco/eco.mk``, ``make eco-sources``). The patched RTL is synthesized on its own (``make eco-synth``) as the reference for equivalence, and both benches run on it (``make eco-bench-rtl``). No ECO is open on release 1.4, so the top Makefile does not include these targets. ECO 1 runs at commit e01d614. Each ECO has its own sign-off configuration with the same limits, a ``[frozen]`` table whose start is the base's final database, and goals of its own.

A metal-only ECO takes spare cells (section Spare cells) and changes no cell, place or fill.

- The ECO's script finds the logic by query, takes the nearest free spares of each kind and rewires them. A spare is free while its output is open.
- The nets that changed are routed in a scratch session in which every other net is special, so its wires stand as they are. Nets that are new, or that lost a pin, are routed anew. A net that only gained pins keeps its wire and gets a branch from its new pins to its nearest old pin. New wiring keeps to M2 and M3, and the spares' tie nets are routed on M2 and M3 in the base for the same reason.
- The new wiring is spliced into the rewired design, which the router's rule check, the wiring check and the antenna check then read as a whole.

ECO 1
-----

From release 1.3 a write to ``ID``, ``STATUS``, the counters, ``LAT_MIN`` or ``LAT_MAX`` completes at once with ``apb_pslverr`` high and changes nothing (the interface document, section Access errors). Only the D input of the APB error register changes. Its old input, ``ready_next & ~mapped``, and the ready register's input, ``ready_next``, both carry the synchronous reset, so the new input is the old one OR the AND of ``apb_pwrite``, ``ready_next`` and a read-only decode. An address outside the map already sets the old input, so the decode only has to be right inside the map, where it is ``~i6 & ~i5 & (i4 | i3 | ~i2 & ~i0)`` for the word index ``i = apb_paddr[11:2]``. That takes six spares of one cluster (NOR2, NOR2, OR2, OA21, AND2 and AO21), in place of fourteen for the whole decode, and a spare buffer of the cluster nearest ``apb_paddr[5]``, whose one load lies at the west edge, to drive its way to the OR2 within the slew limit. The patch ``eco/eco1_rtl.patch`` writes the whole decode, and equivalence with it covers the difference. From release 1.4 the RTL holds the decode, and synthesis builds it.

Layout limits
=============

``reproject`` is one flat hard macro on ASAP7 with 20 ``fakeram_256x64`` banks. Besides sign-off's own timing, electrical and physical checks, the routed layout must meet the limits below. The clock figures match those of the neighbouring blocks, and the outline is fixed at RTL freeze.

=======================  ====================================  =============
Figure                   Limit                                 Corners
=======================  ====================================  =============
``clk`` skew             at most 60 ps                         SS, TT and FF
``clk`` insertion delay  at most 380 ps                        SS, TT and FF
SLVT share               at most 25% of the standard cells
Utilization              at most 62% of the core area
Core aspect ratio        1.25:1, width over height, within 1%
=======================  ====================================  =============

``make layout-checks`` measures them on the final database.

Clock tree
----------

The clock figures are taken from the routed database with parasitics extracted by the platform's rules (``rcx_patterns.rules``). Each corner is timed in a session of its own, with only that corner's cell libraries and the typical SRAM view.

- The sinks are the clock pins of the registers and SRAM macros that ``clk`` reaches. Clock gates are nodes of the tree, so their clock pins are not sinks.
- Insertion delay is the latest arrival at a sink from the ``clk`` port, at the edge that triggers the sink.
- Skew is the difference between the latest and the earliest of those arrivals.
- Both are measured without the SDC's OCV derates, because the limits apply to the tree itself. OCV is covered by the timing sign-off.

Cells and area
--------------

The SLVT share counts the instances of ``*_ASAP7_75t_SL`` cells over all standard cells. Fillers, decaps and tap cells hold no logic and are left out, as are the macros.

Utilization is the standard-cell area plus the macro area over the core area. Tap cells count. Fillers and decaps do not, because they only take up the space that is left.

Clock pin slew
--------------

Neither the ``func`` nor the ``shift`` SDC sets a clock transition limit, so clock pin slew has no limit of its own. If one is added, the slew at every clock pin must be measured at every corner and in every mode.
