.. =============================================================================
.. interface.rst
.. Ports, protocols and registers of Llanes-CHEM
.. =============================================================================

=====================================
Llanes-CHEM Interface Specification
=====================================

1 Overview
==========

Llanes-CHEM exchanges samples with the converter PHY, which sits in the notch
of the block's L-shaped outline, and takes its configuration from a byte-wide
register ring that passes through all slices of the chip. Each slice receives
the four device-under-test ports as one port sample per converter clock cycle
and returns two probe outputs, probe 0 and probe 1, in the same clock. The ring
carries fixed-length packets addressed by hop count, so a slice needs no
identity strap. The design behind these ports is described in the Llanes-CHEM
Specification.

Three functional clocks drive the ports, and they are asynchronous to one
another: clk_cnv (491.52 MHz) for the converter, clk_ring (100 MHz) for the
ring and clk_core (1.0 GHz) inside. Inputs are sampled on the rising edge of
their clock and outputs are driven from registers on that edge.

2 Ports
=======

The ports of ``chem`` are listed below. Input budgets are the external delay
from the clock edge at the pin to the data at the pin, and output budgets the
external delay from the pin to the next capturing edge. The parameter
``LANES`` (4 or 2) changes no port.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 10 11 14 35

   * - Name
     - Width
     - Dir.
     - Clock
     - Edge
     - Budget
     - Function
   * - clk_core
     - 1
     - in
     - ..
     - south
     - ..
     - core clock, 1.000 ns
   * - clk_cnv
     - 1
     - in
     - ..
     - notch corner
     - ..
     - converter clock, 2.0345 ns
   * - clk_ring
     - 1
     - in
     - ..
     - south
     - ..
     - ring clock, 10.0 ns
   * - clk_test
     - 1
     - in
     - ..
     - south
     - ..
     - scan shift clock, 10.0 ns, and ring clock in test mode
   * - rst_core_n
     - 1
     - in
     - async
     - south
     - ..
     - core reset, active low
   * - rst_cnv_n
     - 1
     - in
     - async
     - notch corner
     - ..
     - converter reset, active low
   * - rst_ring_n
     - 1
     - in
     - async
     - south
     - ..
     - ring reset, active low
   * - cnv_rx_iq
     - 24
     - in
     - clk_cnv
     - notch, horizontal
     - in 0.71 ns (35%)
     - port sample {I[11:0], Q[11:0]}
   * - cnv_rx_port
     - 2
     - in
     - clk_cnv
     - notch, horizontal
     - in 0.71 ns (35%)
     - port tag of the sample, 0 to 3
   * - cnv_rx_valid
     - 1
     - in
     - clk_cnv
     - notch, horizontal
     - in 0.71 ns (35%)
     - sample valid
   * - cnv_rx_pilot
     - 1
     - in
     - clk_cnv
     - notch, horizontal
     - in 0.71 ns (35%)
     - pilot-window flag, taken from the port-0 sample
   * - cnv_tx_iq
     - 32
     - out
     - clk_cnv
     - notch, vertical
     - out 0.81 ns (40%)
     - output sample {I[15:0], Q[15:0]}
   * - cnv_tx_probe
     - 1
     - out
     - clk_cnv
     - notch, vertical
     - out 0.81 ns (40%)
     - probe of the output sample
   * - cnv_tx_valid
     - 1
     - out
     - clk_cnv
     - notch, vertical
     - out 0.81 ns (40%)
     - output sample valid
   * - ring_in_data
     - 8
     - in
     - clk_ring
     - south
     - in 5.0 ns
     - ring byte from the previous slice
   * - ring_in_frame
     - 1
     - in
     - clk_ring
     - south
     - in 5.0 ns
     - high on every byte of a packet
   * - ring_out_data
     - 8
     - out
     - clk_ring
     - south
     - out 5.0 ns
     - ring byte to the next slice
   * - ring_out_frame
     - 1
     - out
     - clk_ring
     - south
     - out 5.0 ns
     - high on every byte of a packet
   * - test_mode
     - 1
     - in
     - clk_test
     - south
     - in 5.0 ns
     - 1 in shift and capture, changed only while scan_en is 1
   * - scan_en
     - 1
     - in
     - clk_test
     - south
     - in 5.0 ns
     - scan enable, 0 in func
   * - test_double_pulse
     - 1
     - in
     - clk_test
     - south
     - in 5.0 ns
     - 1 for two capture pulses, 0 for one, static from shift to the end of
       capture
   * - scan_in
     - 16
     - in
     - clk_test
     - west
     - in 5.0 ns
     - scan chain inputs
   * - scan_out
     - 16
     - out
     - clk_test
     - south
     - out 5.0 ns
     - scan chain outputs

