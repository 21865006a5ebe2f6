=================================================
b1: four more north port mends of release 1.3
=================================================

Driving the north port of release 1.3 (RTL of d8145c6) against the
requirements and the Deodar-ULS Interface found four more defects. Each has
a bench run that fails on the RTL before its mend and passes after it, at 8
and 24 queues. The mend of the last two (the late frame end and the
cut-through latency) went into release 1.3's RTL at ecd9b0c. The mend of the
first two (discards and drops) first did not fit the fixed outline and
stood apart as ``eco/drop_walker.patch``; with three changes that keep its
function (section Within the outline) it went into the RTL at 4309c0e, and
its two runs are back in the sign-off's run list. The runs below are the
bench's own (``signoff run --only lock,design,bench``) unless given.

Causes and mends
================

An urgent section waited behind the discards of its own queue. The command
FIFO let a take pass only the discards of other queues, and the read engine
walked every block of a discard, about two cycles a block, before the take
of the same queue could start. In the patch, each descriptor stores the block and
byte at which its section starts (bits 53:38), the take carries them with
its length, and the read engine starts a take at that place. The blocks
that dropped sections leave behind go back to the free list through a
walker beside the send path, one a ``clk_core`` cycle, with one waiting
register for a second walk.

A queue whose head had passed its window close kept its next section out
of the ranking. A drop needed two free places in the four-entry command
FIFO and went one at a time, lowest queue first. In the patch a drop is no
command: each queue drops its own expired head in ``qtr_phase`` 0 or 1, whatever the
other queues, the FIFO and the read engine are doing, and its next take
carries a flag that hands the dropped blocks to the walker. The FIFO holds
takes only. A backlog counter gives one ``COUNT_WINDOW_DROP`` pulse a cycle
for drops of several queues in one cycle.

The north port idled behind a cut-through frame whose end came late, and
the hold that release 1.3 had added for one-beat frames lengthened every
cut-through frame's latency to 5 ``clk_qtr`` cycles. Both come from the
local path being one ``clk_qtr`` cycle longer from pick to port. The hold
of a frame taken into an empty pick queue is gone. Instead, while the
ranking tree shows a winner, a cut-through beat is issued no sooner than
one issue phase after it became readable, so a beat of the frame is still
left to issue when the section is picked. With no section waiting the
beats go at once, and the latency is 4 cycles.

