.. =============================================================================
.. specification.rst
.. Llanes-CHEM block specification, floorplan and clocking
.. =============================================================================

===========================
Llanes-CHEM Specification
===========================

1 Design
========

1.1 Function
------------

Llanes-CHEM is one MIMO channel convolver slice of the over-the-air test
emulator chip. The chip places eight slices. Each slice takes all four
device-under-test ports from the converter PHY, corrects the gain and phase of
each port, keeps a 2.08 us history of the corrected four-port vectors, and
convolves that history with up to 14 cluster-taps (6 with LANES = 2) into two
probe outputs that go back to the PHY. A pilot correlator and a shared update
unit keep the port corrections calibrated. Configuration arrives over a
byte-wide register ring.

The block is hardened flat in ASAP7 as one level, top module ``chem``. It runs
at 1.0 GHz at the slow corner (SS, 0.63 V, 100 C) and holds seven SRAM macros.

A vector is one sample of each of the four ports, 12-bit I and Q each, 96 bits.
The converter delivers 122.88 M vectors/s. The core takes one vector per slot
of 8 core cycles (125 M vectors/s), so it runs idle slots about 1.7% of the
time. In each slot each engine retires its cluster-taps and the history takes
one write.

1.2 Units
---------

The units are listed below with their clock domain, function and cell count
from the trial synthesis of the whole block at the slow corner, before scan,
clock tree and repair. Logic shared by several units is counted in equal
shares, so the unit figures do not quite add up to the total.

.. list-table::
   :header-rows: 1
   :widths: 22 11 43 12 12

   * - Unit
     - Domain
     - Function
     - Cells, LANES = 4
     - Cells, LANES = 2
   * - cnv_ingress
     - cnv
     - receive register, port tag order check, whole-vector FIFO writes
     - 212
     - 213
   * - ingress FIFO
     - cnv to core
     - 16 x 27 bits, Gray pointers, committed writes
     - 1,751
     - 1,750
   * - port_correct
     - core
     - one shared complex multiplier (12 x 16 bits), active coefficient set
     - 3,269
     - 3,202
   * - pilot_corr
     - core
     - window control, pilot words, carry-save correlation of raw and
       corrected samples
     - 2,640
     - 2,541
   * - cal_update
     - core
     - normalization, update law, shadow set, swap request, log words
     - 5,514
     - 5,544
   * - cal_mem
     - core
     - arbiter and ring access for the calibration SRAM
     - 618
     - 570
   * - slot_sched
     - core
     - vector queue, slot sequencer, history write pointer, fill counter,
       bank control
     - 958
     - 944
   * - tap_engine x 2
     - core
     - tap fetch, history address, LANES complex MAC lanes, lane sum, two
       probe accumulators
     - 7,856 + 7,841
     - 4,937 + 4,928
   * - egress
     - core
     - engine sum per probe, rounding, saturation, egress FIFO writes
     - 725
     - 728
   * - egress FIFO
     - core to cnv
     - 16 x 33 bits, Gray pointers
     - 2,373
     - 2,359
   * - cnv_transmit
     - cnv
     - transmit register from the egress FIFO
     - 140
     - 139
   * - ring_node
     - ring
     - frame forwarding, hop decode, tap staging and writes
     - 1,255
     - 1,232
   * - reg_bridge
     - ring and core
     - toggle handshake to the core registers
     - 570
     - 576
   * - core_regs
     - core
     - control, status and error counters, bank control
     - 655
     - 635
   * - occ x 2, ring clock select, reset synchronizers
     - each
     - clocking and resets
     - 64
     - 63
   * - seven macros with their pin logic, top level
     - ..
     - ..
     - 397
     - 397
   * - total
     - ..
     - ..
     - 36,841
     - 30,761

The total has 8,474 registers with LANES = 4 (7,523 with LANES = 2). The
physical figures of section 11 rest on this netlist. The current RTL, which
adds the vector drop of section 4.3, synthesizes with 100 ps of extra setup
margin on clk_core to 37,363 cells and 8,484 registers with LANES = 4. Hold
buffers come later with the repair. The plan counted about 1,000 for the 520
macro inputs that need 20 to 25 ps more at FF, and the routed trial layout took
2,557 after the clock tree, so the final count stands only with the frozen
design. The whole block comes out at 77% of the
planned 48,000 cells, mostly because each engine takes about 7,850 cells
against 12,000 planned. cal_update is above its plan of 2,500 cells because of
the eight 16 x 8 products of its first multiplier stage and their registers.

The 512-vector history derivative (section 13) synthesized whole at its
first run to 38,926 cells, 8,220 and 8,199 of them in the engines and 117 in
each of its two history wrappers with their half selects.

1.3 LANES parameter
-------------------

``LANES`` is the number of complex MAC lanes per engine, a parameter of the top
module. It is 4 (planned and highest) or 2 (lowest accepted). With four lanes
an engine retires one cluster-tap (all four ports of one tap) per cycle and 7
cluster-taps per slot. With two lanes a cluster-tap takes two cycles and the
taps per slot fall to 3. The default is the value whose cell count comes
nearest 48,000 in the trial synthesis, which is 4 (36,841 cells against 30,761
with LANES = 2). The ID register reports the value (Llanes-CHEM Interface
Specification, section 6.2).

2 Clocks and modes
==================

2.1 Clocks
----------

The block has four clocks, each on a port of the same name, listed below. The
three functional clocks are asynchronous to one another.

=========  ===============  ==========  ====================================
Clock      Source           Period      Reaches
=========  ===============  ==========  ====================================
clk_core   core PLL         1.000 ns    all core logic, every SRAM port except
                                        the tap write ports
clk_cnv    PHY PLL          2.0345 ns   converter receive and transmit, the
                                        converter sides of both FIFOs
clk_ring   control block    10.0 ns     ring node, reg_bridge ring side, tap
                                        write ports
clk_test   tester           10.0 ns     all scan registers in shift, the ring
                                        domain in capture
=========  ===============  ==========  ====================================

clk_cnv is 491.52 MHz, four port samples at 122.88 MSps in turn. Each domain
has a root of its own, made at its pin by a clocking cell. clk_core and clk_cnv
each pass through an on-chip clock controller (OCC), and clk_ring passes
through a test clock select that takes clk_test while ``test_mode`` is 1.

2.2 Modes
---------

The sign-off modes are fixed by ``test_mode`` and ``scan_en`` as listed below.

========  =========  =======  ==================================  ==============
Mode      test_mode  scan_en  Core and converter registers        Ring registers
========  =========  =======  ==================================  ==============
func      0          0        clk_core, clk_cnv                   clk_ring
shift     1          1        clk_test                            clk_test
capture   1          0        one or two pulses of clk_core and   clk_test
                              clk_cnv from each OCC
========  =========  =======  ==================================  ==============

Capture is timed as func in both fast domains. The only capture
exceptions are the crossings, which keep their func bounds.

2.3 On-chip clock controller
----------------------------

Each OCC gates its PLL clock with an integrated clock gate and selects between
the gated clock and clk_test with a clock multiplexer (an AO22 cell with an
inverter on the select, since ASAP7 has no clock mux cell). The multiplexer
takes clk_test while ``test_mode`` and ``scan_en`` are both 1.

The OCC has five flip-flops of its own on the ungated PLL clock: a two-stage
synchronizer of the capture trigger (``test_mode`` and not ``scan_en``), a
two-bit pulse counter and the gate enable. The counter and the enable are
cleared while the synchronized trigger is low, so all five are clear within two
PLL cycles of ``scan_en`` rising or ``test_mode`` falling. They have no reset
port and are not scan registers, because a chain would load them at the PLL
rate during shift. ``test_double_pulse`` is read without a register. The clock
path holds only the clock gate (ICGx1, test enable tied low) and the AO22.

The protocol is as follows:

1. In func (``test_mode`` = 0, ``scan_en`` = 0) the gate is open and the output
   is the PLL clock.
2. In shift (``scan_en`` = 1) the gate enable is forced low and the output is
   clk_test. The PLL keeps running.
3. When ``scan_en`` falls with ``test_mode`` = 1, the trigger passes the
   two-stage synchronizer in the PLL domain. The gate enable then rises for
   exactly one PLL cycle (``test_double_pulse`` = 0) or two
   (``test_double_pulse`` = 1), and the gate passes one or two whole PLL high
   phases.
4. The gate stays closed until ``scan_en`` rises and falls again.

The cycle table below counts the PLL edges E1, E2 and so on after the fall of
``scan_en``.

====  =============  =============  ===========  ===========  ====================
Edge  Trigger,       Trigger,       Pulse count  Gate enable  Output at this edge
      first stage    second stage
====  =============  =============  ===========  ===========  ====================
E1    1              0              0            0            low
E2    1              1              0            0            low
E3    1              1              1            1            low
E4    1              1              1 or 2       0 or 1       pulse 1
E5    1              1              1 or 2       0            pulse 2 (double only)
E6    1              1              held         0            low
====  =============  =============  ===========  ===========  ====================

The first pulse therefore comes 3 to 4 PLL periods after ``scan_en`` falls,
one more if the first stage misses E1. The gate latch takes the enable in the
low phase, so each pulse is a whole PLL high phase and two pulses are separated
by one whole low phase.

The fall of ``scan_en`` reaches every scan flip-flop's SE pin and every clock
gate's test enable through the AND2 ``scan_shift_gate`` (with ``test_mode``)
and its buffer tree, and the controller's gate enable and clock select
directly. In capture each of them must be low and set up before the first
pulse at its own clock pin. Counted from the fall at the ``scan_en`` pin, the
bound of a pin is that pulse, three PLL periods after the earliest edge that
can take the fall at the trigger's first stage, less the pin's setup time and
the setup uncertainty. The earliest such edge comes at the earliest arrival of
the fall at the first stage's D pin (less its hold time where that is
positive) against the latest clock arrival there; the fall's arrival at the
pin is its latest, and the pulse its earliest. The own capture enable check
(``make capture-enable-check``) times every such pin of clk_core and clk_cnv
at SS, TT and FF on each part's routed layout with sign-off's extraction. The
ring registers take clk_test in capture, which is not at speed, and are not
timed. The latest arrival at SS in each domain, the bound at that pin and the
least slack of any pin are listed below (run 16).

=========  ========  ==============  ==========  ===========
Part       Clock     Latest arrival  Its bound   Least slack
=========  ========  ==============  ==========  ===========
chem       clk_core  966.3 ps        2,917.7 ps  +1,950.0 ps
chem       clk_cnv   573.3 ps        6,141.7 ps  +5,543.0 ps
chem_1100  clk_core  1,354.8 ps      2,639.1 ps  +1,274.4 ps
chem_1100  clk_cnv   1,217.0 ps      6,124.7 ps  +4,907.7 ps
chem_h512  clk_core  1,085.4 ps      2,968.5 ps  +1,883.0 ps
chem_h512  clk_cnv   998.5 ps        6,124.5 ps  +5,126.0 ps
=========  ========  ==============  ==========  ===========

The controllers' gate enables and clock selects see the fall within 281 ps at
SS on every part, 2,382 ps or more before their bounds.

The tester must keep the rules below:

* clk_test is held low for at least 8 of its periods before and after every
  ``scan_en`` edge, so both multiplexer inputs are quiet while its select
  changes.
* ``test_mode`` changes only while ``scan_en`` is high, since a rise of
  ``test_mode`` with ``scan_en`` low starts a capture.
* ``test_double_pulse`` is static from shift to the end of capture.
* ``scan_en`` is held low in func, because it closes both gates in every mode.

3 Data formats
==============

3.1 Samples and coefficients
----------------------------

All numbers are two's complement. The formats below are packed with I in the
upper half of the word.