In shift all data ports are timed to clk_test with 5.0 ns budgets, and in
capture so are the ring ports, since the ring domain runs on clk_test there. In
func and capture ``scan_in`` and ``scan_out`` are held at 0, and ``test_mode``
and ``scan_en`` are constant in every mode. The reset ports and
``test_double_pulse`` are bounded inside the block to 1000 ps instead of a
budget. The converter outputs carry a 4 fF load, the ring outputs 15 fF and
other outputs 10 fF. Clock inputs are driven by a BUFx4 and other inputs by a
BUFx2 in the timing constraints.

3 Pin order
===========

The pins stand on four edges of the L: the south and west edges of the die
and the notch's two inner edges. The notch's horizontal inner edge faces north
and its vertical inner edge faces east. No pin lies on the north or east
edges. Pins on vertical edges use M4 and pins on horizontal edges M5, placed
on the tracks. A place is a share of the edge's length from its west or
south end, a span over which the ports are spread evenly, the notch's inner
corner, or the point below the centroid of the L. Ports are listed in order of
rising coordinate, and a bus runs from bit 0 up.

The order is listed below with the positions in the trial outline of the
Llanes-CHEM Specification, section 11.1, in which the notch's horizontal edge
lies at y = 95.04 um and its vertical edge at x = 102.71 um.

=================  ==========  ============================  =====  ===================
Edge               Place       Ports                         Layer  Position (um)
=================  ==========  ============================  =====  ===================
notch horizontal   corner      clk_cnv                       M5     x 103.69
notch horizontal   0.06-0.45   cnv_rx_valid, cnv_rx_pilot,   M5     x 105.95 to 127.07
                               cnv_rx_port[0:1],
                               cnv_rx_iq[0:23]
notch vertical     corner      rst_cnv_n                     M4     y 96.06
notch vertical     0.06-0.60   cnv_tx_valid, cnv_tx_probe,   M4     y 98.75 to 132.16
                               cnv_tx_iq[0:31]
south              0.02-0.12   scan_out[0:15]                M5     x 3.13 to 18.83
south              0.14-0.18   clk_test, test_mode,          M5     x 21.95 to 28.24
                               scan_en, test_double_pulse
south              0.21-0.37   rst_ring_n, clk_ring,         M5     x 32.94 to 58.04
                               ring_in_frame,
                               ring_in_data[0:7],
                               ring_out_data[0:7],
                               ring_out_frame
south              0.41        rst_core_n                    M5     x 64.28
south              centroid    clk_core                      M5     x 70.33
west               0.01-0.13   scan_in[0:15]                 M4     y 1.55 to 20.41
=================  ==========  ============================  =====  ===================

The supply pins are the full M8 straps of VDD and VSS across the block, fed by
the chip's M9 grid.

4 Converter protocols
=====================

4.1 Receive
-----------

The PHY sends one port sample per clk_cnv cycle in which ``cnv_rx_valid`` is 1.
A vector is four valid samples with ``cnv_rx_port`` = 0, 1, 2, 3 in that order,
and cycles with ``cnv_rx_valid`` = 0 may fall between them. ``cnv_rx_pilot`` of
the port-0 sample is the pilot-window flag of the vector, and the flag of the
other samples is ignored. ``cnv_rx_iq`` and the tag are ignored while
``cnv_rx_valid`` is 0.

The block applies the rules below.

1. A port-0 sample always starts a new vector.
2. A sample whose tag is not the next expected port discards the partial vector
   and counts one tag error. A port-0 sample that breaks a partial vector is
   counted and starts the next vector.
3. A sample with a tag of 1 to 3 while no vector is open is discarded without a
   count.
4. A vector is accepted only whole. If fewer than 4 entries of the ingress
   FIFO are free when its port-0 sample arrives, or the FIFO is held in reset
   by rst_core_n, the vector is dropped and counted once. A vector whose writes
   meet a stop of the write side is dropped and counted once too. A dropped
   vector is still checked for its tags, so a tag error in it is counted as
   well. While rst_cnv_n is asserted, samples are ignored and not counted
   (section 7).

The counts are read in the DROPS register (section 6.2). At the nominal rate
the block takes every vector, and the PHY needs no flow control.

The example below shows a vector with a gap, a vector broken by an early
port-0 sample, and a stray sample. Cycles are clk_cnv cycles at the pins.

=====  =====  ====  =====  ========================================
Cycle  valid  port  pilot  Result
=====  =====  ====  =====  ========================================
0      1      0     1      vector A opens, flag 1
1      1      1     x      A port 1
2      0      x     x      gap
3      1      2     x      A port 2
4      1      3     x      A port 3, vector A accepted
5      1      0     0      vector B opens, flag 0
6      1      1     x      B port 1
7      1      0     0      tag error, B discarded, vector C opens
8      1      2     x      tag error, C discarded
9      1      3     x      no vector open, discarded without count
10     1      0     0      vector D opens
=====  =====  ====  =====  ========================================

4.2 Transmit
------------

