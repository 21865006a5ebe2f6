===============================================================
rel14: release run of badd0fa's RTL, and the clock leaf split
===============================================================

rel14 is ``make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record`` in a clean
clone of 685c054 in the build cache, with an empty build folder, on 12
threads pinned to cores 0 to 11, from 15:09 (UTC) on 2027-01-01. 685c054
holds release 1.3's RTL (badd0fa) and its flow. The clock leaf split
(``5_18_clock_leaf``) of 685c054 stops on a leaf net driven by a divided
clock's gate; the clone is brought to the commit that mends it before it
reaches that stage, and no commit between changes a file that an earlier
stage reads. At 17:20 the clone was brought to 7ae154f: make was stopped
at the start of the round ``5_7_eco_func_typ``, which had written nothing,
and the same ``make signoff`` was started again, so that make reads the
present rule of the split stage. It went on from that round; no stage
before it was built again. Excerpts are in ``rel14/``.

The clock leaf split
====================

The tree stage (``flow/cts.tcl``) puts the gates of the divided clocks at
the leaves: a leaf whose registers are all of one divided clock is driven
by a copy of that clock's gate (ICGx8DC) in place of a buffer, and the
copies' names begin with the gate's name. The clock leaf split copies the
driver of every leaf net with a register clock pin over 55 ps at TT for
the half of its registers further from the driver.

At 685c054 the stage took only buffers and stopped on any other driver
(``flow: clock leaf: net clk_half_30 is driven by ICGx8DC_ASAP7_75t_SL, not
a buffer``). At 16b2e1e and 7ae154f:

- the stage copies a gate as well as a buffer. A gate's copy takes the
  gate's clock, enable and test enable nets, and its name is the gate's
  name with ``_split_N`` after it. The constraints define clk_half and
  clk_qtr at the outputs of the clock gates whose names match
  ``*clock_generator*half_gate*`` and ``*clock_generator*qtr_gate*``
  (``constraints/func.sdc``), so a copy under the buffer's naming would
  clock its registers with clk_in. The enable and test enable nets lose
  their wires with the other changed nets. Any driver other than a buffer
  or a divided clock's gate still stops the stage.
- ``scripts/clock_leaf_check.tcl`` runs after the stage in a session of its
  own. It reads the split database with the functional constraints at SS,
  and for every split that the stage's log names, compares the clocks that
  reach the sinks that moved to the copy with those that reach the sinks
  that stayed. Each split must show one set of clocks, the same on both
  nets and not empty, and the count of splits must equal the count of
  copies in the database. On a failure the stage's database is removed
  and the stage fails.
- ``scripts/clock_leaf_trial.tcl`` runs the stage with its detailed route
  and antenna repair left out, so that the split can be seen on any routed
  stage in minutes and a few GB (the stage's detailed route took 2,875 s
  and 43.9 GB at 12 threads on rel9). No make target reads it.

Trial l1
--------

l1 is the trial on rel14's ``5_1_global_route``, which has no extraction,
so ``read_spef`` was left out as well and the slews come from pin loads
alone; at a limit of 15 ps that gives 351 nets over, 55 of them driven by
gates (32 of clk_half, 23 of clk_qtr), on 3 threads. Its database has no
wires on the changed nets and serves only the check.

.. list-table::
   :header-rows: 1

   * - Run on the same input
     - Result
   * - the stage of 685c054
     - stops at the 51st net, ``clk_qtr_27``, driven by
       ICGx8DC_ASAP7_75t_SL, not a buffer (the error of ``make signoff``)
   * - the stage of 16b2e1e
     - 351 copies (55 of gates, among them
       ``u_clock_generator.u_half_gate.u_cell_30_split_225`` for
       ``clk_half_30``), legalized with 10.9 um of largest displacement,
       2,327 nets to route again
   * - the check of 7ae154f on that database
     - pass: 351 of 351 splits, each copy's sinks reached by the same clock
       as the kept ones (clk_half or clk_qtr behind gates, clk_in behind
       buffers)
   * - the same check with every copy renamed outside the constraints'
       pattern (``CHECK_RENAME_COPIES=1``), the bad input
     - fails: 55 of 351 splits, each gate copy's sinks reached by clk_in

Trial l2
--------

l2 is the trial on rel14's ``5_2_route`` with its sign-off extraction at
TT, the wires that the stage reads, with the stage and check of 7ae154f on
3 threads (``rel14/leaf_trial_l2.txt``).

