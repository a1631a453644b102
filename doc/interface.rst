=============================================
Cubemap reprojection engine: interface
=============================================

``reproject`` has one AXI4 read master for the input cubemap, one AXI4 write master for output frames and gradient words, an APB slave for configuration and status, and an interrupt. The arithmetic, tile cache and clocking are in *Cubemap reprojection engine: specification*.

Ports
=====

=================  =====  ======  =====  ==============================================
Port               Dir    Width   Clock  Function
=================  =====  ======  =====  ==============================================
``clk``            in     1              core clock, 1.5 GHz
``rst_n``          in     1              core reset, active low, asynchronous assertion
``axr_arid``       out    4       clk    always 0
``axr_araddr``     out    40      clk    burst address, 32-byte aligned
``axr_arlen``      out    8       clk    beats minus one, 0 to 4
``axr_arsize``     out    3       clk    always 5 (32 bytes)
``axr_arburst``    out    2       clk    always 1 (INCR)
``axr_arcache``    out    4       clk    always 0
``axr_arprot``     out    3       clk    always 0
``axr_arvalid``    out    1       clk
``axr_arready``    in     1       clk
``axr_rid``        in     4       clk    ignored
``axr_rdata``      in     256     clk
``axr_rresp``      in     2       clk    non-OKAY sets the read error
``axr_rlast``      in     1       clk
``axr_rvalid``     in     1       clk
``axr_rready``     out    1       clk    from the skid buffer's occupancy
``axw_awid``       out    4       clk    always 0
``axw_awaddr``     out    40      clk
``axw_awlen``      out    8       clk    1 for a block row, 0 for a gradient word
``axw_awsize``     out    3       clk    always 5
``axw_awburst``    out    2       clk    always 1 (INCR)
``axw_awcache``    out    4       clk    always 0
``axw_awprot``     out    3       clk    always 0
``axw_awvalid``    out    1       clk
``axw_awready``    in     1       clk
``axw_wdata``      out    256     clk    pixel k of a beat in bits 32k+31 to 32k
``axw_wstrb``      out    32      clk    all ones for pixels, four bytes for a gradient word
``axw_wlast``      out    1       clk
``axw_wvalid``     out    1       clk
``axw_wready``     in     1       clk
``axw_bid``        in     4       clk    ignored
``axw_bresp``      in     2       clk    non-OKAY sets the write error
``axw_bvalid``     in     1       clk
``axw_bready``     out    1       clk
``pclk``           in     1              APB clock, 100 MHz
``presetn``        in     1              APB reset, active low, asynchronous assertion
``apb_paddr``      in     12      pclk   byte address, bits 1:0 ignored
``apb_psel``       in     1       pclk
``apb_penable``    in     1       pclk
``apb_pwrite``     in     1       pclk
``apb_pwdata``     in     32      pclk
``apb_prdata``     out    32      pclk
``apb_pready``     out    1       pclk   low for writes that wait for an open command
``apb_pslverr``    out    1       pclk   high for a transfer that the map refuses
``irq``            out    1       clk    level interrupt
``scan_en``        in     1              scan shift enable, test enable of every clock gate
``test_mode``      in     1              bypasses the reset synchronizers
``scan_in``        in     16             scan chain inputs, chain 15 on pclk
``scan_out``       out    16             scan chain outputs, zero in functional RTL
=================  =====  ======  =====  ==============================================

Registers
=========

All registers are 32 bits. Unused bits read as zero and are ignored on write. Frame registers (from 0x080) are shadow registers in the ``pclk`` domain. They read back what was written, and take effect only through ``CTRL.COMMIT`` and the next frame start.