The block sends each output sample for one clk_cnv cycle with
``cnv_tx_valid`` = 1, ``cnv_tx_iq`` = {I[15:0], Q[15:0]} and ``cnv_tx_probe``
= probe. All transmit outputs are registered. ``cnv_tx_iq`` and
``cnv_tx_probe`` hold their last value while ``cnv_tx_valid`` is 0, and all
three are 0 in reset.

Output pairs leave on a fixed frame of four clk_cnv cycles, which is the
converter's vector period. Cycle 0 is the first cycle in which the transmit
logic runs after a converter reset (section 7), and cycle c is in frame
position c mod 4. A pair is probe 0 in position 0 and probe 1 in position 1 of
one frame, and positions 2 and 3 never carry a sample. While the block runs,
pairs are therefore exactly four cycles apart, and the PHY needs no ready
signal.

Each frame is decided in position 1 of the frame before, three cycles ahead of
its probe 0, from the number of entries published in the egress FIFO. The
rules below apply.

1. After a converter reset the block primes. It sends nothing until the count
   shows at least 6 entries (three whole pairs) in a position 1, then sends the
   oldest pair in the next frame and runs.
2. While it runs, it sends the oldest pair in every frame whose count showed
   at least 2 entries (one whole pair).
3. A frame whose count showed fewer than 2 entries stays empty. This is an
   underflow, and the block primes again as in rule 1 on the same frame
   positions. An underflow loses no pair.
4. A core reset stops and clears the FIFO while the transmit logic keeps
   running. A pair whose reads meet the stop is not sent, its frame stays
   empty, and the block primes again. This is also an underflow. Pairs read
   before the stop still leave (section 7).
5. A converter reset sets the outputs to 0 at the sixth or seventh clk_cnv
   edge after the port falls (section 7), which can cut a pair after its
   probe 0, and frame positions start again from cycle 0 after the release.

The block counts one underflow each time a run ends, that is in every cycle
in which it goes from running back to priming. That happens by rule 3 or 4,
or when the FIFO stop of a converter reset ends a run just before the
transmit logic clears, and that clear then removes the count again. The
frames that stay empty while the block primes again are not counted, and
neither is the priming after a converter reset (section 6.2). Each count
therefore marks a restart, after which the delay from a vector to its outputs
can change (below). Under rule 3 the count steps two clk_cnv edges before the
first empty position 0 (cycle 36 in the example below).

A run can also end without having sent a pair, when a core reset stops the
FIFO between a start check and the start's reads. Such a run is counted,
although nothing shows it at the pins, and whether the stop falls before or
after the check is free. Seen at the pins, the count is therefore the number
of runs that have ended since the last converter reset, a run being a train
of pairs in consecutive frames that ends at an empty position 0 or at a core
reset. A core reset that falls while no run is in progress and at least three
received vectors have not yet left can add one more. A testbench accepts
either value there, and the exact count in every other case.

The block reads pairs only whole, so it never sends half a pair, even while
the count includes probe 0 of a pair whose probe 1 is not yet published. One
or two pairs left after a reset or an underflow wait for a third. The start on
three pairs covers the core's timing with a margin that is derived in the
Llanes-CHEM Specification, section 7.2. The example below shows a start, an
underflow when the core pauses, and the restart. Pairs 0 to 3 are first
counted whole in cycles 6, 10, 14 and 18, and pairs 4 to 6 in cycles 40, 44
and 48. Counts are given in position 1, in entries.

=====  ========  =====  =====  =====  =======================================
Cycle  Position  Count  valid  probe  Result
=====  ========  =====  =====  =====  =======================================
0      0         0      0      0      first cycle after the reset, priming
9      1         2      0      0      one whole pair, priming
13     1         4      0      0      two whole pairs, priming
17     1         6      0      0      three whole pairs, pair 0 due, running
20     0         ..     1      0      pair 0, probe 0
21     1         6      1      1      pair 0, probe 1, pair 1 due
22     2         ..     0      1      held
23     3         ..     0      1      held
24     0         ..     1      0      pair 1, probe 0
32     0         ..     1      0      pair 3, probe 0
33     1         0      1      1      pair 3, probe 1, underflow counted,
                                      priming
36     0         ..     0      1      empty frame
41     1         2      0      1      one whole pair, priming
45     1         4      0      1      two whole pairs, priming
49     1         6      0      1      three whole pairs, pair 4 due, running
52     0         ..     1      0      pair 4, probe 0
56     0         ..     1      0      pair 5, probe 0
60     0         ..     1      0      pair 6, probe 0
=====  ========  =====  =====  =====  =======================================

