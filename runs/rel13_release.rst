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
