=====================================================
rel3: release 1.1
=====================================================

Run rel3 is the release run of 1.1. It is ``make signoff NUM_CORES=10
SIGNOFF_FLAGS=--record`` in a fresh clone of main beside the project's
checkout, so that the sign-off lock check compares, with an empty build
folder. It started at 2c44c0b and ran every stage from synthesis to the
route finish of the second repair pass (``5_17_eco2_route``) there. The
finish stage then stopped (no filler for the SLVT implant, below), so the
clone was brought to 18da482, which takes the slew row off the pending
list, and to 7c4cdf6, which adds the SLVT fillers, and ``make signoff
NUM_CORES=10 SIGNOFF_FLAGS=--record`` went on from the stages already
built: make rebuilt the finish stage and everything after it, and no
earlier stage (neither commit changes a file that an earlier stage reads).
The run took from 22:10 to 01:33 (UTC) on 10 threads, with the finish stage's
stop in between.

Every stage up to the first route finish repeated run rel2m6 exactly: the
logs of the tree, hold, global route, first router iterations and first
repair rounds are the same line for line, and ``4_cts.odb`` is the same
file (same checksum). The figures of those stages are therefore rel2m6's
(``rel2_clock_routing.rst``) as well as rel3's.

The clock trees and the hold repair before routing
==================================================

The tree is the SLVT tree of rel2 (every clock cell in SLVT, 84c042a),
with the clock nets between tree cells on M6 and M7 (154db6d). Its
latest ``clk_in`` sink on the tree estimate is 345.9 ps at SS
(``rel2_clock_routing.rst``), 11 ps over the 335 ps at which a tree is to
be routed; it was routed because the same tree with those nets on M6 and
M7 put the latest register at 335.6 ps on the global-route estimate and
passed every check of the clock report on rel2m6's detailed route. The
extracted final database bears that out (below).

The scan order stage (``4_1_scan_order``) ordered the chains by leaf
buffer after the trees, as on rel1:

.. code-block:: text

   flow: before reorder: 725 shift paths step up by more than the tolerance (worst 37.8 ps), 799 scan inputs below 5 ps of hold slack at FF, 410 below 0, 54351 um of flop-to-flop distance
   flow: after reorder: 5 shift paths step up by more than the tolerance (worst 7.1 ps), 38 scan inputs below 5 ps of hold slack at FF, 13 below 0, 33029 um of flop-to-flop distance

Hold repair before routing (``4_3_hold``, ``4_cts``):

.. list-table::
   :header-rows: 1

   * - Mode
     - Hold cells
     - Worst hold at FF before, after (ps)
     - Densest 10 um window of the west zone
   * - func
     - 1,351 (411 HB4xp67, 940 BUFx2); 977 moved out of full parts of the west zone
     - -61.5, +3.9
     - 66.0% at (2.2, 110.2) um (59.7% before the repair)
   * - shift
     - 1,277 (112 HB4xp67, 1,165 BUFx2); 817 moved, then 181 more in four
       passes over the fullest windows
     - -45.7, +4.4
     - 66.8% at (2.2, 53.7) um

By region, the func round put 1,072 cells in the west zone, 110 in the
macro columns and 169 at the east end; the shift round 824, 96 and 357.
``scripts/cell_counts.tcl`` counts 2,628 hold cells and 590 tree cells on
``4_cts`` (rel1: 2,555 and 594), and 97,228 placed instances.

Routing and the repair rounds
=============================

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Peak memory (GB)
     - Result
   * - global route
     - 352
     - 2.9
     - no overflow, setup -7.5 ps at SS on estimated wires (rel2m6)
   * - detailed route, iterations 0 and 1
     - 2,081
     - 39.6
     - 5,885 violations after iteration 1 (rel2m6)
   * - six repair rounds on the sign-off extraction of ``5_2_route``
     - 317
     - 3.0
     - below
   * - route finish
     - 2,079
     - 40.5
     - 13,381, 3,083, 63, 3, 2, 2, then 0 violations
   * - six repair rounds on the sign-off extraction of ``5_9_eco_route``
     - 288
     - 3.0
     - below
   * - pin access (the two listed pins)
     - 38
     - 2.4
     - 35 cells around them, 68 nets to route again
   * - route finish of the second pass
     - 2,275
     - 39.9
     - stopped once with DRT-1231 and went on by itself; 1,535, 508, 7,
       then 0 violations

The first pass, on the sign-off extraction of ``5_2_route``:

.. code-block:: text

   flow: eco func slow before: setup -5.5 ps, hold 13.4 ps, 61 slew and 2 capacitance pins over
   flow: eco func slow after repair, new wires estimated: setup 2.1 ps, hold 13.4 ps, 18 slew and 0 capacitance pins over
   flow: eco func slow setup: 87 new, moved or resized cells, 178 with their neighbours, 281 nets to route again
   flow: eco func fast before: setup 234.6 ps, hold -11.5 ps, 0 slew and 2 capacitance pins over
   flow: eco func fast after repair, new wires estimated: setup 234.6 ps, hold 12.0 ps, 0 slew and 2 capacitance pins over
   flow: eco func fast hold: 329 new, moved or resized cells, 825 with their neighbours, 1929 nets to route again
   flow: eco shift fast before: setup 3911.8 ps, hold -8.6 ps, 0 slew and 2 capacitance pins over
   flow: eco shift fast after repair, new wires estimated: setup 3911.8 ps, hold 12.0 ps, 0 slew and 2 capacitance pins over
   flow: eco shift fast hold: 286 new, moved or resized cells, 839 with their neighbours, 1570 nets to route again
   flow: eco shift slow before: setup 3854.7 ps, hold 34.5 ps, 57 slew and 2 capacitance pins over
   flow: eco func typ before: setup 182.4 ps, hold 20.3 ps, 0 slew and 2 capacitance pins over
   flow: eco shift typ before: setup 3893.1 ps, hold 20.3 ps, 0 slew and 2 capacitance pins over

With the extraction read before the constraints (b77d75e), the shift
round at FF saw the port paths that rel1's rounds missed (-8.6 ps) and
repaired them. The three rounds at SS and TT had nothing to repair. The
second pass, on the sign-off extraction of the first route finish:

.. code-block:: text

   flow: eco func slow before: setup 5.6 ps, hold 30.7 ps, 1 slew and 0 capacitance pins over
   flow: eco func slow after repair, new wires estimated: setup 5.6 ps, hold 30.7 ps, 0 slew and 0 capacitance pins over
   flow: eco func slow setup: 66 new, moved or resized cells, 153 with their neighbours, 282 nets to route again
   flow: eco func fast before: setup 234.2 ps, hold 4.4 ps, 0 slew and 0 capacitance pins over
   flow: eco func fast after repair, new wires estimated: setup 234.2 ps, hold 6.9 ps, 0 slew and 0 capacitance pins over
   flow: eco shift fast before: setup 3911.7 ps, hold 5.8 ps, 0 slew and 0 capacitance pins over
   flow: eco shift fast after repair, new wires estimated: setup 3911.7 ps, hold 6.7 ps, 0 slew and 0 capacitance pins over
   flow: eco shift slow before: setup 3854.6 ps, hold 32.6 ps, 0 slew and 0 capacitance pins over

The setup round, which keeps 10% under the slew and capacitance limits,
repaired the one slew pin that the first route finish had left (rel2m6's
333 ps at ``_088940_/Y``) with 66 cells; the hold rounds at FF changed one
cell each to lift the 4.4 and 5.8 ps of slack to the 6 ps margin. The
route finish of the second pass stopped 12 minutes in at a pin without an
access point, whose net no round had changed, and the stage handled it as
e224c1f intends (``rel3/route_finishes.txt``):

.. code-block:: text

   flow: route finish: DRT-1231 at u_reorder_buffer.output_above[392]$_DFFE_PP_/SE; taking the wires off around 1 pins
   flow: pin access: 1 listed pins, 15 cells around them, 36 nets to route again
   flow: route finish, 5_17_eco2_route_access to 5_17_eco2_route (try 1)
   flow: route finish: 0 violations left, listed in build/flow/reports/5_17_eco2_route_drc.rpt

``signoff run --only parasitics,slack,electrical,routing -D
stage=5_17_eco2_route`` on that database, beside the finish stage
(``rel3/signoff_5_17.txt``), read setup +5.6 ps and hold +6.5 ps at every
mode and corner, routing clean, and electrical failing only because the
slew row of the pending list had nothing left under it. The row was taken
off (18da482) before the whole sign-off run.

The finish stage
================

At 2c44c0b the finish stage stopped at once (``rel3/finish_fillers.txt``):

.. code-block:: text

   [ERROR DPL-0050] No fillers found for SLVTN.

The placer fills each gap with fillers of its neighbours' implant, and the
stage listed only the LVT fillers, which no earlier run with LVT clock
cells had needed to go beyond. 7c4cdf6 adds the SLVT fillers, and the stage
then placed 796,459 fillers and wrote the final database.

The final database
==================

``scripts/cell_counts.tcl`` on ``final``: 94,275 logic cells, 594 tree
cells, 3,245 hold cells and 18 macros, 98,132 placed instances (rel1:
94,240, 594, 5,586, 18 and 100,438). The repair rounds on the routed
database added 617 hold cells (rel1: 3,031). ``scripts/check_density.tcl``
by hand on ``final``: the densest 10 um window of the west zone is 67.2%
full at (2.2, 53.7) um, against 70% (rel1: 70.1%).

Own checks
==========

