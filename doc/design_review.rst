======================================
Cubemap reprojection engine: review
======================================

The plan was reviewed before design work by working concrete cases through it. Each finding below is a case that fails on the plan as first written, the fix that the specification now carries, and the test or run that must show the fix holding. A second set of cases (S1, S2) was raised later against the same plan, and a third (L1, L2) came from the first routed layouts. Bench runs are named as in *Cubemap reprojection engine: verification*.

==== ========= ======================================================== ============================================================ ==============================================
ID   Severity  Failing case                                             Fix, or the reason for none                                  Covered by
==== ========= ======================================================== ============================================================ ==============================================
R1   serious   A demand miss retags a slot whose prefetch bursts are    Every outstanding burst is recorded with its slot. A retag   bench ``stale``; memory-system unit test of a
               still in flight. The old tile's beats arrive, are        or a frame start marks the slot's bursts stale, and their    retag with bursts in flight
               written and mark the rows valid, and the waiting pair    beats are drained with no write and no row state change
               filters the wrong tile without an error.                 (specification, Tile fetch).
R2   serious   ``presetn`` is asserted after a commit request and       The core copies the shadow set into its pending set as soon  bench ``reset_apb`` (every cycle of the
               before the next frame start, so the core copies reset    as it sees the request and then acknowledges. Frame register handshake), then the next frame against the
               or torn shadow values.                                   writes wait while a command is open, and ``presetn`` clears  reference
                                                                        the request but not the shadow data.
R3   serious   At half resolution both lanes read all four half banks   A fill write whose bank buffer is full takes the bank and    bench ``half`` with its pixels per clock;
               every cycle, fills never win, RREADY stays low and       sends one bubble down.                                       performance model, half-resolution scene
               every later tile becomes a demand miss.
R4   serious   32 outstanding bursts over a 204-cycle round trip cap    64 outstanding bursts. The model counts a miss as 200 cycles bench ``workload`` (pixels per clock of at
               reads below the need and lengthen demand misses.         plus the beats queued ahead of it.                           least 1.6); performance model occupancy
R5   serious   The horizontal interpolation in one cycle and a late     The filter is cut at carry-save boundaries over four cycles, placed timing at SS with OCV, filter paths
               footprint compare do not fit 666 ps at SS.               and the footprint runs beside the ray generator.             listed in the run record
R6   serious   Only stages 0 to 27 are gated, so the tree builder       Every register group sits behind a gate, gates are fed from  skew and insertion delay script on the routed
               balances gated and ungated branches coarsely and         the tree's taps, and SLVT clock cells are allowed within     database, every corner
               insertion exceeds 380 ps.                                the share.
R7   moderate  A footprint from steps between lanes and rows sees       The footprint is analytic per pair, from the output's        bench ``erp_edges`` against the reference; the
               seams at face edges and block starts, and a one-lane     angular step at the ray (specification, Footprint and level  footprint unit test, one and two lanes side by side
               build differs.                                           select).
R8   moderate  Faces of 2560 pixels leave tile 91 reading past the      The tile index is floor((x_0 + 2) / 28), and row bursts are  bench ``bounds`` at F_in = 2560 with the
               padded plane, and a firewall answers with errors.        clipped to the plane.                                        out-of-plane read check
R9   moderate  Output base 0x8000_0020 with a 30,720-byte stride puts   Base and stride hold bits 39 to 6 only.                      bench 4 KB check on every burst, read and
               block row 63 across 4 KB.                                                                                             write, run ``bounds``
R10  moderate  One probe slot naming two opposite corners misses the    Every grid corner is probed once, and a box across two faces bench ``eac_corner`` (45-degree roll);
               other corners of a rotated block, so about half the new  is extended to the shared edge.                              demand misses in the performance model and
               tiles become demand misses.                                                                                           the RTL counters
R11  moderate  A registered RREADY leaves three beats in flight, so     Four-beat skid buffer ahead of the bank split, RREADY from   bench ``row_group``; performance model
               four-word bank buffers keep one word of slack and a      its count, bank buffers sized in the performance model.
               row-group collision halves the fill rate.
R12  moderate  Scan flops, datapath cells, hold buffers and growth to   Outline of about 245 x 196 um from the scan netlist and the  utilization script on the placed and routed
               routing put 230 x 184 um at 68 to 73% utilization.       measured growth, fixed at RTL freeze.                        database
S1   serious   A one-bit generation wraps: a slot retagged twice, or    A stale flag per outstanding burst, set at every retag and   bench ``stale`` with a long, varying read
               across a frame start and a retag, matches an old burst   frame start, replaces the generation comparison.             latency; memory-system unit test
               under a long NoC latency.
S2   serious   A row is marked valid when its last beat arrives while   A row is valid only after every word of it, and of the half  memory-system unit test of a row held in a
               its words still wait in the bank write buffers, so a     row that it completes, has been written into the SRAMs.      write buffer; bench ``row_group``
               read returns the previous tile's pixels.
L1   serious   The plan's own trunk of buffers from the south-west pin  The tree builder buffers the trunk from the pin and builds   skew and insertion delay script at SS, TT and
               to the die centre, with the tree builder run on each     the H-tree itself, with the gates at its taps and the banks  FF on the routed database (the run record of
               clock gate's net, gave 715 ps of insertion delay and     on the register tree.                                        the first routed layouts)
               236 ps of skew at SS in a trial.
L2   moderate  With the two rows of banks touching, the top pin of      A gap of 2.16 um between the rows, a multiple of the row     the router's marker count, routed-layout gate
               each south bank sits against the north bank's            height and of the M4 pitch.
               obstruction and breaks M4 spacing.
==== ========= ======================================================== ============================================================ ==============================================
