=========================================
rel7: release 1.3, not yet run to the end
=========================================

Run rel7 is the release run of 1.3, the five port mends. It is ``make
signoff NUM_CORES=10 SIGNOFF_FLAGS=--record`` in a fresh clone of 3564fe7
beside the project's checkout, with an empty build folder, on 10 threads
pinned to cores 0 to 9, from 02:30 (UTC) on 2026-12-30. This record gives
the stages that had ended when it was written; the run was still in the route finish of its second repair pass when the
session that started it stopped, which ends the run.

Synthesis and placement
=======================

Synthesis gives 34,900.9 um2 with the macros (release 1.2's RTL:
34,846.6 um2, run t0). The floorplan stage and the floorplan check read:

.. code-block:: text

   flow: cells 12590 um2, macros 23876 um2
   flow: core 254.178 x 254.340 um, aspect 1.001, starting utilization 56.41%
   PASS start_utilization: 56.87% (cells, taps and macros over 64648 um2), 56% within 1 point

(the check's line is from the CI dry run of 3564fe7, whose synthesis and
scan insertion are the same stages). Placement:

.. code-block:: text

   flow: cells 94612
   flow: buffers_and_inverters 19815
   flow: flops 14819
   flow: taps 10282

The clock trees and the hold repair before routing
==================================================

.. code-block:: text

   flow: after reorder: 0 shift paths step up by more than the tolerance (worst 4.9 ps), 31 scan inputs below 5 ps of hold slack at FF, 12 below 0, 33446 um of flop-to-flop distance
   flow: clk_half: 48 gates (ICGx8DC_ASAP7_75t_SL), 16 of them in place of a leaf buffer
   flow: clk_qtr: 53 gates (ICGx8DC_ASAP7_75t_SL), 10 of them in place of a leaf buffer
   flow: clk_core has 340 register leaf nets

The setup repair of the tree stage (``4_2_setup``) left one endpoint:

.. code-block:: text

       final |       2 |     159 |      135 |      0 |   109 |    +0.0% |  -15.514 |   -96711.1 |      -15.5 |      1 | u_register_file.event_count\[191\]$_SDFFE_PP0P_/D

that is, the top bit of event counter 5 behind its 32-bit increment, a
path that the mends do not touch; rel4 read the same kind of path at
global route (``event_count[159]``, -8.0 ps). The hold repair:

.. code-block:: text

   flow: 1427 hold cells added in the func mode, 116.0 um2: 412 HB4xp67_ASAP7_75t_L, 1015 BUFx2_ASAP7_75t_L
   flow: worst hold slack at FF -62.1 ps before the repair, 2.6 ps after
   flow: 1306 hold cells added in the shift mode, 97.1 um2: 65 HB4xp67_ASAP7_75t_L, 1241 BUFx2_ASAP7_75t_L
   flow: densest 10 um window of the west zone 66.2% at (2.2, 103.4) um, 64.8% before the repair
   flow: worst hold slack at FF -35.7 ps before the repair, 4.8 ps after

Routing and the first repair pass
=================================

Global route: no overflow, 20.5% usage (rel4 20.4%), setup -9.3 ps at SS
on estimated wires after repair, at ``event_count[191]``. The detailed
route's first two iterations took 5,175 s and 39.9 GB (rel4: 1,980 s,
40.1 GB); the cause of the longer run was not looked into. The first pass
of repair rounds, on the sign-off extraction of ``5_2_route``:

.. code-block:: text

   flow: eco func slow before: setup -27.5 ps, hold 11.0 ps, 31 slew and 6 capacitance pins over
   flow: eco func slow after repair, new wires estimated: setup 5.8 ps, hold 11.0 ps, 2 slew and 0 capacitance pins over
   flow: eco func slow setup: 113 new, moved or resized cells, 236 with their neighbours, 379 nets to route again
   flow: eco func fast before: setup 246.4 ps, hold -9.6 ps, 0 slew and 6 capacitance pins over
   flow: eco func fast after repair, new wires estimated: setup 246.4 ps, hold 12.0 ps, 0 slew and 6 capacitance pins over
   flow: eco shift fast before: setup 3930.4 ps, hold -6.3 ps, 0 slew and 6 capacitance pins over
   flow: eco shift fast after repair, new wires estimated: setup 3930.4 ps, hold 12.0 ps, 0 slew and 6 capacitance pins over
   flow: eco shift slow before: setup 3878.2 ps, hold 35.2 ps, 29 slew and 6 capacitance pins over
   flow: eco func typ before: setup 198.5 ps, hold 20.5 ps, 0 slew and 6 capacitance pins over
   flow: eco shift typ before: setup 3914.6 ps, hold 20.5 ps, 0 slew and 6 capacitance pins over

The worst setup endpoint before the round was ``u_egress_framer.slot[316]``
(-8.4 ps at the repair's start), on the section aligner's path into the
egress slots that was also release 1.2's worst.

The route finish of the first pass ended with no violation:

.. code-block:: text

   flow: route finish: step offset 0 costs 8/32/8 mode 3: 11849 violations, 1708 s
   flow: route finish: step offset 0 costs 8/32/8 mode 0: 3185 violations, 1872 s
   flow: route finish: step offset -1 costs 8/32/8 mode 0: 27 violations, 461 s
   flow: route finish: step offset -4 costs 8/32/8 mode 0: 0 violations, 71 s

The second pass, on the sign-off extraction of that route finish:

.. code-block:: text

   flow: eco func slow before: setup 6.4 ps, hold 35.4 ps, 2 slew and 0 capacitance pins over
   flow: eco func slow after repair, new wires estimated: setup 12.6 ps, hold 35.4 ps, 0 slew and 0 capacitance pins over
   flow: eco func fast before: setup 247.2 ps, hold 4.9 ps, 0 slew and 0 capacitance pins over
   flow: eco shift fast before: setup 3933.3 ps, hold 3.6 ps, 0 slew and 0 capacitance pins over


Not run or not read
===================

The second route finish, fill, the final database and GDS, the hand-off
views, the own checks (floorplan, density, SLVT share, four-state check on
the netlist, scan flush, dividers, clocks, mutant proof), the whole sign-off
run and the hand-off check had not run. No layout picture of rel7 exists;
``runs/routed.png`` is still rel4's.
