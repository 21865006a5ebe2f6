=========================================
r7: the repair chain's route finished
=========================================

Run r7 took the database of r6's last repair round (``5_8_eco_shift_typ``
of the trial e3c, 191 router violations after three detailed routing
iterations; see ``r5_first_routed.rst``) to a finished route, with the two
far ring_clk leaf buffers moved to their registers on the way, and through
the grid repair, fill and GDS to a whole sign-off run. The scripts are
those of c682541. The clock move and the route finish were run as the
command lines of the ``clock-eco`` and ``route-finish`` rules of that
commit, with the same variables, before the rules were written (4 threads
for the move, 8 for the route); the grid repair and the finish ran as
``make grid-repair GRID_FROM=5_8b_route_finish`` and ``make
build/flow/results/final.gds ROUTED=5_9_grid``, at 8 threads.

The clock move
==============

``flow/clock_eco.tcl`` applies the tree stage's rule (a tree buffer more
than 40 um from the centre of the registers that it clocks moves there) to
a routed database whose tree predates the rule. On r6 it moved
``clkbuf_4_14__f_clk_ring`` 78 um to the centre of its 9 registers and
``clkbuf_4_15__f_clk_ring`` 57 um to the centre of its 7, the two leaf
buffers that stood south of the ``ring_out_data`` registers at the north
edge, whose clock pins saw up to 77.6 ps of slew at TT in sign-off on r6
(14 pins over 60 ps). With every other cell locked, legalizing them moved
them 2.2 um in all. Their three nets (``clknet_3_7_0_clk_ring`` and the two
leaf nets) lost their wires and got new guides (117 s, 2.7 GB).

The route finish
================

A new ``detailed_route`` on a routed database runs the router's whole
schedule of up to 64 iterations again, whose first two visit every region
(on e3c they took 32.5 and 28.8 minutes, and the third 2.7).
``flow/route_finish.tcl`` instead opens the router in single steps
(``detailed_route -single_step_dr``) and keeps the wires: a first step that routes only unrouted nets and checks every
region, then repair steps that rip up the nets at the violations, with the
offsets and the rising costs of the router's later iterations, until no
violation is left, 14 steps bring no progress, or ``ROUTE_FINISH_STEPS``
(40) steps have run. Figures from the stage's log
(``build/flow/logs/5_8b_route_finish.log``):

.. list-table::
   :header-rows: 1

   * - Step
     - Rip-up
     - Offset
     - Costs (DRC, marker, fixed shape)
     - Violations after
     - Wall time
   * - 1
     - unrouted nets only
     - 0
     - 8, 32, 8
     - 194
     - 26.0 min
   * - 2
     - nets at violations
     - 0
     - 8, 32, 8
     - 34
     - 32.8 min
   * - 3
     - nets at violations
     - -1
     - 8, 32, 8
     - 21
     - 2.9 min
   * - 4
     - nets at violations
     - -2
     - 8, 32, 8
     - 21
     - 2.4 min
   * - 5
     - nets at violations
     - -3
     - 8, 32, 8
     - 1
     - 6.6 min
   * - 6 to 19
     - nets at violations
     - -4 to -6, then 0 to -6 and 0 to -3
     - 8, 32, 8 to 32, 128, 32
     - 1
     - 0 to 25 s each

The first step found r6's 191 violations and 3 at the moved buffers'
nets. The second step visited every region again, as e3c's second
iteration did; the router skipped the regions without violations only from
the third step on. The stage stopped after 14 steps without progress,
83 minutes in all with pin access and track assignment, at a peak
resident size of 38.9 GiB.

The violation left is the one that r5 kept after all 64 iterations: an M4
spacing at (130.736, 44.136) to (130.760, 44.184) um between the
obstruction of the descriptor SRAM ``g_macro[1]`` and the ``read_data[0]``
wire of ``g_macro[0]``. The two macros abut: ``g_macro[0]`` spans y = 2.184
to 44.184 um and ``g_macro[1]`` 44.184 to 86.184 um, both R180 with their
pins on the east edge, so the top read data pin of the lower macro lies
within the spacing of the upper one's obstruction. The macro placement now
leaves 1 um between the macros of a column (bfa4759: the upper macro at
45.192 um), which the macro placement stage was run with but the flow has
not routed.

Grid repair, fill and GDS
=========================

The grid repair replaced the 2,008 tall V5 and V6 vias at the 1,004 stacks
by 4,016 of 8 rows, removed the 1,004 M6 fills between their pads and
shortened the V7 column by one row (30 s). The finish placed 778,491
filler cells and wrote the final database, DEF and netlist (92 s), and the
GDS rule streamed it (29 s).

Whole sign-off run
==================

``signoff run signoff/deodar_uls.toml --record -j 7 --out
build/signoff/full`` ran whole on r7's final database, in both modes at SS,
TT and FF, in a checkout of 190c86c, whose pending rows listed the router's
M4 spacing and the shift-mode hold at FF and no longer listed the clock pin
slew (97 minutes; ``r7/signoff_whole_r7.txt``, and the items of its
slack, electrical and clocks checks in ``r7/signoff_items_r7.txt``). It
ended in SIGNOFF FAIL: 25 checks passed, routing was open on its pending
row, and slack failed only on that row for the shift-mode hold, which had
nothing under it.