==========================  =======  =======  ================================
Quantity                    Bits     Format   Packing
==========================  =======  =======  ================================
port sample x               12 + 12  integer  {I[11:0], Q[11:0]}
correction coefficient c_p  16 + 16  Q3.12    {I[15:0], Q[15:0]}, reset 1.0
                                              (I = 16'h1000, Q = 0)
corrected sample y          12 + 12  integer  {I[11:0], Q[11:0]}
tap coefficient             10 + 10  Q0.9     see section 3.2
output sample               16 + 16  integer  {I[15:0], Q[15:0]}
==========================  =======  =======  ================================

The corrected sample is y = sat12((c x + 2^11) >>> 12), computed as a full
precision complex product (yI = cI xI - cQ xQ, yQ = cI xQ + cQ xI, 29 bits),
rounded half up by the added constant, shifted arithmetically and saturated to
[-2048, 2047].

3.2 Vector and tap words
------------------------

The history vector word and the tap word are laid out as listed below.

================  ================  ==========================================
Word              Bits              Field
================  ================  ==========================================
vector, 96 bits   [24p+23:24p]      corrected sample of port p (0 to 3), {I, Q}
tap, 92 bits      [20p+19:20p+10]   coefficient I of port p
..                [20p+9:20p]       coefficient Q of port p
..                [87:80]           delay in vectors, 0 to 255
..                [88]              probe, 0 or 1
..                [91:89]           reserved, stored as written, ignored
================  ================  ==========================================

Each engine keeps its tap words in two macros. Macro a holds bits [45:0] and
macro b holds bits [91:46]. An entry address is {bank[1:0], tap[2:0]}. Each of
the four banks holds 8 entries, of which taps 0 to 6 are used (0 to 2 with
LANES = 2). Entry 7 is not read.

3.3 Products and sums
---------------------

The engine arithmetic uses the widths listed below.

=====================  =========  =============================================
Quantity               Bits       Definition
=====================  =========  =============================================
lane product p         23 + 23    pI = xI cI - xQ cQ, pQ = xI cQ + xQ cI,
                                  12 x 10 bits, full precision
lane sum               25 + 25    sum of the four port products of one tap
tap contribution       24 + 24    lane sum >>> 1 (floor)
accumulator            26 + 26    per probe, per engine
egress sum             27 + 27    accumulator of engine 0 plus engine 1
=====================  =========  =============================================

With LANES = 2 the two halves of a cluster-tap (ports 0 and 1, then ports 2 and
3) are added at full width before the single shift, so the tap contribution is
identical to that of four lanes.

3.4 Product scaling
-------------------

A sample component lies in [-2048, 2047] and a tap coefficient component in
[-512, 511], so each of the two terms of a lane product is at most 2^20 in
magnitude and the lane product is at most 2^21. Four lanes give at most 2^23,
which the 25-bit lane sum holds, and the shift by one gives a tap contribution
of at most 2^22. Seven cluster-taps then give at most 7 x 2^22 = 29,360,128,
which is below 2^25 = 33,554,432, so the 26-bit accumulator cannot overflow.
Both engines together give at most 14 x 2^22 < 2^26, which the 27-bit egress
sum holds.

The scaling keeps the LSB of the sample at the output. A single tap whose
coefficient on one port has the integer value 511 (1 - 2^-9) gives a lane
product of 511 x, a tap contribution of 511 x / 2 and an output of
511 x / 512, so the output reproduces the sample within one LSB. The 16-bit
output therefore has 4 bits of headroom over a 12-bit sample for the sum of
taps, ports and engines, and saturates beyond it.

3.5 Egress rounding
-------------------

Per probe and component, s = acc0 + acc1 (27 bits) and
out = sat16((s + 2^7) >>> 8), rounded half up and saturated to
[-32768, 32767]. The output word is {I[15:0], Q[15:0]}.

4 Ingress
=========

4.1 Receive rules
-----------------

The converter delivers one port sample per clk_cnv cycle in which
``cnv_rx_valid`` is 1. A vector is four valid samples with ``cnv_rx_port`` = 0,
1, 2, 3 in that order. Cycles without valid may fall between them. The pilot
flag of the vector is ``cnv_rx_pilot`` of its port-0 sample.

The receive logic applies the rules below.

1. A port-0 sample always starts a new vector.
2. A sample whose tag is not the next expected port discards the partial vector
   and counts one tag error. A port-0 sample that breaks a partial vector is
   counted as a tag error and starts the next vector.
3. A sample with a tag of 1 to 3 while no vector is open is discarded without a
   count. The remaining samples of a broken vector are therefore discarded
   silently.
4. A vector is written to the ingress FIFO only whole. If fewer than 4 entries
   are free when its port-0 sample arrives, or the FIFO's write side is
   stopped or in reset, the whole vector is dropped and counted once. A vector
   whose writes meet a stop of the write side is dropped and counted once too.
   A dropped vector is still checked for its tags, so a tag error in it is
   counted as well.

An accepted sample is written at once into the FIFO under a private write
pointer, and the fourth sample commits the vector. A tag error aborts the
entries written since the last commit. The counters are 8 bits wide and wrap.
They are kept in the converter domain in Gray code and read through the DROPS
register (Llanes-CHEM Interface Specification, section 6.2).

4.2 Ingress FIFO
----------------

The ingress FIFO holds 16 entries of 27 bits, {pilot, port[1:0], I[11:0],
Q[11:0]}, in flip-flops. Each entry carries the pilot flag of its vector. The
write side keeps a private write pointer, a committed pointer and a published
pointer. In one cycle an abort is applied first, then the write, then the
commit. Only the published pointer crosses, Gray coded, through a two-stage
synchronizer. A Gray code carries one step per edge, so the published pointer
counts in whole vectors (four entries) and a vector is published at the edge
that commits it. The write side reports its free entries counted against the
private pointer, and the read side its published entries. Both report 0 in
reset and in the first cycle after it. A change reaches the other side's count
3 edges of that side's clock later, or 4 if the first synchronizer stage misses
it.

The depth is four vectors. The entries of a vector must be seen free by the
write side before the port-0 sample of the vector four later is checked, and
the loop is tightest in the capacity run, where clk_cnv is 2.000 ns and a
vector arrives every 8.0 ns. The loop is listed below, with times from the
cycle in which the port-0 sample of the vector is on the pins.

=====================================================================  =========
Step                                                                   Time (ns)
=====================================================================  =========
port 3 on the pins in cycle 3, registered, written, vector published   10
read side synchronizer and count, 3 or 4 core edges                    14
wait for the reader's slot and the start, at most 8 core cycles        22
four reads, last read pointer registered                               26
write side synchronizer and free count, 3 or 4 clk_cnv edges           32 or 34
port-0 sample of the vector four later checked (on the pins at 32 ns)  34
=====================================================================  =========

The loop closes with no margin, so port_correct must start its four reads
within 4 core cycles of the slot in which it first sees at least 4 published
entries, and three vectors would not suffice. A simulation of the receive
logic, the FIFO and a reader with a delay of 0 to 4 cycles showed no drop over
56 phase and slot alignments at 2.000 ns and at 2.0345 ns. Publishing one
entry per edge instead dropped vectors in 7 of the runs at 2.000 ns with a
reader one cycle late, and in every run at 2.0345 ns with a reader two cycles
late.

4.3 Port correction
-------------------

port_correct starts a vector when the FIFO shows at least 4 published entries
and the slot scheduler is ready, and it then reads the four entries in four
consecutive cycles, so a vector is never half corrected. One idle cycle follows
every vector, so that the entry count has seen all four reads, and vector
starts are at least 6 cycles apart. The slot scheduler is ready while fewer
than two vectors are queued or in correction, because a vector leaves
port_correct 8 cycles after its first read and must be queued 4 cycles before
its slot.

The table below counts core cycles from the first read, cycle s. Port p passes
the same stages p cycles after port 0.

======  =================================================================
Cycle   Port 0
======  =================================================================
s       FIFO read enable
s+1     FIFO data, sample and coefficient registered
s+2     eight 12 x 8 partial products (the 16-bit coefficient split into
        a signed high byte and an unsigned low byte)
s+3     sum with the rounding constant, shift by 12
s+4     saturation, sample registered for the correlator and the vector
s+5     port 0 on the per-sample stream, next start decision possible
s+8     port 3 on the stream, corrected vector complete (one-cycle valid)
======  =================================================================

The coefficient of a sample is taken from the active set when its FIFO data is
registered, in cycles s+1 to s+4. The set changes for all four ports at one
edge, and only at an edge after which the next coefficient taken belongs to a
port-0 sample or to no sample. The edges that end cycles s+1, s+2 and s+3 are
therefore blocked, and a change waits at most three cycles. Two sources can
change the set:

* The calibration swap loads all four coefficients from the shadow set. A
  request raised in cycle q is loaded at the end of cycle q to q+3, and the new
  set and the acknowledge show in the following cycle.
* A ring write of a COEF register is registered by core_regs, held pending in
  port_correct from the next edge, and loads the coefficient of one port under
  the same rule. Counted from the edge at which the bridge registers the
  request, it loads at the third edge when no edge blocks it, and at the
  sixth at the latest, when it becomes pending at the end of cycle s and waits
  for all three blocked edges.

If both load at the same edge, the ring write wins for its port and the other
three ports take the swap. All coefficients reset to 1.0.

A converter reset alone stops and clears the FIFO read side while
port_correct keeps running. port_correct takes the stop of the FIFO link
(section 9.2) as its ready input. It starts no vector while the link is
stopped, and a vector whose reads meet the stop is dropped whole, as listed
below, because a stopped read side refuses the pops and its entries are
cleared afterwards. "Seen in cycle c" means that the stop is low in cycle c, so
port_correct first samples it at the edge that ends cycle c.

================================  ==========================================
Stop seen in                      Vector read in cycles s to s+3
================================  ==========================================
s-1 or earlier, still low         not started
s, s+1, s+2 or s+3                dropped whole, no sample reaches the
                                  correlator and no vector the scheduler
s+4 or later                      delivered whole and correct
================================  ==========================================

The reads and the pipeline still take their cycles, so every other timing
stays as above, and the scheduler ends the vector's time in correction 8 cycles
after its first read whether it was delivered or dropped.

5 Slot schedule and engines
===========================

5.1 Slot schedule, four lanes
-----------------------------

A slot starts only when a corrected vector is queued. Slot cycle 0 is the cycle
in which the vector of the slot is on the pins of both history macros with the
write enable. The slot is decided four cycles earlier, in cycle -4, and the
scheduler can decide the next slot in cycle 4, so slots run back to back every
8 cycles. Without a queued vector the scheduler waits, and a slot is decided in
the first cycle in which one is queued.

The table below follows one slot with LANES = 4 through the stages of section
5.3. Entries t0 to t6 are the taps of the slot and n0 to n2 those of the next
slot. Tap t is read from the history in cycle t + 1.

=====  =====  ==  ==  ======  ==  ==  ==  ==  ==========  ===========================
Cycle  T0     T1  T2  H1      H2  M1  M2  S1  A           Hand-off and egress
=====  =====  ==  ==  ======  ==  ==  ==  ==  ==========  ===========================
-4     ..     ..  ..  ..      ..  ..  ..  ..  ..          slot decided, bank chosen
-2     t0     ..  ..  ..      ..  ..  ..  ..  ..          ..
-1     t1     t0  ..  ..      ..  ..  ..  ..  ..          ..
0      t2     t1  t0  write   ..  ..  ..  ..  ..          ..
1      t3     t2  t1  t0      ..  ..  ..  ..  ..          ..
2      t4     t3  t2  t1      t0  ..  ..  ..  ..          ..
3      t5     t4  t3  t2      t1  t0  ..  ..  ..          ..
4      t6     t5  t4  t3      t2  t1  t0  ..  ..          next slot decided
5      ..     t6  t5  t4      t3  t2  t1  t0  ..          ..
6      n0     ..  t6  t5      t4  t3  t2  t1  t0 load     ..
7      n1     n0  ..  t6      t5  t4  t3  t2  t1          ..
8      n2     n1  n0  write   t6  t5  t4  t3  t2          ..
9      ..     ..  ..  ..      ..  t6  t5  t4  t3          ..
10     ..     ..  ..  ..      ..  ..  t6  t5  t4          ..
11     ..     ..  ..  ..      ..  ..  ..  t6  t5          ..
12     ..     ..  ..  ..      ..  ..  ..  ..  t6          ..
13     ..     ..  ..  ..      ..  ..  ..  ..  ..          accumulators copied
14     ..     ..  ..  ..      ..  ..  ..  ..  n0 load     sums valid, add and round
15     ..     ..  ..  ..      ..  ..  ..  ..  ..          saturate, free space check
16     ..     ..  ..  ..      ..  ..  ..  ..  ..          FIFO write, probe 0
17     ..     ..  ..  ..      ..  ..  ..  ..  ..          FIFO write, probe 1
=====  =====  ==  ==  ======  ==  ==  ==  ==  ==========  ===========================

The history macro is written in cycle 0 and read in cycles 1 to 7 at address
(write pointer - delay) mod 256, so delay 0 reads the vector written in cycle 0
of the same slot and delay 255 is 2.08 us old. No cycle holds a write and a
read. The tap words of a slot are read from the tap macros in cycles -2 to 4,
overlapping the previous slot.

5.2 Slot schedule, two lanes
----------------------------

With LANES = 2 a cluster-tap takes two beats, a for ports 0 and 1, then b for
ports 2 and 3. Each beat reads the same tap word and the same history word, and
the engine selects the coefficient half in T2 and the sample half in H2. S1 of
beat a holds p0 + p1 as a 24-bit partial sum, and S1 of beat b adds p2 + p3 and
halves the full sum, so a tap gives the same value as with four lanes. Tap t
is read from the history in cycles 2t + 1 and 2t + 2, and cycle 7 has no read.
The table below follows one slot.

=====  ===  ===  ===  ======  ===  ===  ===  ===  =======  ===========================
Cycle  T0   T1   T2   H1      H2   M1   M2   S1   A        Hand-off and egress
=====  ===  ===  ===  ======  ===  ===  ===  ===  =======  ===========================
-4     ..   ..   ..   ..      ..   ..   ..   ..   ..       slot decided, bank chosen
-2     t0a  ..   ..   ..      ..   ..   ..   ..   ..       ..
-1     t0b  t0a  ..   ..      ..   ..   ..   ..   ..       ..
0      t1a  t0b  t0a  write   ..   ..   ..   ..   ..       ..
1      t1b  t1a  t0b  t0a     ..   ..   ..   ..   ..       ..
2      t2a  t1b  t1a  t0b     t0a  ..   ..   ..   ..       ..
3      t2b  t2a  t1b  t1a     t0b  t0a  ..   ..   ..       ..
4      ..   t2b  t2a  t1b     t1a  t0b  t0a  ..   ..       next slot decided
5      ..   ..   t2b  t2a     t1b  t1a  t0b  t0a  ..       ..
6      n0a  ..   ..   t2b     t2a  t1b  t1a  t0b  ..       ..
7      n0b  n0a  ..   ..      t2b  t2a  t1b  t1a  t0 load  ..
8      n1a  n0b  n0a  write   ..   t2b  t2a  t1b  ..       ..
9      ..   ..   ..   ..      ..   ..   t2b  t2a  t1       ..
10     ..   ..   ..   ..      ..   ..   ..   t2b  ..       ..
11     ..   ..   ..   ..      ..   ..   ..   ..   t2       ..
12     ..   ..   ..   ..      ..   ..   ..   ..   ..       accumulators copied
13     ..   ..   ..   ..      ..   ..   ..   ..   ..       sums valid, add and round
14     ..   ..   ..   ..      ..   ..   ..   ..   ..       saturate, free space check
15     ..   ..   ..   ..      ..   ..   ..   ..   n0 load  FIFO write, probe 0
16     ..   ..   ..   ..      ..   ..   ..   ..   ..       FIFO write, probe 1
=====  ===  ===  ===  ======  ===  ===  ===  ===  =======  ===========================

5.3 Engine pipeline
-------------------

All stages of the engine are registered. The stages are listed below with the
cycle of a beat that is read from the history in cycle k. Delay, probe and
mask travel with the control bits, and the coefficients in a register of
20 x LANES bits in each stage from T1 to M1.

=====  =====  =================================================================
Stage  Cycle  Work
=====  =====  =================================================================
T0     k-3    tap address {bank, tap} on the tap macro pins, read
T1     k-2    tap macro data (218 ps) registered
T2     k-1    history address = slot pointer - delay, mask = live and delay
              below the fill count, coefficient select
H1     k      history address on the macro pins, read
H2     k+1    history data (240 ps with the 10% derate of typical-only
              macros) registered next to the pins
M1     k+2    eight 12 x 5 partial products per lane, the 10-bit coefficient
              split into a signed c[9:5] and an unsigned c[4:0]
M2     k+3    lane product, 23-bit I and Q
S1     k+4    lane sum, arithmetic shift right by one, mask
A      k+5    26-bit accumulate, first tap loads and clears, one-cycle loop
=====  =====  =================================================================

The tap data leaves the tap macro two cycles before the history read of its
beat. Both macro outputs are registered before any logic.

5.4 Accumulate and hand-off
---------------------------

Each engine has two 26-bit accumulators per component, one per probe. The first
tap of each slot loads the accumulator that its probe bit selects and clears
the other one. Later taps add into the accumulator that their probe bit
selects, so each slot gives only its sum, whatever probes its taps use. A
masked tap contributes zero with its probe bit forced to 0, so a masked first
tap still loads and clears.

In the cycle after the last tap's accumulate (cycle 13 with LANES = 4, 12 with
LANES = 2) both accumulators are copied into the hand-off registers, and the
engine's valid to egress is high for one cycle in the next cycle. The next
slot's first accumulate comes one cycle (LANES = 4) or three cycles (LANES = 2)
after the copy. The accumulators and the datapath pipeline registers have no
reset, while all valid, control and state registers have one.

5.5 Fill counter and first bank swap
------------------------------------

History and tap memories are not cleared by reset. A fill counter counts the
vectors written since the core reset and saturates at 256. The count of a slot
includes the vector of the slot itself, so slot n after the reset (counting
from 0) has a count of min(n + 1, 256). A tap whose delay is not below the
count contributes zero, so delay 0 contributes from the first vector after the
reset and delay d from vector d on.

The tap banks hold random words until the ring has written one, so all taps
are also masked until the first bank swap after the core reset, and both probe
outputs are 0 until then. A slot is live if a swap had completed, or was
pending, when the slot was decided.

5.6 Bank swaps
--------------

Each engine has four tap banks. After a core reset the active bank is 0 and no
bank is valid. A ring write of the BANK register requests a swap of both
engines to another bank, and the core refuses the request if a swap is pending
or the bank is already active. A pending swap takes effect in the first cycle
in which the scheduler could decide a slot (slot cycle 4 of a running slot, or
any cycle while idle). In that cycle the old bank's last tap address is on the
tap macro pins and the next slot's first tap address is chosen from the new
bank, so no slot mixes two banks. Without traffic a swap completes in the cycle
after the request. The active bank changes at that edge, and the pending flag
and the completed swap count one core cycle later, since core_regs clears its
own pending state and counts the swap on the scheduler's swap_done. A read of
the BANK register in that cycle therefore gives the new bank with the swap
still pending and the old count. The design was meant to change the three
together; the one-cycle lag was found by the testbench in Release 1.4 and is
kept in the released RTL, since [8] and [31:16] still agree with each other and
a poll of either sees the swap pending until both have changed.

6 Calibration
=============

6.1 Window
----------

The correlator decides on the port-0 sample of each vector and holds the
decision for ports 1 to 3. The events are listed below.

========  ===============================================  ====================
Event     Condition                                        Result
========  ===============================================  ====================
open      flag 1, flag of the previous vector 0 (or no     chip index k = 0,
          vector since reset), cal_enable 1, pilot word 0  accumulators load
          loaded
continue  flag 1, window open                              chip index k,
                                                           accumulators add
close     the vector with k = 511 has been added           update follows
abort     flag 0 while the window is open (k < 512)        no update, one
                                                           aborted window
                                                           counted
stop      the ingress link stops while the window is open  no update, one
                                                           aborted window
                                                           counted
ignore    flag 1 after a close, until the flag falls       nothing
========  ===============================================  ====================

cal_enable is looked at only when a window opens. A window that has opened
runs to its close or its abort even if cal_enable falls. Enabling while the
flag is already high opens no window until the flag has fallen and risen
again. A vector whose flag 0 aborts a window belongs to no window. Pilot word 0
is read right after reset, a few cycles before any vector can arrive.

The ingress link stops on a converter or a core reset (section 9.2). The
correlator sees the stop one cycle later and aborts an open window, with the
abort pulse of any other abort. While the link is stopped no window opens.
After a stop that begins while the core runs the previous flag counts as 1, so
a window opens only after a vector with flag 0, and after a core reset it
counts as 0. A release inside a window therefore never joins the vectors after
it to the window that was open before the stop. On a core reset the abort
count is cleared with the other core registers a few edges later.

