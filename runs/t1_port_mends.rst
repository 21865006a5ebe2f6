=====================================================
t0, t1, t2: the port mends before layout
=====================================================

Five defects at the ports were found by driving the ports of release 1.2
against the requirements and the Deodar-ULS Interface and Specification:
an urgent head overtaken by cut-through frames while the command FIFO is
short of room, ``local_tready`` throttled for sections that have room, an
idle north cycle when the refill of the queue being sent lands late, a
section waiting for admission that ``rst_half_n`` does not drop, and a core
reset that the north back end sees one ``clk_qtr`` edge late. Each mend came
with a bench run that fails on the release 1.2 RTL and passes after it. The
mends, their runs and the Specification's text stand in
``eco/port_mends.patch`` (the tree of 844f759, a commit beside main),
which ``make eco-bench`` applies to a copy. These runs judged whether the
patched RTL fits the fixed outline and the clock before it is laid out.

Bench runs
==========

Each new run loads its own vectors, brings the block up again and follows
a short run (``+then=``). The lines below are from the runs on the release
1.2 RTL and on the mended RTL, at 8 queues unless given.

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.2 RTL
     - Mended RTL
   * - port_pick
     - BENCH FAIL, 8 errors: "5 frames went out between the section of queue
       7 and the urgent section of queue 0"
     - pass at 8 and 24 queues, the urgent section directly after the long one
   * - port_reset
     - BENCH FAIL, 7 errors, all with ``core_reset`` rising in
       ``qtr_phase`` 3: "2 beats taken during the reset, expected 1"
     - pass at 8 and 24 queues, every phase with and without a frame open
   * - port_refill
     - BENCH FAIL: idle in 5 of 1,800 ``clk_qtr`` cycles with data waiting
     - 300 beats in 300 cycles in each of the six rounds, at 8 and 24 queues
   * - port_room
     - BENCH FAIL: ``local_tready`` low at 57 of 97 and 32 of 64 ``clk_half``
       edges with a beat offered
     - 0 of 40 and 0 of 32, at 8 and 24 queues
   * - port_half_reset
     - BENCH FAIL: ``COUNT_LOCAL_RESET_DROP`` rose by 0 at the reset, and the
       four sections after it were not taken
     - pass
   * - ring_reset
     - not run (written for the mutant below)
     - pass

The refill mend alone left one idle cycle at 8 queues and two at 24. Each
followed a stall of the reorder read at a block end by about 12 ns, where
the free list's successor fetch held the one read port of the link table
in the cycle that the read engine needed its link. The read engine's
request now goes first. A second read port also removed the idle cycles,
but it is not kept (below).

The mutant run on the mended RTL (CI dry run of b46fb78) kept a third
survivor, ``u_ring_reset.reset_next`` held at 0, so that the ring node
never resets. The run ring_reset was written for it. On a copy with
``ring_reset`` tied low it fails with 11 flits on ``ring_out`` in each
reset and 2 late responses. With it the mutant run catches 28 of 30, the
two space-gate survivors of release 1.2 aside, and coverage passes.

Size (t0)
=========

Run t0 is ``make synth`` at 36c7b84, the release 1.2 RTL, and ``signoff
run --only size``:

.. code-block:: text

   fail cells: 80819 cells (at most 75000), buffers and ties aside; 50000 planned
   figures: synth_cells=89696

The mended RTL of t1 counts 81,768 cells there (synth_cells 91,320).

Floorplan and timing (t1, t2)
=============================

Run t1 is ``make route NUM_CORES=8`` in a fresh clone of the merged mends,
on cores 7 to 14. At 4094329, with a second read port on the link table,
the floorplan stage stopped:

.. code-block:: text

   flow: cells 13001 um2, macros 23876 um2
   Error: floorplan.tcl, 36 starting utilization 57.04% is more than a point from 56%

At 1fee22f (the link read first, one port) the floorplan stage read
56.62%, but the floorplan check of the CI dry run of b46fb78 (the same RTL)
counts cells, taps and macros on the database before placement and failed:

.. code-block:: text

   FAIL start_utilization: 57.08% (cells, taps and macros over 64648 um2), 56% within 1 point

t1 went on through the tree. The setup repair after the tree stopped with
26 endpoints below zero (``4_2_setup``, placement parasitics, SS):

.. code-block:: text

   final |      35 |     324 |      347 |      1 |   249 |    +0.1% | -116.566 |  -101809.7 |     -545.6 |     26 | u_local_ingress.u_beat_buffer.hold_half$_DFFE_PP_/D

.. list-table:: Endpoints within 10 ps on ``4_2_setup`` (SS, func)
   :header-rows: 1

   * - Endpoint
     - Slack (ps)
     - From
   * - ``u_local_ingress.u_beat_buffer.hold_half``
     - -107.7
     - ``header_pointer[1]`` through the header select, the eAxC compare and
       the room verdict
   * - ``u_local_ingress.room_budget[16:14]``
     - -42.9 to -14.9
     - ``cut_ticket[0]`` through the withdrawn claim
   * - ``u_local_ingress.pending_claim[15:10]``
     - -38.3 to -3.2
     - the same

Every other endpoint, the pick and the descriptor store among them, kept
more than 10 ps. Hold at FF after the repair before routing read +3.3 ps
(func) and +5.1 ps (shift). t1 was stopped in global routing.

844f759 takes the eAxC match from the store, where each beat is matched
against copies of the stream table as it is written, and releases a
withdrawn claim from a register. Run t2 took it to ``2_5_scan``: the
floorplan stage read 56.84% (cells 12,872 um2), and the same count of
cells, taps and macros as the floorplan check reads 57.31% on
``2_5_scan``. The match copies add about 140 um2, so this fix of the path
into ``hold_half`` does not fit the outline either.

What is open
============

* The mended RTL is 0.3 points over the starting utilization of the fixed
  outline. It needs about 200 um2 less cell area than 844f759, or a room
  judgement with less state, before a layout.
* The path into ``hold_half`` and the room budget paths of 1fee22f miss
  setup at SS. 844f759 was not timed.
* The mutant run on the patched copy of f220849 (``make eco-mutants``)
  passes at 27 of 30, with a third survivor in the stored match
  (``local_tdata[0]`` held at 1 in the compare of ``write_queues``), which
  needs a better test. Coverage on the same copy passes.
* Not run on the mended RTL: the layout, equivalence, the scan flush, the
  divider simulation and four-state check on its netlist, and ``make
  mutant-proof`` since 844f759 (it passed on c24af6a).
* port_room and port_half_reset turn the bench's north and stream checks
  off while they run, and port_reset marks as dropped the cut-through
  frames that the south port still takes between the fall of ``rst_in_n``
  and the port's close, which the bench's reset handling does not.
