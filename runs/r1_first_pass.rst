=================================================
r1 to r4: first passes to global routing, d372134
=================================================

Run r1 took a clean clone of main (RTL of commit d372134, flow of commit
2cf2f74) through ``make signoff NUM_CORES=8``. It stopped in global routing,
so no GDS and no sign-off run came out of it.

Placement and clock trees
=========================

Timing-driven placement gave 86,569 placed cells and 10,274 taps; without
inferred clock gates the enable muxes make the netlist about 16,000 cells
larger than at run p4. The report stage, with ideal clocks, gave::

   clk_in    setup     -9.1 ps (15 failing) at slow hold     -5.5 ps (48 failing) at fast
   clk_half  setup    158.2 ps (0 failing) at slow hold     12.2 ps (0 failing) at fast
   clk_qtr   setup    298.8 ps (0 failing) at slow hold      7.0 ps (0 failing) at fast
   ring_clk  setup    287.1 ps (0 failing) at slow hold     15.7 ps (0 failing) at fast

The trees were built as in run c8. Setup repair at SS buffered 1,222 long
wires and left one endpoint failing, at -41.7 ps::

   Startpoint: scan_in[13] (input port clocked by clk_in)
   Endpoint: reg_write_data[30]$_DFFE_PP_ (clocked by ring_clk)
   Path Group: path delay

This is the functional-mode bound on clk_in to ring_clk paths (1,000 ps),
met by the input delay of 500 ps after the mean clock arrival and the wire to
the ring domain's chain on the north edge. The shift-mode hold repair had
put eight hold buffers on the same wire. It stays open.

Hold repair at FF inserted 9,974 buffers in the functional mode (6,467
endpoints) and 9,973 in the shift mode (2,623 endpoints), both with a 15 ps
margin.

Global routing
==============

Global routing failed with 12,302 overflowed edges, at 22% usage overall::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1032358        383006           37.10%             9 /  1 / 1533
   M4             1400082        385169           27.51%            16 /  1 / 2893
   M6             1495568        167719           11.21%            27 /  0 / 3398
   Total          8737998       1926179           22.04%            54 / 27 / 12302
   [ERROR GRT-0116] Global routing finished with congestion.

All 1,662 congested regions of the report lie within 20 um of the west
edge, between 20 and 90 um from the south edge: the south RX pins, their
input registers and the gearbox towards ``clk_core``. The hold buffers for
the crossings between ``clk_core`` and ``clk_qtr`` gather there, because the
``clk_qtr`` flops are clocked up to 110 ps after the core flops at FF (run
c8), and because a 15 ps margin asks for buffers on every path with less.

.. list-table::
   :header-rows: 1

   * - Run
     - Hold margin
     - Functional hold endpoints
     - Functional hold buffers
     - Shift hold buffers
     - Global route overflow
   * - r1
     - 15 ps
     - 6,467
     - 9,974
     - 9,973
     - 12,302
   * - r2
     - 5 ps
     - 2,500
     - 4,406
     - see r2
     - see r2

Run r2 repeated the hold repair and global routing from r1's database after
setup repair, with a 5 ps margin. The shift-mode hold repair still took
9,478 buffers, and global routing overflowed worse, on 28,258 edges in the
same place::

   M4             1400082        380548           27.18%            48 /  1 / 6946
   M6             1495568        162404           10.86%            36 /  1 / 6657
   Total          8737998       1904168           21.79%            113 / 70 / 28258

So the hold buffers were not the cause. The timing-driven placement packs
the south RX logic into the west zone beside the south macro row, which the
placed picture shows as the densest cells.

Run r3 placed r1's scan database again without timing-driven placement
(``make route FLOW_TIMING_DRIVEN=0``, 6 threads), with the 5 ps hold
margin. It gave 91,903 placed cells; setup repair after the tree left one
endpoint failing, the scan-in path below; hold repair took 7,166 buffers in
the functional mode and 5,326 in the shift mode; and global routing ended
with no overflow after four extra iterations::

   Total          8738230       1786121           20.44%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1228603 um

On the global routes, after repair, the worst setup slack at SS was
-107.6 ps, with the total equal to it: one endpoint, the path from
``scan_in[13]`` to the ring domain's chain (``reg_write_data[2]``). The flow
now places without timing-driven placement by default. Detailed routing of
r3 (clock nets still on M2 to M7, 6 threads) was started and had reached
90% of its first iteration, with 24,583 violations open, after 55 minutes,
when it was stopped with the session; it gave no routed database.

.. list-table::
   :header-rows: 1

   * - Run
     - Placement
     - Hold buffers (functional, shift)
     - Global route overflow
     - Setup WNS after global routing (ps)
   * - r1
     - timing driven
     - 9,974 and 9,973
     - 12,302
     - not reached
   * - r2
     - timing driven
     - 4,406 and 9,478
     - 28,258
     - not reached
   * - r3
     - not timing driven
     - 7,166 and 5,326
     - 0
     - -107.6 (one scan-in endpoint)

