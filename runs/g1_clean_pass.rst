=====================================================
g1: make signoff from a clean clone of main
=====================================================

Run g1 is the flow of commit ebcde8c from a clean clone, built by its own
make rules from synthesis to GDS (``make final``, then ``make signoff``),
with ``NUM_CORES=12`` for every OpenROAD stage (14 for synthesis). The build
cache of run f2 was not available on this machine, so no stage database of
an earlier run was used. Changes since f2: ``clk_in`` is drawn on its M5
track at M5's width (the pin repair stage then found nothing to redraw),
each SRAM is clocked through a BUFx12f in place of a BUFx4f, and the repair
rounds are timed on the wires of the router's first two iterations, with
one route finish after them.

Stages to global routing
========================

Wall time of each stage, from the flow's own time line in the logs:

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time (s)
     - Peak memory (GB)
   * - synthesis
     - 140
     - 0.7
   * - floorplan, macros, pins, power grid, scan
     - 110
     - 1.4
   * - global placement and legalization
     - 109
     - 1.6
   * - clock trees
     - 76
     - 2.1
   * - setup repair after the trees
     - 84
     - 1.4
   * - hold repair, functional mode then shift (FF)
     - 133
     - 1.4
   * - global routing
     - 373
     - 3.1

Synthesis: 34,617 um2 of cells. Placement: 92,150 cells. The setup repair
after the trees inserted 1,387 buffers on long wires and 92 on paths (worst
setup +3.2 ps on the tree estimate); hold repair inserted 6,342 buffers in
the functional mode and 4,976 in shift (11,318; f2 11,491). Global routing
on M2 to M7: no overflow, 20.53% of the resources used, worst setup +3.2 ps
on the global routes.

The clock trees on the tree estimate
====================================

The project's clock report on ``4_cts`` (SS, functional mode, parasitics
estimated from placement, clock wires timed on M5) fails 7 of 12 checks, as
on f2: clk_core skew 81.5 ps (f2 97.5; the SRAM pins are no longer 20 ps
behind the registers), insertion 468.1 ps on clk_in (f2 483.2), 491.2 ps on
clk_half and 507.1 ps on clk_qtr, crossings clk_in to clk_qtr 103.4 ps,
clk_half to clk_in 87.1 ps, clk_qtr to clk_in 94.9 ps; clk_in to clk_half
67.2 ps passes. Traced stage by stage (latest rising arrival at each input
and output, in ps from the ``clk_in`` port, same session settings):

.. list-table::
   :header-rows: 1

   * - Point
     - clk_core register (egress slot, west)
     - reorder SRAM bank 8
     - clk_qtr register (north_tx_tdata)
     - clk_half register (local ingress)
   * - port buffer out, core mux out, core root buffer out
     - 43.8, 73.3, 98.0
     - 43.8, 73.3, 98.0
     - 43.8, 73.3, 98.0
     - 43.8, 73.3, 98.0
   * - two delay buffers out
     - 115.3, 138.6
     - 115.3, 138.6
     -
     -
   * - divided mux out, divided root buffer out
     -
     -
     - 214.0, 245.8
     - 223.4, 255.7
   * - tree top (BUFx24) in, out
     - 168.7, 218.6
     - 168.7, 218.6
     - 300.1, 357.0
     - 317.4, 377.0
   * - buffer levels below, in and out
     - 235.1 to 270.1, 286.1 to 318.9, 322.7 to 358.7
     - 233.5 to 268.3, 287.4 to 321.8, 328.5 to 376.3
     - 380.4 to 431.7
     - 383.5 to 425.6
   * - leaf (BUFx12f) or SRAM buffer, in and out
     - 364.4 to 396.3
     - 418.6 to 464.6
     - 459.3 to 499.3
     - 429.4 to 462.5
   * - clock pin
     - 398.4
     - 468.1
     - 501.8
     - 462.9

The divided trees start their tree top about 130 ps after the core tree's
(the divider flop, inverter, mux and root buffer, then 54 to 62 ps of wire
from the clock generator at the south edge to the tree tops in the west
zone and at the east end) and take three buffer levels of 40 to 57 ps
each, so their flops are clocked about 100 ps after the core flops that
they exchange data with, although the core tree carries two delay buffers
(40.6 ps) and five buffer levels. Bank 8's clock buffer is driven over
about 120 um of wire from the level above its nearest leaf (42 ps). These
are estimates on a tree before routing, for the tree rework; no sign-off
figure.

Detailed routing, iterations 0 and 1
====================================

``flow/detail_route.tcl`` with ``FLOW_ROUTE_ITERATIONS=1`` at 12 threads:
38,757 violations after iteration 0 (17 minutes), 8,647 after iteration 1,
45 minutes and 42.8 GB in all. The pin repair stage drew no pin again
(53 s).

