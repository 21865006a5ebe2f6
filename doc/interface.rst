=====================
Deodar-ULS Interface
=====================

Deodar-ULS forwards Ethernet frames from the south MAC to the north MAC and
inserts local sections from the compression engine between them, each framed
as an eCPRI IQ data message. A register ring sets the addresses, the stream
table and the local port enable, and reads the counters. This document gives
what you can see at every port and register, which is enough to verify the
block from outside. How the block works inside is given in the Deodar-ULS
Specification.

Parameters
==========

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Parameter
     - Default
     - Meaning
   * - ``NUM_QUEUES``
     - 8
     - Number of stream queues, 8 to 24
   * - ``RING_NODE_ID``
     - 8'h10
     - Ring address of this node

``QUEUE_BITS`` is the base-2 logarithm of ``NUM_QUEUES``, rounded up.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 12 10 38

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk_in``
     - in
     - 1
     -
     - south
     - 1.0 GHz core clock
   * - ``div_sync``
     - in
     - 1
     - ``clk_in``
     - south
     - Divided clock restart strobe
   * - ``rst_in_n``
     - in
     - 1
     - async
     - south
     - Reset of the ``clk_in`` domain, active low
   * - ``rst_half_n``
     - in
     - 1
     - async
     - south
     - Reset of the ``clk_half`` domain, active low
   * - ``rst_qtr_n``
     - in
     - 1
     - async
     - south
     - Reset of the ``clk_qtr`` domain, active low
   * - ``rst_ring_n``
     - in
     - 1
     - async
     - south
     - Reset of the ring node, active low
   * - ``scan_clk``
     - in
     - 1
     -
     - south
     - 100 MHz shift clock
   * - ``scan_mode``
     - in
     - 1
     - static
     - south
     - 1 selects ``scan_clk`` on every flop
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - south
     - 1 shifts the chains
   * - ``scan_in``
     - in
     - 16
     - ``scan_clk``
     - south
     - Chain inputs
   * - ``scan_out``
     - out
     - 16
     - ``scan_clk``
     - south
     - Chain outputs
   * - ``south_rx_tdata``
     - in
     - 512
     - ``clk_qtr``
     - west
     - South MAC receive stream
   * - ``south_rx_tkeep``
     - in
     - 64
     - ``clk_qtr``
     - west
     -
   * - ``south_rx_tlast``
     - in
     - 1
     - ``clk_qtr``
     - west
     -
   * - ``south_rx_tuser``
     - in
     - 1
     - ``clk_qtr``
     - west
     - 1 at ``tlast`` marks the frame bad
   * - ``south_rx_tvalid``
     - in
     - 1
     - ``clk_qtr``
     - west
     -
   * - ``south_rx_tready``
     - out
     - 1
     - ``clk_qtr``
     - west
     -
   * - ``north_tx_tdata``
     - out
     - 512
     - ``clk_qtr``
     - west
     - North MAC transmit stream
   * - ``north_tx_tkeep``
     - out
     - 64
     - ``clk_qtr``
     - west
     -
   * - ``north_tx_tlast``
     - out
     - 1
     - ``clk_qtr``
     - west
     -
   * - ``north_tx_tuser``
     - out
     - 1
     - ``clk_qtr``
     - west
     - 1 at ``tlast`` marks the frame bad
   * - ``north_tx_tvalid``
     - out
     - 1
     - ``clk_qtr``
     - west
     -
   * - ``north_tx_tready``
     - in
     - 1
     - ``clk_qtr``
     - west
     -
   * - ``local_tdata``
     - in
     - 256
     - ``clk_half``
     - east
     - Local sections from the compression engine
   * - ``local_tkeep``
     - in
     - 32
     - ``clk_half``
     - east
     -
   * - ``local_tlast``
     - in
     - 1
     - ``clk_half``
     - east
     -
   * - ``local_tuser``
     - in
     - 1
     - ``clk_half``
     - east
     - 1 at ``tlast`` marks the section bad
   * - ``local_tvalid``
     - in
     - 1
     - ``clk_half``
     - east
     -
   * - ``local_tready``
     - out
     - 1
     - ``clk_half``
     - east
     -
   * - ``time_ptp``
     - in
     - 64
     - ``clk_qtr``
     - north
     - PTP time in ns
   * - ``time_valid``
     - in
     - 1
     - ``clk_qtr``
     - north
     - Qualifies ``time_ptp``
   * - ``ring_clk``
     - in
     - 1
     -
     - north
     - 100 MHz ring clock, asynchronous to ``clk_in``
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - north
     - A flit is on ``ring_in_data``
   * - ``ring_in_data``
     - in
     - 64
     - ``ring_clk``
     - north
     - Flit from the previous node
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - north
     - A flit is on ``ring_out_data``
   * - ``ring_out_data``
     - out
     - 64
     - ``ring_clk``
     - north
     - Flit to the next node

