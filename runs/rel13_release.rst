==============================================
rel13: release run of 1236194's RTL at f03c188
==============================================

rel13 is ``make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record`` in a clean
clone of f03c188 in the build cache, with an empty build folder, on 12
threads pinned to cores 0 to 11, from 22:26 (UTC) on 2026-12-31. f03c188
holds the RTL and flow of 1236194, the RTL with all twelve port mends of
the Release 1.3 table up to port_latency, and changes only documents and
run records after it. It replaces rel12, the same command in a clone of
1236194, whose build folder did not survive the stop of its session.

The stages up to global route read the same as e12's, figure for figure,
as they should at the same thread count. Excerpts are in ``rel13/``.

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - rel13 (f03c188)
   * - synthesis
     - 34,806.7 um2 with the macros
   * - floorplan stage, starting utilization
     - 56.28% (cells 12,506 um2, macros 23,876 um2)
   * - tree stage, setup repair
     - -238.4 ps before (``u_reorder_buffer.u_free_list.link_walk_block[6]``),
       -14.6 ps after on 15 endpoints (``u_local_ingress.ticket_deadline[95]``)
   * - hold repair before routing
     - func 1,980 cells, -64.9 ps at FF before, +3.3 ps after; shift 1,251
       cells, -39.1 ps before, +5.0 ps after
   * - global route
     - no overflow (21.06% usage); setup -51.3 ps before repair, -13.4 ps
       after on 15 endpoints (``g_queue[5].u_queue_head.not_urgent``), 888 s
   * - detailed route, iterations 0 and 1
     - 5,918 violations left, 4,392 s at 12 threads, 39.9 GB peak
   * - first pass, on the sign-off extraction of ``5_2_route``
     - setup -17.0 ps at SS before, -1.5 ps estimated after (149 cells);
       hold -7.4 (func) and -8.8 ps (shift) at FF before, +12.0 ps estimated
       after (310 and 198 cells)
   * - first route finish
     - 0 violations (13,153, 3,596, 45, 4, 4, 0 after its six steps), 1,556
       and 1,808 s for the first two
   * - second pass, on the sign-off extraction of the first route finish
     - setup -11.4 ps at SS before, +4.8 ps estimated after (93 cells); hold
       +3.6 (func) and +6.8 ps (shift) at FF before, +12.0 ps estimated after
       (19 cells and 1 cell)
   * - second route finish
     - stopped three times at a pin without an access point (DRT-1231 at
       ``u_reorder_buffer.u_free_list.link_table[0][4]``, pin SE, at
       ``u_local_ingress.u_beat_buffer.entry_data[0][182]``, pin SI, and at
       ``u_reorder_buffer.output_above[345]``, pin SE); each time the stage
       took the wires off around the pins and began again. It was in its
       fourth try (try 3 of the four that the stage allows) at 03:28 (UTC)
       on 2027-01-01, when the run was stopped, since the stage could not
       end before this landing

The first pass's setup round reached only -1.5 ps estimated against its
5 ps target, and the second +4.8 ps against 12 ps, as on rel9 (+3.7 and
+0.4 ps); the threshold swap after the clock leaf split is the stage that
met setup there.

The flow's own lines of the two passes:

.. code-block:: text

   flow: eco func slow before: setup -17.0 ps, hold 15.5 ps, 65 slew and 6 capacitance pins over
   flow: eco func slow after repair, new wires estimated: setup -1.5 ps, hold 15.5 ps, 13 slew and 0 capacitance pins over
   flow: eco func fast before: setup 255.6 ps, hold -7.4 ps, 0 slew and 6 capacitance pins over
   flow: eco shift fast before: setup 3922.8 ps, hold -8.8 ps, 0 slew and 6 capacitance pins over
   flow: route finish: step offset 0 costs 8/32/8 mode 3: 13153 violations, 1556 s
   flow: route finish: step offset 0 costs 8/32/8 mode 0: 3596 violations, 1808 s
   flow: route finish: step offset -4 costs 8/32/8 mode 0: 0 violations, 98 s
   flow: eco func slow before: setup -11.4 ps, hold 33.9 ps, 1 slew and 0 capacitance pins over
   flow: eco func slow after repair, new wires estimated: setup 4.8 ps, hold 33.9 ps, 0 slew and 0 capacitance pins over
   flow: route finish: DRT-1231 at u_reorder_buffer.u_free_list.link_table[0][4]$_DFFE_PP_/SE; taking the wires off around 1 pins
   flow: route finish: DRT-1231 at u_local_ingress.u_beat_buffer.entry_data[0][182]$_DFFE_PP_/SI; taking the wires off around 2 pins
   flow: route finish: DRT-1231 at u_reorder_buffer.output_above[345]$_DFFE_PP_/SE; taking the wires off around 3 pins

The pins at which the second route finish stopped are scan inputs of
flops in dense rows of the reorder buffer and the local ingress. rel9's
second route finish stopped at none, and rel4's at three pins, which
``flow/route_access_pins.txt`` now lists. Why the pins of this run have no
access point was not looked into.

Not run
=======

The rest of the second route finish, the clock leaf split, the threshold
swap, fill, the GDS, the hand-off views, the own checks and the whole
sign-off run. A later session goes on from the last stage that was
written (``5_16_pin_access`` and the access stage of the second route
finish) with the same command in the same clone.

Placement timing beside the present RTL
=======================================

The project's report stage (``flow/report.tcl``: placement-estimate
parasitics, ideal clocks) on rel13's placed database, and on the placed
database that CI built from badd0fa (8477edf, 4 threads):

.. list-table::
   :header-rows: 1

   * - Figure
     - rel13 (1236194's RTL)
     - CI of 8477edf (badd0fa)
   * - clk_in setup at SS
     - -211.6 ps, 1,053 endpoints failing, TNS -96.8 ns
     - -255.0 ps, 1,216 failing, TNS -90.4 ns
   * - clk_in hold at FF
     - -4.4 ps (11 failing)
     - -5.4 ps (10 failing)
   * - worst path
     - ``u_reorder_buffer.run_valid`` to
       ``u_free_list.link_walk_block[5]``
     - the same start, to ``link_walk_block[4]``

Both lead with the same path, from the read engine's state through the
free list's port select into the walker's link address, which the tree
stage's repair took from -238.4 to -14.6 ps on e12. The new take and read
paths of badd0fa are not among the worst five. The two placements ran at
different thread counts, so the difference is partly placement's.