If a run starts with the check in cycle d, probe 0 of its pair m leaves in
cycle d + 3 + 4m. Vectors also arrive every four cycles, so the delay from a
vector to its outputs is constant from a start to the next underflow or reset.
The check d falls 0 to 3 cycles after pair 2 of the run is first counted
whole, and that cycle moves with the core's timing by up to the spread D of
the Llanes-CHEM Specification, section 7.2. The delay can therefore differ by
up to D + 3 cycles from one start to the next. The checks and the vectors
both keep the frame's phase between converter resets, so the delay moves by
whole frames only, 0 or 4 cycles (8.14 ns) with the block's slot scheduler. A
vector dropped or broken at the receive port (section 4.1) while a run
continues moves the later outputs one frame earlier without an underflow. It
is counted in DROPS [15:0] instead. The outputs of a vector leave the block about 66 to
76 ns after its port-3 sample is on the pins. This is an estimate from the
cycle tables and the reference model, so a testbench should match outputs by
order.

Before the first bank swap after a core reset both probes send 0 (section
6.2, BANK).

5 Ring
======

5.1 Packet
----------

A packet is exactly 9 bytes with ``ring_in_frame`` high on every byte, and at
least one byte with frame low separates two packets. The bytes are listed
below.

====  ===========  ===============================================================
Byte  Field        Content
====  ===========  ===============================================================
0     hop          a node executes the packet when it arrives with hop 0, and
                   every node forwards hop - 1 (mod 256)
1     command      0x01 read, 0x02 write, any other value gives status 0x04
2     address      word address bits [15:8]
3     address      word address bits [7:0]
4..7  data         bits [31:24] to [7:0], write data, or read data on return
8     status       0x00 from the sender, written by the executing node
====  ===========  ===============================================================

The executing node writes one of the status codes below. It replaces the data
bytes only for a read with status 0x01, and forwards them unchanged otherwise.

======  =====================================================================
Status  Meaning
======  =====================================================================
0x01    done
0x02    refused (tap write to the active or pending bank, or a bank swap
        refused by the core, section 8)
0x03    core in reset, or the core access could not complete in time
0x04    bad command, unknown address, read of a write-only or write of a
        read-only register
======  =====================================================================

5.2 Forwarding latency
----------------------

Every byte leaves the node exactly 12 clk_ring cycles after it arrived. The
byte path holds 12 registers, the input register, ten stages and the output
register. The table below counts clk_ring cycles from cycle p, in which byte 0
of a packet is on ``ring_in_data``, and follows a packet with hop 0.

=========  =================================================================
Cycle      Node
=========  =================================================================
p to p+8   bytes 0 to 8 arrive
p+4        header decoded from bytes 0 to 3, an access slot allocated, a bad
           command or address marked for status 0x04
p+6        a core or calibration SRAM read is launched to the bridge, once the
           run is 6 bytes long
p+7, p+8   a read held by a busy bridge may still be launched
p+10       frame low after byte 8, length checked, ring-local register read or
           written, TAP_WRITE checked, core write launched
p+11       tap write to the tap macros
p+12       byte 0 leaves with hop - 1
p+14       last cycle in which read data from the core is taken
p+16       byte 4 leaves, read data inserted
p+18       last cycle in which a write response from the core is taken
p+20       byte 8 leaves, status inserted
=========  =================================================================

The latency is set by the length check. The frame-low byte after byte 8 is
sampled at the end of p+9, the check in p+10 marks the packet's bytes to be
kept, and byte 0 reaches the output register at the end of p+11 and leaves in
p+12. A node therefore never forwards a byte of a packet whose length is
wrong. A write is launched only after the check, in p+10, and read data is
needed at byte 4, so a read is launched early, in p+6.

The core access must fit inside this latency. A read launched at the end of
p+6 must be taken by the end of p+14, and a write launched at the end of p+10
by the end of p+18, 8 clk_ring cycles (80 ns) in both cases. The worst
core-side access is a read or write of the calibration SRAM, derived below from
the clk_ring edge T that flips the request toggle.

========================================================================  ==================
Event                                                                     Time
========================================================================  ==================
request toggle flips                                                      T
first core synchronizer stage holds it, at the first or second core edge  t1, at most T + 2 ns
second stage                                                              t1 + 1 ns
bridge registers the request                                              t1 + 2 ns
core registers pass it to the arbiter, or answer a core register          t1 + 3 ns
arbiter acknowledge, W cycles later, W at most 7                          t1 + 3 + W ns
response toggle flips                                                     at most T + 13 ns
first clk_ring synchronizer stage holds it                                T + 20 ns
second stage, response seen in the next cycle                             T + 30 ns
access slot takes the result                                              T + 40 ns
========================================================================  ==================

The result is therefore taken 4 clk_ring cycles after the launch, at the end
of p+10 for a read and p+14 for a write, 4 cycles (40 ns) before each deadline.
A core register is answered with W = 0 and also taken within 4 cycles. The
deadlines allow an arbiter wait of up to 44 core cycles, against the 7 of the
calibration SRAM's arbiter (Llanes-CHEM Specification, section 8.3).