6.2 Correlation
---------------

Chip k is bits [2(k mod 32) + 1 : 2(k mod 32)] of pilot word k/32 (calibration
SRAM words 0 to 15). Bit 0 is sI and bit 1 is sQ, 0 meaning +1 and 1 meaning
-1, and chip = sI + j sQ. For each port p and window vector k the correlator
adds

  R_p += x_p conj(chip_k),  C_p += y_p conj(chip_k),

where x_p is the uncorrected and y_p the corrected sample, and
(a + jb) conj(sI + j sQ) = (a sI + b sQ) + j (b sI - a sQ). Only sign changes
and swaps are needed. Each component is kept as a 23-bit carry-save pair (512
terms of at most 4096 reach 2^21), and a negation puts its +1 into the free
bit 0 of the carry word. The four ports are held in a ring of four positions
that turns once per sample, so the port being added is always in position 0.
Port p is resolved in the cycle after its last sample, p cycles after port 0.

Word 0 of the pilot is kept in its own register, read after reset and again
after every ring write of word 0, so a window can open on any vector. Word n+1
is prefetched at k = 32n and used at k = 32(n+1). The four references are read
at k = 16.

6.3 Update law
--------------

For each port the update computes, with ref_p from calibration SRAM word
16 + p (bits [31:16] I, [15:0] Q):

1. E_p = (ref_p << 6) - C_p (24 bits).
2. L is the bit index of the leading one of max(\|R_pI\|, \|R_pQ\|), 0 if
   both are 0, and k = max(0, L - 14).
3. R' = R_p >>> k (fits 16 bits) and E' = sat16(E_p >>> k), floor shifts.
4. P = E' conj(R') = (E'I R'I + E'Q R'Q) + j (E'Q R'I - E'I R'Q), 33 bits.
5. Delta = P >>> (16 + step), a floor shift, with step = cal_step.
6. c_p' = sat16(c_p + Delta), I and Q separately.

c_p is the coefficient active in the port's M3 cycle, cycle p + 3 after the
close (section 6.4). Because C_p = c_p R_p / 4096 for a corrected signal,
apart from rounding, the target c* satisfies
c* R_p / 4096 = ref_p << 6, and one window gives

  c' - c* = (1 - mu) (c - c*),  mu = \|R'\|^2 / 2^(28 + step).

The normalization puts the larger component of R' in [2^14, 2^15) whenever
max(\|R_I\|, \|R_Q\|) >= 2^14, so \|R'\|^2 lies in [2^28, 2^31) and mu lies in
[2^-step, 8 x 2^-step). At step 3 mu is below 1 and at least 1/8, so the error
shrinks monotonically from any starting phase. At step 2 mu can approach 2,
where the error barely shrinks, so step must be at least 3. The reset value is
4. R is about 1024 times the raw amplitude per component, so the bound holds
for ports above 16 LSB per component, and below that mu falls with the square
of the level. Saturation of E' keeps the sign of each component, so it
shortens the step without turning it away from the target. The floor in Delta
leaves a dead band of up to 2^step LSB per component.

A corrected signal g chip gives C = 1024 g, so the reference to write for a
target level g is ref = 16 g.

6.4 Update cycle table
----------------------

One port enters the update pipeline per cycle, and all stages are registered.
The stages are listed below.

=====  ========================================================================
Stage  Work
=====  ========================================================================
U1     R and C resolved from the carry-save words (four 23-bit adds)
U2     normalization shift from bits 22 to 15 of \|R_I\| and \|R_Q\|, E computed
U3     R' and E' shifted and saturated
M1     eight 16 x 8 products of E' with the bytes of R'
M2     pair sums of the real and imaginary parts
M3     high and low parts joined, P[32:16] kept, c_p taken
U4     Delta and c_p', written into the shadow set
=====  ========================================================================

The table below counts core cycles from the close, cycle 0, in which port 3's
last window sample is accumulated. Entries name the port in each stage.

=====  ===============  ==  ==  ==  ==  ==  ==  ==  ============================
Cycle  Correlator       U1  U2  U3  M1  M2  M3  U4  Swap and log
=====  ===============  ==  ==  ==  ==  ==  ==  ==  ============================
-3     port 0 last add  ..  ..  ..  ..  ..  ..  ..  ..
-2     port 1 last add  0   ..  ..  ..  ..  ..  ..  ..
-1     port 2 last add  1   0   ..  ..  ..  ..  ..  ..
0      port 3 last add  2   1   0   ..  ..  ..  ..  ..
1      ..               3   2   1   0   ..  ..  ..  ..
2      ..               ..  3   2   1   0   ..  ..  ..
3      ..               ..  ..  3   2   1   0   ..  ..
4      ..               ..  ..  ..  3   2   1   0   ..
5      ..               ..  ..  ..  ..  3   2   1   ..
6      ..               ..  ..  ..  ..  ..  3   2   last product leaves
7      ..               ..  ..  ..  ..  ..  ..  3   shadow set complete
8      ..               ..  ..  ..  ..  ..  ..  ..  swap request, earliest swap
11     ..               ..  ..  ..  ..  ..  ..  ..  latest swap
=====  ===============  ==  ==  ==  ==  ==  ==  ==  ============================

port_correct loads the shadow set into the active set under the rule of
section 4.3, at the end of cycle 8 at the earliest and cycle 11 at the latest,
so all four new coefficients are active together from cycle 9 to 12. The
requirement is cycle 16, and a concurrent assertion in the update unit fails
if the new set is not active by then. The references are fetched at k = 16 of
the window, well before the close. After the swap the four log words are
written (section 6.5).

The close is one cycle after port_correct presents port 3's last sample,
because the correlator registers its inputs. Counted from that sample the new
set is active from cycle 10 to 13.

6.5 Log words
-------------

After each swap four words are written to the calibration SRAM, ports 0 to 3,
at consecutive addresses of a circular log from word 20 to word 127. The log
holds 27 updates before it wraps, and its write pointer resets to word 20. The
fields of a log word are listed below.

=======  ======================================================================
Bits     Field
=======  ======================================================================
[63:48]  window count, completed updates since reset including this one, wraps
[47:40]  close-to-swap latency, the cycle number of section 6.4 in which the
         new set first is active (9 to 12 in normal operation)
[39:36]  normalization shift k of this port
[35:34]  0
[33:32]  port
[31:0]   c_p' as computed, {I[15:0], Q[15:0]}
=======  ======================================================================

A ring write of COEF that loads at the swap edge wins for its port (section
4.3), but the log word still holds the computed c_p', so it then differs from
the active coefficient of that port.

6.6 Convergence sweep
---------------------

The reference model drives one port through the correction and the update law,
window by window. The port response is h = gain e^(j phase). Raw samples are
round(256 h chip + noise) with 2 LSB rms of noise per component, saturated to
12 bits. The reference is 4096 (16 x 256), so the ideal coefficient is 1/h. A
point has converged when \|c - 1/h\| stays within max(1% of \|1/h\|,
sqrt(2) 2^step / 4096) for 16 consecutive windows, with a limit of 200
windows. The second term is the dead band of the floor in the step and binds
only at gain 4.

The tables below give the windows until the final run began, starting from
+1.0 and from -1.0. An entry of 0 means the start was already within the
bound. All points converged. At step 3 the slowest point took 25 windows and
the largest residual at the end was 0.22% of \|1/h\|.

=====  =========  =====  =====  =====  =====
Phase  Gain 0.25  0.5    1      2      4
=====  =========  =====  =====  =====  =====
0      14/22      10/12  0/11   9/17   12/15
15     9/13       6/10   5/9    7/9    8/10
30     10/13      7/10   6/9    7/9    8/10
45     10/13      7/10   7/9    8/9    9/9
60     10/12      7/9    7/8    8/9    9/9
75     11/12      8/9    7/8    8/8    9/9
90     25/13      13/16  16/15  15/18  10/18
105    12/11      9/8    8/7    8/8    9/9
120    12/10      9/7    8/7    8/8    9/9
135    13/10      10/7   9/7    9/8    9/9
150    13/10      10/7   9/6    9/8    9/9
165    13/9       10/6   9/5    9/7    9/9
180    18/11      21/14  15/0   14/13  18/14
195    13/9       10/6   9/5    9/7    9/9
210    13/10      10/7   9/6    9/8    9/9
225    13/10      10/7   9/7    9/8    9/9
240    12/10      9/7    8/7    8/8    9/9
255    12/11      9/8    8/7    8/8    9/9
270    15/16      14/14  9/13   12/12  15/15
285    11/12      8/9    7/8    8/9    9/9
300    10/12      7/9    7/8    8/9    9/9
315    10/13      7/10   7/9    8/9    9/10
330    10/13      7/10   6/9    7/9    9/10
345    9/13       6/10   5/9    7/9    8/10
360    15/17      11/17  0/14   13/17  16/17
=====  =========  =====  =====  =====  =====

At step 4, the reset value, the slowest point took 45 windows and the largest
residual was 0.59% of \|1/h\|.

=====  =========  =====  =====  =====  =====
Phase  Gain 0.25  0.5    1      2      4
=====  =========  =====  =====  =====  =====
0      30/38      25/38  0/35   30/32  27/33
15     20/28      14/22  12/20  16/21  17/20
30     20/27      15/22  14/20  17/21  17/20
45     21/27      16/21  15/20  17/20  18/20
60     22/26      16/20  16/19  18/20  18/19
75     23/25      17/19  17/18  18/20  18/19
90     34/37      28/30  34/30  29/27  25/29
105    25/23      19/17  18/17  19/19  18/19
120    26/22      20/16  19/16  19/18  19/18
135    26/21      21/16  19/16  20/17  19/18
150    27/20      21/15  20/14  20/17  19/18
165    28/20      22/14  20/12  20/17  19/18
180    45/26      34/23  31/0   30/25  30/38
195    28/20      22/14  20/12  20/17  19/18
210    27/20      22/15  20/14  20/17  19/18
225    26/21      21/16  19/16  20/18  19/19
240    26/22      20/17  19/17  19/19  19/19
255    25/23      19/18  18/17  19/19  19/19
270    34/35      32/25  31/34  34/37  29/29
285    23/25      17/19  17/18  18/20  18/19
300    22/25      17/20  17/19  18/20  18/19
315    21/27      16/21  16/20  17/20  18/20
330    20/27      15/22  14/20  17/21  18/20
345    20/28      14/22  12/21  16/21  17/20
360    34/42      25/34  0/34   21/38  27/29
=====  =========  =====  =====  =====  =====

The rows at 0, 90, 180 and 270 degrees are the slowest, because there one
component of R is a power of two times the gain, which puts mu at its
minimum of 2^-step. The earlier law, which multiplied the coefficient by its
own relative error, fails at 30 points of the same sweep (every start exactly
180 degrees from the ideal), and the sweep runs that case as a self-test that
must fail.

7 Egress
========

Egress adds the two engines' accumulators per probe and component with the
rounding constant in one 28-bit sum, registers the sum shifted by 8 (20 bits),
and saturates it to 16 bits in the next cycle (section 3.5). In that cycle it
checks the egress FIFO for 2 free entries. If they are free, probe 0 ({0, I,
Q}) is written in the next cycle and probe 1 ({1, I, Q}) in the one after, slot
cycles 16 and 17 with LANES = 4. Otherwise the pair is dropped whole and the
egress drop counter (8 bits, wrapping) counts one.

The egress FIFO holds 16 entries of 33 bits, {probe, I[15:0], Q[15:0]}, built
as in section 4.2 with one entry published per edge, since every write is
committed at once. Its converter side, cnv_transmit, sends one pair per frame
of four clk_cnv cycles at fixed positions, with the rules of the Llanes-CHEM
Interface Specification, section 4.2.

7.1 Transmit frame
------------------

A two-bit position counter leaves the transmit logic's reset at 3, so the
first cycle after the release is position 0, and then counts freely. The
published entry count is checked in position 1 of every frame, against 6
entries while cnv_transmit primes and 2 while it runs, and decides the pair of
the next frame. The steps of one pair are listed below.

==============  ==============================================================
Position        cnv_transmit
==============  ==============================================================
1               count checked, read enable registered
2               first read (probe 0)
3               second read (probe 1), issued only if the first was taken,
                probe 0 registered on the outputs if both were taken
0 (next frame)  probe 0 on the pins, probe 1 registered on the outputs
1 (next frame)  probe 1 on the pins, next check
==============  ==============================================================

A check that fails while cnv_transmit runs is an underflow. The frame stays
empty and cnv_transmit primes again, so the next pair leaves once three whole
pairs are counted, on the same frame positions. One or two pairs that arrive
after an underflow are held until a third is counted. Each run that ends is
counted as one underflow (section 7.3).

Egress writes probe 0 and probe 1 in consecutive core cycles, and each word
reaches the count 3 or 4 clk_cnv edges after its write, so for one clk_cnv
cycle the count can hold probe 0 of a pair without its probe 1. cnv_transmit
always reads two entries, so its read pointer is even at every check, and the
entries after it are published in order. A count of 2 therefore always holds
the head pair whole and a count of 6 three whole pairs, and a half pair can
only be the last one.

The FIFO takes a pop only while its count is not 0, but loads the head entry
in either case, and a core reset can stop the read side, which then shows 0
entries, between a check and its reads. cnv_transmit therefore issues the
second read only if the first was taken and sends the pair only if both were,
as listed below. A converter reset clears both the transmit logic and the FIFO
read side (section 9.3), so a pair cut by it leaves no odd read pointer
behind. Any reset of the transmit logic must also clear the FIFO read side, or
every later pair would leave with its probes swapped.

===========================  ============================================
Count in the read cycles     Pair
===========================  ============================================
0 in position 2              not read, frame empty, priming
0 in position 3 only         first entry read and discarded, frame empty,
                             priming
not 0 in positions 2 and 3   sent whole
===========================  ============================================

7.2 FIFO level
--------------

The converter clock runs at four times the sample rate, so a vector arrives
every four clk_cnv cycles and the frame never drifts against the vectors. The
core only moves the write times of the pairs. Let C_n be the cycle in which
pair n of a run is first counted whole, so that C_n = 4n + a + e_n with
0 <= e_n <= D, where D is the spread of the count cycles. The run starts at the
first check d with C_2 <= d, so C_2 > d - 4, and pair m is checked at d + 4m.
The slack of pair m at its check is then

  d + 4m - C_m = (d - C_2) + 8 - (e_m - e_2) >= 8 - D,

so every pair is counted by its check while D is at most 8 cycles, two frames.
The start gives a slack of 8 + (0 to 3) cycles, against a worst spread of 6
cycles at nominal clocks and 5 at capacity (table below), which leaves at
least 2 cycles. A start on two pairs would leave 4 + (0 to 3) - D, and
underflows at nominal clocks. A vector whose ingress synchronizer takes one
core edge late can miss its slot and be written up to 9 ns late against the
frame, 1 ns more than after an idle slot, and one late publish edge for the
same pair then takes the slack below 0.

In the same way C_j >= 4j + a >= 4j + C_2 - 8 - D > 4j + d - 12 - D, so at the
check of pair m at most pairs m to m + 4 are counted, with one half pair at
most. The reference model gives 1 to 4 whole pairs at a check and at most 12
entries in the FIFO, one pair more than with a start on two pairs. The write
side sees the reads 3 or 4 core edges late, which hides at most 2 more
entries, so egress finds at least 16 - 12 - 2 = 2 entries free where it needs
2 and drops no pair.

A slot starts in the cycle in which its vector is queued, or 8 cycles after
the previous slot (section 5.1). The write times therefore move only by the
core cycle, the extra synchronizer edge of the ingress FIFO and the wait for
the previous slot, about 3 ns in all. In the capacity run the phase between
the clocks is fixed, and only the extra synchronizer edge remains. Slots tied
to a fixed 8 ns grid, which leaves one slot idle about every 59 slots at
nominal clocks, would move them by up to 8 ns, and a late ingress edge by 1 ns
more. The rule is sized for this grid. The figures for both clock settings are
listed below.

