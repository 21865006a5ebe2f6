===============================================================
b2: a local path as short as cut-through, and walks at the drop
===============================================================

Four more defects at the north port were found after 1236194, all brought
by its last two mends. Two share one cause in the egress, two in the
reorder buffer, and each has a bench run that fails on f03c188 (the RTL of
1236194) at 8 and 24 queues:

.. list-table::
   :header-rows: 1

   * - Defect
     - Bench run
   * - A cut-through frame pauses for one ``clk_qtr`` cycle mid-frame when a
       local section begins to wait
     - port_pause (pauses)
   * - The cut-through latency is 5 ``clk_qtr`` cycles while a section waits
     - port_pause (latency)
   * - The third of three takes in a row behind dropped blocks waits for the
       walker while the north port idles
     - port_walks
   * - The blocks of dropped sections stay in the reorder buffer until the
       next take of their queue, so a dropped symbol keeps the next out
     - port_dropped_symbol

The local path
==============

A local section took one ``clk_qtr`` cycle more than a cut-through frame
from its pick to the north port. Its first reorder word reached the
aligner's entry 0 in ``clk_core`` cycle 9 after the pick, and the framer
needs it by cycle 5 (the header load) and the second word by cycle 6 (the
first slot fill). The cycles went to the take FIFO (the command was seen a
cycle after the take), the waiting-take register, the fetch of the queue's
read position, the start register ahead of the first issue, and the output
queue of the read engine. The egress covered the lost cycle by holding a
cut-through beat one issue phase while the tree showed a winner, which
paused cut-through frames mid-frame and gave them 5 ``clk_qtr`` cycles of
latency while a section waited.

Mend
====

The take passes the command FIFO in its own cycle when the FIFO is empty,
and the read engine takes the command straight from the FIFO when it is
idle or issues its last word. The waiting-take register is gone, and the
FIFO has five entries in place of four, so the same number of takes can
wait. Every take starts at the section start that its descriptor stores,
which is never a block end, so no take waits for the fetch or for a link.
The queue's read position is still kept for the walker, the idle scan and
the drain, and it is read in the take cycle. A take that starts in the block
after the one where its queue's last take ended on the last byte gives that
block back through the read release one cycle later. A word read while the
output queue is empty goes to the aligner in its read cycle. The egress no
longer holds cut-through beats.

The first word is now in entry 0 in cycle 5 and the second in cycle 6.
A probe beside the bench (not committed) counted ``clk_core`` cycles from the
pick to the first north handshake for frames picked into an idle egress, in
the workload run:

.. list-table::
   :header-rows: 1

   * - Frame
     - RTL of f03c188
     - This mend
   * - Local section
     - 17
     - 13
   * - Cut-through frame
     - 13
     - 13

The walk at the drop
====================

