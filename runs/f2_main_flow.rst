=====================================================
f2: the flow of main through detailed routing
=====================================================

Run f2 is the flow of main run stage by stage in one checkout, by the rules
of ``flow/flow.mk``: synthesis and the floorplan of a clean clone of
24de0c5, then macro placement to global routing at 190c86c (see
``README.rst`` in this folder), and detailed routing in the two parts that
the flow now has: the router's own schedule for iterations 0 and 1, then,
after a pin repair, the route finish. The checkout was brought forward to
the head of main between stages; each stage whose inputs' content changed
since it ran was run again, and the databases of the others were kept
(the detailed routing stage gained only the name of its result). Thread
counts: 8 through the first two router iterations, 12 from the pin repair
on.

Detailed routing, iterations 0 and 1
====================================

``flow/detail_route.tcl`` with ``FLOW_ROUTE_ITERATIONS=1`` at 8 threads:
38,899 violations after iteration 0 (39.8 minutes), 8,259 after iteration 1
(46.9 minutes), 97 minutes and 38.7 GB in all, no antenna fault found.
The database is ``5_2_route_iter1``.

The first route finish and DRT-0206
===================================

The first route finish on ``5_2_route_iter1`` (12 threads, at most 60
repair steps) stopped in its fourth step with the router's own error::

   Error: clk_in 1 pin not visited #guides = 9
   Error: checkConnectivity break, net clk_in
   [ERROR DRT-0206] checkConnectivity error.

after 7,706, 941 and 507 violations (69 minutes, 42.1 GB). Two of the
markers of iteration 1 (``build/flow/reports/route_drc.rpt``) lay at the
``clk_in`` pin on the south edge: a spacing of ``clk_in`` with itself just
above the pin, and a spacing between ``clk_in`` and ``scan_out[3]``, whose
pins were 33 nm apart. The pin placement stage draws ``clk_in`` 48 nm wide
on M5, centred at x = 129.249 um, between the M5 tracks at 129.228 and
129.276 um. The kit's M5 allows widths of 24 nm, or 120 nm and more
(``LEF58_WIDTHTABLE``), keeps wires on the track grid
(``LEF58_RIGHTWAYONGRIDONLY``) and asks 72 nm of spacing beside a shape wider
than 24 nm. The pin placer then put ``scan_out[3]`` on the free track at
129.180 um. No other signal pin of the block is off its track or within
48 nm (one M5 pitch) of another pin (a search over the 1,713 pins of
``5_2_route_iter1``).

The pin repair stage (``flow/pin_repair.tcl``, ``5_2_route_pins``) draws a
signal pin whose width across its layer is not the layer's width, or whose
centre is off the track grid, at the layer's width on the track under it
that leaves the most room to the other pins, and takes its net's wires
away. On ``5_2_route_iter1`` it drew one pin (64 s, 1.6 GB)::

   flow: pin clk_in on M5 drawn 0.024 um wide at 129.276 um (was 0.048 um wide at 129.249), 0.072 um from its nearest neighbour; net clk_in to route again
   flow: 1 pins drawn again

The fault lies in the pin placement stage, which still draws the wide pin;
it was kept there for the rest of this run, so that the stages before
detailed routing kept their databases, and fixed in the pin placement stage
for the next run (5846cdf).

The route finish after the pin repair
=====================================

With 60 repair steps allowed (12 threads), the route finish on
``5_2_route_pins`` passed the point of the first one's error. Figures from
its log, wall time in seconds:

.. list-table::
   :header-rows: 1

   * - Steps
     - Costs (DRC, marker, fixed shape)
     - Violations after each step
     - Wall time of each step
   * - 1 (unrouted nets only)
     - 8, 32, 8
     - 7,704
     - 1,288
   * - 2 to 8 (offsets 0 to -6)
     - 8, 32, 8
     - 965, 528, 376, 255, 212, 198, 135
     - 1,386, 200, 149, 113, 85, 81, 96
   * - 9 to 15
     - 16, 64, 16
     - 130, 121, 120, 119, 105, 105, 86
     - 112, 119, 128, 116, 105, 74, 82
   * - 16 to 21
     - 32, 128, 32
     - 86, 51, 51, 38, 38, 34
     - 517, 122, 396, 397, 203, 384

At four times the first costs each step took 2 to 9 minutes for a few
violations, and the 39 steps left could have run for three more hours, past
the end of the working session, which would have lost the database. The run
was stopped after step 21 (113 minutes). The flow then stopped this first
route finish after 14 repair steps (ce1fe7f); since 2c82fa1 it has no route
finish before the repair rounds, which are timed on iteration 1's wires,
and only the route finish after them (``5_9_eco_route``, at most 20 repair
steps) runs, as in run g1 (``g1_clean_pass.rst``).

The clock trees on the tree estimate
====================================

The project's clock report on f2's tree database (``4_cts``, SS, functional
mode, parasitics estimated from placement, clock wires timed on M5; one
session, ``scripts/clock_report.tcl``) gives the same picture as r7's
extracted wires: clk_core skew 97.5 ps (limit 80), insertion 483.2 ps on
clk_in at the clock pin of reorder SRAM bank 8 (limit 350), 491.0 ps on
clk_half and 505.8 ps on clk_qtr (limit 420), crossings clk_in to clk_qtr
106.7 ps, clk_half to clk_in 83.4 ps and clk_qtr to clk_in 108.5 ps (limit
80), clk_in to clk_half 70.4 ps; 7 of 12 checks fail. The expanded clock
paths of two setup checks in the same session (``report_checks
-format full_clock_expanded``) show where the delay lies, in ps at SS with
the late derate of the launch path:

.. list-table::
   :header-rows: 1

   * - Stage
     - clk_core, to a register
     - clk_core, to reorder SRAM bank 8 (early derate)
     - clk_qtr, to a register
   * - port and port buffer
     - 44.0
     - 38.6
     - 38.6 (early)
   * - core mux and root buffer
     - 54.1
     - 44.4
     - 44.5 (early)
   * - divider flop, inverter, qtr mux and root buffer
     -
     -
     - 124.2 (early)
   * - two delay buffers behind the divider tap
     - 40.6
     - 36.0
     -
   * - tree top buffer (BUFx24)
     - 79.9
     - 70.6
     - 98.5 (early)
   * - tree levels below it
     - 176.2 (four levels)
     - 133.7 (three levels)
     - 123.1 (two levels)
   * - SRAM clock buffer (BUFx4f) and pin
     -
     - 93.0
     -
   * - at the clock pin
     - 396.0
     - 416.2
     - 430.3

The SRAM clock pins are the latest clk_core pins because of the BUFx4f that
the tree stage puts beside each SRAM (90 ps at SS), and the divided clocks
start 124 ps after the divider tap. These figures are estimates on a tree
before routing, for the next tree changes; they are no sign-off figures.
