=====================================================
rel11: release 1.3 at 4309c0e, stopped in routing
=====================================================

rel11 is ``make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record`` in a clean
clone of 4309c0e (all twelve port mends of release 1.3) in the build cache,
with an empty build folder, on 12 threads pinned to cores 0 to 11, from
09:55 (UTC) on 2026-12-31. It was stopped in the first detailed-route
iteration, because it had entered detailed routing with setup 51.8 ps short
at global route, against +4.4 ps on rel9. Excerpts are in ``rel11/``.

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - rel11 (4309c0e)
     - rel9 (d8145c6)
   * - synthesis
     - 34,851.3 um2 with the macros, 89,953 cells, 14,957 flops
     - 34,910.8 um2, 14,697 flops
   * - floorplan stage, starting utilization
     - 56.35%
     - 56.41%
   * - placement
     - 94,350 cells, 10,282 taps
     - 94,964 cells
   * - tree stage, setup repair
     - -352.1 ps before (``u_reorder_buffer.u_free_list.link_walk_request``),
       -49.0 ps after on 112 endpoints (``u_register_file.event_count[159]``)
     - -201.7 ps before, +3.2 ps after
   * - hold repair before routing
     - func 1,910 cells, -53.6 ps at FF before, +3.8 ps after; shift 128
       cells, -44.6 ps before, +5.1 ps after
     - func 1,475 cells; shift 1,302 cells
   * - global route
     - no overflow (21.70% usage); setup -77.8 ps before repair, -51.8 ps
       after on 16 endpoints (``link_walk_request``), 1,288 s
     - no overflow (20.4%); +4.4 ps after repair
   * - detailed route
     - stopped in iteration 1 at 30% (27,739 violations), 38.9 GB
     - ended, about 3,460 s for iterations 0 and 1

The flow's own lines (``rel11/tree_setup_repair.txt``,
``rel11/global_route_setup_repair.txt``):

.. code-block:: text

   0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -352.074 |  -108416.7 |  -193994.7 |   1586 | u_reorder_buffer.u_free_list.link_walk_request$_SDFFE_PP0P_/D
   final |       7 |    1078 |      163 |      1 |   127 |    +0.1% |  -48.988 |   -98542.7 |    -1327.2 |    112 | u_register_file.event_count\[159\]$_SDFFE_PP0P_/D
   0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -77.766 |  -100804.8 |    -3936.2 |    440 | u_deadline_scheduler.g_queue\[0\].u_queue_head.not_urgent$_DFF_P_/D
   final |       9 |     508 |      432 |      4 |   303 |    +0.1% |  -51.809 |   -96567.4 |     -218.6 |     16 | u_reorder_buffer.u_free_list.link_walk_request$_SDFFE_PP0P_/D

Diagnosis
=========

An OpenROAD report of the global-route database with placement-estimate
parasitics (``rel11/global_route_worst_paths.txt``, which gives the script)
reads -60.9 ps where rel9's database reads -18.9 ps by the same script.
Three kinds of path lead:

* The walker's valid flag, new in 4309c0e: from the read engine's state
  through the free list's port select, the address fanout and the 256-entry
  link table read, an 8-bit compare of the link with the walk's stop
  (XNOR, AND2, AND5, 109 ps) and the walker's next-state select (OR2,
  AO221, AOI21). This is the RTL's own cause.
* ``u_egress_framer.u_section_aligner.entry`` from the clock generator's
  ``half_enable`` register, whose clock arrives at 475.8 ps against about
  310 ps at the capture, through 22 gates: -55.2 ps. The logic is that of
  rel9, whose section aligner endpoints read 0 to +4 ps by the same script;
  the difference comes from this run's synthesis and placement, and was
  not traced further.
* The register file's event counters, at the tree stage, through a chain
  of 15 OR3 gates that synthesis built for the counter's carry, from
  ``event_seen``, whose clock arrives at 400.1 ps: -73.8 ps at the tree
  stage by the same script. The register file did not change.

The first is mended at 1236194: the walker loads the link without the
compare and finds its stop in the next cycle from its own registers
(``rtl/reorder_buffer.sv``). The other two have no mend yet.

e12: 1236194 to global route
============================

``make build/flow/results/5_1_global_route.odb NUM_CORES=12`` in a clean
clone of 1236194, on cores 0 to 11 (excerpts in ``e12/``):

.. list-table::
   :header-rows: 1

   * - Stage
     - e12 (1236194)
   * - synthesis
     - 34,806.7 um2 with the macros; the floorplan database 56.74% in the
       floorplan check's measure (56.28% at the floorplan stage)
   * - placement
     - 94,219 cells, 14,957 flops
   * - tree stage, setup repair
     - -238.4 ps before (``u_reorder_buffer.u_free_list.link_walk_block[6]``,
       the link read into the walker's block register), -14.6 ps after on 15
       endpoints (``u_local_ingress.ticket_deadline[95]``)
   * - hold repair before routing
     - func 1,980 cells, -64.9 ps at FF before, +3.3 ps after
   * - global route
     - no overflow (21.06% usage); setup -51.3 ps before repair, -13.4 ps
       after on 15 endpoints (``g_queue[5].u_queue_head.not_urgent``), 1,010 s

The same report as above reads -33.7 ps on e12's global-route database,
worst from ``u_local_ingress.u_beat_buffer.current`` (clock at 480.6 ps)
to ``reorder_write_data[37]`` (clock at 353.9 ps). The walker's paths and
the section aligner's are no longer among the worst 30 of ``clk_in``; the
paths that lead move between runs of nearly the same RTL, each from a
register whose clock arrives 85 to 167 ps after its capture's. e12's clone
goes on as the release run rel12 (``make signoff NUM_CORES=12
SIGNOFF_FLAGS=--record`` in the same clone), whose detailed routing started
at 13:03 (UTC) on 2026-12-31.

Not run
=======

Detailed routing, the repair passes on the routed database, the threshold
swap, the finish, the own checks and the whole sign-off run were not run
for rel11 or e12.