The bridge is always free when a packet launches. The previous packet starts at
least 10 cycles earlier, so its write is answered by p+4 and its read by p,
before the launch in p+6. A read of a run that later proves too short holds the
bridge for at most 4 cycles, and such runs come at most every 7 cycles. If the
bridge were still busy, a read not launched by the end of p+8 and a write not
launched in p+10 would get status 0x03 without an access, and a response that
came after its packet's deadline would be discarded.

5.3 Drop rules
--------------

A run of frame-high bytes that is not exactly 9 long is dropped whole, not
forwarded and not executed, and counted in NODE_STATUS. A node forwards every
packet of the right length, whatever its hop, and drives ``ring_out_data`` to 0
outside a packet. A read of a run that turns out 6 to 8 bytes long has already
been sent to the core, but reads have no side effects: its data and status are
discarded, and its bank state updates the node's view (section 6.3). Writes are
launched only after the length check.

5.4 Reset
---------

From the sixth or seventh clk_ring edge after rst_ring_n falls until the node
runs again (section 7), it forwards nothing, drives ``ring_out_frame`` and
``ring_out_data`` to 0, and clears its access slots, staged tap word, counters
and bank view. A reset in the middle of forwarding cuts the packet, so the
downstream node sees a short run and drops it. An access in flight may or may
not complete in the core. After the reset the node takes nothing until it has
seen frame low, so a run already going when the reset ends is dropped, and a
slice reset can cut a packet but never create one.

6 Registers
===========

6.1 Address map
---------------

Addresses are word addresses of 32 bits. The map is listed below. Any other
address gives status 0x04. In every register, bits not listed read 0 and are
ignored on write.

===============  ===========================================================
Address          Target
===============  ===========================================================
0x0000..0x00FF   core registers through the bridge (section 6.2), status 0x03
                 while the core or the bridge is in reset
0x0100..0x01FF   calibration SRAM through the bridge (section 6.4)
0x0200..0x0204   ring-local registers (section 6.3)
===============  ===========================================================

6.2 Core registers
------------------

The core registers are listed below. Unlisted addresses in 0x00 to 0xFF give
status 0x04 from the core, as does a write of a read-only register, and 0x03
like every core address while the core or the bridge is in reset. A reset
value marked cnv is set by rst_cnv_n alone.

=====  ==========  ======  =======  ===========  ===============================
Addr   Name        Access  Bits     Reset        Field
=====  ==========  ======  =======  ===========  ===============================
0x00   ID          R       [31:16]  0x4348       block code
..     ..          ..      [15:8]   0x00         ..
..     ..          ..      [7:0]    LANES        lanes per engine, 4 or 2
0x01   CONTROL     RW      [0]      0            cal_enable
..     ..          ..      [7:4]    4            cal_step, 0 to 15 accepted,
                                                 at least 3 for convergence
0x02   BANK        RW      [1:0]    0            active bank on read, bank to
                                                 swap to on write
..     ..          R       [5:4]    0            pending bank while [8] is 1,
                                                 otherwise the bank of the last
                                                 accepted write (0 after a core
                                                 reset)
..     ..          R       [8]      0            swap pending
..     ..          R       [9]      0            banks valid, a swap has
                                                 completed since the core reset
..     ..          R       [31:16]  0            completed swaps, wraps
0x03   CAL_STATUS  R       [15:0]   0            completed windows, wraps
..     ..          R       [31:16]  0            aborted windows, wraps
0x04   DROPS       R       [7:0]    0, cnv       ingress dropped vectors, wraps
..     ..          R       [15:8]   0, cnv       receive tag errors, wraps
..     ..          R       [23:16]  0            egress dropped pairs, wraps
..     ..          R       [31:24]  0, cnv       transmit underflows, wraps
0x08   COEF0       RW      [31:16]  0x1000       port 0 correction I, Q3.12
..     ..          ..      [15:0]   0x0000       port 0 correction Q, Q3.12
0x09   COEF1       RW      [31:0]   0x10000000   port 1, as COEF0
0x0A   COEF2       RW      [31:0]   0x10000000   port 2, as COEF0
0x0B   COEF3       RW      [31:0]   0x10000000   port 3, as COEF0
=====  ==========  ======  =======  ===========  ===============================

A write of BANK requests a swap to bank [1:0] of both engines. It is refused
with status 0x02 if a swap is pending or the bank is the active one, and the
pending swap is then unchanged, and the response of an accepted write already
shows the swap pending. The swap takes effect at the next point at which a slot
can be decided, in the cycle after the request when no vectors flow, and each
slot decided from then on uses the new bank in both engines. Swap completion is
polled in BANK [8] or [31:16]. In the core cycle in which the swap takes
effect, [1:0] already gives the new bank while [8] still reads 1 and [31:16]
the old count, so software must take [1:0] as the active bank only once [8]
reads 0. After a core reset the active bank is 0 and no
bank is valid, and both probe outputs are 0 until the first completed swap, so
taps must first be written to bank 1, 2 or 3.

