Design review
=============

The plan was reviewed before design work by reading and arithmetic, along
three lines: ordinary operation, limits and mode changes, and budgets. A
second reading of the plan against the requirements followed. Each row gives
the failing case, its severity, the change made to the plan (or the reason
for none) and the test or run that must show it closed. Test names are the
testbench runs (``+test=NAME``) listed in the README.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - A pending ``A`` register copied to an active one at the replay's first
       quad is a flop, a load mux and some wire, about 150 ps at SS, far under
       the 524 ps stage floor.
     - serious
     - Two ``A`` registers a channel, by tile parity, written by the
       divider's last stage and selected in the merge multiplier's first
       stage. Nothing is copied.
     - stage report after routing (divider-to-``A`` and ``A``-to-multiplier
       stages); not yet run
   * - DR-2
     - Coarse rows written in raster order land on slots that tile ``(r, 6)``
       still reads, or wait about R + 35 cycles a tile row (about 880 quads
       per 1,000 cycles). An interpolating expand needs 96 entries against 64.
     - serious
     - Upsampling replicates each coarse sample over its 2 x 2 fine quads.
       The coarse stream delivers each tile row's two new rows column by
       column, and an entry is freed once its last reader has collapsed.
     - ``gaps`` (coarse stalls) and ``workload`` (as fast as allowed),
       bit-exact, with ``quads_per_kcycle``
   * - DR-3
     - Raised-cosine weights in 0.12 give interior sums of 4096, which do not
       fit a 12-bit 0.12 weight sum.
     - serious
     - The weight sum is 1.11, with its rounding in the specification and the
       model.
     - model unit test of the window sums; bit-exact runs over whole strips
   * - DR-4
     - Admission that reserves output room for every quad of the tiles in
       flight needs a 64-entry FIFO (about 4,200 flops), and with fewer
       entries the last tile of a strip never starts.
     - serious
     - Completed quads stay in the accumulators and drain in the banks' free
       read cycles into a small FIFO. First contributions are written.
       Admission waits only for the entries that the new tile writes first.
     - ``backpressure`` (long and random ``merged_tready`` low): no quad lost
       or repeated, and the block resumes
   * - DR-5
     - With the normal window at a strip's edge, edge quads are normalized by
       156/4096 and every strip leaves a seam.
     - serious
     - Strips are merged on their own, and the outer half of the window is
       held at full weight at every strip and image edge. The throughput
       floor stays at 910 quads per 1,000 cycles.
     - ``workload`` (two adjacent strips, edge quads bit-exact,
       ``quads_per_kcycle``)
   * - DR-6
     - With N = 5, tiles 4 to 7 return differences against stale replay data
       (+224 LSB in the example). N = 0 or 10 to 15 divides by zero.
     - serious
     - An active-tile mask from N enters unused tiles as zero. N outside 1 to
       9 is refused with ``apb_pslverr``.
     - ``frames1``, ``frames5`` (with the refused values), ``workload`` (N = 9)
   * - DR-7
     - A level counter from reset picks unprogrammed noise sets in a second
       burst, and admission at the coarsest level waits for coarse data that
       never comes.
     - serious
     - The first tile of a level carries its index and a coarsest bit in
       ``tuser``. Levels run coarsest first, and admission ignores the coarse
       buffer at the coarsest level.
     - ``bursts`` (two bursts, two levels each, noise sets per level)
   * - DR-8
     - Accumulator entries hold stale contents after a reset, and statistics
       behind valid-driven clock gates survive a synchronous reset with valid
       low.
     - serious
     - First contributions are written (DR-4). The tile's reset opens its
       clock gates. SRAM writes are blocked while ``scan_en`` is high.
     - ``pixel_reset`` (mid-tile, bit-exact after), ``scan``, and the
       four-state simulation after reset (not yet written)
   * - DR-9
     - Settings applied at tile admission reach the weights, the sum and the
       window at different times, so a tile can mix two sets, and a set can
       be torn across several APB writes.
     - serious
     - Staging registers and a commit, one handshake for the whole set. The
       second review (below) moved the point of application to a burst's
       first tile, which makes the bank bit unnecessary.
     - ``bursts``, ``commit_sweep``
   * - DR-10
     - A pixel reset alone drops the pixel copy to defaults while APB reads
       back other values, an APB write that waits on the pixel side stalls
       the bus, and an APB reset can corrupt data in flight.
     - serious
     - After ``rst_pix_n`` the pixel side fetches the committed set and keeps
       every ``tready`` low until it holds it. APB never waits on
       ``clk_pix``. The committed set has no reset, so it is stable through
       any handshake.
     - ``pixel_reset``, ``apb_reset`` (a reset in each cycle of a transfer),
       ``both_resets``
   * - DR-11
     - With fully pipelined weight units a second unit only idles, so the
       unit count could be raised to reach a cell count.
     - serious
     - A unit works on one channel at a time with an iterative divider. The
       count is chosen among those that meet 26 cycles, nearest the planned
       tile size, and nothing is padded.
     - first synthesis at each count (runs table) and the tile's latency
       assertion
   * - DR-12
     - ``slope * L / 64 + offset`` can be negative, and ``D2 + c v`` can be
       zero.
     - minor
     - ``v`` is clamped at 0, and ``A`` is 0 where the denominator is 0.
     - ``directed``, and the model's unit tests
   * - DR-13
     - The size check allows 1.5 times ``cells``, which the limits set at
       twice each estimate.
     - none
     - No change. The top's own flops are checked at the first synthesis.
     - first synthesis (runs table)
   * - R2-1
     - A pixel reset in mid-traffic loses the skid buffers' contents, and
       sources that continue through it leave the streams misaligned by the
       quads of their gaps, with no error.
     - serious
     - After a pixel reset each active stream drops beats on its own until
       its next first quad of a burst (``tuser[0]``, or ``coarse_tuser[1]``).
     - ``pixel_reset`` with sources that continue through the reset
   * - R2-2
     - A commit during a burst changed the noise model and window of the
       burst in progress at the next tile, and two commits about 64 cycles
       apart could reload the bank that a replaying tile still used.
     - serious
     - The whole set, N included, applies only at a burst's first tile, and
       is loaded only when no tile is in flight. The bank bit is dropped.
       The drain costs about 240 cycles a burst (*MARGARET-MFNR
       specification*, section *Settings*).
     - ``bursts``, ``commit_sweep``
   * - R2-3
     - The top's drop analysis had no load for the eight tiles, which hold
       most of the cells.
     - serious
     - Each tile's power from its own sign-off run is applied at its
       instances in the top's drop analysis (the sign-off command's default
       for a hardened block), and the run fails if that report is missing.
     - the top's ``ir`` check: run in a check-only run at commit 941b4b1,
       with 7.5 mW at each tile: 1.67% of drop (limit 2%)
   * - R2-4
     - After an APB reset, a pixel reset could load cleared settings and
       open the ports, and an APB reset during a transfer could tear the set.
     - serious
     - The committed set sits in registers without reset, written only by a
       commit, with a ``VALID`` flag that the APB reset clears. The pixel
       side keeps ``tready`` low until it holds a set.
     - ``apb_reset`` followed by a pixel reset (``both_resets``)
   * - R2-5
     - The order of merged quads was not defined, and raster order across a
       strip would stall admission for about 110 cycles a tile row (about
       800 quads per 1,000 cycles).
     - serious
     - Block order at the port, one block after each tile, as the interface
       document states, including the wider last tile and the taller last
       row.
     - every bit-exact run, and ``workload`` (``quads_per_kcycle``)
   * - R3-1
     - With every ``tready`` gated by the asynchronously asserted synchronized
       reset, the path from ``rst_pix_n`` to the stream ports crossed the die
       (-177 ps at placement for the west ports and -95 ps for the coarse
       port with the pin moved), and a source sampled a ready that could
       fall between its clock edges.
     - serious
     - Each ``tready`` is gated by a register of the synchronized reset
       beside its port, so it falls at the first edge of a reset, before the
       logic behind the port enters reset, and changes only at edges.
     - ``pixel_reset``, ``both_resets`` (no ready after the first edge of a
       reset); placed timing (r03)

