=====================================================
rel4: release 1.2
=====================================================

Run rel4 is the release run of 1.2. It is ``make signoff NUM_CORES=10
SIGNOFF_FLAGS=--record`` in a fresh clone of main at 7e4cf79 beside the
project's checkout, with an empty build folder, so that the sign-off lock
check compares. Every stage, from synthesis to the whole sign-off run and
the hand-off check, ran at that one commit on 10 threads pinned to cores 0
to 9, from 14:49 (UTC) on 2026-12-28. Its synthesis and placement, and the
pick loop paths on the placed database, are in ``pick_loop.rst``.

The clock trees and the hold repair before routing
==================================================

The trees are built as in rel3 (SLVT clock cells, the nets between tree
cells on M6 and M7): 47 ``clk_half`` and 55 ``clk_qtr`` gates, 337 register
leaf nets of ``clk_core``, and the SRAM taps settled in four rounds. The
scan order stage:

.. code-block:: text

   flow: before reorder: 783 shift paths step up by more than the tolerance (worst 38.0 ps), 702 scan inputs below 5 ps of hold slack at FF, 417 below 0, 53668 um of flop-to-flop distance
   flow: after reorder: 4 shift paths step up by more than the tolerance (worst 7.7 ps), 28 scan inputs below 5 ps of hold slack at FF, 13 below 0, 34371 um of flop-to-flop distance

.. list-table:: Hold repair before routing (``4_3_hold``, ``4_cts``)
   :header-rows: 1

   * - Mode
     - Hold cells, rel4
     - Worst hold at FF before, after (ps), rel4
     - rel3
   * - func
     - 1,475 (405 HB4xp67, 1,070 BUFx2)
     - -55.7, +2.5
     - 1,351 cells; -61.5, +3.9
   * - shift
     - 270 (33 HB4xp67, 237 BUFx2)
     - -48.6, +5.0
     - 1,277 cells; -45.7, +4.4

The densest 10 um window of the west zone is 66.5% at (2.2, 112.0) um
after both rounds (rel3 66.8%).

Routing and the repair rounds
=============================

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Peak memory (GB)
     - Result
   * - global route
     - 455
     - 3.0
     - no overflow (20.4% usage), setup -8.0 ps at SS on estimated wires
       after repair (``u_register_file.event_count[159]``)
   * - detailed route, iterations 0 and 1
     - 1,980
     - 40.1
     - 35,180, then 6,321 violations (rel3 5,885)
   * - six repair rounds on the sign-off extraction of ``5_2_route``
     - 310
     - 3.0
     - below
   * - route finish
     - 2,366
     - 41.8
     - 17,164, 4,973, 65, 6, 6, then 0 violations
   * - six repair rounds on the sign-off extraction of ``5_9_eco_route``
     - 303
     - 3.0
     - below
   * - pin access (the two listed pins)
     - 40
     - 2.4
     - 35 cells around them, 79 nets to route again
   * - route finish of the second pass
     - 4,515
     - 40.5
     - stopped three times with DRT-1231 and went on by itself; the fourth
       try ended at 2,632, 778, 2, then 0 violations

The first pass, on the sign-off extraction of ``5_2_route``:

.. code-block:: text

   flow: eco func slow before: setup -12.5 ps, hold 20.3 ps, 49 slew and 8 capacitance pins over
   flow: eco func slow after repair, new wires estimated: setup 6.8 ps, hold 20.3 ps, 20 slew and 0 capacitance pins over
   flow: eco func slow setup: 100 new, moved or resized cells, 202 with their neighbours, 333 nets to route again
   flow: eco func fast before: setup 267.1 ps, hold -9.8 ps, 0 slew and 8 capacitance pins over
   flow: eco func fast hold: 557 new, moved or resized cells, 1426 with their neighbours, 3088 nets to route again
   flow: eco shift fast before: setup 3920.5 ps, hold -19.5 ps, 0 slew and 8 capacitance pins over
   flow: eco shift fast hold: 1569 new, moved or resized cells, 3508 with their neighbours, 5911 nets to route again
   flow: eco shift slow before: setup 3857.0 ps, hold 34.6 ps, 55 slew and 8 capacitance pins over
   flow: eco func typ before: setup 212.1 ps, hold 20.5 ps, 0 slew and 8 capacitance pins over
   flow: eco shift typ before: setup 3898.2 ps, hold 20.5 ps, 0 slew and 8 capacitance pins over

The shift round at FF changed 1,569 cells against rel3's 286: the hold
round of the tree stage added 270 shift hold cells where rel3's added
1,277, so more of the shift hold repair fell to the routed database. The
second pass, on the sign-off extraction of the first route finish:

.. code-block:: text

   flow: eco func slow before: setup -2.1 ps, hold 29.7 ps, 2 slew and 0 capacitance pins over
   flow: eco func slow after repair, new wires estimated: setup 5.8 ps, hold 29.7 ps, 0 slew and 0 capacitance pins over
   flow: eco func slow setup: 71 new, moved or resized cells, 166 with their neighbours, 334 nets to route again
   flow: eco func fast before: setup 257.5 ps, hold 3.2 ps, 0 slew and 0 capacitance pins over
   flow: eco func fast after repair, new wires estimated: setup 257.5 ps, hold 6.4 ps, 0 slew and 0 capacitance pins over
   flow: eco shift fast before: setup 3921.4 ps, hold 0.3 ps, 0 slew and 0 capacitance pins over
   flow: eco shift fast after repair, new wires estimated: setup 3921.4 ps, hold 6.2 ps, 0 slew and 0 capacitance pins over
   flow: eco shift slow before: setup 3859.4 ps, hold 28.2 ps, 0 slew and 0 capacitance pins over

The route finish of the second pass stopped three times at a pin without
an access point and the stage handled each as e224c1f intends
(``rel4/route_finishes.txt``): each stop adds the pin to the stage's own
list, and the next try starts from ``5_16_pin_access`` with the wires taken
off around every listed pin. The fourth try (try 3 of at most 4 retries)
ended with no violation. The three pins, none of them on a net that the
rounds changed, are the scan enable of two flops and the data input of one:

.. code-block:: text

   flow: route finish: DRT-1231 at u_local_ingress.u_beat_buffer.slot_data[1][68]$_DFFE_PP_/SE; taking the wires off around 1 pins
   flow: route finish: DRT-1231 at u_deadline_scheduler.g_queue[6].u_queue_head.remaining[3]$_SDFF_PN1_/SE; taking the wires off around 2 pins
   flow: route finish: DRT-1231 at u_bypass_buffer.record_row_table[11][2]$_DFFE_PP_/D; taking the wires off around 3 pins
   flow: route finish: 0 violations left, listed in build/flow/reports/5_17_eco2_route_drc.rpt

The three stopped tries and their pin access steps took about 2,900 s (16:36 to 17:25) of the stage's 4,515 s. A rebuild of 7e4cf79
repeats them, since the stages repeat at a fixed thread count; listing the
three pins in ``flow/route_access_pins.txt`` would save that time but
changes the input of ``5_16_pin_access``, so it is left to a later commit
and run.

The finish stage and the final database
=======================================

The finish stage filled the database and wrote GDS at 7e4cf79 with no stop.
``scripts/cell_counts.tcl`` on ``final`` and on ``4_cts``:

.. list-table::
   :header-rows: 1

   * - Kind
     - rel4, ``4_cts``
     - rel4, ``final``
     - rel3, ``final``
   * - logic cells
     - 95,595
     - 95,926
     - 94,275
   * - tree cells
     - 588
     - 592
     - 594
   * - hold cells
     - 1,745
     - 3,889
     - 3,245
   * - macros
     - 18
     - 18
     - 18
   * - placed instances
     - 97,946
     - 100,425
     - 98,132

The repair rounds on the routed database added 2,144 hold cells (rel3 617),
most of them in the shift round at FF of the first pass (above).
``scripts/check_density.tcl`` by hand on ``final``: the densest 10 um window
of the west zone is 69.3% full at (2.2, 109.3) um, against 70% (rel3
67.2%); the density check of ``make signoff`` reads ``4_cts``, 66.5%.

Own checks
==========