``make signoff`` ran the own checks (``rel3/own_checks.txt``,
``rel3/clocks_final.txt``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan, utilization and scan (``check-floorplan``)
     - pass (56.43% at the start, 57.33% placed; 16 chains hold all 14,728 scan flops)
   * - west zone density (``density``, on ``4_cts``)
     - pass, 66.8% at (2.2, 53.7) um; 67.2% on ``final`` by hand
   * - SLVT share (``final-vt-share``)
     - pass, 0.6% of 98,114 cells
   * - four-state reset check on the synthesized netlist (``xcheck``)
     - pass, 0 of 400 cycles unknown
   * - scan flush on the final netlist
     - pass, 16 of 16 chains
   * - divider simulation on the final netlist
     - pass, 36 of 36 checks
   * - mutant proof
     - pass, both surviving mutants shown to differ
   * - clock report (``clocks``)
     - pass, 12 of 12 checks at SS and at FF in func; shift has one clock
       and nothing to check

.. list-table::
   :header-rows: 1

   * - Clock report, extracted final database
     - rel1 (SS / FF)
     - rel3 (SS / FF)
     - Limit
   * - clk_in insertion
     - 420.4 / 295.5 ps
     - 318.0 / 226.6 ps
     - 350 ps
   * - clk_half insertion
     - 397.4 / 269.8 ps
     - 313.6 / 222.6 ps
     - 420 ps
   * - clk_qtr insertion
     - 428.4 / 301.9 ps
     - 323.3 / 232.3 ps
     - 420 ps
   * - clk_core skew
     - 89.0 / 80.7 ps
     - 64.6 / 55.9 ps
     - 80 ps
   * - clk_half, clk_qtr, ring_clk skew
     - 52.5, 79.9, 52.1 ps at SS
     - 51.4, 62.3, 35.4 ps at SS
     - 80 ps
   * - worst crossing (clk_qtr to clk_in)
     - 72.0 / 61.0 ps
     - 57.0 / 47.1 ps
     - 80 ps
   * - worst register clock pin slew
     - not reported
     - 56.7 / 50.7 ps
     - the sign-off's, below

The whole sign-off run
======================

``signoff run signoff/deodar_uls.toml --record --out build/signoff/full``
(31 minutes, from 01:00 to 01:31) read SIGNOFF PASS: 28 checks pass, and
frozen, antenna, rebuilt, levels, faults and record have nothing to judge
(record because ``--record`` wrote the figures to ``runs/signoff.csv``
instead of comparing them). The lock check compared the project's lock
and passed. The console output is in ``rel3/signoff_summary.txt``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        17 of 17 items passed, 56 s
   PASS  mutants      2 of 2 items passed, 217 s
   PASS  gatesim      24 of 24 items passed, 309 s
   PASS  lvs          7 of 7 items passed, 371 s
   PASS  ir           2 of 2 items passed, 723 s
   PASS  electrical   13 of 13 items passed, 736 s
   PASS  slack        42 of 42 items passed, 740 s
   PASS  drc          3 of 3 items passed, 782 s
   PASS  clocks       19 of 19 items passed, 1477 s
   PASS  routing      6 of 6 items passed, 1836 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS deodar_uls: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

From its ``report.json``:

.. list-table::
   :header-rows: 1

   * - Item
     - rel1 (whole run)
     - rel3 (whole run)
   * - setup, worst over every mode and corner
     - +8.4 ps (func SS)
     - +5.6 ps (func SS, ``u_reorder_buffer.read_release_block[1]`` to ``link_next[1]``)
   * - hold at FF, func and shift
     - -9.0 ps, -23.1 ps
     - +6.9 ps, +6.5 ps (shift: ``south_rx_tdata[251]`` to ``south_beat_data[251]``)
   * - hold at SS and TT
     - func +24.6 and +8.8 ps; shift -0.8 and -13.0 ps
     - +32.6 and +17.3 ps in both modes
   * - slew and capacitance
     - 8 slew pins over at SS (worst 347 ps)
     - no pin over; worst slew 319 ps at SS (limit 320), worst load 19.09 fF (limit 23.04)
   * - clock pin slew at TT
     - 55.7 ps
     - 50.9 ps of 60
   * - static IR drop
     - VDD 1.80%, VSS 2.23%
     - VDD 1.86%, VSS 2.23%
   * - power, workload run at TT
     - 127.6 mW
     - 128.6 mW
   * - mutants
     - 28 of 30, control 20 of 20
     - 28 of 30, control 20 of 20 (the two space-gate survivors)
   * - coverage
     - pass
     - lines 99.75%, branches 99.73%

The worst slew, 319 ps at ``_088879_/Y`` against 320 ps, is the nearest
figure to its limit: the second pass's setup round keeps 10% under the
limits on its own estimate, and its route finish took back most of that
margin on this net.

The hand-off
============

``make handoff`` wrote the GDS, netlist, LEF, Liberty and SPEF at SS and FF,
the four resolved SDCs and the two pin orders. ``make handoff-check``
against the whole run's report (``rel3/handoff_check.txt``) read every
hand-off SDC in a plain timing session with only the hand-off netlist,
Liberty and SPEF: check_setup is clean, every port the timer reaches has
its -min and -max delay, and the worst setup and hold slack equal
sign-off's at SS and FF in both modes (4 passed, 0 failed). ``make
signoff`` ended with "every own check and the sign-off run passed".

Not run or not checked
======================

- The density check of ``make signoff`` reads ``4_cts`` only; the final
  database's 67.2% is from a run of the same script by hand.
- The four-state reset check of ``make signoff`` reads the synthesized
  netlist; the RTL run is in CI.
- The tree was routed with its tree estimate 11 ps over the 335 ps at
  which a tree is to be routed, on the strength of rel2m6's routed
  figures (above).
