=========================================================
pl1 to rel4: the one-beat pick loop at placement
=========================================================

Release 1.1 sent back-to-back one-beat local frames of one queue at 100
frames in 132 ``clk_qtr`` cycles: the next head of a popped queue reached
the tree output at t + 4 and was taken at t + 5. The pick loop of release
1.2 (Deodar-ULS Specification, section Pipeline, and the review rows R16 to
R19 of the Deodar-ULS Design Review) takes the next head at t + 4: the key
stage keys the slot behind the head in the take cycle, the group and winner
stages follow, the pick registers in ``qtr_phase`` 2 and the take commits
to the registered pick. Each candidate below was synthesized and taken
through the flow to placement before any routing, and judged on the placed
database at SS with placement parasitics beside rel3, the release run of
1.1.

Bench figures
=============

The one_beat run of the bench, with the vectors and bench of 7e4cf79,
compiled with Verilator (seed 1) once with the RTL of 0f2292b (release 1.1)
and once with the RTL of 7e4cf79:

.. list-table::
   :header-rows: 1

   * - Window
     - RTL of 0f2292b (release 1.1)
     - RTL of 7e4cf79
   * - one queue after a stall
     - 100 beats in 132 cycles (75.76%)
     - 100 in 100 (100.00%)
   * - one queue while the port runs
     - 100 in 131 (76.34%)
     - 100 in 100
   * - two queues alternating
     - 100 in 100
     - 100 in 100
   * - sections between cut-through frames
     - 120 in 121 (99.17%)
     - 120 in 120
   * - pushes to the macro of the queue that runs
     - 60 in 87 (68.97%)
     - 60 in 60
   * - an empty lower queue with the same window close
     - 70 in 89 (78.65%)
     - 70 in 70
   * - a ``MARGIN`` write behind the head
     - 13 in 13
     - 13 in 13
   * - ``north_tx_tready`` low inside the window
     - 60 in 63 (95.24%)
     - 60 in 60
   * - sections dropped between takes (7 dropped, 14 idle cycles allowed)
     - 22 idle cycles
     - 6 idle cycles
   * - ``FIGURE one_beat_throughput_pct``
     - 68.97 (the run fails with 7 errors)
     - 100.00
   * - ``FIGURE one_beat_drop_idle_cycles``
     - 22
     - 6

Cycles count ``clk_qtr`` cycles with ``north_tx_tready`` high and data
waiting. The figures of the RTL of 7e4cf79 are also those of ``signoff run
--only lock,design,bench,coverage,mutants`` on that commit (bench 17 of 17,
coverage 3 of 3, mutants 28 of 30 caught with the two listed survivors of
``local_ingress``), and of the whole sign-off run of rel4 when it ends.
``make bench-queues`` (``scripts/bench_queues.sh``) ran the two one-queue
windows at 8 and 24 queues on 49114f8 and passed; on the release 1.1 RTL
both counts give 100 frames in 132 cycles.

Candidates at synthesis and placement
=====================================