==============================================  ==============  ==============
Figure                                          Nominal         Capacity
==============================================  ==============  ==============
clk_cnv period                                  2.0345 ns       2.000 ns
frame and vector period                         8.138 ns        8.000 ns
start slack, cycles                             8 to 11         8 to 11
D, slot scheduler                               2               1
D, fixed grid with late synchronizer edges      6               5
slack at a check, fixed grid, least             2               3
whole pairs at a check, fixed grid              1 to 4          1 to 3
entries in the FIFO, bound                      12              12
free entries at the egress check, bound         2               2
==============================================  ==============  ==============

The reference model runs the rule with slots on the fixed grid at both
settings, over 16 slot phases, 4 clock phases and 4 frame phases, with 5
patterns of ingress vectors seen 1 or 2 ns late and 4 patterns of late publish
edges. It gives pairs exactly 4 cycles apart and the figures of the table, and
it keeps a case at nominal clocks in which one late ingress edge and one late
publish edge underflow a start on two pairs. A simulation of egress, the FIFO
and cnv_transmit with slots on the fixed grid and synchronizers that take half
of the changes inside the last 1 ns before an edge one edge late covered 320
phase settings of 1,200 vectors at each clock setting. With a start on three
pairs it showed no underflow and no drop at either setting, 3 to 10 entries at
the checks, at most 12 entries in the FIFO and at least 5 entries free at the
egress check. With a start on two pairs the same
runs at nominal clocks underflowed in 3 of 320 steady runs and in 7 of 320
restarts after a pause.

7.3 Underflow count
-------------------

cnv_transmit counts one underflow in every cycle in which running falls while
its reset is not in effect. That is a failed check in position 1 while it
runs, or a refused pop in position 2 or 3, which ends the run (section 7.1).
The priming after a converter reset and the empty frames that follow an
underflow add nothing. A run that a core reset ends between the start check
and its reads has sent no pair and is counted as well. The count steps by at
most one per clk_cnv cycle, so its Gray code changes one bit at a time.

The count is 8 bits wide, wraps from 255 to 0, and is kept as a binary count
and a Gray register in clk_cnv, both cleared with the transmit logic by
rst_cnv_n (section 9.3). The Gray register is loaded from the next binary
value at the same edge, so both step together. The count crosses to clk_core
as the ingress counts do, through the two-flop synchronizer u_underflow_sync
in core_regs and a registered binary copy, cleared by rst_core_n. The copy is
read in DROPS [31:24] (Llanes-CHEM Interface Specification, section 6.2). It
follows a step 3 or 4 clk_core edges later, since the first stage can take a
changing bit one edge late. After a core reset alone it holds the count 3 or
4 edges after core_regs leaves reset. The first ring access after such a reset
comes later, because the bridge's ring side is released only after the core
side's release has crossed to clk_ring, and the request then crosses back, at
least 10 ns and 2 clk_core edges after the bridge's core side runs, which
itself runs no earlier than the third core edge after the port rises, against
the sixth or seventh for core_regs.

The transmit count was added in Release 1.1 as a functional ECO on the
Release 1.0 layout (section 11.7).

8 Memories
==========

8.1 Macros
----------

The seven macros are ASAP7 platform macros, listed below by the name of their
wrapper instance. Each sits behind a wrapper module, and the project keeps its
own simulation model of each, in which a write replaces the word and read data
holds until the next read.

=======  =================  =============  ===========================  ===================
Name     Macro              Size (um)      Clocks                       Use
=======  =================  =============  ===========================  ===================
u_hist0  fakeram_256x128    16.72 x 84.0   clk_core                     history, engine 0
u_hist1  fakeram_256x128    16.72 x 84.0   clk_core                     history, engine 1
u_tap0a  fakeregfile_32x46  6.08 x 16.8    write clk_ring, read         taps, engine 0,
                                           clk_core                     bits [45:0]
u_tap0b  fakeregfile_32x46  6.08 x 16.8    write clk_ring, read         taps, engine 0,
                                           clk_core                     bits [91:46]
u_tap1a  fakeregfile_32x46  6.08 x 16.8    write clk_ring, read         taps, engine 1,
                                           clk_core                     bits [45:0]
u_tap1b  fakeregfile_32x46  6.08 x 16.8    write clk_ring, read         taps, engine 1,
                                           clk_core                     bits [91:46]
u_cal    fakeram7_128x64    16.72 x 21.6   clk_core                     pilot, references,
                                                                        log
=======  =================  =============  ===========================  ===================

Each history copy uses 96 of its 128 bits (bits 127:96 are written as zero) and
takes one write and seven reads per slot. Each tap macro holds four banks of
eight entries. Read data appears after the clock edge that takes the enable,
218 ps later in the timing view, and is registered next to the pins before any
logic. Setup and hold are 50 ps on all inputs. The timing views of the macros
are typical only, so their delays carry a 10% derate (240 ps clock to output)
and the figures that rest on them are estimates.

8.2 Calibration SRAM contents
-----------------------------

The calibration SRAM holds 128 words of 64 bits, mapped as listed below.

=======  ==================================================================
Words    Content
=======  ==================================================================
0..15    pilot, 32 chips per word, chip k in bits [2(k mod 32)+1:2(k mod 32)]
         of word k/32
16..19   reference ref_p of port p = word - 16, I in [31:16], Q in [15:0],
         bits [63:32] ignored
20..127  correction log, circular, four words per update (section 6.5)
=======  ==================================================================

The SRAM is not reset, so the pilot, references and log survive all resets.

8.3 Arbiter
-----------

The calibration SRAM has one port and four requesters, served in the fixed
priority order below, one access per cycle.

========  ================  =============  ===================================
Priority  Requester         Kind           Rate
========  ================  =============  ===================================
1         pilot prefetch    read           one per 32 window vectors, and a
                                           word-0 refresh after each ring
                                           write of word 0
2         reference fetch   read           four per window, at k = 16
3         log write         write          four per update, after the swap
4         ring access       read or write  one outstanding
========  ================  =============  ===================================

A granted requester is masked in the cycle after its grant, so no requester
holds the SRAM two cycles in a row. The SRAM pins are registered, the macro
reads at the next edge and its data is registered one cycle later.

The ring waits a bounded time. Reference reads and log writes do not overlap,
because k = 16 of the next window falls at least 68 cycles after a close.
Either burst alone leaves the ring every second cycle, and the pilot requester
can take at most one of those in any four cycles. The longest denial is
therefore three cycles (log or reference, pilot, log or reference), and the
ring access is acknowledged at most 7 core cycles after its request reaches the
arbiter, 4 without contention and 2 for a low-half write, which only loads a
staging register. A unit testbench measured no more than 7 over about 14,000
ring accesses with dense traffic around closes and log writes.

9 Crossings and resets
======================

9.1 Crossings
-------------

The crossings between clock domains are listed below. Each is bounded in the
constraints by a maximum delay that ignores clock latency, with hold removed,
and has a crossing entry in the sign-off configuration. The bound is 1000 ps,
one clk_core period, which keeps the skew between the bits of a Gray pointer
below the shorter clock period. The egress FIFO entries are bounded to one
clk_cnv period, 2034.5 ps, since only the converter side reads them. The reset
ports and ``test_double_pulse`` are bounded to 1000 ps in the same way. Each
crossing exception runs from the launching registers to the data pins of the
receiving registers only, so the scan paths into those registers keep their
checks.

=========  =========  ======================================  ================
From       To         Signals                                 Scheme
=========  =========  ======================================  ================
clk_cnv    clk_core   ingress published pointer (Gray)        synchronizer
..         ..         ingress FIFO entries                    qualified by the
                                                              pointer
..         ..         ingress drop and tag error counts,      synchronizer
                      transmit underflow count (Gray)
clk_core   clk_cnv    ingress read pointer, egress published  synchronizer
                      pointer (Gray)
..         ..         egress FIFO entries                     qualified by the
                                                              pointer
clk_ring   clk_core   register request toggle                 synchronizer
..         ..         held request (address, data, write)     qualified by the
                                                              toggle
clk_core   clk_ring   register response toggle                synchronizer
..         ..         held response, bank state               qualified by the
                                                              toggle
clk_ring   clk_core   tap macro write port against its read   separate macro
                      port                                    ports, entries
                                                              apart by the
                                                              bank rule
scan_en    OCC fast   capture trigger, test_mode and not      synchronizer
           domains    scan_en
resets     own        rst_core_n into the core generator and  two flops
           domain,    both link leads, rst_cnv_n into the     without reset
           clk_core   converter generator and the FIFO link
                      lead, rst_ring_n into the ring
                      generator and the bridge link lead
clk_core   clk_cnv,   link reset request                      synchronizer
           clk_ring
clk_cnv,   clk_core   link reset acknowledge                  synchronizer
clk_ring
=========  =========  ======================================  ================

9.2 Reset nets
--------------

Each domain has its own active-low reset port. No register has an
asynchronous clear, because no ASAP7 scan flip-flop has one, and no register
takes a reset port or reset net as data other than the first stage of a
synchronizer. A reset acts in two steps. The stop ends every memory write and
every FIFO or bridge transfer, and one edge later the synchronous clear resets
the registers behind it. Memories and the FIFO storage are not reset.

A domain generator (reset_sync) samples its port through two flip-flops without
reset, ``first_stage`` and ``second_stage``, and drives ``stop_stage`` and
``clear_stage`` from them. Its stop is low while either of the two is low, so
stop and clear rise together and a clear of one cycle is always covered by the
stop. Every unit takes its own registered copy of the clear, and of the stop
where it writes a macro (reset_pipe), placed with its loads, so the reset tree
of a unit is one timed register-to-register path and the stop still leads the
clear by one edge.

A link reset (link_reset) serves the two sides of a crossing. Its lead side
runs on clk_core and samples both ports of its pair through two flip-flops
each, without reset. When either port is low, the lead stops and raises
``request``, once the acknowledge of the previous round has been seen low. The
follow side takes the request through the synchronizer ``u_request_sync``,
stops, clears one edge later and raises ``acknowledge`` at the edge that
applies the clear. The lead takes the acknowledge through
``u_acknowledge_sync`` and then clears. It holds the request until both ports
are high, then drops it and releases its stop and clear together, and the
follow side releases when it sees the request fall. A side therefore clears
only once both sides have stopped, and neither side runs before both have
cleared. A round, once begun, completes however short the port pulse was. The
lead may run while the follow side is still cleared, which is the state it
would see just after the follow side released. Neither synchronizer has a
reset.

The lead also counts the cycles in a row with a port low. After ``SETTLE`` of
them it raises the request without waiting for the acknowledge, which takes a
start from unknown registers to a known state while the ports are low.
``SETTLE`` is longer than the acknowledge can take to be seen low after a
release, at most 4 periods of the follow clock, 3 of clk_core and 2 ns of
crossing delay, so the count never acts in operation. It is 16 for the FIFO
link (13.1 ns needed) and 48 for the bridge link (45 ns needed). No round
starts in ``test_mode``.

The generators and link sides are listed below with the nets they drive.

=====================  ========  ======================  ==========================
Instance               Clock     Ports read              Stops and clears
=====================  ========  ======================  ==========================
u_rst_core             clk_core  rst_core_n              every core unit, history
                                                         and calibration SRAM
                                                         writes
u_rst_cnv              clk_cnv   rst_cnv_n               receive and transmit logic
                                                         (clear only, no stop load)
u_rst_ring             clk_ring  rst_ring_n              ring node, tap macro
                                                         writes
u_link_fifo, lead      clk_core  rst_core_n, rst_cnv_n   core sides of both FIFOs,
                                                         port_correct reads,
                                                         pilot_corr windows
u_link_fifo, follow    clk_cnv   none                    converter sides of both
                                                         FIFOs
u_link_bridge, lead    clk_core  rst_core_n, rst_ring_n  core side of reg_bridge
u_link_bridge, follow  clk_ring  none                    ring side of reg_bridge
=====================  ========  ======================  ==========================

A stopped FIFO side accepts no write or read, holds its pointers and reports 0
free entries or 0 entries. A stopped bridge side takes no new request and
flips no toggle, and its ring side shows not ready. The history and
calibration SRAM wrappers gate their chip and write enables with the stop of
their unit's copy, and the tap macros gate their write enable with the ring
node's copy of the ring stop. In ``test_mode`` every generator, link side and
unit copy passes the AND of its raw ports.

The edges at which the nets change are listed below. Each is counted in the
net's own clock, edge 1 being the first rising edge after the event, and is one
later if the first synchronizer stage misses the event. A stop or clear net is
low from the edge given, so a write is blocked from the next edge and a
register clears at the next edge.

==================  ===============  ===============  ===========================
Net                 Stop             Clear            Release
==================  ===============  ===============  ===========================
generator           edge 3 after     edge 4 after     stop and clear at edge 4
                    the port falls   the port falls   after the port rises
unit copy           edge 4           edge 5           edge 5, the unit runs from
                                                      edge 6
link lead           edge 3 after     edge 3 after     stop and clear at edge 3
                    the port falls   the acknowledge  after both ports are high,
                                     rises            or at the edge after the
                                                      clear if that is later
link follow         edge 3 after     edge 4 after     stop and clear at edge 3
                    the request      the request      after the request falls
                    rises            rises
==================  ===============  ===============  ===========================

The request rises at the fourth core edge after the port falls. The lead of
the FIFO link therefore clears 14 to 23 core edges after the port falls, and
the lead of the bridge link 45 to 70. A pulse of the minimum length of section
9.4 ends before that, and the link then releases from the lead's clear, so
release times count from the later of the last port's rise and the lead's
clear. The converter side of the FIFOs is released 6.1 to 13.1 ns after that
time, and the ring side of the bridge 22 to 45 ns after it. Counted from the
clear, the lead releases at the next core edge instead of the third after a
rise, so the upper figures hold and the lower ones are 1 ns less.

9.3 Reset of one domain
-----------------------

The effect of each reset asserted alone is listed below. In every case the
stop comes first, so memory writes and FIFO and bridge transfers end before
the registers that control them clear. No port accepts a transfer while the
logic behind it is stopped.

==========  ==================================================================
Reset       Effect
==========  ==================================================================
rst_core_n  The core units stop, with the history and calibration SRAM writes,
            and clear one edge later. The FIFO link and the bridge link stop
            and clear both sides of both FIFOs and of the bridge, and the
            entries in the FIFOs are lost. The receive logic keeps running and
            drops and counts every arriving vector, since the FIFO write side
            shows no free entries. The transmit port sends nothing once the
            pairs read before the converter side of the egress FIFO stopped
            have left (Llanes-CHEM Interface Specification, section 7). Ring
            accesses to the core registers and the calibration SRAM are
            answered with status 0x03, and the ring node refuses tap writes
            until the first bridge response after the reset. No request is
            replayed after it. After the release the active bank is 0, no bank
            is valid, the coefficients are 1.0, cal_enable is 0 and the fill
            count is 0, so both outputs are 0 until the next bank swap. A
            window in progress is dropped. Its abort pulse may come before the
            clear, but the abort count is cleared with the core registers. An
            update between close and swap is lost. The memories keep their
            contents. The converter-side counts keep their values, and a run
            of the transmit port that the FIFO stop ends counts one underflow
            (section 7.3).
rst_cnv_n   The receive logic stops and clears, and the transmit logic clears,
            with their counters, the transmit underflow count among them,
            and the FIFO link stops and clears both sides of both FIFOs, so the
            entries in the FIFOs are lost without a count. Arriving samples are
            ignored and not counted. The transmit outputs are 0. Output pairs
            from the core are dropped and counted in the egress drop counter
            while the core side of the egress FIFO is stopped, and a pair whose
            writes meet the stop is lost with the FIFO entries without a
            count. The core keeps its state and resumes with the next whole
            vector. port_correct starts no read while the FIFO link is
            stopped, and a vector whose reads meet the stop is discarded
            without a count, so neither the correlator nor the engines take it
            (section 4.3). An open calibration window is aborted at the stop,
            without an update, and counted as aborted. After the release a
            window opens only after a vector with pilot flag 0 (section 6.1).
rst_ring_n  The ring node stops its tap writes and clears its staged tap word,
            counters and bank view one edge later, and the bridge link stops
            and clears both sides of the bridge. The core keeps its state. A
            calibration SRAM access already started finishes in the core, its
            response is discarded, and the next request waits until it has
            finished. After the release the node takes nothing until it has
            seen frame low.
==========  ==================================================================

