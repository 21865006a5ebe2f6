============================
Deodar-ULS Integration Notes
============================

Deodar-ULS is a flat hard block in ASAP7 that sits between the MAC subsystem
on its west edge and the uplink compression engine on its east edge. It takes
the 1.0 GHz ``clk_in`` from the chip system PLL and gates its own 500 MHz and
250 MHz clocks from it, which the chip keeps in step with those of its
neighbours through the chip-wide ``div_sync`` strobe. You need the rules
below to place the block, connect its clocks, resets and supply, and close
timing at its boundary. Ports and registers are given in the Deodar-ULS
Interface, and how the block works inside in the Deodar-ULS Specification.

Clocks
======

.. list-table:: Clock ports
   :header-rows: 1
   :widths: 16 14 70

   * - Port
     - Frequency
     - What the chip provides
   * - ``clk_in``
     - 1.0 GHz
     - The system PLL clock, entering at the middle of the south edge
   * - ``ring_clk``
     - 100 MHz
     - The register ring clock, asynchronous to ``clk_in``
   * - ``scan_clk``
     - 100 MHz
     - The shift clock, used only with ``scan_mode`` high

Divided clocks
--------------

``clk_half`` and ``clk_qtr`` are not ports. Each is the output of a clock
gate on the core clock (``clk_in`` after its scan bypass mux), which passes
every second or every fourth ``clk_in`` pulse. A divided rising edge is
therefore a ``clk_in`` rising edge delayed by the gate, and its high phase
is exactly one ``clk_in`` high phase, so the duty is well below 50%.

.. list-table:: Divided waveforms
   :header-rows: 1
   :widths: 16 16 22 46

   * - Clock
     - Period
     - High time (duty)
     - Edges of ``clk_in``
   * - ``clk_half``
     - 2.0 ns
     - 0.5 ns (25%)
     - rises at 1, falls at 2, rises again at 5
   * - ``clk_qtr``
     - 4.0 ns
     - 0.5 ns (12.5%)
     - rises at 1, falls at 2, rises again at 9

No register of the block uses a falling divided edge. Every path among
``clk_in``, ``clk_half`` and ``clk_qtr`` is an ordinary timed path, so the
three clocks must come from one ``clk_in`` tree at the chip level. The MAC
subsystem and the compression engine must run their 250 MHz and 500 MHz
clocks from the same ``clk_in`` and restart them from the same
``div_sync``, so that every block's divided edges fall on one ``clk_in``
edge. In shift mode ``scan_mode`` holds both gates open, and the divided
clocks carry every ``scan_clk`` pulse. The waveforms and the phase counter
behind the gate enables are described in the Deodar-ULS Specification,
section Divided clocks.

div_sync
--------

``div_sync`` is a pulse of exactly one ``clk_in`` cycle, launched from a
``clk_in`` register and reaching every block on the same edge. Longer pulses
are not allowed, because the block restarts its phase counter at every high
sample. The phase would then follow the pulse's last cycle, and after
bring-up the later samples hold both divided domains in reset. The block samples it with a register at an
edge E0 and restarts its phase counter at E1. The first rising edge of
``clk_half`` and ``clk_qtr`` in the new phase falls at E3, exactly three
``clk_in`` cycles after the sampling edge, and the following ones every two
or four cycles. A neighbour with another latency needs its strobe offset to
match. A strobe that finds the counter already in this phase changes nothing.

A strobe out of phase is allowed only while both divided domains are in
reset, that is after the first ``clk_half`` and ``clk_qtr`` edges that
follow the fall of ``rst_half_n`` and ``rst_qtr_n``. Because the enables in
the cycle before E1 still come from the old phase, each gate can pass E1 as
well, and the ``clk_qtr`` cycle that ends at E3 can be as short as two
``clk_in`` periods (``clk_half`` is never shorter than its period). The block
therefore holds both divided domains in reset at every divided edge from E1
through E11 after such a strobe, whatever their reset inputs do. The earliest
release is then at E13 for ``clk_half`` and at E15 for ``clk_qtr``. A strobe
out of phase that finds either domain out of reset at E1 sets the sticky
``STATUS.DIV_SYNC_UNSAFE`` bit, and data in flight across the divided
domains may be lost, so reset the divided domains together with their
neighbours in that case. ``rst_in_n`` never moves the phase. The restart
is given edge by edge in the Deodar-ULS Specification, section div_sync.