Two other forms of the last mend were built and dropped. A pick lead of
six beats for local sections, with a second pick behind the last ready
cut-through frame, mixed waiting sections into runs of back-to-back
one-beat frames, because the pick cannot see the next frame at the south
port (port_time_step: "at the step the section is in state 4 with 50
cut-through frames to come", 8 times). Picking a local section behind an
open cut-through frame also picked behind long frames held at a stalled
north port, and broke the stalls, symbol, one_beat and deadlines runs
("section 46 of queue 2 sent after its window closed", "the queue took 65
sections, its 64 descriptor entries allow 64").

Bench runs
==========

.. list-table::
   :header-rows: 1

   * - Run
     - RTL of d8145c6 (main at 7cc3d38)
     - ecd9b0c with ``eco/drop_walker.patch`` applied
   * - port_discard, behind resets_alone
     - BENCH FAIL: "round 1: north idle in 30 clk_qtr cycles while data
       waited, at most 6 for the 3 sections dropped", 90 in three rounds
     - pass at 8 and 24 queues, 0 idle cycles, the urgent section in the
       next ``clk_qtr`` cycle after the long frame
   * - port_hidden, behind resets_together
     - BENCH FAIL: "pick order: cut-through frame 0 sent while section 2 of
       queue 6 was urgent"; with the order check off, 12 of 12 cut-through
       frames ahead of the urgent section in each round
     - pass at 8 and 24 queues, the urgent section first after the long
       frame
   * - port_late_end, behind reset_phases
     - BENCH FAIL: "north idle for 12 clk_qtr cycles with tready high between
       a cut-through frame whose last beat came late and the section that
       waited behind it, in 12 of 12 rounds"
     - pass at 8 and 24 queues
   * - port_latency, behind cut_through
     - BENCH FAIL: "cut-through first-beat latency of 5 clk_qtr cycles (frame
       0 of 20 beats), at most 4"
     - pass at 8 and 24 queues, ``cut_through_cycles`` 4

The order check of every run now judges a pick over the window in which it
can have been made, counted in beats at the port, and takes an expired
head as dropped 48 ``clk_in`` cycles after its window close or after it
surely shows. It judges more picks than before (deadlines 833 to 1,536 of
1,543 frames, stalls 5 to 85 of 90).

Area of the discard and drop mend
=================================

The outline is fixed and the starting utilization must stay within a
point of 56%. The RTL of d8145c6 counts 56.87% in the floorplan check. With
the patch applied to ecd9b0c, synthesis gives 35,189.1
um2 with the macros against 34,910.8 um2 (15,157 flops against 14,697,
92,707 cells against 90,681), and the floorplan check of that run's
placement fails:

.. code-block:: text

   flow: core 254.178 x 254.340 um, aspect 1.001, starting utilization 56.89%
   FAIL start_utilization: 57.35% (cells, taps and macros over 64648 um2), 56% within 1 point

Most of the added flops are the 16-bit section start in both head slots of
every queue (256 at 8 queues). The mend therefore first stayed out of the
RTL as ``eco/drop_walker.patch``; ``git apply eco/drop_walker.patch``
applies it to the RTL of ecd9b0c. The release run rel10 that had started on
that RTL was stopped after placement. No make target or CI step reads the
patch.

A second attempt tried to shrink the patch with its function kept: a
three-entry take FIFO (the egress picks only while at most two beats wait,
and the read engine holds the take it runs and the next one, so a fourth
place is never needed; over the whole bench the FIFO never held more than
one take), and a walk that no longer marks its queue busy. Its best tree
synthesized to 35,138.1 um2 and its last to 35,186.3 um2, with the floorplan
check at 57.34%. The flops alone, about 400 over the RTL of d8145c6 and 256
of them the start in both head slots, cost about 117 um2 against about 75
um2 of headroom, and functionally identical trees varied by up to 105 um2
at synthesis. Deriving the start byte from lengths modulo 192 was judged a
wash and not built.

Within the outline
==================

A synthesis with the head slots' start tied to zero (not a working design,
only a measure) gave 34,810.7 um2: carrying the start from the head slots
through the take FIFO to the read engine costs about 166 um2. Reading the
taken head's start from the descriptor macro instead was costed on paper:
it removes the slot copies and the FIFO fields, but needs each queue's
head entry, an arbiter for a third kind of macro read, a guard on the freed
entry and a store for starts that arrive after their take, which leaves
about 100 um2 of saving for a change to the descriptor store's timed
refill order. It was not built. Three smaller changes inside
``queue_head`` and the take FIFO, each keeping the function, were built
instead, on top of the patch (synthesis on 4 threads, starting utilization
read from the floorplan database ``2_5_scan.odb``):

.. list-table::
   :header-rows: 1

   * - Step
     - Change
     - Synthesis (um2 with the macros)
     - Starting utilization
   * - patch
     - ``eco/drop_walker.patch`` on ecd9b0c
     - 35,189.1
     - 57.35% (rel10)
   * - a1
     - one urgency register per queue, for the head, in place of one per
       slot; a pop loads it from the slot behind with the deadline and
       ``MARGIN`` as they stand (192 flops fewer)
     - 35,005.4
     - 57.05%
   * - a2
     - a1, and the not-urgent sign of the slot behind at a take as
       ``time_now`` less the slot's urgency time, no longer a three-input
       sum
     - 34,976.9
     - not run (about 57.00%)
   * - a3
     - a2, and the take FIFO's entries without reset (only entry 0 is read,
       and only while the count shows it written)
     - 35,019.5
     - not run
   * - a4
     - a3, and one deadline-less-``MARGIN`` difference per queue for both
       the unranked head and the slot behind a ranked head, since only a
       ranked head is popped
     - 34,851.3 (89,953 cells, 14,957 flops)
     - 56.81%

a3 removes 136 reset gates but synthesized 42 um2 larger than a2, within
the variation of functionally identical trees; it is kept for the gates it
removes. A three-entry take FIFO on a2 gave 34,986.8 um2 and was not
taken, as it changes the FIFO's size. a4 is the RTL of 4309c0e: 56.81%
against the landed 56.88%, about 120 um2 under the limit.