The transmit logic and the converter side of the egress FIFO clear in the same
converter reset, because rst_cnv_n reaches both u_rst_cnv and the lead of
u_link_fifo. The transmit logic clears at the 6th or 7th clk_cnv edge after the
port falls (10.2 to 14.2 ns, plus up to 1 ns from the pin). The FIFO side stops
at most 14.1 ns after the fall (plus the same 1 ns), before the transmit logic checks the count again (17.3 ns or later at
the minimum length), and runs again only when the round completes, 18.1 ns or
more after the fall. A read taken before the transmit clear is therefore
always followed by the FIFO clear, and none falls between the two clears, so a
pair cut by the reset leaves no odd read pointer and every later pair leaves
whole.

9.4 Minimum reset lengths
-------------------------

A clear needs no length of its own. Every stop and clear net is a register
output in its own clock and stays low for at least one cycle, so every
register behind it sees it at a timed edge. A port must only be seen low by
the first stage of every synchronizer that reads it, or one generator or link
would act and another would not. The port reaches each first stage within
1000 ps (section 9.1), so the pulse at a first stage may be up to 1 ns shorter
than at the pin. A pulse that lasts one period plus the setup and hold window
contains an edge at which the first stage samples it cleanly, and the length
takes two periods, which leaves a full period for jitter, duty cycle and that
window. Once a link lead has seen the port, the round completes by itself, so
the handshake needs no length. The minimum length is therefore

  L_min = 2 T_slowest + 1 ns,

where T_slowest is the longest period among the clocks of the synchronizers
that read the port. The lengths are listed below.

==========  ===========================================  =========  =======
Port        Synchronizers that read it                   T_slowest  Minimum
==========  ===========================================  =========  =======
rst_core_n  u_rst_core, u_link_fifo and u_link_bridge    1 ns       3 ns
            leads, all on clk_core
rst_cnv_n   u_rst_cnv on clk_cnv, u_link_fifo lead on    2.0345 ns  5.1 ns
            clk_core
rst_ring_n  u_rst_ring on clk_ring, u_link_bridge lead   10 ns      21 ns
            on clk_core
==========  ===========================================  =========  =======

The clocks must run during a reset. At power-up the registers hold unknown
values, and every port must be held low for at least 200 ns with the clocks
running. The bridge link needs about 115 ns of that to count its 48 cycles and
complete one round on the 10 ns ring clock, after which every generator, link
side and unit copy holds a known value, also in a simulation from unknown
registers. In ``test_mode`` the generators and links are bypassed and every
domain runs on clk_test, so every reset is at least 21 ns there. Scan shift
leaves the registers as unknown as at power-up, the generators, links and unit
copies included, so after ``test_mode`` falls every port must again be held low
for at least 200 ns with the clocks running.

10 Test
=======

All registers except the OCC's own registers are scan flip-flops, the reset
generators, link resets and unit copies of section 9.2 included. Synthesis maps to plain DFFHQN flip-flops, and after the
floorplan each is replaced by the SDFH of the same drive, whose QN output
inverts the chain. There are 16 chains, ``scan_in[15:0]`` to
``scan_out[15:0]``, each inside one clock domain, so no lockup latches are
needed. No chain is longer than 1.1 times the mean chain length. The scan ports
stand in the RTL with the outputs tied low, and the chains are stitched after
global placement. Each register's domain is found by tracing its clock back to
its OCC or to the ring clock select. Every domain gets one chain, and each
further chain goes to the domain whose chains are longest. Each domain is cut
into vertical stripes of equal count, and a chain runs up one half of its
stripe and down the other, so both ends lie in the south near the scan ports.
No chain ends on the first stage of a synchronizer.

The trial netlist (LANES = 4), which still had asynchronous reset
synchronizers, has 8,450 scan flip-flops, since its 14 reset synchronizer and
10 OCC flip-flops stay plain. Its chains are listed below. The reset
generators, link resets and unit copies add 120 scan flip-flops in place
of those 14, which the chain lengths below do not yet count.

======  ======  ================================================
Domain  Chains  Lengths
======  ======  ================================================
core    13      575 (12 chains), 566
cnv     2       296, 295
ring    1       393
all     16      mean 528.1, longest 575 (1.089 times the mean)
======  ======  ================================================

The OCC's five registers run on the ungated PLL clock and stay plain
flip-flops, off the chains (section 2.3). The reset synchronizers have no
reset of any kind and are on the chains like every other register. Synthesis infers a clock gate for each group of at least 4 register bits that
share a load enable (1,013 gates for 5,934 bits with LANES = 4). In the layout
flow the scan enable of every scan flip-flop and the test enable of every
inferred gate are driven by ``scan_en`` and ``test_mode`` together (one AND2
cell), so shift reaches all chain registers and a ``scan_en`` rise in func
shifts nothing.

In func and capture the scan ports are held at 0 by case analysis, and in shift
every port is timed to clk_test with 5.0 ns of external delay, half the
clk_test period, as for the ring.

11 Physical plan
================

11.1 Outline
------------

The outline is an L, a square box with the north-east notch removed. The notch
is 35% of the box width and 40% of its height and holds the converter PHY. It
is blocked on every routing and cut layer and for placement, so it holds no
cells, wires or supply. The blockage stands 0.080 um off the notch's inner
edges, so that the pins there keep their spacing to wide metal and no wire fits
into the gap. The core area is sized for 52% utilization as follows:

1. Take the standard cell area of the synthesized netlist, and add the growth
   from replacing every flip-flop by its scan twin.
2. Multiply by 1.12 for the clock tree, hold buffers and repair.
3. Add the macro area, 3,578.7 um2 (2 x 16.72 x 84.0, 4 x 6.08 x 16.8 and
   16.72 x 21.6).
4. Divide by 0.52 for the core area of the L.
5. The box side is the square root of the core area divided by
   1 - 0.35 x 0.40 = 0.86. The box is snapped up to whole sites (0.054 um) and
   rows (0.27 um), and the notch to the nearest.

The plan's first estimate and the same calculation on the trial synthesis
netlist (LANES = 4) are listed below. The outline joins the limits at RTL
freeze, so these figures stand until then.

==================================  ================  ======================
Item                                Plan estimate     Trial synthesis
==================================  ================  ======================
standard cells                      ..                5,737.5 um2
scan flip-flop growth (8,450)       ..                616.7 um2
cells after tree and repair, x1.12  7,800 um2         7,116.7 um2
macros                              3,579 um2         3,578.7 um2
core area at 52%                    21,883 um2        20,568 um2
box                                 160 x 160 um      154.656 x 154.710 um
notch                               56 x 64 um        54.108 x 61.830 um
L core area                         22,016 um2        20,581 um2
==================================  ================  ======================

The die adds a margin of 1.08 um around the core, 156.816 x 156.870 um with the
notch's inner corner at (102.708, 95.040). The trial netlist measured 49.6%
utilization over the L after detailed placement (42,526 cells) and 51.2% after
the clock tree and its repair (46,387 cells), so the hold repair still to come
brings it to about 52%. The plan's estimate was 7% larger than the netlist
needs.

11.2 Regions and macro placement
--------------------------------

The regions follow the data flow, as sketched below on the plan's outline.

::

     y=160 +--------------------------------+
           |H |T0a T0b                      |   notch 56 x 64
           |I |    engine 0 lanes           |   (PHY)
           |S |                      egress |
           |T |           port_correct  ..cnv_tx pins
     y=96  |0 |   pilot_corr   FIFOs  +-----+-------------------+
           |  |   cal_update          | cnv_rx pins       |     |
           +--+                       |   engine 1 lanes  |HIST1|
           |                          |                   |     |
           |  core_regs     u_cal     |                   |     |
           | ring_node                |       T1a T1b     |     |
     y=0   +--------------------------+-------------------+-----+
          x=0         ring pins    x=104                   x=160

Engine 0 with u_hist0 fills the upper part of the west column and the
north-west arm. Engine 1 with u_hist1 fills the south-east arm. The inner
corner of the notch holds both FIFOs, port_correct and egress between the two
engines, so each engine's 96-bit history path and 92-bit tap path stay local
and only the accumulator buses cross to the corner.

All signal pins of the macros are M4 stubs on one long edge, so a macro is only
mirrored or turned by 180 degrees, never by 90. The macros are found by master
and wrapper instance and placed from the core's corners, so they follow the
outline. The placement in the trial outline is listed below.

=========  ===========  ==================  =====  ======================================
Macro      Orientation  Lower left (um)     Pins   Place
=========  ===========  ==================  =====  ======================================
u_hist0    R180         1.080, 71.784       east   west column, flush with the west and
                                                   north edges
u_tap0a    MY           27.800, 138.960     east   north edge, beside the u_hist0 channel
u_tap0b    MY           43.880, 138.960     east   north edge, beside the u_tap0a channel
u_hist1    R0           139.016, 1.104      west   south-east corner, flush with the east
                                                   and south edges
u_tap1a    R0           122.936, 1.104      west   south edge, beside the u_hist1 channel
u_tap1b    R0           106.856, 1.104      west   south edge, beside the u_tap1a channel
u_cal      MY           1.080, 25.680       east   west edge, centred below u_hist0
=========  ===========  ==================  =====  ======================================

u_hist0 is turned by 180 degrees so that its read data leaves at its north end
beside the lanes and its address and clock pins sit at its south end toward
the centroid. Each macro keeps a 10 um channel in front of its pin edge, which
no other macro enters, so each tap macro stands 10 um beyond the macro whose
pins face it. A soft blockage keeps cells out of each channel during global
placement and lets legalization use it at no more than 50% density, to leave
room for the wires at the channel's mouth. Macros are flush with the core edge
(the north ones one M4 pitch lower, so that their pins sit on track) and keep
a 2 um halo for the rows.

11.3 Pins
---------

The pins are placed by interface. The converter pins sit on the two inner edges
of the notch beside the FIFOs, clk_cnv at the inner corner. The ring, its clock
and resets, the test controls and ``scan_out`` are on the south edge, clk_core
on the south edge below the centroid of the L, and ``scan_in`` on the west edge
below the calibration SRAM. No pin lies on the north or east edges, which the
macros fill. Pins on vertical edges use M4 and pins on horizontal edges M5,
on the tracks. The full order is given in the Llanes-CHEM Interface
Specification, section 3.

11.4 Clock trees
----------------

The clk_core pin is on the south edge below the centroid of the L, with its OCC
beside the pin and a trunk to the centroid. The clk_cnv pin is at the notch's
inner corner, with its OCC there, since its registers all lie near that corner.
Skew is at most 80 ps within clk_core and within clk_cnv. Insertion delay from
each pin to the registers, OCC included, is at most 350 ps at the slow corner,
budgeted as listed below.

===========================================  ========
Part                                         Budget
===========================================  ========
OCC (clock gate and AO22 in LVT at SS)       80 ps
trunk from the pin to the centroid           60 ps
tree with the clock gates                    190 ps
margin                                       20 ps
total                                        350 ps
===========================================  ========

The tree is built from SLVT buffers (BUFx4 to BUFx12f, root BUFx16f) for a
60 ps slew, with double spacing on every level but the leaves, on M5 to M7.
Each SRAM clock pin has a buffer of its own 2 um in front of it, fed from the
net above the nearest register leaf of its clock, so the macros are clocked
with the registers. The OCC's own registers sit on the net of its clock gate,
at about 24 ps, so the enable path to the gate has no skew.

The clock arrivals at the register clock pins of the routed trial layout,
from extracted wires and midway between early and late, are listed below. They
are estimates until the frozen design is measured.

=========  ======  =========  =============  ==========  ============  ===========
Clock      Corner  Registers  Earliest (ps)  Mean (ps)   Latest (ps)   Spread (ps)
=========  ======  =========  =============  ==========  ============  ===========
clk_core   SS      7,489      207.4          220.6       259.6         52.2
clk_core   FF      7,489      125.9          136.5       161.9         36.0
clk_cnv    SS      595        131.1          137.9       139.7         8.6
clk_cnv    FF      595        82.6           84.6        86.1          3.4
clk_ring   SS      397        112.4          114.4       118.3         5.9
clk_ring   FF      397        68.7           71.0        74.6          5.8
=========  ======  =========  =============  ==========  ============  ===========

The longest insertion at SS, late side, is 281 ps at the read clock of u_tap1a,
and registers reach 272 ps at most, both under the 350 ps budget.

Clock buffers and the OCC cells are SLVT or LVT, a few hundred cells against
the SLVT limit. The OCC's clock gate drives one multiplexer input and is an
ICGx1. Every other clock gate is an LVT gate sized by the clock pins it drives
(ICGx1 up to 8, ICGx2 up to 32, ICGx3 up to 64, ICGx4 above). Synthesis infers
them as ICGx1, and the layout flow resizes them after the floorplan. In the
trial layout all 1,013 inferred gates drive 8 registers or fewer and are ICGx1.

11.5 Power grid
---------------

The grid has the layers listed below. Signals use M1 to M7.

=====  =========================================  ==================
Layer  Use                                        Width, pitch (um)
=====  =========================================  ==================
M1     rails along the rows                       0.018
M2     rails along the rows                       0.018
M4     SRAM supply bars                           macro pins
M5     mesh, and straps over each SRAM            0.120 at 2.16
M6     mesh                                       0.288 at 4.32
M7     straps                                     0.544 at 10.80
M8     straps and the block's supply pins         1.600 at 21.60
=====  =========================================  ==================

The M1 and M2 rails follow the rows at a pitch of 0.54 um. The M5 mesh runs
vertically and M6 horizontally, and the M7 and M8 straps run vertically and
horizontally. Each SRAM has its own M5 grid over its M4 supply bars, joined to
the M6 mesh, with a 1 um halo inside the rows' 2 um halo so that the core
straps still reach the first rail beside each macro. The vias from M6 to M7
use a cut pitch of 0.34 um by 0.08 um, which meets the 45 nm cut spacing. The
supply pins are the full M8 straps of VDD and VSS, fed by the chip's M9 grid,
and the grid stays out of the notch.

The static drop is at most 3% per rail (21 mV of the 0.7 V supply) at the power
of the sustained workload, with 12 mW added for each history macro, 2 mW for
each tap macro and 1 mW for the calibration macro, 33 mW in all. The drop has
not yet been analysed and is to be measured on the routed design.

11.6 Cells and timing
---------------------

Synthesis maps for delay to LVT and RVT. SLVT is used only where a path needs
it and stays at or below 25% of the cells, for the emulator card's thermal
budget. The trial synthesis uses SLVT for 1,838 of 36,841 cells (5.0%), the
first placement for 4.9% of 42,526, and the routed trial layout for 5.9%.
Timing is signed off at SS (0.63 V, 100 C) for setup and at SS and FF for hold,
in all three modes, with the margins listed below.

=================================  ==========================================
Margin                             Value
=================================  ==========================================
setup uncertainty                  3% of the period (30 ps for clk_core,
                                   61.1 ps for clk_cnv, 300 ps for clk_ring
                                   and clk_test)
hold uncertainty                   8 ps
on-chip variation                  5% on cells and nets, late and early
typical-only macros                10% on macro cell delays
=================================  ==========================================

The logic budget per core stage follows from these margins, as listed below.
The derate costs 5% of the unshared clock tree on each side of a path (about
190 ps) and 5% of the data path.

==========================================================  ===========
Item                                                        ps
==========================================================  ===========
period                                                      1000
setup uncertainty, 3%                                       -30
skew                                                        -80
setup time of an SDFH at SS                                 -30
derate of the unshared clock tree, 5% of 190 ps per side    -19
clock to output and logic, derated                          841
clock to output and logic, nominal (841 / 1.05)             801
clock to output of an SDFH at SS                            -60
logic budget per stage, nominal                             about 740
==========================================================  ===========

About 740 ps is 12 to 15 gate levels at SS. A 16-bit adder and a multiplexer
fit one stage, and a 12 x 10 multiplier needs two.

The first placement of the trial netlist meets setup at SS in all clocks,
with ideal clocks, as listed below.

=========  ========  =========
Clock      WNS (ps)  Endpoints
=========  ========  =========
clk_core   +6.4      17,183
clk_cnv    +563.5    1,389
clk_ring   +568.0    1,271
clk_test   +511.9    27,105
=========  ========  =========