The clock report on r3's global routes (parasitics estimated from the
global routes, each corner in a session of its own) is worse than on r2's
placement estimate, because the trees were built for M5 wires and global
routing puts clock nets on any layer from M2 up::

   clocks: slow_func FAIL skew clk_core: 141.2 ps, limit 80 ps
   clocks: slow_func FAIL insertion clk_in: 560.1 ps at u_reorder_buffer.g_bank[9].u_bank.u_macro/clk, limit 350 ps
   clocks: slow_func FAIL insertion clk_half: 583.8 ps at u_local_ingress.u_beat_buffer.entry_data[4][22]$_DFFE_PP_/CLK, limit 420 ps
   clocks: slow_func FAIL insertion clk_qtr: 629.7 ps at north_tx_tdata[510]$_SDFFCE_PP0P_/CLK, limit 420 ps
   clocks: slow_func FAIL crossing clk_qtr to clk_in: worst difference -180.5 ps over 5376 pairs, limit 80 ps
   clocks: fast_func FAIL crossing clk_qtr to clk_in: worst difference -139.8 ps over 5376 pairs, limit 80 ps
   clocks: slow_func INFO slew clk_half: 1455 tree pins, worst 391.4 ps at clkbuf_0_clk_half/A

The divided trunks from the south edge reach the tops of their trees with
slews of 391 ps (clk_half) and 322 ps (clk_qtr) at SS. The skews of clk_half
(26.6 ps), clk_qtr (45.0 ps) and ring_clk (48.3 ps) are within 80 ps.

Run r4 repeated r3's global routing with the clock nets on M4 to M7. It
also ended with no overflow (20.4% usage), and the setup slack on the global
routes was -66.5 ps at SS, on the scan-in endpoint alone. The clock report:

.. list-table::
   :header-rows: 1

   * - Figure (SS / FF, ps)
     - r3, clocks on M2 to M7
     - r4, clocks on M4 to M7
     - Limit
   * - clk_core skew
     - 141.2 / 115.7
     - 111.6 / 85.0
     - 80
   * - clk_in insertion
     - 560.1 / 389.7
     - 508.2 / 338.5
     - 350
   * - clk_half, clk_qtr insertion
     - 583.8, 629.7 / 394.2, 444.9
     - 504.5, 531.7 / 320.0, 353.7
     - 420
   * - worst crossing difference, clk_qtr to clk_in
     - 180.5 / 139.8
     - 122.3 / 84.6
     - 80
   * - worst crossing difference, clk_in to clk_half
     - 153.2 / 107.3
     - 94.7 / 56.8
     - 80

The flow now routes clock nets on M4 to M7.

What remains
============

At FF only the clk_core skew and the crossings between clk_core and clk_qtr
are over their limits after r4, by about 5 ps; at SS every insertion is over
its cap and the crossings are 95 to 122 ps apart. Repeaters on the divided
trunks, or a root nearer the middle of the divided regions, are the next
step.

The functional mode times the scan inputs and the shift mode times the
functional D paths between domains, so both hold repairs buffer paths that
the held scan enable makes meaningless, and the shift-mode buffers on the
``scan_in[13]`` wire break the functional bound of 1,000 ps to the ring
domain. The ring domain's chain starts on the north edge while every scan
port is on the south edge.

Own checks on r2
================

The project's clock report on r2's database after the hold repair
(estimated parasitics, clock wires on M5, each corner in a session of its
own) gave::

   clocks: slow_func FAIL skew clk_core: 107.3 ps, limit 80 ps
   clocks: slow_func FAIL insertion clk_in: 496.9 ps at u_bypass_buffer.g_bank[2].u_bank.u_macro/clk, limit 350 ps
   clocks: slow_func FAIL insertion clk_half: 485.9 ps at u_half_reset.first_stage_n$_DFF_PN0_/CLK, limit 420 ps
   clocks: slow_func FAIL insertion clk_qtr: 528.3 ps at south_beat_data[250]$_DFF_P_/CLK, limit 420 ps
   clocks: slow_func FAIL crossing clk_in to clk_qtr: worst difference 106.1 ps over 1512 pairs, limit 80 ps
   clocks: slow_func FAIL crossing clk_qtr to clk_in: worst difference -122.8 ps over 5376 pairs, limit 80 ps
   clocks: fast_func PASS crossing clk_in to clk_qtr: worst difference 70.8 ps over 1512 pairs, limit 80 ps
   clocks: fast_func FAIL crossing clk_qtr to clk_in: worst difference -87.4 ps over 5376 pairs, limit 80 ps

The ring tree leaves ``ring_out_data[58]`` with a 162.5 ps clock slew at SS.
The scan shift simulation on the netlist of the same database passed all 16
chains (1,099 to 1,100 flops on the 11 clk_core chains, 567 and 568 on
clk_qtr, 669 and 670 on clk_half, 155 on clk_ring, 295 s of simulation), and
the divider simulation passed 23 of 23 checks on r1's synthesized netlist.