======  ==================  ======  ============  =================================================
Offset  Name                Access  Bits          Function
======  ==================  ======  ============  =================================================
0x000   ID                  RO      31:0          0x5250_4A01
0x004   CTRL                WO      1:0           bit 0 COMMIT, bit 1 START; opens a command; reads as zero
0x008   STATUS              RO      3:0           bit 0 busy, bit 1 command open, bit 2 pending set committed, bit 3 counter snapshot valid
0x00C   IRQ_STATUS          RW1C    2:0           bit 0 frame done, bit 1 read error, bit 2 write error; a write opens a command
0x010   IRQ_ENABLE          RW      2:0           enables for IRQ_STATUS; a write opens a command
0x020   CNT_CYCLES          RO      31:0          ``clk`` cycles of the frame, as given below
0x024   CNT_PIXELS          RO      31:0          output pixels of the frame
0x028   CNT_STALL_MISS      RO      31:0          cycles stalled by demand misses
0x02C   CNT_STALL_CONFLICT  RO      31:0          cycles stalled by lane conflicts
0x030   CNT_STALL_OUTPUT    RO      31:0          cycles stalled by output back-pressure
0x034   CNT_DEMAND_MISSES   RO      31:0          demand misses
0x038   CNT_FETCHES         RO      31:0          tiles fetched
0x03C   LAT_MIN             RO      7:0           least latency of a marked pair, in cycles; saturates at 255
0x040   LAT_MAX             RO      15:0          greatest latency of a marked pair, in cycles; saturates at 65535
0x044   CNT_FRAMES          RO      31:0          frames completed since the core reset
0x080   MODE                RW      0             0 ERP output, 1 EAC output
0x084   IN_FACE_SIZE        RW      12:0          F_in, even, 56 to 4096
0x088   IN_BASE_LO          RW      31:5          input base, bits 31:5
0x08C   IN_BASE_HI          RW      7:0           input base, bits 39:32
0x090   IN_STRIDE           RW      23:5          input row stride in bytes
0x094   IN_PLANE_STRIDE     RW      31:5          input face plane stride in bytes
0x098   OUT_BASE_LO         RW      31:6          output base, bits 31:6
0x09C   OUT_BASE_HI         RW      7:0           output base, bits 39:32
0x0A0   OUT_STRIDE          RW      23:6          output row stride in bytes
0x0A4   GRAD_BASE_LO        RW      31:2          gradient array base, bits 31:2
0x0A8   GRAD_BASE_HI        RW      7:0           gradient array base, bits 39:32
0x0AC   OUT_TILES_X         RW      7:0           frame width in encoder tiles, 1 to 128
0x0B0   OUT_TILES_Y         RW      7:0           frame height in encoder tiles, 1 to 128
0x0B4   OUT_FACE_TILES      RW      6:0           EAC output face size in encoder tiles
0x0B8   WIN_X0              RW      7:0           first tile column of the window
0x0BC   WIN_Y0              RW      7:0           first tile row of the window
0x0C0   WIN_COLS            RW      7:0           window width in tiles, at least 1
0x0C4   WIN_ROWS            RW      7:0           window height in tiles, at least 1
0x0C8   STEP_X              RW      31:0          phase step per column, in 2^-32 turn
0x0CC   START_X             RW      23:0          phase of column 0
0x0D0   STEP_Y              RW      31:0          phase step per row, in 2^-32 turn
0x0D4   START_Y             RW      23:0          phase of row 0
0x0D8   ROT_00 to ROT_22    RW      17:0          orientation, Q1.16 signed, row-major at 0x0D8 + 4 (3r + c)
0x0FC   FP_LON              RW      23:0          horizontal footprint factor, unsigned Q8.16
0x100   FP_LAT              RW      23:0          vertical footprint factor, unsigned Q8.16
======  ==================  ======  ============  =================================================

Counters and ``LAT_MIN``/``LAT_MAX`` are counted in the core over one frame and snapshot at its end. They read as the last completed frame's values. The latency monitor marks one pixel pair at a time: when no marked pair is in flight, the next pixel pair that leaves the coordinate register is marked, and its cycles from the coordinate register to the output pixel register update the two figures. A marked pair gives 34 plus each stall cycle between its leaving the coordinate register and its leaving cycle 27. In frames limited by conflicts or fills, such as half-resolution scenes, no marked pair may pass without a stall, and ``LAT_MIN`` then reads more. ``CNT_CYCLES`` counts from the cycle in which the core starts the frame through the second cycle after the frame's last write response (the ``clk`` cycle in which ``axw_bvalid`` and ``axw_bready`` are both high). ``irq`` rises two cycles later: with the frame-done interrupt enabled it is first high in the fourth cycle after that response. A frame started from idle starts 41 cycles (43 in a one-lane build) before its first cycle with ``axr_arvalid`` high, and a frame started by a held START starts in the fourth cycle after the previous frame's last write response. ``STATUS`` bit 3 is set by the first snapshot after ``presetn`` and stays set until the next ``presetn``, so it marks no particular frame. Each frame's snapshot replaces the counters at most four ``pclk`` cycles after its frame-done interrupt rises. A counter read issued after a ``STATUS`` read that shows busy clear returns the frame's values.