The clk_core margin is small. Its worst paths are the engines' lane sums
(stage S1), which synthesis maps to a ripple of 24 full adders with 920 ps of
arrival, so the clock tree and the hold repair must not lengthen them.

The routed trial layout, with extracted wires at each corner, passed the
sign-off timing checks in all three modes with a setup slack of +27.9 ps and a
hold slack of +8.5 ps, after a hold repair of 46 buffers on the routed
database. That repair covers ring_in_* in shift, where the ring registers are
clocked through the ring clock select about 46 ps after the mean clk_test
arrival.

11.7 Release 1.1 ECO
--------------------

Release 1.1 adds the transmit underflow count (section 7.3) to the routed
Release 1.0 layout as a functional ECO, with spare cells in the same change of
the base layers. Release 1.0 is rebuilt first from the unchanged RTL, scripts
and constraints, and its DEF is held to the released one. The ECO changes no
1.0 cell, so the outline, pins, grid, macros and clock tree stay.

The logic is a patch between nets of the 1.0 netlist. The run end is taken
as a fall of ``running`` (its QN and D nets), the resets and the bridge stop
as the 1.0 netlist's own test-mode selects, and each patched response bit
ORs the count into the old D input of ``u_reg_bridge.response_data[31:24]``
under the DROPS read decode. The patch has the cells listed below, and its new
registers carry the names of the 1.1 RTL.

==========================  =====  ==============================================
Part                        Cells  Place
==========================  =====  ==============================================
count and Gray register     16     flip-flops beside cnv_transmit, on clk_cnv
synchronizer and copy       24     flip-flops beside core_regs, on clk_core
logic                       94     beside the nets that each cell joins
==========================  =====  ==============================================

Each patch cell starts at the mean place of the pins on its nets and is moved
to the nearest free sites in place of fill, with every 1.0 cell locked. Each
new flip-flop takes its clock from the leaf net of the nearest flip-flop of
its domain whose clock has no gate, since the count registers load in every
cycle, so no buffer is added to the tree. Each is placed on a scan chain in
front of the nearest flip-flop of its domain, on a chain that keeps the
longest at most the 1.0 longest plus 3, which gives 1.087 times the mean.

Spare cells stand in 33 groups of 13 cells and one tie cell, 462 cells in all,
about 1% of the placed cells. Thirteen groups stand at the flip-flop centres
of the control and register units (core_regs, reg_bridge, ring_node,
slot_sched, cal_update, cal_mem, pilot_corr, port_correct, cnv_ingress,
cnv_transmit, egress and both link resets), and twenty on a 28 um grid over
the rest of the L, clear of the macros and the notch. A group holds what this
ECO used, with a mux made of an AO22 and an inverter, as listed below. Every
input, the flip-flops' clock, scan input and enable included, is tied low
through the group's own tie cell. The spare cells are marked so that repair
and resizing leave them, and only their tie nets are routed. Their outputs are
open.

=======================  =====
Cell                     Count
=======================  =====
SDFHx1 (scan flip-flop)  2
NAND2x1                  2
NOR2x1                   2
INVx1                    2
AO21x1                   1
AO22x1                   1
XOR2x1                   1
BUFx2                    1
BUFx4                    1
TIELOx1                  1
=======================  =====

The router routes the new nets and the 1.0 nets whose pins changed. Every
other routed net is held as a special net, which the router neither reroutes
nor moves, and is released only where the router finds its wire too close to
a new cell or wire. The record of run 08 gives the counts of cells and
nets that changed and the timing before and after.

11.8 1.1 GHz grade timing plan
------------------------------

The 1.1 GHz grade (chem_1100) runs clk_core at 0.909 ns, with a setup
uncertainty of 27.3 ps (3% of the period) and a hold uncertainty of 8 ps. The
other clocks, port budgets, derates and crossing schemes are those of the
1.0 GHz part, and each bound of one core period follows the new period. The
grade is built from synthesis of the Release 1.1 RTL. Its outline, pins, macro
placement, power grid and clock tree plan stay as in Release 1.1 (sections 11.1
to 11.5), so the grade drops into the same place on the chip and only the
standard cells, their places and the routing change.

The logic budget per core stage, derived as in section 11.6, is listed below.

==========================================================  ===========
Item                                                        ps
==========================================================  ===========
period                                                      909
setup uncertainty, 3%                                       -27.3
skew                                                        -80
setup time of an SDFH at SS                                 -30
derate of the unshared clock tree, 5% of 190 ps per side    -19
clock to output and logic, derated                          752.7
clock to output and logic, nominal (752.7 / 1.05)           717
clock to output of an SDFH at SS                            -60
logic budget per stage, nominal                             about 655
==========================================================  ===========

A stage thus holds about 85 ps less logic than at 1.0 GHz. The clock to output
and setup time are those of a lightly loaded SDFH. A launching register with a
large fanout leaves less logic, for example ``m1_coef``, whose clock to output
on the Release 1.1 layout is 93.1 ps, 33 ps over the budget.

11.8.1 Release 1.1 layout at 0.909 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The routed Release 1.1 layout was timed at 0.909 ns with sign-off's SS
extraction of it, the SS libraries in LVT, RVT and SLVT, propagated clocks and
the grade's func and capture constraints. The same runs at 1.000 ns reproduce
the Release 1.1 sign-off figures. At 0.909 ns the worst clk_core setup slack is
-64.9 ps, 245 endpoints fail and the total negative slack is -5,533 ps, the
same in func and capture. The worst path of each class is listed below, in ps
at SS with the derates applied and 27.3 ps of uncertainty on each core path.
The skew column is the capture latency plus the reconvergence credit less the
launch latency, and the crossing bounds ignore clock latency and uncertainty.

==============================  =======  =====  =====  =====  ====  =====  =====  ======
Class                           Failing  Clock  Logic  Cells  Wire  Setup  Skew   Slack
                                         to Q
==============================  =======  =====  =====  =====  ====  =====  =====  ======
engine accumulate, a_sum in     8        60.9   820.0  28     3.3   30.5   -31.9  -64.9
port_correct rounding           7        74.2   815.3  28     3.0   30.1   -20.6  -61.6
port_correct multiplier         33       67.3   806.8  22     5.8   30.5   -29.3  -58.0
engine accumulate loop          9        82.6   798.7  27     3.1   38.6   -14.6  -55.9
cal_update error products       32       66.7   813.8  25     6.6   25.4   -18.0  -48.8
engine lane product (M2)        26       52.4   818.7  25     2.9   27.4   -26.9  -46.6
engine four-lane sum (S1)       15       75.1   787.1  27     2.4   28.6   -32.8  -44.3
engine partial products (M1)    100      93.1   763.1  20     5.8   30.2   -33.7  -44.1
cal_update real and imag sums   10       71.0   794.5  24     3.5   29.0   -17.7  -34.2
egress probe sum                3        84.4   754.9  23     2.1   29.9   -29.1  -18.8
cal_update port resolve         2        62.8   768.7  23     8.6   36.6   -20.2  -15.2
pilot_corr ring sums            0        112.0  652.2  15     6.1   24.1   -31.4  +55.9
clock gate enables              0        107.3  397.0  7      17.4  58.3   -50.3  +251.5
SRAM setup, u_hist0 write data  0        133.6  201.7  4      7.8   50.0   +0.8   +489.3
SRAM clock to output, u_cal     0        239.8  59.7   1      2.3   22.9   -48.5  +508.4
crossing, ingress word          0        112.9  219.4  5      2.4   18.4   ..     +555.8
ring node, bridge response      0        52.9   112.9  3      0.8   27.7   ..     +714.6
==============================  =======  =====  =====  =====  ====  =====  =====  ======

The lane partial products run from ``m1_coef`` and ``m1_sample`` to the lane
registers ``ii``, ``iq``, ``qi`` and ``qq``, and the correction multiplier of
port_correct from ``sample`` and ``sample_coef``. Each failing class is limited
by logic depth, a ripple carry of full adder (FAx1) and majority (MAJx2) cells
in an adder or a multiplier's sum tree. The wire adds 2 to 9 ps and no failing
path touches a macro pin. Skew costs 15 to 34 ps, because the launching
register sits on a later branch of the tree than the capturing one and the
reconvergence credit does not give back the whole derate.

The macro paths keep a wide margin, but their figures are estimates. The
macros have typical-only abstract models, timed at all corners with the 10%
derate of section 11.6, so the +489.3 ps and +508.4 ps above, the 239.8 ps
clock to output of u_cal and the 50 ps hold time of the history write data
(which carries three hold buffers) all rest on them. The SRAM clock pins are
reached at 245 to 249 ps against a register mean of 220 ps, which costs the
clock-to-output paths about 50 ps.

Each crossing bound of one core period is 91 ps tighter, and all 236 crossing
endpoints in func (229 in capture, where the reset ports are constant) still
pass. The ingress words arrive within 335 ps, the Gray pointers and counts
within 221 ps and the held bridge request within 202 ps. The egress FIFO words
keep +1,756.6 ps on their clk_cnv bound, the reset ports +748.3 ps,
``test_double_pulse`` +568.2 ps and the ring domain more than 4.4 ns.

Hold does not depend on the core period. On the Release 1.1 layout it is
+13.0 ps at FF and +33.3 ps at SS in func and capture, thin on the scan links
and a few short data paths, as listed below.

============================================  =======  =======  ==========
Class at FF                                   Below    Below    Worst (ps)
                                              +15 ps   +20 ps
============================================  =======  =======  ==========
scan links (SI pins)                          67       1,682    +13.0
pilot_corr, calibration SRAM read data        1        11       +14.5
engine hand-off and coefficient pipeline      1        26       +14.7
engine lane product (M2)                      0        2        +17.0
slot_sched                                    0        7        +18.5
SRAM write data and addresses                 0        0        +21.8
============================================  =======  =======  ==========

The flow repairs hold to a margin of 15 ps on its own estimate of the wires,
after the clock tree and again at global routing. The detailed route and
sign-off's extraction then move some endpoints below it, so the repaired paths
sign off between about +13 and +20 ps at FF. The 15 ps is a repair target,
and sign-off requires 0 ps over the 8 ps hold uncertainty.

The Release 1.1 layout has 3,191 hold buffers (7.2% of the cells), 1,872 of
them on scan links. A link launched by an SLVT flip-flop carries 1.02 hold
buffers on average (888 links between SLVT flip-flops) against 0.07 for a link
between RVT flip-flops (6,620 links), because the clock to output of an SDFHx1 at FF falls from 47.6 ps in
RVT to 33.5 ps in SLVT. To see what SLVT can recover and what it costs in
hold, the 3,885 cells on the failing paths that were not yet SLVT (of 4,572
cells with negative slack, 501 of them flip-flops) were changed to SLVT in
place, on the same layout and wires. The results are listed below.

======================================  ==================  ==================
Figure                                  Release 1.1 layout  Failing-path cells
                                                            in SLVT
======================================  ==================  ==================
SLVT cells                              2,740 (6.19%)       6,625 (15.0%)
worst clk_core setup at SS              -64.9 ps            +7.0 ps
failing setup endpoints                 245                 0
worst hold at FF                        +13.0 ps            -1.0 ps
hold endpoints below +15 ps at FF       69                  294
worst hold at SS                        +33.3 ps            +7.1 ps
======================================  ==================  ==================

SLVT alone closes the layout in this estimate, with 7 ps to spare and within
the 25% limit, but leaves about 225 more hold endpoints to repair, mostly scan
links between SLVT flip-flops.

11.8.2 Levers
~~~~~~~~~~~~~

The levers of each failing class are listed below.

==============================  ========  ==============================================
Classes                         Short by  Levers
                                (ps)
==============================  ========  ==============================================
engine M1, M2, S1, accumulate   44 to 65  synthesis at 0.909 ns with faster adder
                                          structures in the lane products, the lane sum
                                          and the 26-bit accumulate, SLVT on the carry
                                          chains
port_correct                    58 to 62  the same
cal_update                      15 to 49  faster adders, SLVT, sizing of the slow
                                          selects (an AO222x2 of 91 ps on the worst
                                          path)
egress probe sum                19        SLVT, or useful skew alone here, since the
                                          hand-off registers before it keep +682 ps
all other classes               ..        none, with the macro pin channels kept at 50%
                                          density so that the SRAM paths stay short
==============================  ========  ==============================================

Wire does not limit these classes, and the placement density is set to keep
it so. The faster adders and larger cells add area where the engines and
port_correct sit, and the density there must stay near the 50.5% of the
grade's first placement rather than rise with the cell count.

Useful skew is not used. Skew is measured at SS on the register clock pins,
each arrival taken midway between its early and late values, against the
80 ps target of section 11.4. On the Release 1.1 tree these arrivals span
210.9 to 242.8 ps (mean 220.2 ps), which leaves 48 ps of the target, or about
22 ps on derated arrivals (the latest late against the earliest early). A
capture delay of 48 ps buys only about 46 ps of setup after the early derate,
short of both accumulate classes, and the engine's M1, M2, S1 and accumulate
stages fail one after another, so delaying the capture of a whole stage moves
its deficit to the next. Useful skew and SLVT also take hold margin from the
same registers. Delaying ``acc_i[25]`` by 48 ps would cost about 50 ps of hold
on its short path from ``a_sum_i[25]``, and the M2 endpoints at +17.0 ps would
fall to about +3 ps once their launching lane registers are SLVT, where a hold
buffer lengthens the failing path into the same pin. The grade therefore takes
its setup from synthesis at the new period and puts SLVT only where the layout
repair needs it.

11.8.3 Clocks, modes and hold
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the sign-off modes clk_test and the PLL clocks are separated by case
analysis on ``test_mode`` and ``scan_en``, without clock groups, as follows:

* In func both are 0. The OCC multiplexers pass the PLL clocks, the ring clock
  select passes clk_ring and clk_test reaches no register.
* In shift both are 1. clk_test reaches every scan register through the OCC
  multiplexers and the ring clock select, and clk_core and clk_cnv reach only
  the five registers of their own OCC.
* In capture ``test_mode`` is 1 and ``scan_en`` 0. clk_core and clk_cnv reach
  the core and converter registers through their OCC gates, and clk_test
  reaches the ring domain (ring node, ring side of reg_bridge and tap write
  ports).

Two kinds of path join clk_test and a PLL clock. ``test_double_pulse``, timed
to clk_test at the port, reaches the OCC registers in every mode, and in
capture the crossings between the ring side and the core (section 9.1) lie
between clk_test and clk_core. Each carries a bound of one core period that
ignores clock latency, with hold cut, so none is timed by the clock edges,
which at 10 ns and 0.909 ns come as close as 1 ps. The place-and-route
constraints leave ``test_mode`` and ``scan_en`` free, so that repair sees the
paths of all three modes together, and declare clk_test physically exclusive
with clk_core, clk_cnv and clk_ring, since they meet only at the OCC
multiplexers and the ring clock select.

Hold is signed off in func, shift and capture at SS, TT and FF. The scan
chains stay inside one clock domain (section 10), so no scan link crosses from
one tree to another and no lockup latch is needed. The 80 ps target bounds the
skew within each tree, not between the clk_core, clk_cnv and ring trees when
clk_test drives all three in shift. That skew is bounded by no target and is
left open. The only paths between those trees are the crossings, whose hold is
cut at D pins that shift never selects.

Figures of sections 9.2 to 9.4 that count core cycles against a slower clock
were derived again at 0.909 ns. The minimum reset lengths stand, since their
crossing term is one core period and T_slowest of rst_core_n falls with it.
The FIFO link's ``SETTLE`` of 16 core cycles gives 14.5 ns against the 12.7 ns
that the acknowledge can take to be seen low (4 clk_cnv periods, 3 core
periods and two crossings of 909 ps). The bridge link's 48 cycles give 43.6 ns
against 44.5 ns, but the lead's port synchronizer and request register add two
edges. An acknowledge left high from the previous round can therefore act no
earlier than the 50th core edge after the release (45.5 ns), one edge after
the latest edge at which the lead sees it fall, and the count still never acts
in operation. The OCC pulse count was simulated with clk_core at 0.909 ns.

The link reset's unit test was run with clk_core at 0.909 ns, against clk_cnv
at 2.0345 ns and clk_ring at 10 ns, the longest periods of both. Besides its
random pulses, it releases the lead for a single lead edge once the lead has
cleared, at each lead edge over one follow period, so that the lead stops
again while the acknowledge of that round is still high. It fails if the
settle count runs out while a stale acknowledge is high. The test passed at
both core periods. The longest count that it reached while a stale
acknowledge was high is listed below.

