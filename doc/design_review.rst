========================
Deodar-ULS Design Review
========================

Deodar-ULS was planned as a cut-through path with a deadline-driven insert
path beside it, sharing one north port. The plan was reviewed from the
requirements and the plan alone before design work started, and a second set
of cases (S1 to S9) was worked through the plan and the first runs later.
After run g1 the clock plan was revised to gated divided clocks on one
tree, and that revision was reviewed in the same way (R12 to R15). After
release 1.1, whose back-to-back one-beat frames from one queue filled only
100 of 132 north cycles, the scheduling was revised with a budget for the loop
from a take to the next take of the same queue, and that revision was
reviewed in the same way (R16 to R19).
Every row below shows a fault with its failing case, and every fix has been
taken into the design as the Deodar-ULS Specification describes it. You find
the bench runs named in the Deodar-ULS Specification, section Verification.

.. list-table::
   :header-rows: 1
   :widths: 6 9 35 32 18

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - The tree offered only urgent heads. With no south traffic and heads
       20 us from their margin, the north port idled while the reorder buffer
       filled. With per-stream margins, an urgent head could also hide behind
       an earlier window close that was not urgent.
     - Urgent heads rank first. The pick sends the winner if urgent, else a
       ready cut-through frame, else the winner.
     - bench run deadlines, bench run workload
   * - R2
     - high
     - With one 192-byte block per section, 256 blocks capped the buffer at
       256 sections against 512 descriptors, and one symbol of six streams in
       12-PRB sections needed 276 blocks.
     - Sections are packed at byte level in one block chain per queue, which
       wastes at most one part-filled block per queue.
     - bench run symbol, with one symbol of six streams and then a one-PRB
       section in every descriptor
   * - R3
     - high
     - The north side dropped ``tvalid`` on an offered beat under reset, and
       ``rst_qtr_n`` alone left a frame open at the MAC, to be joined to the
       next frame with a good FCS.
     - An offered beat stays until taken. ``rst_in_n`` alone closes an open
       frame with a ``tlast`` and ``tuser`` beat. ``rst_qtr_n`` is asserted
       only with the MAC client resets.
     - bench run resets_alone, stream stability assertions
   * - R4
     - high
     - A matching delay ahead of the core tree brought the ``clk_in``
       insertion to about 412 ps against its 350 ps cap.
     - One arrival target of 300 ps at the flops, with the divided trees
       shorter by their divider stage. The gated divided clocks of the
       revision (R12 to R15) replace the divider stage.
     - clock tree stage, crossing-skew report at both corners
   * - R5
     - high
     - The root divider flops also fed the gearbox selects and sampled
       ``div_sync``, giving about 320 ps of skew on those paths, heavy hold
       repair and a port register far from the mean arrival.
     - Only the two clock-forming flops sit at the root. ``div_sync`` is
       sampled at the leaves, and a leaf phase counter drives the gearboxes.
       In the revision the leaf phase counter also drives the clock gates,
       and the root flops are gone.
     - bench run dividers, placed timing at both corners
   * - R6
     - medium
     - Two ring requests on consecutive ``ring_clk`` cycles lost the second,
       because the ring has no backpressure.
     - One access at a time. A request that arrives while one is pending is
       answered at once with an error response.
     - bench run ring
   * - R7
     - medium
     - A popped queue was unmasked one cycle after the pop while the tree
       still showed its old head, so at 24 queues a section could be sent
       twice and its blocks freed twice.
     - The mask holds until the next head has reached the tree output, and
       the tree has at most three stages. The pick loop revision (R16 to
       R19) replaced the mask: the egress picks only in ``qtr_phase`` 2,
       when the winner has been ranked from keys registered after the last
       take.
     - bench run one_beat, whose frame check fails on a section sent twice
   * - R8
     - medium
     - After ``rst_in_n`` alone, the cleared stream table met the first
       section about 2 ns later, so the section was dropped or sent at once as
       urgent, and the ring master was not told.
     - The local port stays closed until the ring sets ``LOCAL_ENABLE``, and
       ``STATUS.CORE_RESET`` records the reset.
     - bench run resets_alone
   * - R9
     - medium
     - Under a north stall longer than 2^23 ns, a waiting head's modulo
       difference wrapped and read as not urgent, holding its queue for
       another 8.4 ms.
     - Every head is compared with its window close in every cycle and
       dropped once past it.
     - bench run stalls
   * - R10
     - medium
     - The latency table counted from the input register's capture to the
       output register's launch, 3 ``clk_qtr`` cycles where the port
       handshakes give 4.
     - The latency is counted between port handshakes, planned at 4 against
       the bound of 7.
     - bench run cut_through
   * - R11
     - medium
     - The reorder write has no slack, and a meet with the read recurs each
       time the read starts a section on the write's bank, so a single wait
       was not enough.
     - The write waits one cycle in a skid register with ``local_tready``
       low, at most once for each pause or change of chain on either side.
     - bench run symbol, bench run one_beat
   * - R12
     - high
     - The revised clock plan put every sink at 320 ps, but the core stages
       of run g1 without its two matching buffers give about 358 ps at an
       ordinary register and 428 ps at SRAM bank 8, so the same tree shape
       misses the 350 ps cap.
     - The core mux moves to the middle of the core and drives the tree
       root beside it, every level above the leaves is a BUFx24, clusters
       hold up to 40 registers, and each SRAM taps the tree through a
       buffer of its own, moved up the tree until it lands with its
       neighbour registers. The clock cells are SLVT, and the nets between
       tree cells route on M6 and M7. A tree is routed only when its
       estimate puts every sink at most 335 ps at SS, or when the miss is
       listed.
     - clock report and clock trace on the tree estimate and on the
       extracted final database at SS and FF
   * - R13
     - medium
     - The phase counter has no reset, so in four-state and netlist
       simulation the divided clocks stay unknown and the divided domains
       with their ports stay unknown after reset.
     - A fixed bring-up sequence: ``clk_in`` runs, every reset is
       asserted, and ``div_sync`` is pulsed before any reset is released.
       Every bench follows it, and the divider test deposits each counter
       state.
     - four-state reset check on the RTL and the netlist, divider
       simulation from every deposited state
   * - R14
     - medium
     - An out-of-phase ``div_sync`` reaches the gates a cycle after its
       sample, and an enabled gate can pass one more old-phase edge. A
       divided reset released just before the strobe then leaves reset on
       a short cycle.
     - Both divided resets are held from an out-of-phase sample through
       E11, the second ``clk_qtr`` edge after the first new-phase edge. The
       minimum reset lengths include the hold, and the sticky status bit is
       judged at the restart edge.
     - bench run reset_hold, divider simulation
   * - R15
     - medium
     - Run g1 spent 4,976 of its 11,318 hold buffers in shift mode, because
       chains stitched by placement alone linked flops on leaves of
       different arrival.
     - The divided registers share the core tree, and the chains are
       ordered by leaf buffer after the trees are built, so that each shift
       path stays on one leaf or runs from a later leaf to an earlier one.
     - hold repair count in shift mode in the run records, scan flush
       simulation
   * - R16
     - high
     - With one pick per ``clk_qtr`` cycle, the take still required the tree
       to show the picked queue. A section for an empty queue with the same
       window close and a lower number reached the winner stage in the take
       cycle, the take was refused, and the next pick came four cycles
       later, so one north beat was lost. A drop that filled the command
       FIFO in the take cycle did the same.
     - The take commits to the registered pick. It pops the picked queue and
       builds the command from the picked queue and length. Drops are made
       only in ``qtr_phase`` 0 and 1, away from the pick and the take, and
       the pick needs room for two commands.
     - bench run one_beat, window with an empty queue's section of equal
       window close arriving in each cycle of the pick loop
   * - R17
     - high
     - Three slots with precomputed urgency time and window close would add
       about 1,070 flip-flops and 1,900 other cells, and keying the head and
       the slot behind in parallel cost 347 um2 at synthesis. Either takes
       the start utilization to within 0.1 point of its bound in the outline
       fixed at freeze.
     - The slot behind is keyed from its stored deadline, with no
       precomputed field: a take selects its deadline ahead of the compares,
       and its not-urgent bit comes from a sum of its own with the current
       ``MARGIN``, selected after the head's. The refill is granted in the
       take cycle, so two slots suffice.
     - synthesis area and the floorplan check's start utilization in the
       run record of the pick loop (run rel4: 222.7 um2 more than rel3 at
       synthesis, start utilization 56.78%)
   * - R18
     - medium
     - An expired head still costs north cycles. A bench that asserted one
       beat per cycle with expiries would fail.
     - A dropped head is unranked a cycle before its drop, and the next head
       is keyed two cycles after the drop. The specification states the
       north cycles lost per expired section, and the bench asserts one beat
       per cycle where nothing expires and the stated loss where sections
       expire.
     - bench run one_beat, windows with and without expiry between takes
   * - R19
     - medium
     - Urgency worked out when a slot is written breaks the interface rule
       that a section's urgency time uses ``MARGIN`` as it stands when it
       becomes the head. After a ``MARGIN`` write with sections waiting
       behind a head, the north order would differ from the model's.
     - The slot behind is keyed from its deadline and the current
       ``MARGIN``, and the urgency time is fixed at promotion, as in
       release 1.1.
     - bench run one_beat, window with a ``MARGIN`` write while sections
       wait behind a head
   * - S1
     - high
     - A reset asserted asynchronously into synchronous-reset logic while
       the neighbour domains run could be captured by some flops and not
       others.
     - The synchronizer ends in a flop without asynchronous clear, which
       drives every synchronous reset and the neighbour gating, so both
       edges arrive on one clock edge. The added cycle is inside the minimum
       reset length.
     - bench run reset_phases, bench run resets_together
   * - S2
     - high
     - The blocks of a section dropped at its window close were never freed,
       which hung the port, or were freed while still being read.
     - A drop is a discard command that walks the queue's chain in order,
       after every earlier section of that queue has been read. A block that
       holds bytes of two sections stays until both are finished.
     - bench run deadlines, bench run stalls
   * - S3
     - high
     - ``div_sync`` was lost while ``rst_in_n`` held its sample register in
       reset, and ``rst_in_n`` alone could move the leaf phase counter out of
       step.
     - The sample register and the leaf phase counter have no reset.
     - bench run dividers, bench run resets_alone
   * - S4
     - medium
     - Ranking by urgency time let sections with later window closes make an
       earlier one miss its window.
     - Urgent heads rank first, each group by window close. The urgent flag
       goes through the tree, and the pick checks it again.
     - bench run deadlines
   * - S5
     - medium
     - After ``rst_half_n`` alone, the rest of an open section was parsed as
       a new section.
     - ``rst_half_n`` is asserted only with the compression engine's stream
       reset, after which the engine starts with a whole section. The bench
       driver follows the same rule.
     - bench run resets_alone
   * - S6
     - medium
     - The planned descriptor fields did not fit in 64 bits.
     - The descriptor holds the deadline, the length and a bad flag. The
       queue, urgency time, start position and header fields are derived or
       travel with the payload.
     - bench run one_beat, bench run deadlines
   * - S7
     - high
     - A ``clk_core`` register that changes at the ``clk_qtr`` edge is
       captured with its new value in RTL and zero-delay gate simulation but
       with its old value in silicon, so the bench can pass on a design that
       fails in silicon.
     - Registers read by ``clk_qtr`` or ``clk_half`` logic are held across
       the divided edges, audited unit by unit. A bench build with the
       divided clocks in the same delta was compared against the normal
       build on the port traces of all runs.
     - that comparison, outside CI
   * - S8
     - medium
     - At ``NUM_QUEUES`` 16 the first synthesis gave about 93,000 cells
       against the planned 50,000.
     - ``NUM_QUEUES`` is set to 8 (about 69,000 placed cells), the nearest
       accepted count. The rest stays open as an architecture item.
     - runs p3 and p4 in the run records
   * - S9
     - high
     - After reset the four-state check saw ``north_tx_tvalid`` unknown in
       369 of 400 cycles. The local beat store's write pointer had no value
       from power-up, so every compare of the store's pointers was unknown,
       and in silicon an index of 5 to 7 addresses no entry of the
       five-entry store.
     - The pointer restarts at zero while both the half and the core domain
       are in reset, and the core side follows it before reading the store.
     - the four-state reset check on the synthesized netlist, bench runs
       resets_together and reset_phases
