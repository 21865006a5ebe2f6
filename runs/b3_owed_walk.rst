=================================================
b3: the walk that a queue owes while it sends
=================================================

A queue whose take found the walker and its waiting register both busy kept
the blocks of every later section that it sent, as long as its takes
followed back to back. The reorder buffer filled, and ``local_tready`` fell
for about 300 ``clk_half`` cycles in the middle of a run of sections, though
the buffer held only a few of them.

Cause
=====

``reorder_buffer`` marked the queue as owing a walk (``owing``) when a take
with ``cmd_skip`` found the walker and the waiting register busy
(``start_keep``). Every later take of that queue then kept its blocks
(``take_owing`` made ``start_keep`` true, which sets ``run_keep``), and
``owing`` cleared only when the idle scan started a walk or a drain of the
queue (``drain_start``). The scan waits until no take of the queue is in the
read engine, the commit or the command FIFO. With the queue's sections going
out back to back, one of its takes was always there, so no block came back
until the queue was empty.

Mend
====

A take of an owing queue keeps its blocks only when it too finds the walker
and the waiting register busy. Otherwise it hands the walker, or the waiting
register, the walk from the queue's stored read position up to its own
start. The stored position is where the last take that gave its blocks back
stopped, so the walk covers the dropped blocks and those of every take that
kept its own, and the take then reads as any other. The queue's read
position is no longer forwarded from a running take that keeps its blocks,
because that take leaves the stored position in place. ``owing`` follows
every take of the queue. No take waits for the walker, and the bound of two
north cycles for each expired section is kept by the same runs as before
(port_walks, port_walk_handover, port_dropped_symbol).

The Deodar-ULS Specification, section Reorder buffer, describes the walk as
it now is.

Bench run
=========

port_owed_walk follows the deadlines run in the sign-off bench. In each of
six rounds a cut-through frame of 2 to 7 beats waits at the north port
with ``north_tx_tready`` low. Three queues A, B and C each get a section of
6,000 to 8,191 bytes that closes 3,000 ns later and one of 1 to 24 bytes
that closes 60,000 ns later (100 ns apart), and C gets four sections of
2,000 bytes. The port is released 2, 7, 13, 18, 24 and 30 ns after the long
sections' close, and 40 sections of 2,000 bytes of queue C follow at once.
The run counts the ``clk_half`` edges at which a beat of the 40 sections is
offered and ``local_tready`` is low, and fails a round over 80 (one cycle of
admission wait and one of a write that meets a read, for each section, from
the Interface's Ready terms). It also reads ``COUNT_LOCAL_SENT`` and
``COUNT_WINDOW_DROP``. A frame of up to five beats is issued whole into the
stall, and the next frame is then chosen before the close, so one long
section can still be sent.

.. list-table:: ``clk_half`` edges with ``local_tready`` low in the 40 sections of each round
   :header-rows: 1

   * - Round (release after the close)
     - 8 queues, RTL of badd0fa
     - 8 queues, dd8c418
     - 24 queues, RTL of badd0fa
     - 24 queues, dd8c418
   * - 1 (2 ns)
     - 35
     - 35
     - 35
     - 35
   * - 2 (7 ns)
     - 40
     - 40
     - 32
     - 32
   * - 3 (13 ns)
     - 40
     - 40
     - 35
     - 35
   * - 4 (18 ns)
     - 36
     - 36
     - 308
     - 40
   * - 5 (24 ns)
     - 305
     - 36
     - 315
     - 41
   * - 6 (30 ns)
     - 40
     - 40
     - 36
     - 36

Each build is the bench of the sign-off (Verilator, seed 1) on a copy of the
RTL with ``NUM_QUEUES`` set, and the 24-queue runs read vectors made by the
model at 24 queues. The run fails on badd0fa at both counts and passes on
dd8c418. The rounds that fail are those in which the third short take
finds the walker and its waiting register both busy, and which rounds those
are depends on the queues that the round picks. In the other rounds the
loss is the admission wait of each section and a few reorder writes that
meet a read.

In the rounds whose frame has at most five beats, one long section was
chosen during the stall and sent, and two were dropped; in the others all
three were dropped. Every round sent the 47 other sections.

At 8 queues the other eleven entries of the sign-off bench passed on
dd8c418 with the same build. At 24 queues, stalls with port_walks,
port_walk_handover alone and port_dropped_symbol alone passed on dd8c418;
the symbol run fails there with 8 errors, as it does on badd0fa (README,
Status).

Not checked here
================

The run shows the loss at the local port and the counters, with the bench's
north and order checks off for its own sections, as in port_room. Only one
or two of the six rounds reach the owing state at either count, so the
run's failure on the RTL before the mend rests on those rounds. No run
checks the hand-over of an owed walk to the waiting register against the
walker's own walk of the same queue; the argument that the two walks never
overlap is the one in the Specification's Reorder buffer section.
port_owed_walk does not check, after its rounds, that every block has come
back; only port_walk_handover ends with a fill of all 256 blocks.