A read of COEFp returns the active coefficient of port p, including the
calibration updates. A write applies at a vector boundary. It is loaded at
the third clk_core edge after the bridge registers the request (section 5.2)
when no vector's reads hold it, and at the sixth at the latest, when
port_correct takes it as pending at the end of a vector's first read cycle
(Llanes-CHEM Specification, section 4.3), so a read that follows it on the ring
returns the new value. The ingress counts in DROPS [15:0] and the transmit
underflow count in DROPS [31:24] (section 4.2) are kept in the converter
domain in Gray code and read through synchronizers and a registered core copy,
which follows a step of a count 3 or 4 clk_core edges later, at most 5 ns.
They are cleared by rst_cnv_n and survive rst_core_n. A core reset clears only
the core copy, which holds the converter count again 3 or 4 clk_core edges
after the core registers leave reset, at least 12 ns before a ring access can
reach them (section 7), so a read after a core reset alone returns the
converter count. A core reset can add one underflow (section 4.2). A read
taken as a count steps returns the value before or after the step. A read
that reaches the core registers within 21 ns of the fall of rst_cnv_n can
return the old counts, the old underflow count plus one, or once a mixed
value, and any read whose packet starts after the port has risen returns the
counts from 0. All other counts are cleared by rst_core_n.

6.3 Ring-local registers
------------------------

The ring-local registers are in the ring node and are reached without the
bridge. They are listed below.

======  ===========  ======  =======  =====  ==================================
Addr    Name         Access  Bits     Reset  Field
======  ===========  ======  =======  =====  ==================================
0x0200  TAP_DATA0    RW      [31:0]   0      staged tap word bits [31:0]
0x0201  TAP_DATA1    RW      [31:0]   0      staged tap word bits [63:32]
0x0202  TAP_DATA2    RW      [27:0]   0      staged tap word bits [91:64]
0x0203  TAP_WRITE    W       [2:0]    ..     tap, 0 to 7 (7 is not read)
..      ..           ..      [4:3]    ..     bank
..      ..           ..      [8]      ..     engine
0x0204  NODE_STATUS  R       [1:0]    0      active bank in the node view
..      ..           ..      [5:4]    0      pending bank in the node view
                                             while [8] is 1, otherwise the bank
                                             of the last accepted write in the
                                             view (0 after the view is cleared)
..      ..           ..      [8]      0      swap pending in the node view
..      ..           ..      [9]      0      view valid
..      ..           ..      [23:16]  0      dropped packets, wraps
..      ..           ..      [31:24]  0      refused writes (status 0x02 given
                                             by this node), wraps
======  ===========  ======  =======  =====  ==================================

A write of TAP_WRITE writes the staged 92-bit word into entry {bank, tap} of
the two tap macros of the engine, macro a taking bits [45:0] and macro b bits
[91:46] (tap word layout in the Llanes-CHEM Specification, section 3.2). The
write is done in the cycle after the packet's length check (p+11). It is
refused with status 0x02, and nothing is written, if the bank is the active
bank or the pending bank in the node view, or if the view is not valid.

The view is taken from the bank state that the core returns with every bridge
response, and it is cleared while the bridge is in reset. It can only show a
bank busy that the core has already freed, never the reverse. After a reset of
the ring or the core, tap writes are refused until one bridge access has
completed, so a tap load should start by reading BANK.

A tap load is therefore: read BANK, write TAP_DATA0, TAP_DATA1 and TAP_DATA2,
write TAP_WRITE for each tap and engine, then write BANK with the loaded bank
and poll BANK until the swap count has risen.

6.4 Calibration SRAM from the ring
----------------------------------

The calibration SRAM's 128 words of 64 bits are seen as 256 halves. Address
0x0100 + 2w is the low half (bits [31:0]) of word w and 0x0101 + 2w its high
half (bits [63:32]). Accesses behave as listed below.

==========  ==============================================================
Access      Effect
==========  ==============================================================
read        returns the addressed half of the word
write low   loads a staging register, the SRAM is not written
write high  writes {high half, staged low half} to the word
==========  ==============================================================

The low half must be written first, and the staging register is not reset. The
contents are listed below.

=======  ==========  ===================================================
Words    Addresses   Content
=======  ==========  ===================================================
0..15    0x0100..    pilot, chip k in bits [2(k mod 32)+1 : 2(k mod 32)]
         0x011F      of word k/32, bit 0 the sign of I, bit 1 the sign of
                     Q, 1 meaning -1
16..19   0x0120..    reference of port w - 16, I in [31:16], Q in [15:0]
         0x0127      of the low half, high half ignored
20..127  0x0128..    correction log, four words per update, circular
         0x01FF
=======  ==========  ===================================================

A reference for a corrected target level g (in sample LSB, per chip) is
written as 16 g. The log word holds, from the top: the completed update count
[63:48], the close-to-swap latency in clk_core cycles [47:40], the port's
normalization shift [39:36], 0 [35:34], the port [33:32] and the computed
coefficient c_p' {I, Q} [31:0]. A COEF write that loads at the swap edge wins
for its port (section 8), and the log word then still holds the computed
value, not the coefficient that COEFp reads. The first log word after a core
reset is word 20. The SRAM is not reset.