Since 4309c0e a drop gives no command, and the blocks of a dropped section
came back only when the next take of its queue started (the walker, from
the queue's read position up to that take's stored start) or when the
queue held no section (the idle scan's drain). While the north port
stalled, nothing was taken, so a dropped symbol stayed in the buffer. When
three takes behind dropped blocks came in a row, the third waited for the
walker, which serves one walk with one more in a register.

The idle scan now walks a queue as soon as its head in the scheduler lies
behind dropped bytes: from the read position up to the block of the head's
stored start, and it moves the read position to that start. It never walks
a queue with an unfinished take, counting the takes in the command FIFO
and the one leaving the egress, so a take of an earlier section never has
its blocks walked. A take whose walk is still to come hands it to the
walker or to its waiting register. When both are busy, the take starts at
once but keeps every block it reads and leaves the read position where it
was. Its queue is marked as owing a walk (one bit a queue), every later take
of the queue is read the same way, and the scan walks it up to its present
head's start, or drains it when it holds no section. No take waits for the
walker.

Results
=======

The merged RTL, ``signoff run --only lock,design,bench,coverage``, one
thread each for bench and coverage:

.. list-table::
   :header-rows: 1

   * - Run
     - RTL of f03c188
     - Merged RTL
   * - Sign-off bench
     - 17 of 17 without the new runs, ``one_beat_drop_idle_cycles`` 6
     - 17 of 17 entries with the four new runs, ``one_beat_drop_idle_cycles`` 5
   * - port_gap, port_late_end
     - 0 idle in 12 rounds each
     - 0 idle in 12 rounds each, with no hold of cut-through beats
   * - port_latency
     - ``cut_through_cycles`` 4
     - ``cut_through_cycles`` 4
   * - port_discard, port_hidden
     - 0 idle, 3 of 3 rounds
     - 0 idle, 3 of 3 rounds
   * - port_pause
     - BENCH FAIL: 12 pauses in 12 of 12 rounds, worst latency 5
     - 0 pauses in 12 rounds, worst first-beat latency 4
   * - port_walks
     - BENCH FAIL: 28 idle cycles for 12 expired sections (at most 24); 29
       at 24 queues
     - 0 idle cycles for 12 expired sections, ``COUNT_WINDOW_DROP`` 12
   * - port_dropped_symbol
     - BENCH FAIL: 0 of 6 sections of the next symbol taken in 6,000
       ``clk_in`` cycles
     - 6 of 6 taken in 2,899 cycles, with 0 north beats sent
   * - port_walk_handover
     - not run
     - 0 idle cycles for 12 expired sections, 7 of 7 sections of a full
       buffer taken in 3,100 cycles
   * - coverage
     - lines 99.76%, branches 99.73%
     - lines 99.40%, branches 99.34%
   * - bench run time (sum of the runs' wall times)
     - about 7 to 8 s
     - 10.2 s

At 24 queues, on the bench that ``make bench-queues`` builds from the
merged RTL, ``make bench-queues`` passes (100.00% at 8 and 24 queues), and
ten of the twelve bench entries pass whole, among them port_walks (0 idle
cycles for 12 expired sections) and port_dropped_symbol (6 of 6 in 2,899
cycles). The entries that begin with symbol and one_beat fail at 24 queues
(8 errors each, for example "queue 6 full after 0 window drops: the queue
took 25 sections, its 21 descriptor entries allow 21" and "the ports did
not take the traffic within 20000 cycles"), and they fail the same way on
the RTL of f03c188; the cause was not traced. port_walk_handover and
port_pause, which follow them in those entries, were run alone there: both
pass, with the same figures as at 8 queues.

The walk-at-drop change alone, before the two were merged, also passed
``make bench-queues`` at 8 and 24 queues, ``make xcheck-rtl`` (400 cycles,
0 unknown) and ``make dividers-rtl`` (52 of 52), and the mutants of the
first merge (before port_walk_handover) caught 28 of 30 with the two
space-gate survivors of release 1.2. The checks of the merged RTL as it
lands are those of CI (README, Status).

port_walk_handover was written to reach the walker's hand-over paths,
which the scan otherwise leaves idle: in each of four rounds three queues
have a long head dropped while the port runs, and their short sections are
taken right after. A ``$display`` in a scratch copy of the walk-at-drop RTL
(not committed) showed it reaching the waiting register and the kept
blocks at 8 and 24 queues, the direct hand-over at 8 queues only, and a
scan walk refused while a take of the queue was in the command FIFO, each
time with the walker also busy.

Not covered
===========

* On the merged RTL no run reaches the direct hand-over of a walk to an
  idle walker (``walk_take && !walk_active`` in ``reorder_buffer.sv``):
  the scan is always first.
* No run has a scan walk refused only because a take of the queue is in
  the command FIFO, with the walker free. With that check removed, every
  run still passes, so it rests on the argument above.
* A later head of a queue expiring while an earlier take of the same queue
  waits in the command FIFO is not built as a run; the window is about one
  ``clk_qtr`` cycle.
* A shadow model of the block states (read, write, release and pop of a
  block in the wrong state, and blocks in use at the end), bound into the
  bench outside the repository, found no error in every run of the
  walk-at-drop RTL, also in a build in which every take behind drops and a
  random half of all takes kept their blocks. It is not part of the bench.
* The untimed paths in Area and timing.

Area and timing
===============

A plain Yosys synthesis (slang, ``abc -D 1000`` on the LVT SS views, not the
flow's script) gives 10,951.2 um2 of standard cells against 10,946.2 um2 for
f03c188, with 14,937 flops against 14,957. That is inside the spread that
functionally identical trees showed in b1. The floorplan check of CI on
the merged RTL (8477edf) reads:

.. code-block:: text

   PASS start_utilization: 56.91% (cells, taps and macros over 64648 um2), 56% within 1 point

against 56.74% on 1236194, 0.09 points under the limit of the fixed
outline.

The placed database that CI built from 8477edf (4 threads) was timed by
the project's report stage and by an endpoint report of the 40 worst
``clk_in`` endpoints (placement-estimate parasitics, ideal clocks, before
the tree stage's repair), beside rel13's placed database of 1236194's RTL:

.. list-table::
   :header-rows: 1

   * - Figure
     - rel13 (1236194's RTL, 12 threads)
     - CI of 8477edf (badd0fa, 4 threads)
   * - clk_in setup at SS
     - -211.6 ps, 1,053 failing, TNS -96.8 ns
     - -255.0 ps, 1,216 failing, TNS -90.4 ns
   * - worst endpoints
     - the walker's link address (``link_walk_block``) to -211.6 ps, then
       ``link_next`` and the register file's ``event_count`` from -180.3 ps
       and the section aligner's ``entry[2]`` from -158.5 ps
     - ``link_walk_block`` to -255.0 ps, then the read position registers
       ``read_position[q]`` and ``head_block[q]`` (-241 to -215 ps),
       ``list_next``, ``link_next`` and ``owing[3]`` (-215.5 ps)

The per-queue read position registers and the owing bits are new among
the worst endpoints. They are loaded in the take cycle from the command
that passes the empty FIFO (the queue's own ``head_block`` read by
``cmd_queue``, its compare with the stored start, and the keep decision),
and at the end of a run. Run e13 took CI's placed database on to the tree stage in the same clone
(``make build/flow/results/5_1_global_route.odb NUM_CORES=3``, cores 12 to
14, beside rel13). The tree stage's repair took setup from -266.2 ps to
-21.3 ps on 44 endpoints, the worst being the register file's
``event_count[31]``, against -238.4 to -14.6 ps on 15 endpoints on e12
(1236194's RTL, 12 threads):

.. code-block:: text

   0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -266.244 |  -107227.2 |  -127161.3 |   1622 | u_reorder_buffer.u_free_list.link_walk_block\[4\]$_DFFE_PP_/D
   final |      11 |     528 |      151 |      1 |    82 |    +0.1% |  -21.329 |   -97374.5 |     -322.4 |     44 | u_register_file.event_count\[31\]$_SDFFE_PP0P_/D

Which of the 44 endpoints left failing are the new ones was not read. e13
runs at other thread counts than a release run, so its figures are a guide
only (excerpts in ``e13/``). Its hold repair in the functional mode added 1,741 cells and ended at
+3.0 ps at FF (e12: 1,980 cells, +3.3 ps). Its global route ended with no
overflow (21.29% usage, e12 21.06%), and its repair took setup from -54.2
to -11.8 ps on 2 endpoints (``g_queue[3].u_queue_head.not_urgent``),
against -51.3 to -13.4 ps on 15 for e12.

Also not timed on a placed database: the take path, which now goes from the
one-hot take register through the start select and the FIFO bypass into the
read engine's run registers, the walker's hand-off and the release of the
passed block (``head_block`` is read by ``cmd_queue`` in the take cycle), and
the SRAM read path, which now ends in the aligner's word queue through the
output queue's bypass.

Coverage of the local path mend alone (``signoff run --only coverage``)
read lines 99.09% and branches 99.20%. Among its open branches are the
framer's slot start with its first payload word missing (``slot_count <=
word_one_ok ? 3'd2 : 3'd1`` in ``egress_framer.sv``) and the aligner's late
prime, which the bench no longer reaches because the words come in time.
Its mutants caught 28 of 30 and 20 of 20 control mutants, with the same two
space-gate survivors.
