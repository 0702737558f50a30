Design review
=============

The plan was reviewed by working concrete cases through it and recomputing its
budgets, and every fault below was shown by its failing case and then fixed in
the plan. R1 to R13 were found in the first plan, S1 and S2 in a second review
of the revised plan.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Tiles step by 31 level-0 pixels, but with the range check
       ``xi + 1 < size`` a level-3 tile served only level-0 x 0 to 24. A
       point at local x 27 failed in its own tile and lay at x = -4 in the
       next, so 40% of the image at level 3 (18% at level 2, 6% at level 1)
       returned an error.
     - high
     - At levels 1 to 3 the integer part may reach ``size - 1``. The quad is
       then read one pixel in, with the full weight on the edge pixel, as the
       replicated edge implies.
     - ``+test=seams``, which sweeps points across a seam at every level and
       compares with the reference model.
   * - R2
     - Sixteen registers from the accepting port register to the response
       register spanned 15 edges, and registering the warp ports again in the
       top made it 17, against the fixed 16.
     - high
     - The warp ports pass through the top on buffers and the gather's port
       register accepts. A register stage at the macro address was added, so
       17 registers span 16 edges.
     - ``+test=workload`` asserts a latency of 16 on every uncontended request
       (figure ``gather_latency``). ``+test=contention`` checks one more cycle
       for each lost arbitration.
   * - R3
     - A lane took and built a new tile between two requests of the warp
       engine, and a request meant for the old tile returned the new tile's
       data with status ``OK``.
     - high
     - ``warpN_rsp_tile`` returns the resident tile tag, sampled with the
       lane's state check.
     - ``+test=tiles``, which replaces a lane's tile in the middle of a request
       stream and checks the tile tag of every response.
   * - R4
     - With replicated edges the central difference at an edge pixel spans one
       step instead of two, so 12 of the 16 level-3 pixels had a halved
       gradient component.
     - medium
     - At an edge of levels 1 to 3 the gradient is twice the one-sided
       difference. ``gx`` and ``gy`` widen to 12 bits and ``mag`` to 23 bits,
       in the same 64-bit word.
     - The reference model's edge rule, and ``+test=seams``, which sends a
       linear ramp tile. Its gradient is equal at every pixel of levels 0 and
       1, and at every pixel of levels 2 and 3 whose blur reads no replicated
       edge. Nearer the edge the blur of the replicated level above bends the
       ramp (level 2 ``gx`` from 18 to 24 for slopes 3 and 5), so there every
       word is compared with the reference instead.
   * - R5
     - Level-1 rows 14 and 15 wait for the last apron row and are written one
       pixel a cycle, so they could end after the last level-3 write, which
       marked the tile readable. A read in between returned unwritten words.
     - high
     - The build ends on the last write of any level, build cycle 645 + D.
     - A testbench assertion in every run that no bank write follows the end
       of a build, and a testbench run that polls a lane every cycle across the
       end of its build (``+test=tiles``).
   * - R6
     - Four columns of stacked macros in an 82 um lane left 4.4 um gaps, and
       about 980 pins of the outer columns had to cross the inner column on
       M6, taking about 89% of its free tracks.
     - high
     - The ten macros stand in one row of about 106 x 43 um along the lane's
       outer long edge, with gaps of about 7 um that open onto the logic.
     - Lane placement and global route, with the congestion map and a layout
       picture in the run record. The routed lane (run 20) has no overflow;
       its macros now stand on the first row whose pins lie on M4 tracks.
   * - R7
     - The macros alone draw 96 mW on about 0.06 mm2. With one source point per
       bump on a 50 um pitch, the top's drop for that load is estimated at
       about 2.5% against a 2% share, while a partition's drop is nearer 0.2%
       than its 1% share.
     - medium
     - The limit is split into 0.5% in each partition and 2.5% at the top, and
       each bump is modelled as its 16 um pad on the M9 straps.
     - IR-drop run at the floorplan with the macro load alone
       (``checks/ir_floorplan.sh``: lane 0.273%, top 1.99%), then the
       signed-off drop of each level at the workload's power: the gather
       passes at 0.44% and the top at 2.26% of 318 mW, while the lane reads
       1.23% at 73 mW and stays open.
   * - R8
     - Two 160 um lanes beside a 40 um column with a separate top region left
       the top's own cells at 10 to 16% utilization, so 2:1, 54% at the top
       and 12 um channels could not be met together.
     - medium
     - The gather fills the centre column, the top's cells fill the channels
       and the edge bands, and the die is sized from the 54% areas of the
       three levels (first cut 346 x 173 um).
     - The floorplan script's utilization and channel figures for each level,
       checked in CI, and ``checks/layout_targets.tcl`` on the final layout:
       channels 10.10 um (widened from 6.21 um, where the top did not route),
       lane 56.9%, gather 64.9%, and the top's own cells 33.4%, which stays
       open.
   * - R9
     - The top's bus stations took their clock at the partition pins, about
       85 ps ahead of the partition registers behind their own trees, which
       meant about 60 ps of hold repair on each of some 1,250 bits.
     - medium
     - The top's registers get a clock latency equal to the mean register
       latency of each partition, from its timing view at each corner.
     - Flat timing across the levels, with the hold slack and the count of
       hold buffers in the run record. The top's tree now aims each
       partition's clock pin at the top's mean less the partition's mean
       register latency. On the routed levels (run 38, slow corner) the top's
       registers average 526 ps, the gather's 503 ps, the west lanes' 501 and
       505 ps and the east lanes' 565 and 571 ps; flat timing reads 85 hold
       misses at the lanes' inputs at the fast corner, worst -13.4 ps, with
       9,697 hold buffers in the four lanes, the gather and the top, so R9 is
       not met yet.
   * - R10
     - A BIST start waited for the build to end while the lane refused pixels,
       so the build never ended, the lane's FIFO filled and ``tile_ready``
       stayed low for every lane.
     - high
     - A start aborts the build, and the lane's beats are discarded with a
       sticky error flag (discard rule as revised in S2).
     - ``+test=bist``, which starts BIST on one lane in the middle of a tile
       while the other lanes stream, and checks their tiles and the ``ERROR``
       register.
   * - R11
     - The top's logic entered reset up to three edges before the gather, whose
       registered ``ready`` still accepted requests that were then lost, and
       ``tile_ready`` accepted a beat on the edge that cleared the splitter.
     - high
     - The top delays its own reset so that every level enters and leaves
       reset on one edge, and every ``ready`` is gated by the local reset.
     - ``+test=resets``, with each reset alone in mid-traffic and an access in
       the first cycle after each reset ends.
   * - R12
     - The kit's macro models OR each write into the old word and start as X,
       so every macro failed March C- and a second tile was stored as the OR of
       both. Neither the 256x64 nor the 32x46 model parses in Icarus or Yosys,
       and the 128x64 model is empty.
     - high
     - The project's own model of each macro, written from its Liberty pins,
       overwrites, returns the old word during a write, gives X after a cycle
       without a read and holds X at power-up.
     - ``+test=bist`` on all 40 macros, ``+test=bist_fault`` with a faulty
       macro that must report a fail, and ``+test=workload``, which writes
       several tiles to each lane.
   * - R13
     - The register file's output is undefined in a cycle without a read, so a
       collar register that loaded with the build enable, or every cycle, took
       X after a gap in the pixel stream.
     - high
     - The register after each line-buffer macro loads exactly one cycle after
       a read and then holds.
     - ``+test=stalls`` of the top-level bench, with gaps that the tile
       stream can make only between beats, and ``+test=stalls`` of the lane
       bench, with one-cycle and longer gaps after every pair position of a
       row, even and odd, followed by a read of every quad of every level.
   * - S1
     - With pairs accepted in cycles 0, 1 and 3, the line-buffer register shows
       column c in cycle 2 and c+1 from cycle 3. A stage after it that advances
       on the acceptance enable is idle in cycle 2 and takes c+1 in cycle 3, so
       the word of column c is lost. A gapless stream passes.
     - high
     - Every stage after the macro register, line-buffer write-back and bank
       writes included, advances on the acceptance enable delayed by two
       cycles, and the pixel pair is delayed to match.
     - ``+test=stalls`` of the lane bench, whose gaps after single pairs
       make the failing case (pairs in cycles 0, 1 and 3) at every pair
       position, and ``+test=stalls`` of the top-level bench at the positions
       that the tile stream can starve (see R13).
   * - S2
     - Discarding a lane's beats until ``bist_mode`` fell let the rest of a
       tile into the lane after BIST. Holding a first beat until its lane left
       BIST instead held the shared stream for up to about 2,600 cycles and
       blocked every camera. A core reset in the middle of a tile had no rule.
     - high
     - Every beat of a lane is discarded during BIST. After BIST, an abort or
       a core reset the lane discards beats until one marked first arrives,
       and that beat starts the build.
     - Directed cases in ``+test=bist`` and ``+test=resets``.