- At the stage's limit of 55 ps, no register clock pin is over, and the
  check passes with nothing split.
- At 40 ps, 170 pins on 17 nets are over. The worst of the gate-driven
  leaf nets is ``clk_half_30`` at 53.7 ps, the net on which ``make signoff``
  of 685c054 stopped at its second route finish. The stage copies the
  drivers of all 17 (4 gates: ``clk_qtr_8``, ``clk_half_30``,
  ``clk_half_34``, ``clk_half_26``), with 2.7 um of largest displacement
  and 110 nets to route again, and the check passes 17 of 17.

Trial l3
--------

l3 is the trial on rel14's ``5_17_eco2_route`` with its sign-off
extraction at TT, the input of rel14's own clock leaf split, at the
stage's limit of 55 ps (``rel14/leaf_trial_l3.txt``). 17 register clock
pins are over, all on ``clk_half_30``, the leaf net of a clk_half gate
copy, at up to 61.5 ps: over sign-off's 60 ps. This is the net on which
``make signoff`` of 685c054 stopped. The stage copies the gate
(``u_clock_generator.u_half_gate.u_cell_30_split_1``) for the far 20
registers, with 5 nets to route again: the split net, the copy's net,
and the gate's clock, enable and test enable nets. The check passes, and
fails on the same database with the copy renamed, whose registers are
then reached by clk_in. rel14's own stage split the same net in the same
way (``rel14/routing_and_repair.txt``).

The check of 16b2e1e compared register clock pins alone, and failed l1's
one split of a tree level net (``clknet_5_26__leaf_clk_core``, one
register among tree cell inputs), whose copy took no register; 7ae154f
compares every sink. ``rel14/leaf_trial_l1.txt`` has the lines.

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - rel14 (685c054, RTL of badd0fa)
   * - synthesis
     - 34,918.1 um2 with the macros
   * - floorplan stage, starting utilization
     - 56.45%
   * - tree stage, setup repair
     - -266.2 ps before (``u_reorder_buffer.u_free_list.link_walk_block[4]``),
       -21.3 ps after on 44 endpoints (``u_register_file.event_count[31]``)
   * - hold repair before routing
     - func 1,741 cells, -65.9 ps at FF before, +3.0 ps after; shift 618
       cells, -46.2 ps before, +4.8 ps after
   * - global route
     - no overflow (21.29% usage); setup -54.2 ps before repair, -11.8 ps
       after on 2 endpoints (``g_queue[3].u_queue_head.not_urgent``), 1,095 s
   * - detailed route, iterations 0 and 1
     - 6,588 violations left, 4,440 s at 12 threads, 41.4 GB peak
   * - first pass, on the sign-off extraction of ``5_2_route``
     - setup -14.8 ps at SS before, +5.6 ps estimated after (114 cells);
       hold -3.8 (func) and -12.8 ps (shift) at FF before, +12.0 ps
       estimated after (446 and 1,061 cells)
   * - first route finish
     - 0 violations (17,100, 5,704, 57, 2, 1, 1, 0 after its seven steps),
       4,604 s, 43.1 GB
   * - second pass, on the sign-off extraction of the first route finish
     - setup +2.6 ps at SS before, +7.8 ps estimated after (120 cells);
       hold +6.6 (func) and -3.9 ps (shift) at FF before, +12.0 ps
       estimated after (13 and 39 cells)
   * - second route finish
     - 0 violations (4,287, 1,717, 23, 0), no DRT-1231 stop, 4,131 s,
       42.6 GB
   * - clock leaf split, on the sign-off extraction of the second route
       finish
     - 17 register clock pins over 55 ps at TT, all on ``clk_half_30`` (up
       to 61.5 ps); its gate copied for the far 20 registers, 5 nets to
       route again; detailed route 64, 15, 8, 0 violations, 3,473 s, 43.1
       GB; the check in its rule passed (20 sinks of the kept net and 20 of
       the copy's, all reached by clk_half)
   * - threshold swap
     - setup +1.9 ps at SS before, +10.9 ps after (3 paths under the 10 ps
       margin, 62 cells swapped in one round)
   * - fill, GDS, hand-off views, reports
     - written

The figures up to global route equal e13's (CI's placed database of
8477edf, the same RTL, then 3 threads), figure for figure.

The second route finish's counts, 4,287 after its first step and 23
after its third, equal those that ``make signoff`` of 685c054 printed
before it stopped at the clock leaf split elsewhere.