Release 1.1
-----------

Release 1.1 adds ``STATUS.SATURATED`` as a functional ECO on release 1.0's
routed top. The change was reviewed in the same way. Its first draft
cleared the flag when the pixel side loaded a committed set, and took the
flag from the clamp sites. Test names are the testbench runs of the ECO's
sign-off configuration.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - DR-14
     - A commit may wait through a whole burst, so a flag that the load
       clears is cleared before software can read the burst's result.
     - serious
     - The flag follows the bursts on the output side. A burst's first
       merged quad clears it and sets it by its own samples, and between
       bursts it holds the last burst's result.
     - ``saturated`` (burst 4's set committed in clamped burst 3 and
       loaded before its output ends, 1 after burst 3, 0 after burst 4),
       and ``directed`` (1 after the directed case, 0 after the clamp
       ranges)
   * - DR-15
     - A flag set at the clamp sites sees the last quads of one set after
       the next set's load, and sees held data between tiles.
     - serious
     - The flag is taken from the quads that the output handshake takes.
     - ``saturated`` (reads while a quad at a rail and a burst's first
       quad wait with ``merged_tready`` low, and after ``rst_pix_n`` has
       left a stale clamped quad in the output register), and every run's
       reads of ``STATUS`` against the model's flag from its output stream
   * - DR-16
     - A flag cone built from the sums before saturation copies the whole
       output arithmetic into the layout.
     - serious
     - The cone is compares of the output register's samples with the
       rails. A sample that lands on a rail exactly also sets the flag
       (*MARGARET-MFNR interface*, section *Saturation flag*).
     - the model's unit tests, ``saturated`` (quads that land on a rail
       and quads that clamp), and the cells that the layout's ECO stage
       adds
   * - DR-17
     - The start database must be the routed top after release 1.0's own
       timing ECO, before fill, and a new stage must not reuse that ECO's
       names.
     - serious
     - The layout's ECO stage starts from that database under names of
       its own.
     - the layout's ECO stage and the ``frozen`` check of the ECO's
       sign-off
   * - DR-18
     - The new registers sit on two clocks. Each needs an ungated leaf,
       and the scan chain needs them on either side of its lockup latch.
     - serious
     - The flag takes an ungated ``clk_pix`` leaf and the two synchronizer
       stages an ungated ``apb_clk`` leaf. In the scan chain the flag joins
       the ``clk_pix`` flops and the stages the ``apb_clk`` flops, on
       either side of the lockup latch between them.
     - the layout's ECO stage, ``make check-scan-saturated``, and
       ``saturated`` (reads with no commit in progress, after
       ``apb_rst_n``)
   * - DR-19
     - The gate of ``merged_tvalid`` needs the synchronized pixel reset,
       whose synchronizer stands about 340 um west of the east pins. A
       register tied to the synchronizer's own net would hang about 59 fF
       and 11 kOhm of wire on it and be placed over the tile array.
     - serious
     - The gate takes ``u_backend.u_coarse.port_reset_q``, which stands
       on the east band and falls at the first reset edge. Its new wire
       of about 40 um needs no repeater.
     - the patch stage's slew and load report of every new and changed
       net, the electrical check of release 1.2's sign-off, and each new
       cell's distance from its first place (``runs/r17_valid_reset_eco.rst``)
   * - DR-20
     - Gating the output FIFO's pop and the drain's credit with the new
       valid copies the tightest input path, ``merged_tready`` to the
       drain, at synthesized sizes, for no change at the port.
     - serious
     - Only the port's ``merged_tvalid`` and the saturation flag's
       quad-taken term take the gated valid. The FIFO and the drain keep
       the ungated handshake, and quads loaded after the first reset edge
       are dropped (*MARGARET-MFNR interface*, section *Ports*).
     - release 1.2's sign-off (setup at SS on the ``merged_tready`` paths),
       the ECO's ``cells_added`` goal, and ``valid_reset`` (a quad at a rail
       in the output register at the second reset edge, with ``STATUS``
       read during and after the reset)
   * - DR-21
     - Release 1.1's cone tool walks back only from register data pins,
       so a gate that must drive ``merged_tvalid`` belongs to no cone and
       the port keeps its old driver.
     - minor
     - The cone tool takes an output port as an end point, and the patch
       stage moves the first cell of the port's buffer chain onto the new
       gate's net.
     - the ``equiv`` check of release 1.2's sign-off and ``valid_reset`` on
       the RTL and on the netlist (the sign-off's ``bench`` and ``gatesim``)
   * - DR-22
     - The sign-off's power counts the register files at their Liberty
       (1.345 pJ each edge on each clock, 129 uW leakage) plus their
       allowance, and the tiles at their own run, 182.3 of the block's
       226.9 mW. No measure of the top reaches that part, a cut of 15% of
       the whole would take 31% to 51% of the top's own cells, and a
       threshold swap reaches only their 0.12 mW of leakage.
     - serious
     - Release 1.3's goal is on the top's own power, ``power_mw -
       macro_power_mw``, at most 85% of release 1.2's. A saving on a
       register file's clock pin would rest on placeholder figures and is
       no measure; threshold swaps are no measure.
     - the breakdown of release 1.2's top with its check of
       ``macro_power_mw`` (``runs/r19_power_breakdown.rst``, ``make
       power-valid``) and the goal ``own_power_mw`` of release 1.3's
       configuration
   * - DR-23
     - Port budgets count from the block's mean clock arrival, about 45 ps
       earlier than the ISP's tree, so slack that the sign-off shows at a
       port register may not exist against the tree, and a buffer-removal
       rule that reads only the sign-off's limits takes the port hold
       cells away.
     - serious
     - The downsizing stage holds every cell between the input ports and
       their registers, the buffer-removal stage every cell between the
       registers and the output ports, and no stage touches a ``hold*`` or
       ``port_hold*`` cell. The port check runs after each stage.
     - ``make check-ports-low-power-stages`` (each stage) and ``make
       check-ports-low-power`` (the finished top), in ``make signoff``
       (``runs/r20_power_recovery.rst``)
   * - DR-24
     - A clock gate added between a leaf of the routed tree and its
       registers adds 27 to 78 ps at SS, past 595 ps on the late leaves,
       and captures them late at FF.
     - serious
     - Release 1.3 adds no gate. The leaf stage changes only leaf buffers'
       sizes, and puts back any leaf whose registers pass 580 ps at SS or
       miss the setup or hold margin, in function or in shift.
     - the flat timing of release 1.3's hierarchy (``make
       check-flat-timing-low-power``: insertion, skew, hold at FF) and its
       scan shift (``make check-scan-low-power``)
   * - DR-25
     - The sign-off adds the tiles' and register files' workload figures
       in any mode, so an idle figure would carry about 101 mW of full-load
       figures, and a shift figure would price the tiles' registers at 1.05
       GHz.
     - minor
     - The idle and shift figures are for the top's own cells only, and
       the integration guide says that the tiles and register files are
       given at their workload figure and allowance.
     - the idle and shift tables of ``runs/r19_power_breakdown.rst`` and
       *MARGARET-MFNR integration*, section *Power*
   * - DR-26
     - About 200 spare flip-flops with the clock pin on a tie cell are
       unclocked registers. The sign-off's ``constrained`` check fails in
       both modes, and the project's flat timing stops at its clock-pin
       item. An early run of the synthesized netlist, which holds no spares,
       does not show it.
     - serious
     - The spare flip-flops' clock pins join ``clk_pix`` in the floorplan,
       before the tree is built, so the tree gives each one a leaf. They
       count in insertion, skew and power, and the own-power goal carries
       an allowance for them.
     - the timing checks of release 2.0's sign-off, the flat timing of its
       hierarchy (``make check-flat-timing-spare``, every one of the 39,858
       clock pins), the spare-cell check's clock item, and the early run on
       release 2.0's placed layout in ``make check``
   * - DR-27
     - Release 1.1's three new registers were scan flip-flops on chain 2.
       Made in metal with non-scan spares, they would be on no chain. The
       scan swap ignores ``dont_touch``, and an exclude list that also
       exempts spares from the floorplan check's scan item lets a used spare
       off every chain pass.
     - serious
     - Spare flip-flops are ``SDFHx1`` with D, SI and SE tied low. One list
       of spare cells, written by the floorplan, is read by the scan swap,
       the chain stitching, the floorplan check and the spare-cell check. A
       spare flip-flop counts as unused only while its D is on a tie; a used
       one must be on exactly one chain with SE on the enable tree.
     - ``make check-spares-fails``: the spare-cell check and the floorplan
       check both fail on a spare flip-flop whose D is moved to a functional
       net; scan shift through all 16 chains of release 2.0
       (``make check-scan-spare``)
   * - DR-28
     - The clock root buffer stands between the north tile row and the core
       edge, over 100 um from the nearest spine island, and hundreds of
       channel repeaters stand about 40 um from the spine.
     - moderate
     - Islands also fill the strips north and south of the tile array. The
       column channels are taken out of the reach by query, and their cells
       are listed with their distance to the nearest island.
     - the spare-cell check's reach items on release 2.0, and its failure on
       nine islands taken out of the east band
   * - DR-29
     - Release 1.1 added 251 gates and 3 registers within about 35 um of the
       east edge. A 20 um grid of islands gives about 84 gates of fixed
       kinds within 20 um of that place.
     - moderate
     - A 10 um grid over the east band, where both fixes so far lay, and
       more kinds in each island (NAND3, NOR3, AOI21, OAI21, XNOR2, a
       stronger buffer and a hold buffer). The integration guide states what
       fits within 20 um in each region.
     - the spare-cell table's count by region (158 islands in the east band)
       and *MARGARET-MFNR integration*, section *Spare cells and metal-only
       changes*
   * - DR-30
     - The draft island's cells have 44 inputs, so five ties at about ten
       inputs each, 25 cells and not 22 an island, and 3.6% and not under
       3% of release 1.2's 70,358 routed cells.
     - minor
     - The island is given as a table: 24 logic cells, 55 inputs, five
       ties of at most 12 inputs each, 29 cells.
     - the spare-cell check's count by kind, which every one of the 247
       islands passes
   * - DR-31
     - A pixel reset cleared each input buffer, so a stream that had taken
       the next burst's first quad while another was stalled lost it and
       resumed a burst later. The join then paired two bursts, with no
       error. A second reset during the drop after a first, and ports that
       saw the reset's asynchronous fall at different edges, did the same.
     - serious
     - A pixel reset alone keeps the beats in the input buffers, and each
       stream drops beats at its buffer's head until the next first quad of
       a burst. The coarse stream tags each beat with the reference's burst
       count, so its marker counts for the burst at which the reference
       resumed or a later one. Only a pixel reset that meets an APB reset
       empties the buffers.
     - ``make mend-cases`` (the reference, one alternate or all alternates
       stopped at a burst's last quad, and a second reset while the
       reference drops beats) passing on release 2.1's RTL and netlists and
       failing at all four on release 1.2's (``make mend-cases-on-valid``,
       ``mend-cases-on-valid-netlist``), also played in ``pixel_reset``
   * - DR-32
     - A pixel reset cleared the receiver's acknowledge and restarted the
       request synchronizer at 0. The receiver then raised its fetch for two
       cycles and acknowledged the withdrawn request for one, so the APB side
       missed the acknowledge, took the fetch and requested a set that the
       pixel side already held. ``BUSY`` stayed set until the next burst.
     - serious
     - The acknowledge is held through a pixel reset until the request
       falls, and the request synchronizer has no reset, so neither side
       sees a pulse shorter than the other's clock.
     - ``make mend-cases``: a pixel reset at every ``clk_pix`` offset from 0
       to 40 after a commit, at five commit phases, with ``BUSY`` clear
       within 20 ``apb_clk`` cycles and the set applied; release 1.2 keeps
       ``BUSY`` set in 10 of the 205 trials
   * - DR-33
     - ``apb_pready`` followed the APB reset synchronizer's output, which
       ``apb_rst_n`` clears at once, so it could fall inside the master's
       setup window.
     - serious
     - A register of the synchronized reset drives ``apb_pready`` and resets
       the register block, which so enters reset one edge after the port
       has closed.
     - the testbench's ``apb_pready`` monitors (a change away from an
       ``apb_clk`` edge, low from the second edge of a reset, high from the
       third after it), a read whose access phase ``apb_rst_n`` meets 50 ps
       before its edge, and the port's structure and output timing in
       release 2.1's layout (``runs/r22_reset_mend.rst``)
   * - DR-34
     - Releases 1.0.1 and 1.1 offer merged quads for up to four edges of a
       pixel reset, against the AXI4-Stream reset rule.
     - moderate
     - Releases 1.0.1 to 2.0 are no longer offered for integration.
     - *MARGARET-MFNR integration*, section *Hand-off files*
   * - DR-35
     - After a pixel reset, a coarse burst marker at the head of the coarse
       buffer waited until the reference had resynchronized, and with both
       entries full the port took nothing more. Where the reset broke a
       burst just as its first merged quad left, the DMA then offered that
       burst's coarse data, and the reference waited for it to be sent, so
       the block stopped.
     - serious
     - While it drops beats after a reset, the coarse port pops every beat
       at once. A marker counts only if the port took it after the
       reference had resynchronized, which each buffer entry records and
       the reset clears. A burst's coarse data follows its first merged
       quad, so every beat taken before belongs to an earlier burst.
     - ``make resync-cases``: a pixel reset 0 to 6 cycles after the edge
       that takes a burst's first merged quad, held 4 to 7 cycles, with
       that burst's coarse data offered at once or after the reset and a
       reference that waits for it, passing on release 2.2's RTL and
       netlists; release 2.1 stops in all 28 trials with the coarse data
       after the reset (``make resync-cases-on-mend``)
   * - DR-36
     - The coarse port judged a marker by the reference's 2-bit count of
       bursts taken, which wraps, so a first burst with coarse data three
       bursts after the one at which the reference resumed (the fourth or
       the eighth after a reset) was taken for a burst behind and dropped,
       and its finer level waited for ever.
     - serious
     - No count is compared. The mark of DR-35 says whether a marker was
       taken after the reference resynchronized.
     - ``make resync-cases``: the first coarse data in each of the first
       eight bursts after both resets and after a pixel reset; release 2.1
       stops in the fourth and the eighth, after either reset