=============  ======  ==============  ==============
Link           SETTLE  Count, 1.000    Count, 0.909
                       ns              ns
=============  ======  ==============  ==============
FIFO link      16      6               7
bridge link    48      30              33
=============  ======  ==============  ==============

The simulation has no crossing delay and its synchronizers never miss a
change, so the acknowledge falls within three follow periods of the request's
fall.
The fourth follow period and the 2 ns of crossing delay of the derivation add
about 11 and 2.2 core cycles at 0.909 ns, which take the bridge link's 33 to
about 46 of its 48, and the one edge to spare rests on the derivation. At
0.909 ns the test failed, as it must, on a lead that clears before the
acknowledge and on a settle count cut to half.

The MTBF of the synchronizers is not recomputed. Each two-flop synchronizer
into clk_core has 91 ps less resolution time and samples 1.1 times as often,
so its MTBF falls by a factor of 1.1 e^(91 ps / tau). The kit gives no
resolution-time constant tau for its flip-flops, so no MTBF is given for either
grade and this stays open.

11.8.4 Outcome
~~~~~~~~~~~~~~

Synthesis of the Release 1.1 RTL at 0.909 ns, with 100 ps of margin over the
27.3 ps uncertainty (127.3 ps on clk_core) and SLVT priced at 10% more area
(40% for Release 1.1), gave 39,374 cells and a worst estimate of -103 ps.
Built from it, the classes that failed on the Release 1.1 layout by up to
65 ps met after layout with SLVT on 6.47% of the cells, so the SLVT lever
above was hardly needed. Which changes of the netlist gained the time (adder
structures, sizing) was not analysed. No useful skew and no repair on the
routed database were used. The figures of run 10 are compared with Release 1.1 below,
final layout against final layout, with the grade's first placement beside
them. The power and the drop are those of run 12, with the workload run at
0.909 ns.

====================================  ===========  ============  ===============
Figure                                Release 1.1  Grade, first  Grade, final
                                                   placement     layout
====================================  ===========  ============  ===============
placed cells                          44,295       44,508        45,202
SLVT share                            6.19%        8.2%          6.47% (2,923)
utilization of the L                  52.0%        50.5%         52.1%
worst clk_core setup at SS            +23.4 ps     +37 ps        +23.5 ps
                                                   (ideal
                                                   clocks)
worst hold at FF                      +13.0 ps     ..            +12.6 ps
clk_core insertion at SS, derated     269.8 ps     ..            268.3 ps
clk_core skew at SS                   38.5 ps      ..            38.5 ps
static IR drop                        1.74%        ..            1.90% (13.3 mV)
power at the workload                 70.66 mW     ..            76.78 mW
====================================  ===========  ============  ===============

The final layout holds 462 spare cells in 33 groups, as Release 1.1 does.
Sign-off's whole run passed its 30 checks, its slack check in func, shift
and capture at SS, TT and FF, and the own checks passed on the same layout.
With every bench run at the grade's period (run 12), the capacity and overflow
runs fail, because the bench sets their converter clocks for a 1 ns core, so
the grade's sign-off runs the bench at 1 ns and takes only the workload's
activity at 0.909 ns for the power.

The drop is taken with the grade's macro power. The power takes the switching
activity of the workload bench run with clk_core at 0.909 ns (run 12). With
the activity of the 1 ns run it was 74.20 mW (run 10), so the period adds
2.58 mW, as listed below.

================================  ==========  ==========
Share                             1 ns        0.909 ns
                                  activity    activity
================================  ==========  ==========
standard cells                    17.00 mW    17.71 mW
macros, from their Liberty        20.90 mW    22.77 mW
macros, added by sign-off         36.30 mW    36.30 mW
total                             74.20 mW    76.78 mW
================================  ==========  ==========

The cells rise by 4.2% and the macros' Liberty power by 8.9%, less than the
10% of the clock, because the workload's vectors arrive at the converter's
rate and only the clock-driven share scales. The drop of 1.90% leaves 1.10
points below the 3% limit.

12 Verification
===============

The reference model is a bit-exact,
vector-level model of the core, written before the RTL. It covers the
correction, pilot chips, correlation, window, update law, coefficient swap,
history and fill count, tap words and banks, engines and egress rounding. It
leaves out cycles and latencies, the converter framing and drops, the ring
and the calibration log. ``make model`` runs its unit tests, the convergence
sweep of section 6.6 and a check that the workload case files match the model.

The self-checking top-level testbench is written from this specification and
the interface specification. Its runs are listed below.

================  ============================================================
Run               Checks
================  ============================================================
workload          about 2,200 vectors at line rate with nominal clocks, seven
                  taps of distinct delays in each engine on both probes, one
                  noise-free pilot window and its update, every output against
                  the bench's reference, activity for power
model_case        the model's 300-vector case files, every output bit-exact,
                  with the expected file of the LANES value read from ID
capacity          clk_cnv at 2.000 ns, prints the core cycles per vector (at
                  most 8.0), checks that no vector was dropped, and drives both
                  probes across both saturation limits
overflow          input faster than the core, whole vectors dropped and
                  counted, the first drop of a burst, tag errors and the wrap
                  of their 8-bit count
calibration       a port starting 180 degrees off, closes at every slot phase,
                  all four coefficients changing at one vector, the logged
                  latency at most 16 cycles, aborted and over-long windows
ring              register map, tap writes, refusals, polled swap completion,
                  short and long runs, hop forwarding, calibration SRAM access
                  during prefetch, rst_ring_n at each byte of a passing packet
resets            two seeds: each reset alone in mid-traffic at its minimum
                  length, all together, an access in the first cycle after
                  each reset, outputs from the first slot after a core reset
resets_transfers  two seeds: rst_cnv_n and rst_core_n at each half converter
                  cycle of a vector's passage, rst_core_n and rst_ring_n at
                  each ring cycle of a bridge write
capture           fast clocks stopped mid-flight, one or two new transmit
                  entries per capture, nothing lost after return to func
test_mode         single-pulse captures, the reset bypass in test mode, the
                  ring in capture, a bridge reset during a request, a shift,
                  a core reset in test mode and the reset values after it
================  ============================================================

The transmit underflow count of Release 1.1 (section 7.3) is predicted from
the transmit pins alone, as one for each train of pairs four cycles apart
that ends, and is checked in DROPS [31:24] in every counter check. The
overflow run drives 257 groups of vectors through the wrap, and the resets
run checks the count after rst_core_n alone (kept, plus one in a run) and
after rst_cnv_n alone (0). Ten runs fail on the Release 1.0 RTL, whose field
reads 0.

Only the default ``LANES`` value is simulated by sign-off's bench, since the
bench does not override parameters. ``make lanes2-sim`` runs the workload and
the model case with LANES = 2 on a copy of the bench.

``make occ-sim`` simulates each OCC with the PLL clock running through shift,
at 1000 ps and 2034.5 ps, and counts the pulses at its output. It checks that
capture gives exactly the programmed one or two pulses at full width, and that
no pulse comes during shift or at any ``scan_en`` change. ``make occ-fault``
applies a fault that lets a third pulse through and passes only when the
testbench reports the failure.

Each synthesized netlist is proven equivalent to the RTL with the scan enable
held at 0. Scripts of the project measure what the sign-off command does
not:
utilization over the L, insertion delay, skew, the SLVT share, clock pin slew,
chain lengths, a scan flush through every chain, and a four-state reset
simulation in which no control output is unknown after reset.

13 512-vector history derivative
================================

The derivative ``chem_h512`` is the slice for emulator chips whose channel
models have longer delay spreads. It keeps a history of 512 vectors per engine,
a delay span of 4.17 us in place of 2.08 us, and is hardened as a level of its
own with top module ``chem``. Its function, clocks, modes, ports and port
names, LANES = 4, ring protocol, converter protocols, calibration and
throughput (one vector per 8 core cycles, 7 cluster-taps per engine per slot)
are those of Release 1.1, the transmit underflow count included. Only the
history, the tap word's delay field, the ID register, the macros, the outline
and the layout differ. Its locked limits are those of chem at 1.0 GHz with
nine macros, at most 96,000 cells and 12 mW for each of the four history
macros in the drop analysis.

13.1 History halves
-------------------

Each engine keeps its 512 history vectors in two fakeram_256x128 macros, the
low half for history addresses 0 to 255 and the high half for 256 to 511,
held with the half select in one wrapper module (hist_bank). Bit
8 of a 9-bit history address selects the half and bits [7:0] are the macro
address, so a half holds 256 consecutive vectors of the circular history. The
history write pointer and the slot pointer are 9 bits wide and wrap at 512. As
in Release 1.1, only a slot that carries a vector writes the history and
advances the write pointer and the fill count, so delays count vectors and
slots without a vector change neither.

The slot schedule of section 5.1 is unchanged. In slot cycle 0 the engine
writes the slot's vector into the half that the write pointer selects, and in
each of the seven tap cycles it reads one word from the half that the tap's
address selects. A half is a single-port macro, and in each cycle the engine
either writes one half or reads one half, never both, so a tap read and the
history write never meet on one macro in the same cycle. The other half takes
no enable in that cycle, and its data is not used. Both engines write the same
vector at the same address. A tap whose history address is the one written in
its own slot (delay 0) reads the new vector, as in Release 1.1, since the
write comes first in the slot.

13.2 Read path
--------------

The engine's history address register of stage H1 (section 5.3) is 9 bits
wide. Its bit 8 and the enable give each half's chip enable through one gate
in the history wrapper, and the same edge that starts the read loads a half
select register with bit 8. In stage H2 a 96-bit two-way select, driven by
that register, passes the read data of the half that was read to the H2
sample register of the engine. The select stands at the open end of the pin
channel between the two halves, beside their read data pins, with the select
register next to it, so the select reaches its 96 gates before the macros'
data. Only the H2 cycle of a tap read takes the select's output, so the data
after a write or an idle cycle is never used.

The budget of the read path at SS, against the 1.0 GHz period with the
margins of section 11.6, is listed below. The macro figures rest on the
typical-only models with their 10% derate and are estimates.

==========================================================  ===========
Item                                                        ps
==========================================================  ===========
period                                                      1000
setup uncertainty, 3%                                       -30
skew                                                        -80
macro clock to output, with the 10% derate                  -240
wire from the data pins to the select                       -10
select, an AO22 or a multiplexer in LVT, derated            -40
wire from the select to the H2 register                     -20
setup time of an SDFH at SS                                 -30
slack                                                       about 550
==========================================================  ===========

The select costs about 50 ps of a stage that keeps over 500 ps, so the H2
register needs no SLVT. The select register's fanout of 96 is buffered in two
levels, about 80 ps at SS from its clock edge, well before the data. The
select register is loaded from the history address register and the H2
register from the macros, each clocked from the engine's leaf buffers, so hold
on the select is an ordinary register path for the hold repair. The macros'
hold at FF rests on their typical-only clock to output and is an estimate. The
chip enables gain one gate on the address path, which keeps more than 600 ps
against the macros' 50 ps setup.

13.3 Fill count and tap word
----------------------------

The fill counter is 10 bits wide and saturates at 512. The slot of the n-th
vector after the core reset (counting from 0) has a count of min(n + 1, 512),
and a tap whose delay is not below the count contributes zero, as in section
5.5. A tap of delay 255 thus contributes from vector 255 on, delay 256 from
vector 256 on and delay 511 from vector 511 on. The count passes 256 without a
change in behaviour, and the write pointer wraps from 511 to 0 at vector 512,
where a tap of delay 1 reads address 511 in the high half.

The tap word keeps its 92 bits and its layout of section 3.2, with bit 89,
reserved in Release 1.1, as bit 8 of the delay, as listed below.

================  ================  ==========================================
Word              Bits              Field
================  ================  ==========================================
tap, 92 bits      [87:80]           delay bits [7:0]
..                [88]              probe, 0 or 1
..                [89]              delay bit 8, so the delay is 0 to 511
..                [91:90]           reserved, stored as written, ignored
================  ================  ==========================================

A Release 1.1 tap word whose reserved bits are zero has the same delay here.
The history address of a tap is the slot pointer less the delay, modulo 512.
Taps of one slot may read either half in any mix. A tap bank swap (section
5.6) changes the tap words only at a slot boundary, whichever halves the
reads use.

13.4 Registers and resets
-------------------------

The register changes are listed below. Every other register and field is as
in the Llanes-CHEM Interface Specification, and no register shows the fill
count or a pointer.

===========  =======  ===================================================
Register     Bits     Change
===========  =======  ===================================================
ID           [15:8]   0x01, history of 512 vectors (0x00 in Release 1.1)
TAP_DATA2    [25]     tap word bit 89, delay bit 8, reserved before, so
                      the delay is {TAP_DATA2 [25], TAP_DATA2 [23:16]}
                      and the probe TAP_DATA2 [24]
===========  =======  ===================================================

The registers that the derivative widens or adds are all in the core domain
and are reset by rst_core_n, as listed below. rst_cnv_n and rst_ring_n alone
leave the history, the fill count and the pointers unchanged, and the minimum
reset lengths of section 9.4 stand, since no pipeline grows.

===============================  ===========  =======================
Register                         Reset value  Reset by
===============================  ===========  =======================
write pointer, 9 bits            0            rst_core_n
slot pointer, 9 bits             0            rst_core_n
fill count, 10 bits              0            rst_core_n
each engine's slot count copy    0            rst_core_n
half select, one per engine      none         loaded by every read
===============================  ===========  =======================

13.5 Floorplan
--------------

The nine macros are placed from the data flow of each engine, as sketched
below on the plan's outline (core coordinates in um). Each engine's two
history halves face each other across one shared pin channel of 20 um, twice
the channel of section 11.2, so that the read data pins of both halves lie at
the channel's open end beside the 96-bit select, and the engine's lanes sit in
front of that end. The address, enable and clock pins are at the channel's
closed end and the write data pins in its middle.

::

     y=172 +--+------+--+--+--+--+--+----------+
           |HL|  20  |HH|0a|  |0b|  |          |  notch 54.4 x 62.1 (PHY)
           |  |chan. |  +--+  +--+  |          |
     y=110 |  |      |  |  engine 0   +--------+------------------+
     y=88  +--+-sel--+--+  T stages   | cnv_rx, cnv_tx pins        |
           |    engine 0 lanes          FIFOs, egress, port_correct|
           +--+                                +--+-sel--+--+     |
           |ca|  pilot_corr, cal_update        |HH|      |HL|     |
           +--+  core_regs    engine 1 lanes   |  | 20   |  |     |
           | ring_node         +--+  +--+      |  |chan. |  |     |
     y=0   +--------------------+1b+--+1a+------+--+------+--+-----+
          x=0       ring pins  x=85      x=119               x=172

Engine 0 has its halves in the north-west corner, the low half (HL) flush with
the west and north edges with its pins east and the high half (HH) facing it,
both with their read data at the south end, where the channel opens toward
the engine's lanes. Its tap macros stand on the north edge east of the high
half, pins east. Engine 1 has its halves in the south-east corner, the low half
flush with the east and south edges with its pins west and the high half
facing it, both with their read data at the north end, where the channel
opens toward the strip under the notch and the lanes west of it. Its tap
macros stand on the south edge west of the high half, pins west. The
calibration SRAM stays on the west edge, centred in the free part below the
engine 0 halves. The converter FIFOs, port_correct and egress stay at the
notch's inner corner between the two engines, as in section 11.2, so only the
slot vector and the accumulator buses cross the die.

The macro orientations and places are listed below. Each macro keeps its pin
channel, a soft blockage during global placement as in section 11.2, and the
2 um row halo.

=============  ===========  =====  ==============================================
Macro          Orientation  Pins   Place
=============  ===========  =====  ==============================================
u_hist0 low    MY           east   flush with the west and north edges
u_hist0 high   R0           west   flush north, 20 um east of the low half
u_tap0a        MY           east   north edge, 2 um east of the high half
u_tap0b        MY           east   north edge, beside the u_tap0a channel
u_hist1 low    MX           west   flush with the east and south edges
u_hist1 high   R180         east   flush south, 20 um west of the low half
u_tap1a        R0           west   south edge, 2 um west of the high half
u_tap1b        R0           west   south edge, beside the u_tap1a channel
u_cal          MY           east   west edge, centred below the engine 0 halves
=============  ===========  =====  ==============================================