Bring-up
--------

The phase counter has no reset, so the divided clocks are unknown in
simulation and free-running in silicon until the first strobe. Bring the
block up in this order (Deodar-ULS Specification, section Bring-up):

#. Run ``clk_in``.
#. Assert every reset input.
#. Pulse ``div_sync`` high for one ``clk_in`` cycle.
#. Keep every reset asserted for its minimum length after the end of the
   pulse, then release the resets in any order.

Resets
======

Every reset input is active low and may be asserted asynchronously. The block
releases each one through its own synchronizer, whose output asserts at the
first edge of the domain's clock after the input falls and releases at the
third edge after it rises. You can release the resets at any time and in any
order.

.. list-table:: Minimum reset lengths
   :header-rows: 1
   :widths: 22 28 50

   * - Input
     - Minimum low time
     - Edges of its own clock in reset
   * - ``rst_in_n``
     - 64 ns
     - at least 64
   * - ``rst_half_n``
     - 64 ns
     - at least 32
   * - ``rst_qtr_n``
     - 64 ns
     - at least 16
   * - ``rst_ring_n``
     - 8 ``ring_clk`` cycles (80 ns)
     - at least 8

In bring-up the minimum lengths count from the end of the ``div_sync``
pulse. An out-of-phase ``div_sync`` later on adds its own hold through E11,
as described above. The reasons for these lengths are given in the
Deodar-ULS Specification, section Minimum lengths.

.. list-table:: Reset rules
   :header-rows: 1
   :widths: 18 82

   * - Input
     - Rule
   * - ``rst_in_n``
     - May be asserted at any time. The ring master must then find
       ``STATUS.CORE_RESET`` set, rewrite the configuration and set
       ``CONTROL.LOCAL_ENABLE`` before the local port opens.
   * - ``rst_qtr_n``
     - Is asserted only together with the client resets of the south and
       north MACs, so that no frame is left open at either MAC.
   * - ``rst_half_n``
     - Is asserted only together with the compression engine's stream reset,
       so that the engine starts again with a whole section.
   * - ``rst_ring_n``
     - May be asserted at any time. The response to an access in flight is
       lost, so the ring master must time out and repeat the access.

A ring access that reaches the core while ``rst_in_n`` holds it in reset is
performed after the release. An access already under way in the core is still
acknowledged, but a write that meets the reset is lost.

Port timing
===========

The block is signed off with the external delays below. An input delay is
the time that the neighbour takes from its clock edge to the block's pin, and
an output delay is the time that the neighbour needs from the block's pin to
its own clock edge. Both count from the mean arrival of the port's clock at
the block's registers, not from the clock pin, because the block's tree adds
about 400 ps at SS. The figures are the block's locked limits, so a later
run can only make them larger.

.. list-table:: Port budgets, functional mode
   :header-rows: 1
   :widths: 30 10 14 10 18 18

   * - Ports
     - Edge
     - Clock
     - Period
     - Input delay (max)
     - Output delay (max)
   * - ``south_rx_*``, ``north_tx_*``
     - west
     - ``clk_qtr``
     - 4.0 ns
     - 1.6 ns
     - 1.8 ns
   * - ``local_*``
     - east
     - ``clk_half``
     - 2.0 ns
     - 0.9 ns
     - 0.9 ns
   * - ``time_*``
     - north
     - ``clk_qtr``
     - 4.0 ns
     - 2.0 ns
     -
   * - ``ring_in_*``, ``ring_out_*``
     - north
     - ``ring_clk``
     - 10.0 ns
     - 5.0 ns
     - 5.0 ns
   * - ``div_sync``, ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``
       except chain 13
     - south
     - ``clk_in``
     - 1.0 ns
     - 0.5 ns
     - 0.5 ns
   * - ``scan_in[13]``, ``scan_out[13]``
     - south
     - ``ring_clk``
     - 10.0 ns
     - 5.0 ns
     - 5.0 ns

Every minimum delay is 0 ns. Chain 13 is the ring domain's chain, so in
functional mode its two scan ports are timed against ``ring_clk``, the clock
of the only flops that they reach. The reset inputs have no launching clock.
Each path from a reset input to its synchronizer is bounded to 1.0 ns with no
hold check, and the release is timed inside the block. Every input is driven
by a ``BUFx2_ASAP7_75t_R``, and every port is loaded with 3.0 fF.