``clk_half`` and ``clk_qtr`` are made inside the block from ``clk_in``. Their
rising edges fall on ``clk_in`` rising edges, at the phase that ``div_sync``
sets (Deodar-ULS Specification, section Clocking).

Stream rules
============

Every stream is AXI4-Stream. Byte i of a beat is ``tdata[8i+7:8i]`` and is
valid with ``tkeep[i]``. ``tkeep`` is all ones on every beat except a beat
with ``tlast``, where it is contiguous from bit 0 and has at least one bit
set. Any other ``tkeep`` is a protocol error, and the outcome is unspecified.
``tuser`` is meaningful only with ``tlast``.

An output beat, once offered with ``tvalid`` high, stays unchanged until it is
taken. An input port never accepts a transfer while a domain behind it is in
reset.

.. list-table:: Ready terms
   :header-rows: 1
   :widths: 24 76

   * - Port
     - Low while
   * - ``south_rx_tready``
     - ``qtr_reset`` or ``core_reset`` is asserted, and for up to two
       ``clk_qtr`` edges after ``core_reset`` falls
   * - ``local_tready``
     - ``half_reset`` or ``core_reset`` is asserted, the local port is
       closed, the beat buffer holds four beats (a section waits for
       space, a reorder write waits for one cycle, the writer pads a short
       section, a section needs one more word write than twice its beats,
       or the writer waits for the admission of a section, up to one
       ``clk_half`` cycle in each section), or it holds
       two beats while a section is not sure of its room (Deodar-ULS
       Specification, section Pipeline), until that section is admitted

The ready outputs are registered on their port clock. After ``core_reset``
or the port's own reset asserts, each falls within two edges of its port
clock, and a beat transferred in that window is dropped with its frame or
section. The reorder writer writes one 16-byte word in each ``clk_core``
cycle, and it writes again the word that a section shares with the one
before it. Padding therefore takes one cycle for each 16 bytes, and a
section whose bytes, from its queue's write pointer, span one more word than
twice its beats takes one cycle more. A change of ``LOCAL_ENABLE`` reaches ``local_tready`` within two
``clk_half`` edges. The south MAC cannot be held off, so overflow is handled
by dropping frames.

Bypass traffic
==============

South frames are Ethernet frames without FCS, with byte 0 the first octet of
the destination MAC. A frame always starts at byte 0 of a beat. The first
beat is checked, and the frame is accepted when both conditions hold:

* the first beat holds at least 60 bytes (``tkeep`` all ones, or ``tlast``
  with at least 60 bytes), and
* bytes 12 and 13 are AE FE and byte 14 bits [7:4] are 1, or bytes 12 and 13
  are 81 00, bytes 16 and 17 are AE FE and byte 18 bits [7:4] are 1.

An accepted frame also needs at least 141 free beats (``MAX_FRAME_BEATS``) in
the bypass FIFO and a free frame record. There are 16 records, and a record
is held from the end of a frame until the egress picks it, so a frame is
accepted only while fewer than 16 ended frames wait to be picked.

.. list-table:: Outcome of a south frame
   :header-rows: 1
   :widths: 34 40 26

   * - Case
     - North output
     - Counter
   * - Header check fails
     - Nothing
     - ``COUNT_SOUTH_HEADER_DROP``
   * - Header passes, no room
     - Nothing
     - ``COUNT_SOUTH_OVERFLOW_DROP``
   * - Accepted, at most 141 beats
     - The frame byte for byte, the same last ``tkeep``, ``tuser`` from the
       south ``tuser``
     - ``COUNT_SOUTH_ACCEPTED``, then ``COUNT_NORTH_BYPASS_SENT``
   * - Accepted, longer than 141 beats
     - The first 141 beats, the 141st with ``tlast`` 1 and ``tuser`` 1, the
       rest discarded
     - ``COUNT_SOUTH_ACCEPTED``, then ``COUNT_NORTH_BYPASS_SENT``

``COUNT_NORTH_BYPASS_SENT`` counts at the last north beat. South frames are
expected without ``tvalid`` gaps. If a frame has one, its north copy pauses
with ``north_tx_tvalid`` low until the beat has arrived.

