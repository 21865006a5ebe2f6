=======================================================
j5 and j6: margins and clock wires of the repair rounds
=======================================================

Release 1.2's run rel4 read +1.2 ps of setup at SS and +2.4 ps of hold at
FF at sign-off, against +5.6 and +6.5 ps on release 1.1 (rel3). The
second pass of repair rounds on rel4 had estimated 5.8 ps of setup and
6.4 and 6.2 ps of hold (func, shift), so its route finish took about 4 ps
back. These trials look for the cause on rel4's own databases, before a
new release run. Every trial ran the project's ``flow/eco.tcl`` with the
environment that ``flow/flow.mk`` gives it, on copies of rel4's stages,
so that rel4's build folder stayed as it was.

j5: the second pass with other margins
======================================

Runs j5a, j5b and j5c ran the six rounds of the second pass on rel4's
``5_9_eco_route`` and the sign-off extraction of it, at 4 threads, with
only the setup margin at SS and the hold margin at FF changed:

.. list-table::
   :header-rows: 1

   * - Run
     - Setup margin, hold margin at FF (ps)
     - Setup at SS, estimated (ps)
     - Hold at FF, func and shift, estimated (ps)
     - New, moved or resized cells (setup, func hold, shift hold)
   * - rel4
     - 5, 6
     - 5.8
     - 6.4, 6.2
     - 71, 4, 14
   * - j5c
     - 8, 10
     - 5.8
     - 10.2, 10.0
     - 71, 26, 40
   * - j5a
     - 10, 11
     - 5.8
     - 11.0, 11.0
     - 72, 38, 62
   * - j5b
     - 12, 12
     - 11.3
     - 12.0, 12.0
     - 75, 73, 89

With 8 and 10 ps the setup repair stopped at 5.8 ps on the same path,
into ``u_egress_framer.slot[259]`` (RSZ-0062); with 12 ps it resized five
cells of that path and reached 11.3 ps. j5b then ran the pin access stage
and the route finish of the second pass (5 threads, cores 10 to 14; no
DRT-1231 stop, 0 violations), and the sign-off extraction of its result
(``signoff run --only parasitics``). The rounds' own timing of that
extraction, with nothing left to repair:

.. code-block:: text

   flow: eco func slow before: setup 2.4 ps, hold 29.9 ps, 0 slew and 0 capacitance pins over
   flow: eco func fast before: setup 261.5 ps, hold 3.1 ps, 0 slew and 0 capacitance pins over
   flow: eco shift fast before: setup 3921.4 ps, hold 3.1 ps, 0 slew and 0 capacitance pins over

So the route finish took 8.9 ps of setup and 8.9 ps of hold back from
the estimates. The worst setup path is again into ``slot[259]`` (from
``u_section_aligner.entry[0][129]``, 24 cells; its last net, from
``_105155_`` at (16.5, 105.3) um to ``_105156_`` at (8.4, 187.1) um beside
the slot register, is 82 um long, 19.2 fF, 26.8 ps). The worst hold
endpoints are ``u_reorder_buffer.partial_word[7][21]``/SI (func, 3.1 ps)
and ``south_beat_data[344]`` (shift, 3.1 ps). The clock net of each of
them (``clknet_leaf_235_clk_core``, ``clk_qtr_54``) had been taken off
and routed again by the route finish: each round takes the wires off every
net of the cells beside a changed cell, clock nets included. After j5b's
rounds 34 clock nets were waiting to be routed again; after rel4's, 11;
after rel3's, 8 (counted on each run's ``5_16_pin_access``).

j5k ran j5b's rounds with ``flow/eco.tcl`` keeping the wires of the
neighbours' clock nets (the estimates were j5b's: 11.3 ps setup, 12.0 ps
hold; 8, 18 and 13 clock nets kept in the three rounds that changed
cells). Its route finish was not run.

j6: both passes with the clock wires kept
=========================================

Run j6 is the flow of 7540cb2 from rel4's ``5_2_route`` onward (the stages
before it are equal in content at that commit, and repeat at 10 threads;
their copies were made newer than their inputs so that ``make`` started
at the first round), at 10 threads. In the first pass the hold rounds at
FF kept 79 (func) and 53 (shift) clock nets of neighbours, which rel4's
rounds had routed again. The first route finish ended with 0 violations
(14,861, 4,743, 113, 7, 0). The second pass read:

.. code-block:: text

   flow: eco func slow before: setup -1.3 ps, hold 34.1 ps, 1 slew and 0 capacitance pins over
   flow: eco func slow after repair, new wires estimated: setup 12.1 ps, hold 34.1 ps, 0 slew and 0 capacitance pins over
   flow: eco func fast before: setup 255.8 ps, hold 2.6 ps, 0 slew and 0 capacitance pins over
   flow: eco func fast after repair, new wires estimated: setup 255.8 ps, hold 12.0 ps, 0 slew and 0 capacitance pins over
   flow: eco shift fast before: setup 3921.4 ps, hold -2.9 ps, 0 slew and 0 capacitance pins over
   flow: eco shift fast after repair, new wires estimated: setup 3921.4 ps, hold 12.0 ps, 0 slew and 0 capacitance pins over

rel4's second pass had started from -2.1 ps setup and 3.2 and 0.3 ps hold.
The first route finish of j6 also took hold back from the first pass's
12 ps, with no clock net routed again: the worst, -2.9 ps in shift, is
the input path from ``local_tdata[42]`` through its hold buffer into
``u_local_ingress.u_beat_buffer.entry_data[1][42]``. So the clock wires
are one cause of the loss, not the only one.

The second route finish of j6 stopped with DRT-1231 at
``u_reorder_buffer.read_position[0][5]$_SDFFCE_PN0P_/SE`` and, on its
next try, at
``u_deadline_scheduler.g_queue[6].u_queue_head.slot_urgency[15]$_DFFE_PN_/SE``.
It was then ended, so that the release run rel6 (same commit, same
stages) could route: two detailed routes do not fit in memory side by
side. j6 has no routed second pass and no sign-off figure.

rel6: the release run of 7540cb2 up to its routed database
==========================================================

Run rel6 is ``make signoff NUM_CORES=10 SIGNOFF_FLAGS=--record`` in a
fresh clone of 7540cb2 (README, Release 1.2). Its stages up to
``5_2_route`` read as rel4's (35,180 and 6,321 violations after the two
router iterations), and its repair rounds and first route finish repeat
j6 line for line (``rel6/route_finishes.txt``). Its second route finish
stopped with DRT-1231 at j6's two pins and then at
``u_local_ingress.u_beat_buffer.entry_data[1][49]$_DFFE_PP_/SE``; the
fourth try, the last that the stage allows, ended with no violation
(3,642, 1,318, 8, 3, 3, then 0).

``signoff run --only parasitics -D stage=5_17_eco2_route`` extracted that
database, and ``scripts/stage_paths.tcl`` timed it one mode and corner a
session (``rel6/routed_timing.txt``):

.. list-table::
   :header-rows: 1

   * - Figure
     - rel3 (sign-off)
     - rel4 (sign-off)
     - j5b (second pass only)
     - rel6, ``5_17_eco2_route``
   * - setup at SS, func
     - +5.6 ps
     - +1.2 ps
     - +2.4 ps
     - +3.1 ps, into ``u_egress_framer.slot[259]``
   * - hold at FF, func and shift
     - +6.9, +6.5 ps
     - +2.4, +2.4 ps
     - +3.1, +3.1 ps
     - +9.3, +9.3 ps, at ``wd_in[14]`` of bypass bank 1

With the clock wires kept, hold at FF lands 2.7 ps under the 12 ps that the
rounds estimated, and past rel3's. Setup does not: the setup round of the
second pass estimated 12.1 ps and the routed database reads 3.1 ps on the
same endpoint as rel4 and j5b, whose last net runs 82 um from the logic
to the slot register. No repair in the rounds has changed that net so
far; it is the next cause to fix.

rel6 then went on to the end: its whole sign-off run read SIGNOFF PASS
(``rel6/signoff_summary.txt``), its slack check +3.138 ps setup at SS and
+9.329 ps hold at FF in both modes, every own check passed
(``rel6/own_checks.txt``) and ``make handoff-check`` read 4 of 4
(``rel6/handoff_check.txt``).