7 Resets at the ports
=====================

Each reset port is active low and asynchronous. It must be held for the
minimum length below, which is derived in the Llanes-CHEM Specification,
section 9.4. At power-up each reset is held for at least 200 ns with the clocks
running, and in ``test_mode`` for at least 21 ns. Scan shift leaves the
registers as unknown as at power-up, so after ``test_mode`` falls every reset
is held again for at least 200 ns with the clocks running.

==========  =======  ======================================================
Port        Minimum  Refused or dropped while in effect
==========  =======  ======================================================
rst_core_n  3 ns     vectors dropped and counted, no transmit after the
                     pairs already read, ring accesses to addresses below
                     0x0200 answered 0x03, tap writes refused
rst_cnv_n   5.1 ns   samples ignored and not counted, transmit outputs 0,
                     output pairs dropped and counted while the core side of
                     the egress FIFO is stopped, a pair whose writes meet the
                     stop lost with the FIFO entries and not counted
rst_ring_n  21 ns    nothing forwarded, packets lost
==========  =======  ======================================================

Every reset passes synchronizers before it acts, so a short reset acts entirely
after the port has risen again. A unit's copy of the stop falls at the fourth
or fifth rising edge of its clock after the port falls and its copy of the
clear one edge later, so its writes end from the fifth or sixth edge and its
registers clear at the sixth or seventh. The unit runs again from the sixth or
seventh edge after the port rises. The FIFO and bridge sides follow their link
resets (Llanes-CHEM Specification, section 9.2). The lead of a link clears 14
to 23 core edges after the fall on the FIFO link and 45 to 70 on the bridge
link, and it releases only after its clear. The release times below therefore
count from the later of the port's rise and the lead's clear. A pulse that
outlasts the clear counts from its rise, and a pulse of the minimum length from
the clear, at most 23 ns or 70 ns after the fall. Counted from the clear, the
lead releases at the next core edge instead of the third after a rise, so the
upper figures hold and the lower ones are 1 ns less.

Pairs that the transmit logic has already read still leave after rst_core_n
falls. The FIFO link raises its request at the fourth or fifth core edge after
the fall, and the converter side of the egress FIFO stops at the third or
fourth clk_cnv edge after the request arrives. The last pair sent is one whose
probe 1 is read at that edge, and its probe 1 is on the pins until the second
clk_cnv edge after it (Llanes-CHEM Specification, section 7.1). A pair whose
reads meet the stop is not sent. The last old pair therefore leaves within
5 clk_core periods and 6 clk_cnv periods of the fall, plus up to 1 ns each for
the port and the request crossing, 19.2 ns at nominal clocks.

The first accesses after a reset behave as listed below.

==========  ===================================================================
Reset       First access after the reset
==========  ===================================================================
rst_cnv_n   The first sample taken is the one sampled at the sixth rising
            clk_cnv edge after the port rises, or the seventh. The converter
            side of the ingress FIFO shows its 16 free entries 8.1 to 15.2 ns
            after the later of the port's rise and the FIFO link lead's clear,
            so a vector whose port-0 sample is taken before then is dropped
            and counted. A vector whose port-0 sample comes 16 ns or more
            after that time is accepted.
rst_core_n  Vectors are accepted from 16 ns after the later of the port's rise
            and the FIFO link lead's clear, when the converter side of the
            ingress FIFO shows its free entries again, and an earlier one is
            dropped and counted. A ring access to the core is answered 0x03
            until the bridge's ring side is ready, at most 55 ns after the
            later of the port's rise and the bridge link lead's clear, and
            then executes. The first tap write after the reset is refused
            unless a bridge access has completed since.
rst_ring_n  The node runs from the sixth or seventh clk_ring edge after the
            port rises. A packet is taken if frame was seen low at the first
            edge at which the node runs, so a packet whose byte 0 arrives in
            that cycle is ignored. The bridge's ring side is ready at most
            55 ns after the later of the port's rise and the bridge link
            lead's clear. A bridge access before then is answered 0x03, and
            tap writes are refused until one has completed.
==========  ===================================================================

The node judges the bridge's ring side ready in every cycle of a bridge access
from p+5, the cycle after the header is decoded (section 5.2), to the cycle that
takes the response, for reads and writes alike. An access after a reset is
therefore executed only if the ring side is ready in cycle p+5 of its packet,
so byte 0 may arrive at most 5 clk_ring cycles (50 ns) before the ready time. A
packet whose cycle p+5 comes before the ready time is answered 0x03 without an
access.

8 Contention
============