Local sections
==============

Each section arrives as one packet on ``local_*``. The first beat carries an
8-byte local header, and the U-plane bytes of the section (the O-RAN
application and section headers and the compressed PRBs) follow from byte 8.

.. list-table:: Local header
   :header-rows: 1
   :widths: 18 82

   * - Bytes
     - Field
   * - 0, 1
     - eAxC ID, big endian
   * - 2 to 4
     - Symbol time, 24-bit ns, big endian
   * - 5, 6
     - Length L of the U-plane bytes that follow, big endian, 1 to 8191
   * - 7
     - Reserved, 0

A section is accepted at its first beat when the local port is open
(``CONTROL.LOCAL_ENABLE``), L is 1 to 8191 and the eAxC ID equals the
``STREAM_EAXC`` of a valid stream entry q. When several entries
match, the lowest q wins. Otherwise the whole section is discarded up to its
``tlast`` and counted as ``COUNT_LOCAL_REJECTED``, without holding the port.

An accepted section waits until queue q has a free descriptor and the
reorder buffer has room for its L bytes, and it is then counted as
``COUNT_LOCAL_ACCEPTED``. While it waits, the block holds at most two beats
in all, of this section and the next, and then holds ``local_tready`` low. A
section whose queue holds more than D - 4 sections, where D is 512 /
``NUM_QUEUES``, also has at most two beats taken, of it and the sections
behind it, until it is admitted. Its window close
(deadline) is the symbol time plus ``WINDOW_OFFSET`` q, and its urgency time is
the deadline less ``MARGIN`` q, both modulo 2^24.

A section is bad when it ends before L bytes (the rest is padded with zero
bytes), when it runs past L bytes (the extra bytes are discarded), or when
``local_tuser`` is 1 at its ``tlast``. A bad section is still queued and
sent, with ``north_tx_tuser`` 1 at its last beat, and it is counted once as
``COUNT_LOCAL_ERROR`` when it is queued, also if it is later dropped at its
window close or lost to ``rst_qtr_n``. A section becomes eligible for the
north port only after its ``tlast`` has been taken, and it is ranked at most
64 ``clk_in`` cycles after that, or after its admission if it waited, plus
one cycle for each 16 bytes of padding.

North frame of a local section
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Bytes
     - Content
   * - 0 to 5
     - Destination MAC, octet 0 from ``DST_MAC_HI[15:8]``
   * - 6 to 11
     - Source MAC, octet 0 from ``SRC_MAC_HI[15:8]``
   * - 12, 13
     - AE FE
   * - 14
     - 0x10 (eCPRI revision 1, C = 0)
   * - 15
     - 0x00 (IQ data)
   * - 16, 17
     - eCPRI payload size L + 4, big endian
   * - 18, 19
     - PC_ID, ``STREAM_EAXC`` q bits [15:0], big endian
   * - 20
     - SEQ_ID, the sequence counter of queue q
   * - 21
     - 0x80 (E = 1, subsequence 0)
   * - 22 to 21 + L
     - The U-plane bytes of the section, unchanged

The frame is 22 + L bytes, and ``north_tx_tuser`` at its ``tlast`` is 1 for a
bad section. PC_ID and SEQ_ID are taken when the section is picked, and the
MAC addresses when its first beat is built, so a register write reaches
sections that are already queued. The sequence counter of each queue is 0
after a core reset and advances by one, wrapping at 8 bits, for every section
of the queue that is picked. ``COUNT_LOCAL_SENT`` counts at the last north
beat.

Order of north frames
=====================

The heads of all queues are ranked. Heads whose urgency time has been reached
rank first, and within each group the earliest window close ranks first. Time
is ``time_now`` and every compare is modulo 2^24. A time has been reached when
``time_now`` less it is 0 to 2^23 - 1, and a window close has passed when
``time_now`` less it is 1 to 2^23 - 1. The choice below judges urgency and
window close on ``time_now`` as it stood three ``clk_core`` cycles before.

The next frame is chosen while at most two beats of the frames before it
remain to be issued, in this order:

#. the ranked winner, if its urgency time has been reached,
#. the oldest accepted cut-through frame, if its first beat is ready,
#. the ranked winner,
#. nothing.

Up to three issued beats wait between the egress and the port, so up to
five beats of earlier frames remain to be sent when a frame is chosen.
Frames never interleave. A head whose window close has passed is dropped
before it is picked, its payload is discarded, and it is counted as
``COUNT_WINDOW_DROP``. A head that has been picked is never dropped.