Repair rounds on the routed database
====================================

The sign-off extraction of ``5_2_route`` (``signoff run --only parasitics
-D stage=5_2_route``) passed its 3 items in 218 s. The rounds, each with one
corner loaded:

.. list-table::
   :header-rows: 1

   * - Round
     - Before (setup, hold, slew and capacitance pins)
     - After, new wires estimated
     - Cells changed, nets to route
   * - setup, slew and capacitance, func, SS
     - -8.6 ps, +11.5 ps, 25, 9
     - +5.7 ps, +11.5 ps, 0, 0
     - 36 (88 with neighbours), 158
   * - hold, func, FF
     - +241.7 ps, -9.8 ps, 0, 9
     - hold +5.0 ps
     - 352 (923), 2,242
   * - hold, shift, FF
     - hold -17.6 ps
     - hold +5.0 ps
     - 219 (618), 1,319
   * - hold, shift, SS
     - hold +17.7 ps, 17 slew pins
     - nothing to repair
     -
   * - hold, func, TT
     - hold +11.3 ps
     - nothing to repair
     -
   * - hold, shift, TT
     - hold +9.7 ps
     - nothing to repair
     -

The rounds after the first read the same extraction of ``5_2_route``, on
which the nets that earlier rounds changed keep their old parasitics (the
reader warns of pins that left those nets), so their slew and capacitance
counts are not figures of the repaired database; sign-off's electrical
check judges the final one. 3,690 nets were left with new guides for the
route finish.

The route finish after the repair rounds
========================================

``5_9_eco_route`` (12 threads, at most 20 repair steps after the first):
90 minutes and 44.0 GB in all. Violations after each step and the step's
wall time in seconds, from its log:

.. list-table::
   :header-rows: 1

   * - Steps
     - Costs (DRC, marker, fixed shape)
     - Violations after each step
     - Wall time of each step
   * - 1 (unrouted nets only)
     - 8, 32, 8
     - 16,780
     - 1,075
   * - 2 to 8 (offsets 0 to -6)
     - 8, 32, 8
     - 4,315, 1,032, 867, 657, 580, 463, 395
     - 1,196, 350, 150, 135, 112, 103, 112
   * - 9 to 15
     - 16, 64, 16
     - 386, 356, 337, 337, 337, 337, 337
     - 151, 184, 166, 136, 110, 96, 164
   * - 16 to 21
     - 32, 128, 32
     - 337, 337, 336, 336, 336, 336
     - 172, 154, 187, 123, 110, 117

The 336 violations left (``5_9_eco_route_drc.rpt``: 146 end-of-line
keep-out, 102 shorts, 39 metal spacing, 30 end-of-line spacing, 16 cut
spacing, 3 cut shorts; 117 on M2, 69 on M3, 81 on M4, 37 on M5, the rest on
the vias and M6 and M7) lie in one spot at the west edge, x 7 to 8 um and
y 37 to 39 um; the router found 0 antenna faults. A count of the placed
cells of ``5_9_eco_route`` by their centres (one OpenROAD session) shows
the cause:

.. list-table::
   :header-rows: 1

   * - Window (um)
     - Cells
     - Hold buffers among them
     - Cell area, share of the window
   * - x 5 to 10, y 35 to 40
     - 303 (283 BUFx2)
     - 278
     - 23.7 um2, 95%
   * - x 0 to 10, y 30 to 45
     - 1,245 (1,051 BUFx2)
     - 996
     - 111.5 um2, 74%
   * - x 10 to 20, y 30 to 45
     - 856 (704 BUFx2)
     - 684
     - 80.3 um2, 54%
   * - x 0 to 10, y 100 to 115 (west edge, for comparison)
     - 446
     - 205
     - 57.2 um2, 38%
   * - x 100 to 115, y 100 to 115 (mid core, for comparison)
     - 809
     - 1
     - 110.0 um2, 49%

The hold buffers of the ``south_rx`` input paths (46 west pins lie between
y = 33 and 43 um) fill the cell rows beside the edge to 95%, and no router
step can lay the wires of those pins and cells there. This is the hold
buffer zone that ``signoff/pending`` lists (``hold_buffers``); clocking the
receive registers earlier, or spreading the hold buffers before routing,
is the next step for both.

Finish and GDS
==============

``make final``: fill and the final database, netlist and DEF in 62 s, the
GDS stream in 20 s.

Hand-off views, own checks and the whole sign-off run
=====================================================