``make signoff`` ran the own checks (``rel4/own_checks.txt``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan, utilization and scan (``check-floorplan``)
     - pass (56.78% at the start, 57.68% placed; 16 chains hold all 14,727 scan flops)
   * - west zone density (``density``, on ``4_cts``)
     - pass, 66.5% at (2.2, 112.0) um; 69.3% on ``final`` by hand
   * - SLVT share (``final-vt-share``)
     - pass, 0.6% of 100,407 cells
   * - four-state reset check on the synthesized netlist (``xcheck``)
     - pass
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
     - rel3 (SS / FF)
     - rel4 (SS / FF)
     - Limit
   * - clk_in insertion
     - 318.0 / 226.6 ps
     - 313.0 / 221.9 ps
     - 350 ps
   * - clk_half insertion
     - 313.6 / 222.6 ps
     - 310.7 / 220.6 ps
     - 420 ps
   * - clk_qtr insertion
     - 323.3 / 232.3 ps
     - 318.6 / 228.1 ps
     - 420 ps
   * - clk_core skew
     - 64.6 / 55.9 ps
     - 57.5 / 51.7 ps
     - 80 ps
   * - clk_half, clk_qtr, ring_clk skew at SS
     - 51.4, 62.3, 35.4 ps
     - 41.8, 50.9, 29.5 ps
     - 80 ps
   * - crossings at SS (clk_in to clk_half, clk_in to clk_qtr, clk_half to
       clk_in, clk_qtr to clk_in)
     - 26.1, 32.5, 44.7, 57.0 ps
     - 22.0, 33.4, 40.4, 41.3 ps
     - 80 ps

The whole sign-off run
======================

``signoff run signoff/deodar_uls.toml --record --out build/signoff/full``
read SIGNOFF PASS: 28 checks pass, and frozen, antenna, rebuilt, levels,
faults and record have nothing to judge (record because ``--record`` wrote
the figures to ``runs/signoff.csv`` instead of comparing them). The lock
check compared the project's lock and passed. The console output is in
``rel4/signoff_summary.txt``. From its ``report.json``:

.. list-table::
   :header-rows: 1

   * - Item
     - rel3 (whole run)
     - rel4 (whole run)
   * - setup, worst over every mode and corner
     - +5.6 ps (func SS, ``u_reorder_buffer.read_release_block[1]`` to ``link_next[1]``)
     - +1.2 ps (func SS, ``u_egress_framer.u_section_aligner.none_popped`` to ``u_egress_framer.slot[259]``)
   * - hold at FF, func and shift
     - +6.9 ps, +6.5 ps (shift: ``south_rx_tdata[251]`` to ``south_beat_data[251]``)
     - +2.4 ps in both (``bypass_read_row[29]`` to ``addr_in[5]`` of bypass bank 3)
   * - hold at SS and TT
     - +32.6 and +17.3 ps in both modes
     - +28.7 (func) and +28.6 ps (shift) at SS, +14.4 ps at TT in both modes
   * - slew and capacitance
     - no pin over; worst slew 319 ps at SS (limit 320), worst load 19.09 fF
     - no pin over; worst slew 302 ps at SS, worst load 18.39 fF (limit 23.04)
   * - clock pin slew at TT
     - 50.9 ps of 60
     - 47.3 ps of 60
   * - static IR drop
     - VDD 1.86%, VSS 2.23%
     - VDD 1.80%, VSS 2.23%
   * - power, workload run at TT
     - 128.6 mW
     - 128.8 mW
   * - bench figures
     - one-beat not measured
     - north 100%, cut-through 4 cycles, one-beat 100.00%, 6 idle cycles
       for 7 expired sections
   * - mutants
     - 28 of 30, control 20 of 20
     - 28 of 30, control 20 of 20 (the two space-gate survivors)
   * - coverage
     - lines 99.75%, branches 99.73%
     - lines 99.75%, branches 99.59%

Release 1.1's worst paths are better on rel4: ``scripts/release_paths.tcl``
on rel4's hand-off views (``rel4/worst_paths.txt``) gives +24.3 ps for
``read_release_block[1]`` to ``link_next[1]`` (rel3 +5.6) and +15.4 ps at
FF in shift for ``south_beat_data[251]`` (rel3 +6.5). The block's worst
slack is smaller than rel3's on other paths, though: setup +1.2 ps at the
section aligner's pop into the egress beat slots, and hold +2.4 ps at FF
at an address input of bypass bank 3, a macro whose timing view is
typical only, so that figure is an estimate. The second pass's hold round
at FF had lifted every hold path to its 6 ps margin on its own estimate
(6.4 ps func, 6.2 ps shift), and its route finish took back 4 ps on this
one. Both are inside their limits, but neither is as good as rel3's
worst; that is open (below).

The hand-off
============

``make handoff`` wrote the GDS, netlist, LEF, Liberty and SPEF at SS and
FF (each corner in a run of its own), the four resolved SDCs and the two
pin orders. ``make handoff-check`` (``rel4/handoff_check.txt``) read every
hand-off SDC in a plain timing session with only the hand-off netlist,
Liberty and SPEF: check_setup is clean, every port the timer reaches has
its -min and -max delay, and the worst setup and hold slack equal
sign-off's at SS and FF in both modes (4 passed, 0 failed). ``make
signoff`` ended with "every own check and the sign-off run passed" at
18:50, 4 h 0 min after it started.

Open, not run or not checked
============================

- The worst setup and hold slack of the block (+1.2 and +2.4 ps) are
  smaller than rel3's (+5.6 and +6.5 ps), at paths other than rel3's
  worst. No repair was tried on them in this run.
- The second route finish stopped three times with DRT-1231 (above); the
  three pins are not yet in ``flow/route_access_pins.txt``.
- The density check of ``make signoff`` reads ``4_cts`` only; the final
  database's 69.3% is from a run of the same script by hand, 0.7 points
  under the limit.
- The four-state reset check of ``make signoff`` reads the synthesized
  netlist; the RTL run is in CI.
