====================================
Port mends in the outline (t3 to t8)
====================================

The five port mends of ``t1_port_mends.rst`` did not fit the fixed outline:
the floorplan check counted a starting utilization of 57.31% on their last
form (844f759, run t2) against 56% within a point. Release 1.2's RTL counts
56.78%, so the mends could add about 142 um2 of cells and scan flops. These
runs took the mends through synthesis and the floorplan stages
(``make synth floorplan NUM_CORES=5 FLOW_BUILD=build/aN`` in a worktree,
5 or 6 threads) after each change, and counted the starting utilization
as ``scripts/check_floorplan.tcl`` counts it (cells, taps and macros of
``2_5_scan.odb`` over the core area of 64,647.6 um2). The sign-off bench
(``signoff run --only lock,design,bench``) ran on each form.

What was read
=============

The flat netlists of 36c7b84 (release 1.2's RTL) and 844f759 differ by
325 flops: 176 in the beat buffer (the clk_half copies of the stream table,
136, and a queue mask for each of five entries, 40), 83 in the local
ingress (claims in bytes, 16 and 17 bits wide, two grant claims and the
withdrawn claim) and 57 in the descriptor store (the held push, 38 data
bits, its entry and queue). The other cells rose by about 2,000. A generic
synthesis of each unit alone (Yosys ``synth``, no mapping) put the growth
in the descriptor store (+355 cells), the beat buffer (+500, of which the
eAxC compare that moved there from the local ingress is about 250) and the
local ingress (+199 after losing that compare).

The mapped totals move by up to 0.05 points between forms that differ by
a few dozen gates, since ABC maps the flat design for delay and
rearranges whole regions: between release 1.2's netlist and t3's, about
800 AO21, NAND2 and AND3 cells appear and as many OAI21, AO221 and AND2
go, many times the mends' own logic. Each change below therefore has a reason
of its own, and the table gives what the check counted.

The forms
=========

.. list-table::
   :header-rows: 1

   * - Run
     - Change, on the run above it
     - Floorplan stage
     - Floorplan check
     - Bench
   * - t2
     - 844f759, the last form of the patch
     - 56.84%
     - 57.31%
     - 17 of 17
   * - t3
     - the beat buffer matches each beat against the stream table itself
       (no clk_half copy) and keeps the lowest matching stream as a hit bit
       and a queue number, which the local ingress also accepts on; claims
       and room in units of 64 bytes
     - 56.59%
     - 57.05% (14,861 scan flops)
     - 17 of 17; the five port runs pass at 24 queues
   * - t4
     - as t3, with the descriptor store's push written first and no held
       push (the refill granted in the take cycle and read from the next)
     - 56.50%
     - not counted
     - port_refill fails: "round 2: north idle in 1 of 301 clk_qtr cycles
       with tready high while data waited"
   * - t5
     - as t3, with a push counted as stored while it is pending
     - 56.62%
     - 57.08%
     - 17 of 17
   * - t6
     - as t5, with released and withdrawn claims in one register
     - 56.57%
     - 57.03%
     - 17 of 17
   * - t7
     - as t6, with the refill tried in the take cycle itself and waiting
       only for pushes, and no held push
     - 56.55%
     - 57.01%
     - 17 of 17
   * - t8
     - as t7, with one read address for the refill and the shared read
       (3564fe7)
     - 56.41%
     - 56.87% (14,806 scan flops)
     - 17 of 17

t4 shows why the descriptor store held a push: with pushes first and the
refill read from the cycle after the take, two pushes in a row on the
refill's macro delay its read to t + 3, and the slot fills after the take
at t + 4 that needs it. t7 reads the refill in the take cycle itself, so
the same two pushes delay it to t + 2 and the slot fills at t + 3, in time,
with no held push. port_refill passes on t7 and t8.

t8 is 3564fe7, the RTL of the release run rel7. Its synthesized area is
34,900.9 um2 with the macros (release 1.2: 34,846.6).

Mutants and the stream match
============================

The mutant run of t8 (3564fe7, ``signoff run --only mutants`` in a CI
dry run) caught 27 of 30: beside the two space-gate survivors of release
1.2, ``local_tdata[6]`` held at 0 in the beat buffer's match against stream
6 survived, since no run had stream 6 valid and no eAxC ID of the bench had
bit 14 set. The errors run now (457441e) makes every stream valid with an ID
at least two bits from the others' (``0xA5C3`` XOR 0x0101 times the queue
number) and sends, for each stream, one section of its ID and sixteen one
bit away, which are rejected. It fails on a copy with that bit held at 0 in
stream 6's compare alone:

.. code-block:: text

   BENCH ERROR 12065.0 ns errors: north local frame (PC_ID a3c5, SEQ_ID 1) matches no waiting section: no candidate
   BENCH ERROR 12946.0 ns errors: counter 5 reads 20, the bench counted 19

and passes on the RTL at 8 and 24 queues. ``signoff run --only
lock,design,bench,coverage,mutants`` on 457441e: bench 17 of 17, lines
99.76% and branches 99.60%, mutants 28 of 30 (the two space-gate
survivors) and 20 of 20 in control logic.

Since acceptance and the room verdict now read the same stored match, a
``STREAM_EAXC`` write while a header waits in the beat buffer no longer
judges the section on one match and accepts it on another (a weakness
listed in ``t1_port_mends.rst``).

Open
====

- The bound of two pushes in a row that t7 relies on is derived, not
  proved (the Specification says what a third would cost: one pick of that
  queue).
- The forms t3 to t7 were not laid out; their timing was not read.