Each run took the commit through synthesis and the flow to placement
(``3_place``). Timing is the placed database at SS with placement
parasitics and ideal clocks, before the repair of the tree stage, read by
``scripts/pick_paths.tcl`` for the pick loop and by the total over every
failing endpoint for the whole block. The start utilization is the
floorplan check's figure (cells at their scan size, taps and macros over
the core), within a point of 56%.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit and change
     - Synthesized cells
     - Area (um2)
     - Placed WNS (ps)
     - Key registers (ps)
     - Outcome
   * - rel3
     - 7c4cdf6, release 1.1 (take at t + 5)
     - 88,193
     - 34,623.9
     - -109.7 (TNS -2.0 ns, 46 endpoints)
     - +135.5
     - signed off
   * - pl1
     - 702b6f5, keys of the head and the slot behind in parallel, select after
     - 90,679
     - 34,970.7
     - -100.9
     - -59.1 through ``core_reset`` and the take gating
     - start utilization 56.97%, 0.03 points inside its bound; not taken
   * - pl2
     - 58d9105, a one-hot take register for the key select
     - 91,964
     - 35,078.6
     - not placed
     - not placed
     - the floorplan stage gave 56.67%; superseded by pl3 before placement
   * - pl3
     - 85706bc, the one-hot take register of pl2 and one slot selected
       before the compares
     - 90,799
     - 34,839.9
     - -232.6
     - -224.8 through the drop decision
     - not taken
   * - pl4
     - 8c79c7b, drops only in ``qtr_phase`` 0 and 1
     - 89,651
     - 34,816.1
     - -276.1
     - -230.2 through the drop decision and its 50-load fanout
     - not taken
   * - p10
     - cc91363 (RTL of 3eb96f6), a drop clears the key for a cycle
     - 89,611
     - 34,820.0
     - -149.5 (TNS -4.1 ns, 203 endpoints)
     - -52.1 (``stream_margin`` to ``not_urgent``)
     - routed to the detailed route; -31.5 ps at ``not_urgent`` after the
       global route repair; not the release RTL
   * - rel4
     - 7e4cf79, the slot behind gets its urgency sign from its own sum
       (4b5cf26) and descriptor entries alternate macros (058277d)
     - 89,714
     - 34,846.6
     - -100.8 (TNS -1.655 ns, 61 endpoints)
     - +26.1
     - the release run of 1.2

Against rel3, the RTL of 7e4cf79 adds 1,521 synthesized cells and 222.7
um2 of cell area at synthesis, inside the 368 um2 that the start
utilization bound leaves. The floorplan check (``scripts/check_floorplan.tcl``)
on rel4's placed database reads a start utilization of 56.78% (rel3 56.43%)
and a placed utilization of 57.68%, and passes.

Pick loop paths on the placed database of rel4
==============================================

``scripts/pick_paths.tcl`` on rel4's ``3_place`` (slack at SS, worst
path into each stage):

.. code-block:: text

   pick (local/bypass_picked)   slack   354.9 ps  (1 endpoint)
   picked fields                slack   502.4 ps  (39 endpoints)
   key registers                slack    26.1 ps  -> g_queue[5].u_queue_head.remaining[20]  (208 endpoints)
   key registers from take      slack    26.1 ps  (the same path)
   slot ring from take          slack   120.2 ps  -> g_queue[2].u_queue_head.urgency_slot
   command fifo from take       slack   130.4 ps  -> u_command_fifo.write_index[0]
   slot urgency                 slack    86.7 ps  -> g_queue[7].u_queue_head.slot_urgency[44]
   slot deadline                slack   314.3 ps
   group registers              slack   128.0 ps  -> u_urgency_ranking_tree.group_urgency[22]
   descriptor read select       slack   195.5 ps
   drop candidate               slack    79.7 ps  -> drop_pending
   winner registers             slack   151.5 ps  -> u_urgency_ranking_tree.winner_valid

The same script on rel3's and p10's placed databases:

.. list-table::
   :header-rows: 1

   * - Stage
     - rel3 (ps)
     - p10 (ps)
     - rel4 (ps)
   * - pick register
     - +231.0
     - +188.6
     - +354.9
   * - key registers
     - +135.5
     - -52.1
     - +26.1
   * - slot ring from the take
     - +369.5
     - +117.6
     - +120.2
   * - command FIFO from the take
     - +338.6
     - +36.5
     - +130.4
   * - slot urgency
     - +126.4
     - +68.3
     - +86.7
   * - group registers
     - +97.1
     - +66.4
     - +128.0
   * - winner registers
     - +231.3
     - +94.6
     - +151.5
   * - drop candidate
     - +309.8
     - +207.8
     - +79.7

Every stage of the pick loop meets setup at placement on rel4, and the
placed WNS and TNS of the whole block are no worse than rel3's, whose
worst placed paths the tree-stage and global-route repair closed; so rel4
went on to routing in the same run. Its global route left no overflow, and
the global-route repair ended at -8.0 ps at
``u_register_file.event_count[159]`` (rel3 -5.5 ps), outside the pick loop.
rel3 had no take path into the key
registers (its key stage keyed the head only), so its key figure is the
head's own path.