On the plan's outline engine 0's halves span x 0 to 53.4 um and y 88.3 to
172.3 um, its tap macros x 55.4 to 77.6 um, engine 1's halves x 118.7 to
172.2 um and y 0 to 84 um, and its tap macros x 94.6 to 116.7 um with their
channels from x 84.6 um. The strip between engine 1's halves and the notch is
24 um high.

13.6 Outline and pins
---------------------

The notch holds the same PHY as in Release 1.1, so its size is fixed at
54.432 x 62.100 um (1,008 sites by 230 rows, at least 54.4 x 62.1 um), and
the box grows around it. The core area is sized as in section 11.1, steps 1
to 4, with the macro area of the nine macros, 6,387.6 um2 (4 x 16.72 x 84.0,
4 x 6.08 x 16.8 and 16.72 x 21.6). The box side is then the square root of the
L core area plus the notch area, snapped up to whole sites and rows. The notch
takes about 31.6% of the box's width and 36.1% of its height, less than the
35% and 40% of section 11.1, since it keeps the PHY's size while the box grows.

The plan's estimate, from Release 1.1's placed standard cell area of about
7,230 um2 with about 30 um2 for the half selects, is listed below. The outline
that the derivative's first netlist gives is entered in section 13.11.

====================================  ===================================
Item                                  Plan estimate
====================================  ===================================
standard cells after tree, repair     7,260 um2
macros                                6,387.6 um2
L core area at 52%                    26,250 um2
notch                                 54.432 x 62.100 um, 3,380 um2
box                                   172.152 x 172.260 um
die, 1.08 um margin                   174.312 x 174.420 um
die bounding box                      30,404 um2
die L                                 27,023 um2
====================================  ===================================

The die is 10.6% larger on a side than Release 1.1's (157.518 x 157.680 um),
and its bounding box, which the chip reserves, 22.4% larger (24,837 um2). As
in Release 1.1 the die's notch has the core's notch size and the 1.08 um
margin runs along its inner edges, so the die is the polygon (0, 0),
(174.312, 0), (174.312, 112.320), (119.880, 112.320), (119.880, 174.420),
(0, 174.420) on the plan's outline.

The pins keep Release 1.1's order and sides (Llanes-CHEM Interface
Specification, section 3). The converter pins sit on the notch's inner edges,
clk_cnv at its inner corner, and ``scan_in`` on the west edge below the
calibration SRAM. The ring pins, clk_core, clk_ring, clk_test, the resets,
the test controls and ``scan_out`` sit on the south edge west of engine 1's
tap macro channels (x below 84.6 um on the plan's outline), clk_core below the
centroid of the L. No pin lies on the north or east edges, which the macros
fill. The pin coordinates of the layout are given in the integration notes
with the layout.

13.7 Power grid
---------------

The grid is that of section 11.5, with the macro grid over all nine macros.
The drop analysis takes 12 mW for each of the four history macros, 2 mW for
each tap macro and 1 mW for the calibration macro, 57 mW in all against 33 mW
in Release 1.1, on top of the workload's power (70.7 mW at TT in Release 1.1),
at the 0.7 V supply of the analysis. Release 1.1 dropped 1.74% (12.2 mV).
Scaled with the total power, 127.7 mW against 103.7 mW, the drop would be
2.14%. Scaled with the macro power alone, 57 mW against 33 mW, it would be
3.01%, and if the worst point sits beside one history macro and the two
halves of a pair add their currents there, up to 3.5%. The grid over the
history halves is therefore strengthened from the first layout. The M7
straps over both pairs and their channels run at half the core pitch (5.40
um), so that each half has as many M7 straps of its own as one macro had in
Release 1.1, and the M8 supply straps keep their pitch. M7 over the macros
carries few signals, since the macros' pins are on M4 and their channels are
routed on M2 to M6. The drop is measured on the routed layout and entered in
section 13.11, and more M7 or a wider M8 over the pairs follows if it exceeds
2.5%.

13.8 Clock trees
----------------

The clock plan of section 11.4 holds. clk_core has nine macro clock pins (four
history halves, four tap read clocks and the calibration SRAM) in place of
seven, and clk_ring four tap write clocks, two on the north edge and two on
the south edge. In shift clk_test reaches all thirteen. Each macro clock pin
has its own buffer in front of it, fed from the net above the nearest register
leaf. The trunk from the pin to the centroid and the top of each tree grow
with the die, about 10% on a side. The insertion budget per clock and mode,
from the Release 1.1 layout's figures with the 5% late derate plus 10% of the
wire-led part of each tree (taken as half of the insertion), is listed below.
In capture the fast clocks pass the same OCC cells as in func, since the
multiplexer selects the OCC's gated clock in both modes.

==========  =======  =================  ==========  ===========
Clock       Mode     Release 1.1 (ps)   Plan (ps)   Target (ps)
==========  =======  =================  ==========  ===========
clk_core    func     269.8              about 295   350
clk_core    capture  269.8              about 295   350
clk_cnv     func     153.9              about 165   350
clk_cnv     capture  153.9              about 165   350
clk_ring    func     about 120          about 130   none
clk_test    shift    302.4              about 330   350
==========  =======  =================  ==========  ===========

clk_test in shift is the tightest, since it passes the OCC multiplexers and the
ring clock select and reaches every register of the larger die. clk_ring has
no insertion target, since the ring's neighbours are far and its ports carry
5 ns budgets. If the first tree exceeds 335 ps for clk_test, its pin moves
toward the centroid along the south edge and its top levels are routed on M7.

The trees are built for 60 ps of transition at SS, and sign-off holds the
register and macro clock pins to 60 ps at TT. The derivative's constraints add
a clock path transition limit of 78 ps, which the clock check judges on every
pin of every clock net, in each mode and at each corner. The output
transition ratio of the SLVT tree buffers between SS and TT is 1.31 for
BUFx16f to 1.41 for BUFx4, at 20 to 40 ps of input transition and 23 to 92 fF.
Sign-off's 60 ps at TT times the lowest ratio is 78.6 ps, rounded down to 78
ps, so a pin that meets the limit at SS stays within 60 ps at TT behind any of
the tree buffers. One limit serves every corner, so SS binds. No data path limit is derived, since the library's
own limits and sign-off's electrical check already cover the data paths.

The same check was run on the released layouts with their own constraints
and the limit read after them. Their worst clock path transitions, the worst
of the three modes, are listed below against the derivative's release layout
(section 13.12). The clk_ring column also holds clk_test in shift and capture,
which reaches the same pins.

=========  ======  ==========  =========  ==========
Layout     Corner  clk_core    clk_cnv    clk_ring
=========  ======  ==========  =========  ==========
chem       SS      74.9 ps     60.2 ps    75.9 ps
chem       TT      51.8 ps     47.3 ps    63.8 ps
chem       FF      39.5 ps     41.5 ps    61.1 ps
chem_1100  SS      75.1 ps     59.2 ps    99.5 ps
chem_1100  TT      52.0 ps     50.8 ps    92.5 ps
chem_1100  FF      44.9 ps     48.7 ps    90.2 ps
chem_h512  SS      75.0 ps     50.3 ps    75.6 ps
chem_h512  TT      51.9 ps     36.4 ps    61.5 ps
chem_h512  FF      43.0 ps     30.6 ps    60.4 ps
=========  ======  ==========  =========  ==========

Release 1.1 meets the limit everywhere. The 1.1 GHz grade exceeds it at two
pins, the inputs of the buffers in front of two tap macros' write clocks
(macro_clock_buffer_3 and _5), whose feeds from the ring tree are long. Its
register and macro clock pins stay within the limit, and the grade is
released with its own constraints, which set none. In the derivative's first
pass the same two feeds, 101 and 115 um from the ring tree, read 97.4 ps at
SS, so the derivative's flow puts a repeater halfway along any SRAM clock feed
over 90 um (section 13.12).

13.9 Cells and timing
---------------------

The derivative adds to Release 1.1's logic the two 96-bit selects with their
select registers, one more bit in each history address, write pointer and slot
pointer, and one more in the fill count and each engine's copy of it, about
300 cells. The plan estimate is about 39,250 synthesized cells and about
45,200 placed with the spare groups, against the ceiling of 96,000. The timing
plan is that of section 11.6 at 1.0 GHz, with the same synthesis margins.
Synthesis of the whole derivative is entered in section 13.11.

13.10 Verification
------------------

The reference model takes the delay span as its one parameter (256 for
Release 1.1, 512 here). Its tests cover delays 0, 255, 256 and 511, the fill
count to 512 and the pointer's wrap. The derivative's testbench keeps every
Release 1.1 run and checks against the model, in addition: taps at delays
255, 256 and 511; all taps of a slot in one half, then split over both, then
alternating between the halves from tap to tap; the fill count through 256
and 512 after a core reset, among them a core reset in mid-traffic with a full
history, after which a tap of delay 511 must stay masked while its address
holds an old vector; the write pointer's wrap at vector 512; and a tap bank
swap while taps read across the halves' edge. As in Release 1.1 the
capacity run measures the throughput and the workload run gives the activity
for power. The new checks sit in the existing runs, which stay twelve: the
halves and the swap at their edge in the workload run, delays 255, 256 and 511
in every run with random tap banks and in the model case, the fill count,
the wrap and the reset with a full history in both resets runs, and the ID
in every run. The runs with LANES = 2 are repeated on the derivative.

13.11 First pass
----------------

The first synthesis of the whole derivative, at 1.0 GHz with Release 1.1's
settings, gave 38,926 cells, with 8,220 and 8,199 in the engines and 117 in
each history wrapper, 400 cells more in the engines and wrappers than Release
1.1's engines. Sign-off counts 38,917 cells in that netlist (38,856 of logic),
about 250 fewer than the plan's estimate of section 13.9.

The first layout was sized from the netlist as in section 13.6, a box of
173.394 x 173.610 um, and met timing at global placement (+6.0 ps on clk_core
at SS with ideal clocks and no failing endpoint) and after routing. Its
utilization over the L was 51.5%. The outline was then frozen at a box of
172.800 x 172.800 um with the notch of 54.432 x 62.100 um, which measures
51.8%. A box of 172.530 um measured 52.1% but left 0.1 ps of hold slack. The
frozen outline is listed below.

====================================  ===================================
Item                                  Frozen outline
====================================  ===================================
box (core)                            172.800 x 172.800 um
notch (core and die)                  54.432 x 62.100 um
notch's inner corner, die             (120.528, 112.860)
die                                   174.960 x 174.960 um
die bounding box                      30,611.0 um2
die L                                 27,230.8 um2
L core area                           26,479.6 um2
====================================  ===================================

The die polygon is (0, 0), (174.960, 0), (174.960, 112.860), (120.528,
112.860), (120.528, 174.960), (0, 174.960). The macros stand as planned in
section 13.5, their lower left corners (die coordinates, um) listed below.

=============  ===========  ====================
Macro          Orientation  Lower left (um)
=============  ===========  ====================
u_hist0 low    MY           1.080, 89.856
u_hist0 high   R0           37.800, 89.856
u_tap0a        MY           56.520, 157.056
u_tap0b        MY           72.600, 157.056
u_hist1 low    MX           157.160, 1.080
u_hist1 high   R180         120.440, 1.080
u_tap1a        R0           112.360, 1.104
u_tap1b        R0           96.280, 1.104
u_cal          MY           1.080, 34.704
=============  ===========  ====================

The sign-off figures of the frozen layout (run 13) are listed below, against
Release 1.1 and the plan.

====================================  ===========  ===========  ==============
Figure                                Release 1.1  Plan         chem_h512
====================================  ===========  ===========  ==============
cells, synthesized                    38,947       39,250       38,917
cells, placed                         44,295       45,200       45,046
spare cells                           462          about 1%     420 in 30
                                                                groups
SLVT share                            6.19%        ..           8.07%
utilization of the L                  52.0%        52%          51.8%
worst setup at SS, every mode         +23.4 ps     ..           +39.2 ps
worst hold at FF, every mode          +13.0 ps     ..           +10.6 ps
clk_core insertion at SS, derated     269.8 ps     about 295    280.4 ps
clk_cnv insertion at SS, derated      153.9 ps     about 165    169.7 ps
clk_test in shift at SS, derated      302.4 ps     about 330    323.3 ps
clk_core skew at SS                   38.5 ps      80 ps        44.9 ps
static IR drop                        1.74%        2.5%         1.69% (11.8
                                                                mV)
power at the workload (TT)            70.66 mW     ..           97.94 mW
====================================  ===========  ===========  ==============

The drop stays under Release 1.1's, since the M7 straps at half pitch over
both history pairs (section 13.7) carry the halves' 48 mW. A trial layout of
the same floorplan without them dropped 1.76% and with them 1.73%, and the
history macros' own share fell from 5.2 to 3.3 mV, so the worst point is a
tap macro near the die's edge and not a history pair. The power rises by 27
mW, 24 mW of it the locked power of the two more history macros, and the
rest from the macros' Liberty power and the cells on the derivative's own
workload run (74.5 us against 25.7 us).
Insertion stays inside the plan's budget except for clk_cnv, 4.7 ps over the
plan's estimate and 180 ps under its target. The read path through the half
select keeps +531 to +590 ps at placement, as section 13.2 budgets. The
selects were placed at the channels' open ends as planned, but the placer put
each select register away from its select, near the engine's address logic,
where its path to the H2 registers still keeps +288 ps, so it was left there.

The derivative's RTL is frozen at this pass, with the outline above.

13.12 Release layout
--------------------

The release layout keeps the frozen RTL, outline, macro places, pins and grid
of section 13.11 and changes three things in the flow. The constraints add the
clock path transition limit of section 13.8. An SRAM clock feed longer than
90 um gets a BUFx12f repeater halfway, which takes the tap macros' write clock
feeds (101 and 115 um from the ring tree) from 97.4 to 75.6 ps at SS. The scan
chains are ordered from their ports, as described below. Release 1.3 was laid
out with a limit of 80 ps; the release layout of Release 1.4 is the same flow
with the limit of 78 ps, and its figures stand in the last column below.

All 32 scan ports sit in the south-west corner: ``scan_in`` on the west edge
below the calibration SRAM and ``scan_out`` at the west end of the south
edge. The first pass cut each clock domain's flops into vertical stripes, and
each chain ran up one half of its stripe and down the other, so both ends of
an eastern chain lay at its stripe's foot, up to 150 um from the ports and, for
the stripes over engine 1's pair, above the pair. The release layout cuts
each domain's flops into sectors that fan out from the centre of the ports. A
chain runs out along the upper half of its sector and back along the lower
half, band by band at 3 um of distance from the ports, so it starts and ends
beside the ports however far its sector reaches. The chains keep their
lengths (twelve core chains of 586 flops and one of 582, two clk_cnv chains
of 311 and one clk_ring chain of 404), so the longest is 1.085 times the
mean. The figures of both orders, from the routed DEFs (signoff/scan_links.py)
and sign-off's slack, are listed below.

==========================================  ==============  ==============  ==============
Figure                                      Stripes, 80 ps  Sectors, 80 ps  Sectors, 78 ps
                                            (run 13)        (run 14)        (run 15)
==========================================  ==============  ==============  ==============
scan links, pin to pin                      24,570 um       17,584 um       17,453 um
wire on nets that serve a link alone        34,393 um       21,304 um       25,863 um
longest link                                206.0 um        140.7 um        140.4 um
hold buffers on scan links                  1,987           1,837           1,834
other repair buffers on scan links          47              4               21
hold buffers in the block                   3,512           3,512           3,451
worst hold in shift (FF)                    +10.6 ps        +12.2 ps        +11.6 ps
==========================================  ==============  ==============  ==============

The longest link is now that of a clk_cnv chain, whose flops all lie near the
notch's inner corner and so must reach the ports across the die. In the first
pass the worst hold in shift was a scan link from ``scan_in[5]``; in Release
1.3's layout it is a scan link inside engine 1, and in Release 1.4's one
inside the pilot correlator. The block's hold buffers of the first two
layouts are equal by chance: the clock tree stage's repair inserted 2,645 and
2,622, and the global route stage's 867 and 890.

