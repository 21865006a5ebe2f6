==========================================
p4: placement at 8 queues, commit 6139c25
==========================================

Run p4 took commit 6139c25 (NUM_QUEUES 8) through the flow with
timing-driven global placement (``make place flow-report``, 6 threads). The
RTL carried the fixes that p1 called for: the registered pick, the
scheduler's urgency registers, the staged local ingress and reorder buffer,
and the registered counter events. The report stage gave::

   clk_in    setup     35.1 ps (0 failing)   hold     -6.0 ps (52 failing)
   clk_half  setup    146.1 ps (0 failing)   hold      9.6 ps (0 failing)
   clk_qtr   setup    301.3 ps (0 failing)   hold      6.8 ps (0 failing)
   ring_clk  setup    294.0 ps (0 failing)   hold     11.3 ps (0 failing)
   Design area 34982 um^2 57% utilization.

Setup is met on every clock with ideal clocks and placement parasitics, so
the bound of 5% of the period (-50 ps on clk_in) holds with margin. The 52
hold misses at the fast corner, none worse than -6.0 ps, are left to the
hold repair after the clock tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - p1 (16 queues, not timing driven)
     - p2 (16 queues, timing driven)
     - p4 (8 queues, timing driven)
   * - clk_in setup WNS (ps)
     - -597.7
     - -36.8
     - +35.1
   * - clk_in TNS (ns)
     - -271.4
     - -1.4
     - 0.0
   * - Hold WNS, fast corner (ps)
     - -5.6
     - -4.3
     - -6.0
   * - Placed cells (taps included)
     - 97,203
     - 93,130
     - 70,976
   * - Core (um)
     - 258.7 x 258.9
     - 258.7 x 258.9
     - 248.6 x 248.7

The floorplan check passed on the CI placement of the same commit (not
timing driven): start utilization 56.44%, placed 57.36%, aspect 1.000, both
macro rows in the planned order, every macro's pins facing its logic across
a 10 um channel, pins on their planned edges, 16 chains within their
domains. ``signoff run --early`` on that placement gave SIGNOFF PARTIAL with
lock, placement, sdc, constrained and exceptions passing.

The four-state reset check failed on the synthesized netlist of this commit:
``north_tx_tvalid`` read unknown in 369 of the 400 cycles checked after the
resets were released. The cause is not found yet. The check is kept, run by
``make xcheck``, and listed as open.

Not run: clock tree synthesis, routing, extraction, and the whole sign-off.
The clock skew, insertion and crossing-arrival scripts do not exist yet.
