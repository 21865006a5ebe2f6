====================================================
rel8 and rel9: release 1.3 with the north port mends
====================================================

Release 1.3 takes three more mends at the north port into the RTL of the
five port mends, so that the block is laid out once (c510c91, with the
bench runs of 7d67df5):

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Defect
     - Mend
     - Bench check, before and after
   * - An urgent head waits four ``clk_qtr`` cycles for command room behind
       a long frame, while the discards of expired heads fill the command
       FIFO
     - The FIFO keeps its commands in age order and lets the oldest take
       leave ahead of older discards of other queues. Discards never take
       the last place, so the take of a shown head always fits
     - port_pick: 4 idle ``clk_qtr`` cycles between the long frame and the
       urgent section, then 0
   * - An idle north cycle where a run of one-beat cut-through frames ends
       and a waiting section follows
     - A cut-through frame taken into an empty pick queue waits one issue
       phase, which evens out the two kinds' time from pick to port
     - port_gap: 12 idle cycles at 12 ends of cut-through runs, then 0
   * - A head sent after a step of ``time_ptp`` passed its window close
     - The pick judges urgency from the head's key, which saw the same time
       as its window close. The urgency field of the ranking tree and the
       ``clk_core`` copy of ``time_now`` go
     - port_time_step: 10 of 10 sections sent, ``COUNT_WINDOW_DROP`` 0,
       then 0 sent and 10 dropped

The cut-through latency becomes 5 ``clk_qtr`` cycles (4 before, bound 7),
as the bench's ``cut_through_cycles`` figure reads. The longer cut-through
path moved a frame of the port_reset run into its last core reset, where the
bench tallied it as sent although the counters are held at zero in reset.
The bench now tallies no frame that ends while ``rst_in_n`` is low.

RTL checks of c510c91
=====================

``signoff run --only lock,design,bench,coverage,mutants`` on c510c91 (its
own bench, before the three new checks) passed: bench 17 of 17, lines
99.76%, branches 99.73%, mutants 28 of 30 (the two space-gate survivors),
control 20 of 20. On c510c91 with the bench of 7d67df5, all twelve bench
entries pass at 8 queues. At 24 queues (the bench built with generated
vectors, outside the repository), on d8145c6, the two entries that hold the
new checks pass too:

.. code-block:: text

   port_pick: 0 idle clk_qtr cycles between the last beat of queue 7 and the first of queue 0
   port_gap: 0 idle clk_qtr cycles while a frame waited in 12 rounds, 0 at 12 changes from cut-through to local
   port_time_step: 0 sections sent and 10 dropped at their window close in 10 rounds

On the RTL before the mends (638eb32) the same checks read 4 idle cycles,
12 idle cycles at 12 changes, and 10 of 10 sections sent, at 8 and at 24
queues.

CI on a clean clone of main at 20b298a (the RTL of c510c91) passed 14 of 15
steps in 22 min 24 s on three cores. The floorplan check read:

.. code-block:: text

   PASS start_utilization: 56.76% (cells, taps and macros over 64648 um2), 56% within 1 point

against 56.87% on 3564fe7. The four-state reset check on the synthesized
netlist failed:

.. code-block:: text

   xcheck: unknown control output at 140.0 ns: south_rx_tready 1 north_tx_tvalid x local_tready 0 ring_out_valid 0
   xcheck: 400 cycles checked, 369 unknown

A trace of the unknown back through the netlist, flop by flop, ends at the
write pointer of the local beat buffer. The pointer has no reset of its
own and is cleared by the half reset while the core is in reset. Synthesis
of c510c91 built bit 1 of its next state as ``OA21(not q, 0, q or 0 or 0)``,
which is 0 in silicon but stays unknown in a four-state simulation, so the
pointer never left X and the unknown reached ``desc_push_valid``, the queue
heads, the ranking tree, the take and the north output register. The
netlist of 638eb32 passes the same check, so the form that synthesis chose
is what changed. d8145c6 makes the clear its own first branch, a plain
synchronous reset, and clears the command FIFO's entries in reset, since its
read select looks at every entry. Its netlist passes (400 cycles, 0
unknown).

rel8: c510c91, stopped at the first route finish
================================================