.. list-table:: Clock uncertainty
   :header-rows: 1
   :widths: 40 30 30

   * - Clock
     - Setup
     - Hold
   * - ``clk_in``
     - 30 ps
     - 8 ps
   * - ``clk_half``
     - 60 ps
     - 8 ps
   * - ``clk_qtr``
     - 120 ps
     - 8 ps
   * - ``ring_clk``, ``scan_clk``
     - 300 ps
     - 8 ps

Cells and nets are derated by 5% early and late, and the SRAMs by 10%
because they have a typical view only.

In shift mode every port except ``scan_clk`` and the resets has 40% of the
``scan_clk`` period (4.0 ns) as its input and output delay against
``scan_clk``, and each reset input is bounded to 4.0 ns.

Budgets as numbers
------------------

The hand-off SDC files give every port delay as a number in ps from the
clock's ideal edge. An input delay is the budget above plus the clock
latency of the register that sits at the clock's mean arrival, and an output
delay is the budget less that latency, late for ``-max`` and early for
``-min``. They are marked ``-source_latency_included``, so the timer adds
no latency of its own, and each file holds its corner's figures, with the
reference register and its latencies listed in its header. On run rel3
(release 1.1) at SS the latencies of the reference registers are 236 to
278 ps for ``clk_in``, 247 to 297 ps for ``clk_half``, 244 to 293 ps for
``clk_qtr`` and 188 to 219 ps for ``ring_clk`` (run rel1, release 1.0: 308
to 363, 318 to 382, 323 to 386 and 229 to 266 ps). On run g1, whose divided
clocks still came from divider flops and muxes, they were 336 to 394,
379 to 448, 403 to 476 and 230 to 269 ps.

The outputs of ``clk_half`` and ``clk_qtr`` are timed against
``clk_half_io`` and ``clk_qtr_io``, ideal copies of the two clocks with the
same waveform and uncertainty. Note that an output delay given as a number
against a divided clock itself would earn a credit in OpenSTA for the clock
path that it shares with the launching register up to the clock's source
pin, which the sign-off does not give (33 ps for ``clk_qtr`` and 35 ps for
``clk_half`` on run g1 at SS). The inputs stay on the divided clocks, where
both forms earn the same credit. On run g1 OpenSTA read the same slack at
every port with these files as with the project's own constraints.

To time the block on its own, read the kit's Liberty of one corner, the
netlist, that corner's SPEF and that corner's SDC in one session, with
recovery, removal and clock gating checks enabled (the OpenSTA defaults).
The hand-off check does exactly this for both modes at SS and FF, and
requires a clean ``check_setup``, a ``-min`` and ``-max`` delay on every
port that the timer reaches, and the sign-off's worst setup and hold slack
to within 0.01 ps.

Pins
====

.. list-table:: Pin edges
   :header-rows: 1
   :widths: 14 14 72

   * - Edge
     - Layer
     - Ports
   * - West
     - M4
     - ``south_rx_*`` on the lower half, ``north_tx_*`` on the upper half
   * - East
     - M4
     - ``local_*``
   * - North
     - M5
     - ``time_*`` and ``ring_*``, with ``ring_clk``
   * - South
     - M5
     - ``clk_in`` at the middle, ``div_sync``, ``rst_*``, ``scan_*``

The pin count of each edge is derived in the Deodar-ULS Specification,
section Pins per edge.

Every stream interface is kept together on its edge in the order
``tvalid``, ``tready``, ``tlast``, ``tuser``, ``tkeep`` and ``tdata``, with the
buses from bit 0, and the pins follow that order from the south end of the
edge. On the west edge ``south_rx`` comes first and ``north_tx`` above it.
The MAC subsystem abuts the west edge, so its owners receive the west pin
order, and the compression engine owners receive the east pin order. Each
order is a CSV file with one row for each pin, in the stream order above.

.. list-table:: Pin order columns
   :header-rows: 1
   :widths: 22 78

   * - Column
     - Content
   * - ``stream_order``
     - Position of the pin in the stream order, from 1
   * - ``edge_order``
     - Position of the pin along the edge, counted from its south end
   * - ``pin``
     - Port name, with the bit in brackets
   * - ``layer``
     - Pin layer
   * - ``x_um``, ``y_um``
     - Pin centre in um from the block's south-west corner
   * - ``width_um``
     - Pin width along the edge in um