.. list-table::
   :header-rows: 1

   * - Check
     - r7
     - r5g
   * - size, design, bench, coverage, mutants, equiv, rtl, goals
     - pass
     - pass
   * - structure, crossings
     - pass
     - pass
   * - gatesim, power, ir
     - pass (127.4 mW at TT; IR drop 1.41% and 1.69%)
     - pass (IR drop 1.41% and 1.69%)
   * - placement, grid, macros, lvs, drc, parasitics, corners
     - pass
     - pass
   * - sdc, constrained, exceptions
     - pass (12 exceptions over 190 endpoints)
     - pass
   * - slack
     - every item passes; fail on the pending row for hold in shift at
       FF, which had nothing under it
     - open: setup -14.5 ps at 6 endpoints, hold misses at 172
       endpoints over the modes and corners
   * - electrical
     - pass: no pin over; worst slew 319.2 ps (limit 320), worst
       capacitance 22.67 fF (limit 23.04)
     - open: 31 slew and 7 capacitance pins over
   * - clocks
     - pass, 19 of 19: clock pin slew at TT 58.8 ps (limit 60), worst
       ``u_local_ingress.u_beat_buffer.entry_data[1][23]$_DFFE_PP_/CLK``
     - fail: 77.6 ps at 14 ring_clk pins
   * - routing
     - open: the router's M4 spacing at the descriptor SRAMs; no open, no
       short, nothing above M7
     - the same
   * - record
     - not applicable: 15 figures written to ``runs/signoff.csv``
     - fail, on a stale pending row
   * - levels, faults, antenna, lock, frozen, rebuilt
     - not applicable
     - not applicable

Worst slack of each mode and corner on r7, in ps, from the run's items:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup
     - Hold
     - Worst hold path
   * - func SS
     - +6.4
     - +23.0
     - ``south_rx_tdata[506]`` to ``south_beat_data[506]``
   * - func TT
     - +196.4
     - +10.9
     - ``north_tx_tdata[262]`` to ``north_tx_tdata[264]`` (scan input)
   * - func FF
     - +249.0
     - +3.1
     - ``u_reorder_buffer.access_row[1]`` to a reorder SRAM address pin
   * - shift SS
     - met
     - +9.7
     - ``scan_in[3]`` to a queue head register
   * - shift TT
     - met
     - +5.5
     - ``scan_in[3]`` to a queue head register
   * - shift FF
     - met
     - +2.0
     - ``ring_in_valid`` to ``ring_out_data[59]``

The shift-mode hold at FF, -4.7 ps at 3 endpoints on r6, is met: the
``ring_out_data`` registers are now clocked by the moved buffer beside
them. With the row removed (974e3d3), ``signoff run --only slack`` on r7
reads slack PASS (``r7/signoff_slack_r7.txt``).

Own checks
==========

On r7's final database and netlist, with the hand-off SPEF of each corner
(``make clocks scan-flush dividers final-vt-share``): ``SCANFLUSH PASS``
(16 chains, 14,722 scan flops, lengths as on r5), ``DIVIDERS PASS`` (23 of
23), SLVT 0.0% of 106,886 cells, and ``CLOCKS FAIL``, as on r5: at SS
clk_core skew 98.9 ps, insertion 455.1, 460.1 and 492.6 ps on clk_in,
clk_half and clk_qtr, and all four crossing directions over 80 ps (96.5
to 117.9 ps); at FF only clk_qtr to clk_in (82.3 ps). Excerpts:
``r7/clocks_slow_func.txt``, ``r7/clocks_fast_func.txt`` and
``r7/crossings_summary.txt``. Against r5 the figures moved by at most
3.2 ps (clk_half insertion at SS, 463.3 to 460.1 ps); the worst slew at a
ring_clk register clock pin is 31.3 ps at SS in this report.

The flow of main to global routing and two router iterations (f2)
=================================================================

Run f2 took the flow of 190c86c (f1's changes, and 1 um between the two
stacked descriptor SRAMs) from the floorplan database of a clean clone of
24de0c5 through global routing, at 4 threads: no overflow (20.54% usage on
M2 to M7), setup +3.6 ps at SS on the global routes (f1: +3.7), and 6,722
and 4,769 hold buffers from the two hold repairs (11,491; f1: 11,195). The
upper descriptor SRAM stands at 45.192 um, 1.008 um above the lower one.
Its detailed routing then ran with the stage of 6114a97 and
``FLOW_ROUTE_ITERATIONS=1`` at 8 threads: 38,899 violations after
iteration 0 (39.8 minutes; r5: 38,676) and 8,259 after iteration 1 (46.9
minutes; r5: 8,709), 96.6 minutes in all at a peak resident size of 38.7
GiB, with no antenna violation. Its database is kept as
``5_2_route_iter1``, for ``make route-finish
ROUTE_FINISH_FROM=5_2_route_iter1 ROUTE_FINISH_TO=5_2_route`` to finish;
no sign-off check has read it.