rel8 is ``make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record`` in a fresh
clone of c510c91, on 12 threads pinned to cores 0 to 11, from 14:18 (UTC)
on 2026-12-30. It was stopped at 16:20 in the route finish of the first
pass, once the four-state check had failed on its RTL, so that the release
run could start again at d8145c6. Its figures, from the flow's own reports:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Stage
     - rel8 (c510c91)
     - rel7 (3564fe7)
   * - synthesis, with the macros
     - 34,838.7 um2
     - 34,900.9 um2
   * - floorplan stage, starting utilization
     - 56.30% (cells 12,519 um2)
     - 56.41% (12,590 um2)
   * - placement
     - 94,152 cells, 14,697 flops
     - 94,612 cells, 14,819 flops
   * - tree stage, setup after repair
     - +10.3 ps at SS
     - -15.5 ps
   * - hold repair before routing
     - func 1,361 cells, +3.9 ps; shift 1,261 cells, +4.5 ps at FF
     - func 1,427 cells, +2.6 ps; shift 1,306 cells, +4.8 ps
   * - west zone density before routing
     - 67.5%
     - 66.2%
   * - global route
     - no overflow (20.3% usage), setup +3.3 ps at SS on estimated wires
     - no overflow (20.5%), -9.3 ps
   * - detailed route, iterations 0 and 1
     - 3,919 s at 12 threads, 40.8 GB, 5,983 violations left
     - 5,175 s at 10 threads, 39.9 GB
   * - setup round on the sign-off extraction of ``5_2_route``
     - -10.3 ps before, +5.3 ps estimated after (96 cells changed)
     - -27.5 ps, +5.8 ps
   * - hold rounds at FF
     - func -4.3 ps, shift -0.4 ps before, +12.0 ps estimated after
     - func -9.6 ps, shift -6.3 ps

The detailed route took twice as long as rel4's 1,980 s on 10 threads, as
it did in rel7. Its cause is still not looked into.

rel9: d8145c6
=============

rel9 is the same command in a fresh clone of d8145c6, on 12 threads pinned
to cores 0 to 11, from 16:26 (UTC) on 2026-12-30.

CI on a clean clone of 7dc6646 (the RTL of d8145c6) passed all 15 steps in
17 min 53 s on three cores, beside rel9: bench 17 of 17, lines 99.76%,
branches 99.73%, mutants 28 of 30 and control 20 of 20, the four-state
check on the synthesized netlist with 0 unknown in 400 cycles, and

.. code-block:: text

   PASS start_utilization: 56.87% (cells, taps and macros over 64648 um2), 56% within 1 point

The reset of the command FIFO's entries and the new form of the write
pointer's clear cost about 72 um2 of cells at synthesis against c510c91
(12,591 against 12,519 um2 at the floorplan stage).

rel9's stages up to global routing, from the flow's own reports:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Stage
     - rel9 (d8145c6)
     - rel8 (c510c91)
   * - synthesis, with the macros
     - 34,910.8 um2
     - 34,838.7 um2
   * - floorplan stage, starting utilization
     - 56.41% (cells 12,591 um2)
     - 56.30%
   * - placement
     - 94,964 cells, 14,697 flops
     - 94,152 cells, 14,697 flops
   * - clock gates, register leaf nets of ``clk_core``
     - 47 ``clk_half`` and 48 ``clk_qtr`` gates, 337 leaf nets
     - 53 and 53, 339
   * - tree stage, setup after repair
     - +3.2 ps at SS (``u_free_list.list_next[4]``)
     - +10.3 ps
   * - hold repair before routing
     - func 1,475 cells, -45.1 to +3.5 ps; shift 1,302 cells, -41.8 to
       +4.6 ps at FF
     - func 1,361 cells, +3.9 ps; shift 1,261 cells, +4.5 ps
   * - west zone density before routing
     - 67.6%
     - 67.5%
   * - global route
     - no overflow (20.4% usage), setup +4.4 ps at SS on estimated wires
     - no overflow (20.3%), +3.3 ps