The places where two requests can meet on one address or resource are listed
below with their outcome.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Outcome
   * - Calibration SRAM, four requesters
     - One access per cycle in the fixed order pilot prefetch, reference
       fetch, log write, ring access, with no requester granted two cycles in
       a row. The ring access is acknowledged within 7 clk_core cycles of
       reaching the arbiter.
   * - Ring write of a pilot word during a window
     - The window uses each word as read at its prefetch (word n+1 at
       k = 32n). A write before the prefetch is used in the current window,
       a write after it from the next. Word 0 is reread after every ring
       write of it and is used by windows that open about 5 clk_core cycles
       after the write's acknowledge. The order is free.
   * - Ring write of a reference during a window
     - References are read at k = 16. A later write applies from the next
       window.
   * - Ring access to the log words
     - A ring write may be overwritten by the next update's log. A ring read
       during a log write returns the word before or after it. The order is
       free.
   * - Ring tap write against an engine read of the same entry
     - Cannot occur. The engines read only the active bank, which changes
       only by a swap that the ring requested, and the node refuses writes to
       the active and the pending bank. The response of an accepted BANK
       write sets the node's pending bank by p+14, before the next packet
       executes at p+20 or later, and the view can only lag by still showing
       a finished swap as pending. A tap write to a bank is done at p+11 of
       its packet, at least 10 clk_ring cycles before a later BANK write to
       that bank leaves the node.
   * - Tap write to the active or pending bank
     - Refused with status 0x02, nothing written, counted in NODE_STATUS
       [31:24].
   * - BANK write while a swap is pending, or to the active bank
     - Refused with status 0x02. The pending swap is unchanged and the
       refusal is counted in NODE_STATUS [31:24].
   * - COEF write against a calibration update
     - Both apply at a vector boundary. In the same cycle the ring write wins
       for its port and the other ports take the update. The update of port
       p starts from the coefficient active p + 3 clk_core cycles after the
       window closes. A ring write applied by then is the start of the
       update, and one applied later, before the swap, is overwritten by the
       swap. A ring write inside a window mixes two sets in the correlation
       and the update goes ahead. Write COEF with cal_enable 0 or outside
       pilot windows to avoid both.
   * - CONTROL write during a window or an update
     - cal_enable is looked at only when a window opens. cal_step is applied
       per port at the last update stage, so a write during an update can
       give the ports different steps. The order is free.
   * - Ring packet while the node is in reset
     - Not forwarded, not executed and not counted.
   * - Ring packet while the core or bridge is in reset
     - Core and calibration SRAM accesses are answered 0x03 without effect.
       Ring-local accesses execute, and tap writes are refused with 0x02
       because the bank view is cleared.
   * - Core or bridge reset during an outstanding access
     - Status 0x03. A write may or may not have been done, and no request is
       replayed after the reset. A calibration SRAM access that the core has
       started finishes, its response is discarded, and the next access
       waits for it.
   * - Second packet while an access is outstanding
     - Each packet with hop 0 gets one of two access slots, and the earlier
       access is always answered before the later one is launched (section
       5.2). Packets with other hops pass unaffected.
   * - Second COEF write while one is pending
     - Cannot occur. A COEF write is applied at most 6 clk_core edges after
       the bridge registers it, and ring writes are at least 10 clk_ring
       cycles apart.
   * - Ring read of a register that is changing
     - Returns the value before or after the change (COEF during a swap,
       BANK during a swap, counters). The order is free. BANK read in the
       core cycle in which a swap takes effect also returns the new bank in
       [1:0] with [8] and [31:16] as before the change (section 6.2).
   * - History write against an engine read
     - Cannot occur. The write has a slot cycle of its own.
   * - FIFO read side reset during a vector read
     - The vector is discarded inside the block without a count, and no
       read starts until the read side is out of reset.
   * - Ingress or egress FIFO full
     - The vector or output pair is dropped whole and counted.

9 The 512-vector history derivative
===================================

The derivative ``chem_h512`` (Llanes-CHEM Specification, section 13) has the
ports, pin order, protocols, address map and timing of this specification,
with the register changes listed below. A tap's delay counts vectors from 0 to
511, and the fill count of the specification's section 13.3 masks each delay
after a core reset until its vector has been written.

===========  =======  ==========================================================
Register     Bits     Field in the derivative
===========  =======  ==========================================================
ID           [15:8]   0x01, history of 512 vectors (0x00 in Release 1.1)
TAP_DATA2    [23:16]  staged tap word bits [87:80], delay bits [7:0]
..           [24]     staged tap word bit 88, probe
..           [25]     staged tap word bit 89, delay bit 8 (reserved in Release
                      1.1, where it is stored and ignored)
..           [27:26]  staged tap word bits [91:90], reserved, stored as written
===========  =======  ==========================================================

Software tells the two apart by ID [15:8]. A tap word written for Release 1.1
with TAP_DATA2 [25] at 0 has the same delay in the derivative. The contention
cases of section 8 are unchanged: the history write and the engine's reads
still take separate slot cycles, and each cycle reads or writes only one of
an engine's two history macros.