On runs g1, rel1 and rel3 the two columns of order are equal on every row of both edges,
so you can place your own pins at the same heights in the same order and route each bus
straight across the gap, with no wire crossing another (rel3's pin files are
the same as rel1's, byte for byte). On those runs the west
pins lie on M4 from 3.0 to 128.3 um (``south_rx``) and from 130.3 to
255.7 um (``north_tx``), 0.19 or 0.24 um apart, and the east pins on M4 from
115.3 to 143.2 um, 0.096 um apart. Every pin is 24 nm wide.

Scan
====

The block has 16 scan chains on ``scan_in[15:0]`` and ``scan_out[15:0]``, and
one timed test mode, shift, with ``scan_mode`` and ``scan_en`` both high. In
that mode every flop runs on ``scan_clk`` at up to 100 MHz, through the clock
muxes and the divided clock gates, which ``scan_mode`` holds open. No chain
crosses between functional clock domains, so no lockup latch is needed, and
no chain ends on the first stage of a synchronizer. The reset synchronizer
flops are not on a chain. Hold ``scan_mode`` and ``scan_en`` low in
functional mode. The chains are stitched after placement, so ``scan_out`` is
tied low in the RTL and driven only in the netlist.

Power
=====

The block has one supply, with no power gating or retention. The supply
enters through block pins on M9, and the block's own mesh takes M8 and M9
(Deodar-ULS Specification, section Floorplan). Connect the chip grid to those
pins. Signals inside the block use M1 to M7, so the chip routes no signal over
it.

The static IR drop inside the block is held to 3% of the supply on each rail,
measured from the M9 pins. On run rel3 (release 1.1) it was 1.86% on VDD
and 2.23% on VSS, at the workload's power of 128.6 mW at TT (run rel1,
release 1.0: 1.80% and 2.23% at 127.6 mW). For that analysis each
``fakeram_256x128`` is taken at 2.5 mW and each ``fakeram_256x64`` at
1.5 mW at 1 GHz, which is 43 mW for the 18 macros. Because the drops of the
levels add, the chip grid may take only what is left of the chip's budget
once the block's 3% is set aside (for example 2% of a 5% budget). Sized
against run rel3's figures instead, it may take the budget less 1.86% on VDD
and less 2.23% on VSS.

Hand-off views
==============

``make handoff`` writes every view into ``build/flow/handoff``, and
``make clocks`` adds the crossing-skew report there. The SPEF and
constraints are written in a session of their own for each corner, because
a session that holds both corners gives the divided clocks the slow
latency at the fast corner too.

.. list-table::
   :header-rows: 1
   :widths: 22 36 42

   * - View
     - File
     - Content
   * - GDS
     - ``deodar_uls.gds``
     - The routed block with fill
   * - Netlist
     - ``deodar_uls.v``
     - Verilog of the routed block, with scan stitched, without taps and fill
   * - LEF
     - ``deodar_uls.lef``
     - Abstract with the signal pins, the M9 supply pins and obstructions
   * - Liberty
     - ``deodar_uls_slow.lib``, ``deodar_uls_fast.lib``
     - Timing model of the block at SS and FF, in functional mode
   * - SPEF
     - ``deodar_uls_slow.spef``, ``deodar_uls_fast.spef``
     - Extracted parasitics, the same at both corners because the kit has
       one set of extraction rules
   * - SDC
     - ``deodar_uls_func_slow.sdc``, ``deodar_uls_func_fast.sdc``,
       ``deodar_uls_shift_slow.sdc``, ``deodar_uls_shift_fast.sdc``
     - Constraints of each mode at each corner, with every port delay as a
       number
   * - Pin orders
     - ``deodar_uls_west_pins.csv``, ``deodar_uls_east_pins.csv``
     - West edge for the MAC owners, east edge for the compression engine
       owners
   * - Crossing-skew report
     - ``deodar_uls_crossings.rpt``
     - Launch and capture pairs among ``clk_in``, ``clk_half`` and
       ``clk_qtr`` at SS and FF, with their arrival difference against the
       80 ps limit

The Makefile builds every view from a clean checkout with the installed
tools. The SRAM macros have only a typical Liberty view, so timing figures
that rest on them are estimates.
