==========================================
p1 and p2: first placements at 16 queues
==========================================

The first full-size placement (p1) used the RTL of commit b84f249 at
NUM_QUEUES 16, with global placement not timing driven so that it stays
short. The report stage gave::

   clk_in    setup   -597.7 ps (2087 failing)   hold     -5.6 ps (33 failing)
   clk_half  setup    161.9 ps (0 failing)   hold     12.6 ps (0 failing)
   clk_qtr   setup     94.3 ps (0 failing)   hold      6.8 ps (0 failing)
   ring_clk  setup    299.3 ps (0 failing)   hold     11.2 ps (0 failing)

The failing clk_in endpoints were read by group. The worst started at
``time_now`` and ran through the egress pick (a 24-bit compare), the
combinational ``head_take`` and the scheduler's pop logic into
``owned_count``, ``expired`` and the sequence table, at about -450 ps. The
next groups were the reorder buffer's partial-word merge (-272 ps), the local
ingress deadline add after the eAxC lookup (-248 ps), the scheduler's key
stage from ``head_slot`` (-229 ps), and the event pulses into the counters
(-183 ps). The RTL was changed at each of these causes: the pick is
registered and the take follows a cycle later, the scheduler keeps each
slot's urgency time in a register, the local ingress and reorder buffer gain
stages, and the events are registered beside the counters.

The same netlist placed with timing-driven global placement (p2) reached
-36.8 ps on clk_in with 133 failing endpoints, so placement, not only the
logic, decided most of p1's figure. Timing-driven global placement took
1,198 s against 79 s, so CI places without it and the full flow keeps it.

.. list-table::
   :header-rows: 1

   * - Run
     - clk_in WNS (ps)
     - clk_in TNS (ns)
     - Failing endpoints
     - Placed cells
     - Global placement (s)
   * - p1
     - -597.7
     - -271.4
     - 2,087
     - 97,203
     - 79
   * - p2
     - -36.8
     - -1.4
     - 133
     - 93,130
     - 1,198

Not checked in these runs: clock trees, routing and extracted parasitics.