``make signoff`` then wrote the hand-off views (one session a corner), the
timing reports and the layout picture (``runs/routed.png``), ran the own
checks one after another and the whole sign-off run in both modes at SS,
TT and FF (``signoff run signoff/deodar_uls.toml --record -j 12``, 52
minutes). It started at 03:41 and ended at 04:49, 3 h 54 min after the
clone. Excerpts: ``g1/signoff_summary.txt`` and ``g1/clocks_excerpt.txt``.

Own checks:

* floorplan and utilization: pass (start 56.42%, placed 57.34%, aspect
  1.001, 18 macros in their rows);
* SLVT share: 0.0% of 106,249 cells, pass;
* four-state reset check on the synthesized netlist: XCHECK PASS;
* scan flush: SCANFLUSH PASS, 16 chains, 14,722 scan flops, 1,099 or
  1,100 on each clk_core chain;
* dividers: DIVIDERS PASS;
* clocks (hand-off SPEF of each corner): FAIL at SS (clk_core skew 82.6
  ps, insertion 455.4, 468.8 and 494.6 ps, crossings clk_in to clk_qtr
  100.4 ps and clk_qtr to clk_in 97.8 ps; clk_in to clk_half 57.9 ps and
  clk_half to clk_in 77.3 ps pass); every check passes at FF (skew 74.4
  ps, insertion 310.9, 297.1 and 326.9 ps, crossings at most 66.7 ps).

Sign-off verdict: SIGNOFF FAIL, 22 checks passed (size, structure,
design, bench, placement, coverage, crossings, equiv, mutants, gatesim,
rtl, grid, parasitics, electrical, corners, macros, exceptions,
constrained, sdc, power, IR drop, goals); failed drc, lvs, slack and
clocks; routing open on its pending row; lock, frozen, antenna, rebuilt,
levels, faults and record not applicable (record wrote 15 figures to
``runs/signoff.csv``). The items that did not pass:

* routing: 336 router violations (98 shorts among them), all at x 6 to 9
  um, y 35 to 39 um;
* drc: 39 markers in 10 rules that stock blocks do not break, in the 136
  of 676 windows that the deck drew, all in the
  same spot; 53,106 markers in 17 rules that stock blocks break too are
  not judged;
* lvs: 28 shorts, in the same spot;
* slack: hold at FF -5.8 ps at 2 of 31,755 endpoints in each mode (reorder
  SRAM bank 9 ``addr_in[1]`` from ``store_row[1]``, and a free-list
  register at -0.3 ps); setup +6.7 ps at SS; hold +23.0 and +9.8 ps at SS
  and TT in the functional mode, +18.2 and +9.8 ps in shift;
* clocks: clock pin slew 75.6 ps at TT (at most 60) at 3 of 14,736 clock
  pins, the worst at ``u_half_reset.first_stage_n``.

Electrical (no slew, capacitance or fanout pin over its limit), IR drop
(2.23%, 15.6 mV, at 127.4 mW of the workload run) and power pass. The
pending rows of these items were written after the run, so the run's
verdict stays SIGNOFF FAIL. ``signoff run --only drc,lvs,slack,clocks -j 8``
on g1 with those rows (30 minutes) read all four OPEN, each failing item on
its row, with the same figures.

All routing, DRC and LVS misses lie in the one hotspot of hold buffers,
and the hold and clock slew misses are at 2 endpoints and 3 clock pins.
The next pass needs the receive registers clocked earlier or the hold
buffers spread before routing, the route finish's hold round to leave a
margin against the route finish's changes, and the clk_half reset
synchronizer's leaf buffer checked for distance.

After the run: the far clk_half registers
=========================================

The three clock pins over the slew limit at TT are the ``clk_half`` reset
synchronizer's two flops (``u_half_reset``, at about (229, 43) um) and one
beat buffer register beside them, which the tree builder put in the
cluster of ``clkbuf_leaf_44_clk_half`` at (226.7, 125.0) um with 20
registers within 17 um of it (read from g1's final database). The tree
stage now gives registers over 50 um from their leaf buffer, when they are
fewer than half of its registers, a copy of that buffer at their centre,
driven from the net above the leaf (3a660fa). Run on g1's ``3_place`` alone
(tree stage only, 8 threads), it split that one leaf and no other, and the
project's clock report on the tree estimate (SS, functional mode) read:

.. list-table::
   :header-rows: 1

   * - Figure
     - g1's tree
     - with the split
   * - worst clk_half register clock pin slew
     - 75.2 ps (``u_half_reset.first_stage_n``)
     - 38.5 ps
   * - clk_half skew
     - 28.3 ps
     - 18.3 ps
   * - clk_half insertion
     - 493.8 ps
     - 483.8 ps
   * - clk_half to clk_in crossing
     - 87.8 ps
     - 85.6 ps

Every other figure of the report is the same. The split has not been
through the repairs, routing or sign-off.