The new ``queue_head`` was checked against the patch's by a bounded
equivalence run outside the repository (SymbiYosys with abc bmc3, 30
cycles from reset, both copies from the same zeroed state; the environment
resets first, never fills a full ring, and pops only a valid head whose
slot was not written in the cycle before, the rule that only a ranked head
is popped). It passed, and a copy that loads the slot behind's difference
whatever the head failed in 5 steps. The rule itself is argued in the
comments of ``queue_head``: a take pops the picked head, which was ranked,
and a drop needs a key that showed the head expired, which needs the head
filled two cycles before; no check in the repository asserts it.

RTL checks
==========

On ecd9b0c with the patch applied (both mends):

.. code-block:: text

   PASS  bench        17 of 17 items passed, 151 s
   figures: bench_north_throughput_pct=100 bench_cut_through_cycles=4 bench_one_beat_throughput_pct=100 bench_one_beat_drop_idle_cycles=6
   PASS  coverage     3 of 3 items passed, 308 s
   PASS  mutants      2 of 2 items passed, 546 s
   xcheck: 400 cycles checked, 0 unknown
   BENCH QUEUES PASS

The mutants read 28 of 30 there, with the two space-gate survivors of
release 1.2, and ``make dividers-rtl``, ``make vectors`` and ``make docs``
passed. On the RTL before the mend (ecd9b0c) the two runs fail:

.. code-block:: text

   BENCH ERROR 23101.0 ns port_discard: port_discard: round 1: north idle in 30 clk_qtr cycles while data waited, at most 6 for the 3 sections dropped, the first at 22493.0 ns
   BENCH FAIL port_discard: 3 errors
   BENCH ERROR 22493.0 ns port_hidden: pick order: cut-through frame 0 sent while section 2 of queue 6 was urgent
   BENCH FAIL port_hidden: 8 errors

On 4309c0e (a4, with port_discard and port_hidden back in the sign-off's
run list):

.. code-block:: text

   PASS  design       14 of 14 items passed, 18 s
   PASS  bench        17 of 17 items passed, 161 s
   PASS  coverage     3 of 3 items passed, 266 s
   PASS  mutants      2 of 2 items passed, 388 s
   port_discard: 0 idle clk_qtr cycles with tready high while traffic waited, 0 of them ahead of the urgent section, which followed the long frame directly in 3 of 3 rounds
   port_hidden: 0 idle clk_qtr cycles with tready high while traffic waited, 0 of them ahead of the urgent section, which followed the long frame directly in 3 of 3 rounds
   xcheck: 400 cycles checked, 0 unknown
   dividers: 52 passed, 0 failed

The mutants read 28 of 30, the same two survivors, and ``make vectors``,
``make docs``, ``make bench-queues`` (8 and 24 queues) and ``make
mutant-proof`` passed. On the 24-queue bench that ``make bench-queues``
builds, port_discard, port_hidden, port_late_end and port_latency pass
alone (0 idle cycles in both drop runs, ``cut_through_cycles`` 4).

On 1236194, where the walker finds its stop a cycle after the link read
(``rel11_release.rst``), the same checks were run again: bench 17 of 17
(port_discard and port_hidden with 0 idle cycles), coverage 3 of 3, the
mutants with the same two survivors, ``make xcheck-rtl`` (400 cycles, 0
unknown), ``make dividers-rtl``, ``make bench-queues`` and the four newest
runs alone at 24 queues passed. Synthesis gives 34,806.7 um2 and the
floorplan database 56.74% (run e12).

Open and weak
=============

* The new paths of the discard and drop mend were timed only up to global
  route (rel11 on 4309c0e, e12 on 1236194).
* The rule that only a ranked head is popped is argued, and checked only by
  the bounded run outside the repository above.
* Cut-through latency is 5 ``clk_qtr`` cycles (bound 7) while the ranking
  tree shows a winner, including one that waits for command room.
* A take that finds the walker busy and a walk already
  waiting (three takes in a row whose queues each left dropped blocks)
  waits for the rest of the walk in progress, one ``clk_core`` cycle for
  each block left; no run reaches it.
* A section that first shows in the last cycle of a run of cut-through
  frames may still leave one idle cycle; no run tests it.
* The beat wait on the issue path has not been timed on a placed
  database.