With ``north_tx_tready`` high and traffic waiting, the north port sends one
beat in every ``clk_qtr`` cycle, including between frames and between the two
kinds. With no local section in flight, the latency from the ``south_rx``
handshake of a frame's first beat to its ``north_tx`` handshake is at most 7
``clk_qtr`` cycles.

Time bus
========

The block keeps the last ``time_ptp`` value that came with ``time_valid``
high. ``time_now`` is its low 24 bits, and it is 0 after a core reset until
the first valid word arrives. While the ``clk_qtr`` domain is in reset the
value is kept and ``time_valid`` is ignored.

Register ring
=============

.. list-table:: Flit
   :header-rows: 1
   :widths: 18 82

   * - Bits
     - Field
   * - [63:56]
     - Destination node
   * - [55:48]
     - Source node
   * - [47:44]
     - Opcode
   * - [43:32]
     - Register byte address
   * - [31:0]
     - Data

.. list-table:: Opcodes
   :header-rows: 1
   :widths: 18 82

   * - Opcode
     - Meaning
   * - 4'h1
     - Read request
   * - 4'h2
     - Write request
   * - 4'h9
     - Read response, with the data
   * - 4'hA
     - Write acknowledge, data 0
   * - 4'hF
     - Error response, data 0

The ring has no backpressure. A flit whose destination is not
``RING_NODE_ID``, and every flit that is not a read or write request, is
forwarded on ``ring_out`` one ``ring_clk`` cycle later, unchanged. A read or
write request to this node starts an access in the core. When the access has
completed, the node sends a response with the request's source as its
destination, ``RING_NODE_ID`` as its source, opcode 9 with the read data or A
with data 0, and the address echoed. Forwarded flits have priority on
``ring_out``, and a response waits for a cycle in which no flit arrives on
``ring_in``, so no flit is ever dropped. Flits that arrive while the ring
node is in reset are lost. An access is pending from the cycle
in which its request arrives until its response has been sent. The ring
master sends at most one request at a time to this node and waits for its
response.

Registers
=========

Registers are 32 bits wide on 4-byte addresses, in the ``clk_core`` domain,
and ``rst_in_n`` sets every one to its reset value. Unmapped addresses read 0
and ignore writes, and unlisted bits read 0. An address whose two low bits are
not 0 is unmapped.

.. list-table:: Register map
   :header-rows: 1
   :widths: 16 20 10 54

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - [31:16] 0xD0DA, [15:8] version 0x01, [7:0] ``NUM_QUEUES``
   * - 0x004
     - ``CONTROL``
     - RW
     - [0] ``LOCAL_ENABLE``, reset 0
   * - 0x008
     - ``STATUS``
     - W1C
     - [0] ``CORE_RESET``, reset 1. [1] ``DIV_SYNC_UNSAFE``, reset 0, sticky
   * - 0x010
     - ``DST_MAC_LO``
     - RW
     - [31:0] destination MAC octets 2 to 5, octet 5 in [7:0]
   * - 0x014
     - ``DST_MAC_HI``
     - RW
     - [15:0] destination MAC octets 0 and 1, octet 0 in [15:8]
   * - 0x018
     - ``SRC_MAC_LO``
     - RW
     - [31:0] source MAC octets 2 to 5, octet 5 in [7:0]
   * - 0x01C
     - ``SRC_MAC_HI``
     - RW
     - [15:0] source MAC octets 0 and 1, octet 0 in [15:8]
   * - 0x040 + 4i
     - ``COUNTER`` i
     - RW
     - [31:0] event count i (i = 0 to 11), wraps
   * - 0x100 + 16q
     - ``STREAM_EAXC`` q
     - RW
     - [15:0] eAxC ID, [31] ``VALID``
   * - 0x104 + 16q
     - ``WINDOW_OFFSET`` q
     - RW
     - [23:0] window offset in ns
   * - 0x108 + 16q
     - ``MARGIN`` q
     - RW
     - [23:0] margin in ns
   * - 0x10C + 16q
     - (none)
     - RO
     - Reads 0

The stream entries exist for q = 0 to ``NUM_QUEUES`` - 1. Every register
other than ``ID`` and ``STATUS.CORE_RESET`` resets to 0.