After global routing (the flow's own lines):

.. code-block:: text

   flow: eco func slow before: setup -15.6 ps, hold 16.1 ps, 53 slew and 4 capacitance pins over
   flow: eco func slow after repair, new wires estimated: setup 3.7 ps, hold 16.1 ps, 23 slew and 0 capacitance pins over
   flow: eco func fast before: setup 270.1 ps, hold -7.9 ps, 0 slew and 4 capacitance pins over
   flow: eco shift fast before: setup 3945.9 ps, hold -6.6 ps, 0 slew and 4 capacitance pins over
   flow: route finish: step offset 0 costs 8/32/8 mode 3: 11209 violations, 1312 s
   flow: route finish: step offset 0 costs 8/32/8 mode 0: 2653 violations, 1367 s
   flow: route finish: step offset -1 costs 8/32/8 mode 0: 42 violations, 349 s
   flow: route finish: step offset -4 costs 8/32/8 mode 0: 0 violations, 71 s
   flow: eco func slow before: setup -9.5 ps, hold 32.0 ps, 0 slew and 0 capacitance pins over
   flow: eco func slow after repair, new wires estimated: setup 0.4 ps, hold 32.0 ps, 0 slew and 0 capacitance pins over
   flow: eco func fast before: setup 259.1 ps, hold 4.3 ps, 0 slew and 0 capacitance pins over
   flow: eco shift fast before: setup 3945.6 ps, hold 5.0 ps, 0 slew and 0 capacitance pins over
   flow: route finish: step offset 0 costs 8/32/8 mode 3: 2574 violations, 1316 s

The detailed route took about 3,460 s on 12 threads (41.0 GB). The first
route finish ended with no violation. The second pass's setup round reached
only +0.4 ps estimated against its 12 ps target. The second route finish
was running when the session stopped, which ended the run.

rel9 to the end
===============

The next session ran the same ``make signoff`` in the same clone, pinned
to cores 0 to 11. make began the second route finish again from
``5_16_pin_access``; it ended with no violation after six steps
(``rel9/route_finishes.txt``). While it ran, the clone was brought to
aa4d785, which adds the threshold swap (run v1 below) and changes no file
that an earlier stage reads, and a watcher stopped the ``make signoff``
as it reached the finish stage and started it again, so that make built
the sign-off extraction of ``5_17_eco2_route``, the swap, fill, GDS,
hand-off views, own checks, the whole sign-off run and the hand-off check
at aa4d785:

.. code-block:: text

   flow: vt swap before: setup -2.7 ps at SS, margin 10.0 ps
   flow: vt swap round 1: 4 paths under the margin, 51 cells swapped, setup 12.9 ps
   SIGNOFF FAIL deodar_uls (not signed off): 25 passed; failed: clocks; open: size; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   fail slew/func/TT: 62.079 ps (at most 60), u_reorder_buffer.u_free_list.link_table[32][7]$_DFFE_PP_/CLK; 8 of 14697 pins over
   handoff_check: 4 passed, 0 failed

Every own check passed (``rel9/own_checks_aa4d785.txt``), the whole sign-off run
failed only ``clocks`` on the clock pin slew at TT in both modes, with
``size`` open (``rel9/signoff_summary_aa4d785.txt``), and the hand-off check read
4 of 4 (``rel9/handoff_check_aa4d785.txt``). ``lock`` read not applicable, since
the clone stood in the build cache, not beside the checkout. The sign-off
figures: setup +12.887 ps at SS, hold +3.882 ps at FF, 90,663 synthesized
cells, 128.41 mW. ``scripts/cell_counts.tcl`` on the final database: 96,980
logic, 582 tree, 3,269 hold cells and 18 macros, 100,849 placed
instances. The swapped cells are listed in ``rel9/vt_swap.txt``.

The 8 pins over the limit are all on ``clknet_leaf_244_clk_core``, a leaf
net of 40 registers in an 11 um box driven by a BUFx12f SLVT cell. Timed
on the sign-off extraction at TT with the flow's own reader, the buffer's
input reads 29.5 ps, its output 21.9 ps and the far register 62.1 ps, so
the net's wires make the slew, not the buffer. The net and its wires read
the same on ``5_9_eco_route``, so the first route finish drew them and the
repair rounds did not touch them. Of all ``CLK`` pins at TT, 53 read over
60 ps by this reader; the 45 besides these 8 are on level nets
(``clknet_5_*``, worst 110.9 ps) and are not among the 14,697 register
clock pins that the sign-off's check counts. The next register leaf net
reads 59.1 ps (``clknet_leaf_163_clk_core``).

eab2bfb adds ``flow/clock_leaf.tcl`` as stage ``5_18_clock_leaf`` after the
second route finish, and moves the swap behind it as ``5_19_vt_swap``. The
stage ran in rel9's clone from ``5_17_eco2_route``:

.. code-block:: text

   flow: clock leaf: 18 of 14697 register clock pins over 55.0 ps at TT, on 2 nets
   flow: clock leaf: clknet_leaf_163_clk_core (BUFx12f_ASAP7_75t_SL, 40 registers, worst 59.1 ps): 20 registers moved to clock_leaf_split_1 at (162.02, 163.61) um
   flow: clock leaf: clknet_leaf_244_clk_core (BUFx12f_ASAP7_75t_SL, 40 registers, worst 62.1 ps): 20 registers moved to clock_leaf_split_2 at (210.96, 162.09) um
   flow: clock leaf: 2 leaf buffers added, 22 nets to route again

The detailed route of the stage ended with no violation in 2,875 s at 12
threads (43.9 GB). The same ``make signoff`` in the clone, at eab2bfb,
then built:

.. code-block:: text

   flow: vt swap before: setup -2.4 ps at SS, margin 10.0 ps
   flow: vt swap round 1: 4 paths under the margin, 51 cells swapped, setup 12.3 ps

and fill, the GDS and the hand-off views at SS and FF, before the stop of
that session ended it. The next session ran the same ``make signoff`` in
the clone on 8 threads pinned to cores 0 to 7; make went on from the
shift-mode hand-off constraints and built the rest of the hand-off, the
reports, the own checks, the whole sign-off run and the hand-off check at
eab2bfb (``rel9/signoff_summary.txt``, ``rel9/own_checks.txt``,
``rel9/handoff_check.txt``):

.. code-block:: text

   SIGNOFF OPEN deodar_uls (not signed off): 26 passed; open: size; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   pass 52.742 ps (at most 60), u_local_ingress.u_beat_buffer.entry_data[3][95]$_DFFE_PP_/CLK; 0 of 14697 pins over
   handoff_check: 4 passed, 0 failed
   signoff: every own check and the sign-off run passed

.. list-table:: rel9 before and after the clock leaf split
   :header-rows: 1

   * - Figure
     - aa4d785 (no split)
     - eab2bfb (split)
   * - Clock pin slew at TT, register pins over 60 ps
     - 62.079 ps, 8 of 14,697
     - 52.742 ps, 0 of 14,697
   * - Setup at SS (sign-off)
     - +12.887 ps
     - +12.344 ps
   * - Hold at FF (sign-off)
     - +3.882 ps
     - +3.883 ps
   * - clk_core skew at SS / FF
     - 56.7 / 47.9 ps
     - 55.5 / 47.5 ps
   * - Placed instances (``scripts/cell_counts.tcl``)
     - 100,849 (582 tree cells)
     - 100,851 (584 tree cells)
   * - Verdict
     - SIGNOFF FAIL (clocks), size open
     - SIGNOFF OPEN, size open, 26 checks pass

``lock`` again read not applicable, since the clone is not beside the
checkout. This is a layout of release 1.3's RTL as it stood at d8145c6.
The four mends that followed (``b1_north_mends.rst``) change the RTL, so
rel9 is not a layout of the present release.

v1: a threshold swap on rel9's first route finish
=================================================

The setup round of the second pass reached only +0.4 ps estimated: it
resized 16 cells and swapped pins on 14, and could buffer none of the
nets on the worst paths (RSZ-0075 on their drivers). Its worst endpoint
was ``u_egress_framer.slot[398]``. Run v1 tried ``flow/vt_swap.tcl`` on
rel9's ``5_9_eco_route`` and its sign-off extraction at SS, in a scratch
build folder, at 3 threads: the cells on the paths under the margin go
from LVT to the SLVT cell of the same outline and pins, so that no wire
moves and the same extraction stays valid. Hold at FF was then read on the
FF extraction of the same stage, each mode in a session of its own
(the flow's timer, not the sign-off's slack check):

.. list-table::
   :header-rows: 1

   * - Margin (ps)
     - Paths under the margin
     - Cells swapped
     - Setup at SS (ps)
     - Hold at FF, func and shift (ps)
   * - none (``5_9_eco_route``)
     - n/a
     - 0
     - -9.5
     - +4.3, +4.3
   * - 5
     - 4 (path search under 0 ps, an error in the first form of the
       script, since mended)
     - 64
     - +6.4
     - +4.3, +4.3
   * - 10
     - 21
     - 264
     - +10.5
     - not read

The swapped cells at 10 ps are mostly AO21x1 (58), OA211x2 (48), AND2x2
(26) and OR3x1 (21). The stage joins the flow as ``5_18_vt_swap``, at 10
ps, after the second route finish and ahead of fill.