Frame sequence
--------------

1. Write the frame registers.
2. Write ``CTRL`` with COMMIT and START set (or COMMIT first and START later).
3. Wait for ``irq`` with IRQ_ENABLE bit 0 set, or poll ``STATUS`` bit 0.
4. Write 1 to ``IRQ_STATUS`` bit 0.

A frame is done when every write burst of it, gradient words included, has received its response. A START while a frame runs is held and starts the next frame when the current one ends, and further STARTs before then start no further frame. A START with no committed configuration since the core reset is ignored. A START without a new COMMIT repeats the active configuration, which is the last one committed. ``STATUS`` bit 2 is set by a COMMIT and clears when that set is promoted at a frame start. A gradient word is one beat whose ``AWADDR`` is the word's address and whose ``WSTRB`` selects its four bytes.

Access errors
-------------

``apb_pslverr`` is high in the access phase of a transfer that the register map refuses. Such a transfer completes without wait states, also while a command is open, and changes no register, command or interrupt.

=========================================  ===============
Transfer                                   ``apb_pslverr``
=========================================  ===============
Read of a mapped register                  low
Write to an RW, RW1C or WO register        low
Write to an RO register                    high
Read or write outside the map              high
=========================================  ===============

A write to an RO register is refused from release 1.3 on. Earlier releases ignore it and answer with ``apb_pslverr`` low.

Where requests meet
===================

==============================================  ==================================================================================
Case                                            Outcome
==============================================  ==================================================================================
Both lanes read one word of one bank            One read serves both lanes.
Both lanes need different words of one bank     Lane 0 reads first, lane 1 one cycle later; the pipeline stalls one cycle.
A fill write and a lane read on one bank        The read goes first. The write waits in the bank's write buffer, and takes the bank with one bubble when that buffer is full.
A probe and a demand miss name one tile         The tile is fetched once. The demand miss waits for that fetch's rows.
A slot retagged with beats in flight            The old bursts are marked stale; their beats are drained with no write and no row state change.
A frame start with fills in flight              As for a retag, for every slot.
An APB write while a command is open            A write to a frame or command register waits with ``apb_pready`` low until the command closes, then completes. Any other write completes at once.
An APB read while a command is open             Completes at once.
``presetn`` during an open command              The command is cancelled if the core has not seen the request, and completes if it has.
``rst_n`` during an open command                The core executes the command after its reset ends. The close is two ``pclk`` edges before a write that waited for the command completes. A reset that falls up to one ``pclk`` cycle and two ``clk`` cycles after the close is followed by the same repeat, one that falls more than one ``pclk`` cycle and four ``clk`` cycles after it is not, and between the two either can occur. A COMMIT commits the set that it first copied.
Both resets during an open command              The command is dropped. The resets count as together when ``presetn`` falls before the core leaves its reset, three ``clk`` edges after ``rst_n`` rises.
Read bursts of several fetch jobs               A job keeps the read channel for both rows of a row pair (2v, 2v + 1), and for both parts of a row split at a 4 KB line, unless its slot is retagged in between, which ends the job and drops the rest. Between row pairs the next burst comes from the job whose rows the waiting pixel pair needs, else from the oldest job, the one whose slot was retagged first.
A read response SLVERR or DECERR                The beat is written as received, the read error bit is set, the frame continues.
A write response SLVERR or DECERR               The write error bit is set, the frame continues.
Output back-pressure                            The pipeline stalls at the tag stage; no pixel is lost.
Order of output writes                          Block rows are written in walk order. The order of a tile's gradient word against later block rows and against other tiles' gradient words is free.
==============================================  ==================================================================================