.. list-table:: Counters
   :header-rows: 1
   :widths: 8 32 60

   * - i
     - Index name
     - Counts
   * - 0
     - ``COUNT_SOUTH_ACCEPTED``
     - South frames accepted into the bypass FIFO
   * - 1
     - ``COUNT_SOUTH_HEADER_DROP``
     - South frames dropped by the header check
   * - 2
     - ``COUNT_SOUTH_OVERFLOW_DROP``
     - South frames dropped for lack of room
   * - 3
     - ``COUNT_SOUTH_RESET_DROP``
     - Resets by ``rst_qtr_n`` that find bypass FIFO rows not yet read or an
       accepted frame still arriving. A frame whose rows have all been read,
       or that the header check dropped, does not count.
   * - 4
     - ``COUNT_NORTH_BYPASS_SENT``
     - Bypass frames at their last north beat
   * - 5
     - ``COUNT_LOCAL_ACCEPTED``
     - Local sections accepted
   * - 6
     - ``COUNT_LOCAL_REJECTED``
     - Local sections rejected at their first beat
   * - 7
     - ``COUNT_LOCAL_RESET_DROP``
     - Local sections lost to ``rst_half_n`` while received, or to
       ``rst_qtr_n`` after being picked
   * - 8
     - ``COUNT_LOCAL_SENT``
     - Local frames at their last north beat
   * - 9
     - ``COUNT_WINDOW_DROP``
     - Heads dropped after their window close
   * - 10
     - ``COUNT_LOCAL_ERROR``
     - Bad local sections
   * - 11
     - ``COUNT_REORDER_WAIT``
     - ``clk_core`` cycles in which a reorder write waited for a read

``COUNT_NORTH_BYPASS_SENT`` and ``COUNT_LOCAL_SENT`` also count a frame
whose last beat is taken after the core leaves reset.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Requests that meet
     - Outcome
   * - A ring write to ``COUNTER`` i and a registered event i in one cycle
     - The written value is kept and that increment is lost. The counter
       sees an event one cycle after it happens, so the event that meets the
       write is the one of the cycle before.
   * - A ring read of ``COUNTER`` i and an increment of i in one cycle
     - The order is free. The read returns the value before or after the
       increment, and the increment is never lost.
   * - Two sources of ``COUNT_LOCAL_RESET_DROP`` in one cycle
     - The events are ORed, so they count once.
   * - A ring write of 1 to a ``STATUS`` bit and the event that sets it in
       one cycle
     - The set wins, so the bit stays 1.
   * - A read and a write on one reorder bank
     - The read wins. The write waits one ``clk_core`` cycle, which counts
       once in ``COUNT_REORDER_WAIT``, and ``local_tready`` may be low for one
       cycle. No payload byte is lost or reordered.
   * - A take and an expiry on one head in one cycle
     - The take wins. The section is sent and counted as
       ``COUNT_LOCAL_SENT``, and it is never counted as
       ``COUNT_WINDOW_DROP``.
   * - A descriptor push and a prefetch on one descriptor macro
     - The push is always taken in its cycle and written in the next. The
       refill of a queue that was just taken waits for it, and any other
       prefetch follows both. Nothing changes at the ports, and the north
       order is the one given in Order of north frames.
   * - A ``div_sync`` out of phase
     - The phase counter restarts at the phase of the Deodar-ULS
       Specification, section div_sync, and both divided resets are held
       through E11. If either divided domain is out of reset,
       ``STATUS.DIV_SYNC_UNSAFE`` is set, and the data in flight across the
       divided domains is unspecified until they have been reset.
   * - A second ring request to this node while one is pending
     - It is answered with opcode F, data 0 and the address echoed, in the
       next ``ring_clk`` cycle (the slot that a forwarded flit would take),
       and it is not performed. The pending access completes normally.
   * - A stream-table write while a section of that stream arrives
     - The write applies to every section whose first beat is transferred
       after the write's response has left the ring node, and to no section
       counted as accepted before the write request arrived. In between, each
       field may apply or not (order free). A queued section keeps the
       deadline computed at its arrival. Its urgency time uses ``MARGIN`` as
       it stands when the section becomes the head of its queue, with the
       order free within that cycle. Its PC_ID is read when it is picked.
   * - A ``CONTROL`` write that clears ``LOCAL_ENABLE`` while a section
       arrives
     - ``local_tready`` falls, also in the middle of a section, and the
       section goes on when ``LOCAL_ENABLE`` is set again. A section whose
       first beat was taken but not yet looked up when the write lands is
       rejected and discarded up to its ``tlast``.

The behaviour at the ports during and after a reset of each domain is given
in the Deodar-ULS Specification, section Resets.