Resumed run and the own checks
==============================

The landing of eae8819 stopped rel14 in the detailed route of the clock
leaf split. In the next session the clone, whose build folder had
survived, was brought to eae8819 (README and runs/ only) and the same
``make signoff`` was started again at 21:20 on 2027-01-01; make went on
from ``5_17_eco2_route``. That first try was killed by the kernel's
out-of-memory handler after 1,406 s of the split's detailed route (41.7
GB), while two bench builds of the owed walk mend ran beside it. The
builds were moved to a higher out-of-memory score and the same ``make
signoff`` was started again at 21:53; the stage ran in full from its
input. Its check, the threshold swap, fill, the GDS, the hand-off views,
the own checks, the whole sign-off run and the hand-off check followed
(``rel14/own_checks.txt``, ``rel14/signoff_summary.txt``,
``rel14/handoff_check.txt``):

.. code-block:: text

   clock leaf check: pass: 1 splits, the moved sinks of each clocked as the kept ones
   flow: vt swap after: setup 10.9 ps at SS, 62 cells swapped (listed in build/flow/reports/vt_swap.txt)
   SCANFLUSH PASS
   DIVIDERS PASS
   clocks: slow_func PASS skew clk_core: 79.1 ps, limit 80 ps
   MUTANT PROOF PASS: 2 of 2 mutants differ at the grant and at the ports
   SIGNOFF OPEN deodar_uls (not signed off): 26 passed; open: size; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   handoff_check: 4 passed, 0 failed
   signoff: every own check and the sign-off run passed

.. list-table:: rel14's whole sign-off run beside rel9's
   :header-rows: 1

   * - Figure
     - rel14 (badd0fa)
     - rel9 (d8145c6)
   * - Setup at SS (func)
     - +10.934 ps
     - +12.344 ps
   * - Hold at FF
     - +3.851 ps
     - +3.883 ps
   * - Clock pin slew at TT
     - 46.336 ps, 0 of 14,947 pins over 60 ps
     - 52.742 ps, 0 of 14,697
   * - IR drop, VDD and VSS
     - 1.93%, 2.23%
     - 1.80%, 2.23%
   * - Power on the workload run
     - 129.7 mW
     - 128.4 mW
   * - Synthesized cells, buffers and ties aside (size)
     - 81,756 (open)
     - 81,212 (open)
   * - Placed instances (``scripts/cell_counts.tcl``)
     - 101,904 (595 tree, 3,918 hold)
     - 100,851 (584 tree, 3,269 hold)
   * - Verdict
     - SIGNOFF OPEN, size open, 26 checks pass
     - SIGNOFF OPEN, size open, 26 checks pass

The skew of clk_core at SS, 79.1 ps, is 0.9 ps inside its limit (rel9
read 55.5 ps). Its earliest pin is ``u_reorder_buffer.access_row[7]`` at
244.3 ps and its latest an SRAM clock pin at 323.5 ps; the cause of the
early pin was not traced.

rel15
=====

rel15 is the release run of dd8c418, which adds the mend of the owed walk
(``b3_owed_walk.rst``) to badd0fa: ``make signoff NUM_CORES=12
SIGNOFF_FLAGS=--record`` in a clean clone of dd8c418, on cores 0 to 11
from 00:03 on 2027-01-02. At the start of its detailed route, at 00:53, its
processes were stopped, since rel14's whole sign-off run beside it used up
to 16 GB and the detailed route needs about 43 GB. They were continued when
rel14's ``make signoff`` ended, and the landing stopped the run in its
detailed route.

.. list-table::
   :header-rows: 1

   * - Stage
     - rel15 (dd8c418)
     - rel14 (badd0fa)
   * - synthesis
     - 34,838.6 um2 with the macros
     - 34,918.1 um2
   * - floorplan stage, starting utilization
     - 56.33%
     - 56.45%
   * - hold repair before routing
     - func 1,306 cells, -51.6 ps at FF before, +2.6 ps after; shift 1,625
       cells, -46.1 ps before, +4.6 ps after
     - func 1,741 cells, +3.0 ps after; shift 618 cells, +4.8 ps after
   * - global route
     - no overflow (21.21% usage), setup -11.7 ps after the repair
     - no overflow (21.29%), -11.8 ps after

Not run
=======

rel15's detailed route and every stage after it. A later session runs the
same ``make signoff`` in the same clone if the build cache survives (make
goes on from ``5_1_global_route``), or in a new clean clone of main.
