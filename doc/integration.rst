.. =============================================================================
.. integration.rst
.. Llanes-CHEM integration notes for the chip
.. =============================================================================

====================================
Llanes-CHEM Integration Notes
====================================

1 Block in the chip
===================

1.1 Outline
-----------

``chem`` is a hardened flat block in ASAP7 with an L-shaped outline, a square
box less a north-east notch that holds the converter PHY. The chip places eight
copies. Every figure below is of Release 1.1, the routed layout of run 08 that
passed sign-off in func, shift and capture at SS, TT and FF, built from a clean
checkout (section 1.3). Its outline and contents are listed below, with lengths
in um from the block's origin at its south-west corner.

==========================  ==================================================
Item                        Value (run 08)
==========================  ==================================================
box (LEF SIZE)              157.518 x 157.680
notch                       54.378 x 62.100, inner corner at (103.140, 95.580)
L area                      21,460.6 um2
core inside the die         1.080 margin on every edge
signal layers               M2 to M7 used, M1 to M7 obstructed
supply pins                 M8
free for the chip           M9 over the whole box, every layer in the notch
standard cells              44,295 placed, without fill, decap and tap
                            cells: the 43,698 of Release 1.0, 135 of the
                            ECO's logic and repair and 462 spare cells
SRAM macros                 7
==========================  ==================================================

The technology LEF of the kit defines no OVERLAP layer, so the LEF abstract can
only give the bounding box as SIZE. The notch is conveyed by the obstructions,
which cover the L alone and leave every layer of the notch free. A placement or
overlap check at the chip will see the PHY inside the block's box. The PHY must
therefore be placed as a fixed macro in the notch, with that overlap waived,
and the chip's placement blockages must keep cells out of the L only.

1.2 Orientation and neighbours
------------------------------

The block is characterised in R0 only, with the notch to the north-east. Its
pins lie on the tracks of the block's own grid (M4 on vertical edges, M5 on
horizontal ones), so a copy is placed with its origin on the chip's M4 and M5
track grid. Mirrored copies are not checked and are not part of the releases.

The PHY sits in the notch and faces the two inner edges, which carry the
converter pins. The block's placement blockage in the notch stands 0.080 um off
those edges, so the PHY's own shapes must keep the M4 and M5 spacing of the kit
to the pins. The south and west edges carry the ring, test and scan pins and
face the chip's routing channel. The north and east edges carry no pin.
Whether another block may abut them without a gap has not been checked, so the
chip keeps at least the block's own 1.080 um margin there until it is.

1.3 Release 1.1
---------------

Release 1.1 is the Release 1.0 layout with a functional ECO. No 1.0 cell,
pin, macro, strap or clock tree cell moved, so the outline, pins, supply
straps, pin order and the placement of the PHY are those of Release 1.0. The
changes that the chip sees are listed below.

==================================  ==========================================
Change                              Where it is given
==================================  ==========================================
DROPS [31:24] counts transmit       Llanes-CHEM Interface Specification,
underflows (read 0 in 1.0)          sections 4.2 and 6.2; section 10 below
33 groups of spare cells            section 12
clock pins USE CLOCK in the LEF     section 2
timing models of the new layout     section 2
==================================  ==========================================

The DROPS register gains one field, listed below. The other fields and
addresses are unchanged.

=====  ======  ======  =======  ======  ==========================================
Addr   Name    Access  Bits     Reset   Field
=====  ======  ======  =======  ======  ==========================================
0x04   DROPS   R       [31:24]  0, cnv  transmit underflows, one for each run of
                                        the transmit port that ends, wraps
=====  ======  ======  =======  ======  ==========================================

The count is cleared by rst_cnv_n alone and survives rst_core_n, as the
ingress counts in DROPS [15:0] do.

2 Views
=======

The views of run 08 are built by ``make views`` from its routed layout and
sign-off's extraction, into build/views. The LEF and the six timing models are
also kept in the repository under views/. The files are listed below.

=======================  ======================================================
File                     Content
=======================  ======================================================
chem.gds                 the stream that sign-off checked
chem.lef                 abstract: SIZE, pins (clock inputs USE CLOCK), M8
                         supply pins, obstructions
chem_MODE_CORNER.lib     timing model for func, shift and capture at SS and FF
chem.v                   final netlist without fill, decap and tap cells
chem_physical.v          final netlist with every cell
chem_SS.spef and others  sign-off's extraction at SS, TT and FF (one rule set,
                         so the three files are equal)
chem_MODE.sdc            standalone constraints of each mode
chem_pins.txt            pin order, layers and centres from the routed DEF
=======================  ======================================================

Each timing model is written in a session with one corner loaded, from its
mode's constraints without set_driving_cell, so no arc carries the block's
assumed drivers. The inputs of a gate are timed as switching one at a time, as
sign-off times them, and a net that the mode holds constant keeps the slew
that sign-off's timer gives it, so a gate with a held input has the same
output slew in the model as in sign-off. Clock uncertainty is left to the
chip. Delay arcs carry no derate, so the chip's own 5% derates apply to them,
while setup and hold arcs already include the block's derates. Each arc to an
output comes in two groups, the early times in the group with an sdf_cond.

Every signal port has a buffer placed 1.5 um from its pin, and every clock mux
select is buffered, so the arcs hold the whole path from pin to register. The
views check compared the 2,176 port arcs of the six models with the routed
timing of the released layout, and all agree within sign-off's bound of 1%
(0.5 ps on small values). The arc nearest its bound, an early arc of
cnv_tx_iq[27] in func at SS, differs by 0.88 ps of the 2.34 ps allowed (run
15). No margin is needed on any arc. The models have further limits that the chip
must allow for:

* The reset ports and ``test_double_pulse`` are bounded inside the block to
  1000 ps by a maximum delay that ignores clock latency. The model cannot state
  that bound, so its arcs for these ports are not to be used, and the chip
  keeps the bound of section 7. In shift and capture the reset ports are
  constants and carry no arc.
* In func and capture the models keep arcs of scan_out, which the constraints
  hold at 0.

The standalone SDC files count the port budgets from the clock pin of one
register, the one nearest the mean arrival of its clock at SS, TT and FF
together. Sign-off picks that register at each corner alone, so the budgets of
the standalone files differ from sign-off's by the spread of the arrivals
around the mean. That spread was not measured for run 08.

3 Pins
======

The pins are listed below by edge, in order of rising coordinate, with their
centres in the routed layout, which the ECO of Release 1.1 left unchanged. A bus runs from bit 0 up. The whole
list is chem_pins.txt.

========  =====  ===================================  =====================
Edge      Layer  Ports, in order                      Centres (um)
========  =====  ===================================  =====================
notch_h   M5     clk_cnv                              x 104.124
notch_h   M5     cnv_rx_valid, cnv_rx_pilot,          x 106.380 to 127.596
                 cnv_rx_port[0:1], cnv_rx_iq[0:23]
notch_v   M4     rst_cnv_n                            y 96.588
notch_v   M4     cnv_tx_valid, cnv_tx_probe,          y 99.324 to 132.828
                 cnv_tx_iq[0:31]
south     M5     scan_out[0:15]                       x 3.132 to 18.924
south     M5     clk_test, test_mode, scan_en,        x 22.044 to 28.332
                 test_double_pulse
south     M5     rst_ring_n, clk_ring,                x 33.084 to 58.284
                 ring_in_frame, ring_in_data[0:7],
                 ring_out_data[0:7], ring_out_frame
south     M5     rst_core_n                           x 64.572
south     M5     clk_core                             x 70.668
west      M4     scan_in[0:15]                        y 1.596 to 20.508
========  =====  ===================================  =====================

notch_h is the notch's horizontal inner edge at y = 95.580, facing north, and
notch_v its vertical inner edge at x = 103.140, facing east. Each pin is a
0.024 um wide shape reaching 0.084 um into the block from the edge.

4 Supply
========

4.1 Supply pins
---------------

The supply pins are the M8 straps of VDD and VSS, 1.600 um wide, running east
to west in nine pairs at a pitch of 18.360 um. Their places are listed below.

=======================  ==========================  ========================
Straps                   Centres, y (um)             Extent, x (um)
=======================  ==========================  ========================
VDD, south five          5.70 to 79.14               1.080 to 156.640
VSS, south five          2.50 to 75.94               1.080 to 156.438
VDD, north four          97.50 to 152.58             1.080 to 102.640
VSS, north four          94.30 to 149.38             1.080 to 102.140
=======================  ==========================  ========================

The chip's M9 grid must cross every strap and join it by vias along its whole
length. The block's drop below assumes each strap held at the supply over its
full length, so a strap left unjoined or fed from one end raises the drop.

4.2 Static drop
---------------

The specification allows a static drop of 3% of the 0.7 V supply per rail, bump
to cell, at the sustained workload. The block uses the share listed below, from
sign-off's static analysis of run 08 with each rail held ideal at its M8 pins,
so the chip grid may drop the rest between the bumps and the M8 straps.

======  ====================  =========================  ====================
Rail    Block's drop, run 08  Worst place                Left for the chip
======  ====================  =========================  ====================
VDD     1.72% (12.0 mV)       u_tap0a, (30.84, 148.32)   1.28% (9.0 mV)
VSS     1.74% (12.2 mV)       u_tap0a, (30.84, 147.55)   1.26% (8.8 mV)
======  ====================  =========================  ====================

5 Clocks
========

The clocks enter at their ports with no source latency. The insertion delay
from each clock port to the registers, OCC included, is listed below as the
mean arrival at the register clock pins, midway between early and late, on the
routed layout of run 08 with sign-off's extraction. Two dots mark a clock that
reaches no register in that mode. In shift, clk_core and clk_cnv reach only the
OCC's own registers.

=========  ==========  ==========  ==========  ==========  ==========  ==========
Clock      func SS     func FF     shift SS    shift FF    capture SS  capture FF
=========  ==========  ==========  ==========  ==========  ==========  ==========
clk_core   220.2 ps    136.0 ps    242.7 ps    154.2 ps    220.2 ps    136.0 ps
clk_cnv    134.2 ps    82.9 ps     137.3 ps    87.0 ps     134.2 ps    82.9 ps
clk_ring   138.4 ps    84.6 ps     ..          ..          ..          ..
clk_test   ..          ..          231.7 ps    142.6 ps    247.0 ps    149.9 ps
=========  ==========  ==========  ==========  ==========  ==========  ==========

The new flip-flops of the ECO hang on eleven existing leaves, at most four on
a leaf, which moved the mean clk_cnv arrival by 1.1 ps at SS and the others by
0.3 ps at most.

The timing models hold the same trees as min_clock_tree_path and
max_clock_tree_path arcs of each clock port.

6 Port budgets, drivers and loads
=================================

The block's constraints assume the budgets, drivers and loads listed below.
Input budgets are the external delay from the clock edge to the data at the
pin, output budgets the external delay from the pin to the capturing edge, both
counted from the mean clock arrival at the block's registers.

=====================  ==========  ==============  ==============  ==========
Ports                  Clock       Input (ps)      Output (ps)     Load (fF)
=====================  ==========  ==============  ==============  ==========
cnv_rx_*               clk_cnv     0 to 712.1      ..              ..
cnv_tx_*               clk_cnv     ..              0 to 813.8      4.0
ring_in_*              clk_ring    0 to 5000       ..              ..
ring_out_*             clk_ring    ..              0 to 5000       15.0
all data ports, shift  clk_test    0 to 5000       0 to 5000       as above
ring ports, capture    clk_test    0 to 5000       0 to 5000       as above
scan_in, scan_out      clk_test    0 to 5000       0 to 5000       10.0
=====================  ==========  ==============  ==============  ==========

The clock ports are driven by a BUFx4 and all other inputs by a BUFx2 in the
constraints. In func and capture scan_in and scan_out are held at 0, in shift
and capture the reset ports are held at 1, and ``test_mode`` and ``scan_en``
are constant in every mode.

7 Resets
========

Each reset port is active low and asynchronous, and acts in two steps. The stop
ends every memory write and every FIFO or bridge transfer, and one edge later
the clear resets the registers behind it. Each port is sampled by two
flip-flops without reset in its domain generator and in the lead side of each
link reset that reads it (Llanes-CHEM Specification, section 9.2), and is
bounded inside the block to 1000 ps from the pin to those first stages. The
minimum lengths are listed below, as the Llanes-CHEM Interface Specification,
section 7, gives them and the Llanes-CHEM Specification, section 9.4, derives
them.

==========  =======  ====================================================
Port        Minimum  Synchronizers that read it
==========  =======  ====================================================
rst_core_n  3 ns     u_rst_core, u_link_fifo and u_link_bridge leads, all
                     on clk_core
rst_cnv_n   5.1 ns   u_rst_cnv on clk_cnv, u_link_fifo lead on clk_core
rst_ring_n  21 ns    u_rst_ring on clk_ring, u_link_bridge lead on clk_core
==========  =======  ====================================================

The clocks must run during a reset. At power-up every reset is held for at
least 200 ns with the clocks running, and again after ``test_mode`` falls,
because scan shift leaves the registers as unknown as at power-up. In
``test_mode`` the generators and links are bypassed and a reset lasts at least
21 ns. The constraints of shift and capture take the reset ports as constants
at 1, so the tester holds them high through every shift and capture.

A short reset acts entirely after the port has risen again. The edges at which
a unit responds are listed below, each counted in the unit's own clock from the
port's edge. The later figure applies when the first synchronizer stage misses
the edge.

=================================  ==========================================
Event                              Rising edge of the unit's clock
=================================  ==========================================
stop of the unit's copy            4th or 5th after the port falls
writes end                         from the 5th or 6th after the fall
registers clear                    6th or 7th after the fall
unit runs again                    6th or 7th after the port rises
FIFO link lead clears              14 to 23 core edges after the fall
bridge link lead clears            45 to 70 core edges after the fall
=================================  ==========================================

A link lead releases only after its clear, so the release of the FIFO and
bridge sides counts from the later of the port's rise and the lead's clear.
Pairs already read by the transmit logic still leave after rst_core_n falls,
the last within 19.2 ns at nominal clocks. The Llanes-CHEM Interface
Specification, section 7, and the Llanes-CHEM Specification, section 9, set no
order between the three resets. Each link lead samples both ports of its pair,
completes a round once begun and releases only when both ports are high, so
the resets may be asserted and released in any order, alone or overlapping.

The first accesses after each reset are listed below, from the Llanes-CHEM
Interface Specification, section 7.

==========  ===================================================================
Reset       First access after the reset
==========  ===================================================================
rst_cnv_n   The first sample taken is the one at the sixth or seventh rising
            clk_cnv edge after the port rises. The ingress FIFO shows its free
            entries 8.1 to 15.2 ns after the later of the port's rise and the
            FIFO link lead's clear. A vector whose port-0 sample is taken
            before then is dropped and counted, and one that comes 16 ns or
            more after that time is accepted.
rst_core_n  Vectors are accepted from 16 ns after the later of the port's rise
            and the FIFO link lead's clear, and an earlier one is dropped and
            counted. A ring access to the core is answered 0x03 until the
            bridge's ring side is ready, at most 55 ns after the later of the
            port's rise and the bridge link lead's clear. The first tap write
            is refused unless a bridge access has completed since the reset.
rst_ring_n  The node runs from the sixth or seventh clk_ring edge after the
            port rises, and ignores a packet whose byte 0 arrives in that
            cycle. The bridge's ring side is ready at most 55 ns after the
            later of the port's rise and the bridge link lead's clear. A
            bridge access before then is answered 0x03, and tap writes are
            refused until one has completed.
==========  ===================================================================

8 Test mode
===========

8.1 Modes and chains
--------------------

The modes are set by ``test_mode`` and ``scan_en`` (Llanes-CHEM Specification,
section 2.2). ``scan_en`` must be held low in func. ``test_mode`` changes only
while ``scan_en`` is high. The block has 16 scan chains from ``scan_in[k]`` to
``scan_out[k]``, each inside one clock domain, with no lockup latch. Each scan
flip-flop passes its data on from QN, so a chain of an odd number of
flip-flops delivers its data inverted. The chains of run 08 are listed below.

==============================  ==========  ==========  ============
Chains                          Domain      Flip-flops  At scan_out
==============================  ==========  ==========  ============
0 to 3 and 5 to 8               core        586         true
9 to 11 and 13                  core        583         inverted
14                              core        580         true
4                               ring        404         true
12                              converter   319         inverted
15                              converter   303         inverted
==============================  ==========  ==========  ============

The 16 chains hold 8,626 flip-flops, the 40 of the Release 1.1 ECO among
them, and the longest is 1.087 times the mean. The 66 spare flip-flops are on
no chain.
A trace of the final netlist and the scan flush both give these lengths and
inversions. Shift runs every chain on clk_test, constrained at a 10 ns period. In func and
capture the tester holds scan_in at 0 and does not strobe scan_out.

8.2 Capture
-----------

Each OCC passes one or two pulses of its PLL clock to the core and converter
registers after ``scan_en`` falls with ``test_mode`` at 1, and the ring
registers take clk_test. The pulse count is set by ``test_double_pulse``, 0 for
one pulse and 1 for two, static from shift to the end of capture. The capture
sequence is as follows:

1. Shift with ``test_mode`` and ``scan_en`` at 1, and ``test_double_pulse`` set.
2. Hold clk_test low for at least 8 of its periods, then lower ``scan_en``.
3. The first PLL pulse comes 3 to 4 PLL periods after the fall, one more if the
   synchronizer misses the first edge, and the second follows one PLL period
   later. Before it the fall has reached every scan enable and clock gate test
   enable of clk_core and clk_cnv, inside the block: at SS the latest arrival
   after the fall at the pin is 966.3 ps on chem, 1,354.8 ps on chem_1100 and
   1,085.4 ps on chem_h512, against bounds at those pins of 2,917.7, 2,639.1
   and 2,968.5 ps (the first pulse less setup; specification, section 2.3,
   run 16). The window needs nothing of the chip.
4. Keep clk_test low for at least 8 of its periods, raise ``scan_en`` and shift
   out. The OCC gates stay closed until ``scan_en`` rises and falls again.

The PLL clocks must run through shift and capture. clk_test pulses in capture
clock the ring registers.

9 Power
=======

The power of run 08 at the sustained workload (func, TT, the testbench's
workload run) is listed below.

==============================  ==========
Share                           Power
==============================  ==========
total                           70.66 mW
SRAM figures added by sign-off  53.90 mW
clock network                   5.59 mW
leakage                         0.97 mW
==============================  ==========

10 Transmit cadence
===================

The transmit outputs run on a fixed frame of four clk_cnv cycles, counted from
the first cycle in which the transmit logic runs after a converter reset. A
pair leaves as probe 0 in frame position 0 and probe 1 in position 1, and
positions 2 and 3 never carry a sample, so the PHY needs no ready signal. After
a converter reset the block primes, and it starts once three whole pairs are
published in the egress FIFO. An underflow leaves a frame empty without losing
a pair, and the block then primes again on the same frame positions. The delay
from a vector to its outputs is constant from a start to the next underflow or
reset, and each underflow counts one in DROPS [31:24] (Release 1.1), so the
chip can tell from the count whether that delay may have moved, by 0 or 4
clk_cnv cycles at a time. The frame decision, an example and the change of that delay from one
start to the next are given in the Llanes-CHEM Interface Specification,
section 4.2.

11 Estimates
============

The seven SRAM macros have abstract, typical-only views. The figures of run 08
that rest on them are therefore estimates, as listed below.

==============================  =============================================
Figure                          Basis
==============================  =============================================
timing through the macros       one typical view at every corner, with a 10%
                                derate on its cell delays
power, 70.66 mW                 53.90 mW of added SRAM figures
static drop, 1.72% and 1.74%    the same SRAM currents
DRC and LVS of the stream       the macros' LEF pins in place of their layout
==============================  =============================================

12 Spare cells
==============

Release 1.1 holds 33 groups of spare cells for later fixes in metal alone,
462 cells in all with their tie cells, about 1% of the placed cells. Each
group holds the cells listed below. Every input, the flip-flops' clock, scan
input and scan enable included, is tied low through the group's own
TIELOx1, and every output is open. The spare cells are marked do-not-touch in
the database, so that repair and resizing leave them, and only their tie nets
are routed. The spare flip-flops are on no scan chain.

=======================  =====  ==============================================
Cell                     Count  Use
=======================  =====  ==============================================
SDFHx1_ASAP7_75t_R       2      scan flip-flop (QN only)
NAND2x1_ASAP7_75t_R      2
NOR2x1_ASAP7_75t_R       2
INVx1_ASAP7_75t_R        2
AO21x1_ASAP7_75t_R       1      and-or, as the ECO's read path used
AO22x1_ASAP7_75t_R       1      a 2-to-1 mux with one of the inverters
XOR2x1_ASAP7_75t_R       1
BUFx2_ASAP7_75t_R        1
BUFx4_ASAP7_75t_R        1
TIELOx1_ASAP7_75t_R      1      ties every input of the group
=======================  =====  ==============================================

Thirteen groups stand at the mean place of the flip-flops of a control or
register unit, and twenty on a 28 um grid over the L, clear of the macros and
the notch. The cells of a group take the free sites nearest the group's place,
within a few um of its tie cell. The places are listed below, the spare cells
of group N being named eco_spare_N_0 to eco_spare_N_12 and its tie cell
eco_spare_N_tie.

=====  ============  ==================
Group  Placed at     Tie cell (um)
=====  ============  ==================
0      core_regs     (27.648, 60.750)
1      reg_bridge    (38.394, 68.850)
2      ring_node     (49.140, 69.390)
3      slot_sched    (73.710, 77.760)
4      cal_update    (32.346, 28.350)
5      cal_mem       (22.032, 48.600)
6      pilot_corr    (63.180, 24.030)
7      port_correct  (63.126, 58.860)
8      cnv_ingress   (78.246, 89.910)
9      cnv_transmit  (70.632, 81.000)
10     egress        (87.048, 110.160)
11     link_fifo     (59.130, 86.940)
12     link_bridge   (35.694, 85.860)
13     grid          (15.390, 15.660)
14     grid          (43.038, 15.120)
15     grid          (42.876, 42.930)
16     grid          (43.146, 71.550)
17     grid          (42.660, 99.360)
18     grid          (43.092, 126.630)
19     grid          (70.686, 15.390)
20     grid          (71.388, 42.930)
21     grid          (70.848, 71.010)
22     grid          (71.280, 99.090)
23     grid          (71.064, 127.440)
24     grid          (70.956, 155.250)
25     grid          (98.928, 14.850)
26     grid          (99.414, 43.200)
27     grid          (98.496, 71.010)
28     grid          (99.198, 99.630)
29     grid          (98.658, 127.170)
30     grid          (98.928, 155.250)
31     grid          (127.278, 42.930)
32     grid          (126.846, 70.740)
=====  ============  ==================

13 The 1.1 GHz grade
====================

chem_1100 is a faster grade of the same block for parts whose core PLL runs
at 1.1 GHz. It holds Release 1.1's function and RTL and drops into the same
place on the chip: the outline, pins, pin order, macros, supply pins, modes
and the clocks other than clk_core are those of Release 1.1, and sign-off
holds the outline, pins, pin order and ports to the Release 1.1 DEF. Its
layout is its own, built from synthesis at a core period of 909 ps (Llanes-
CHEM Specification, section 11.8), so cell places, the clock tree and the
spare groups' places differ. The module is still ``chem``, and the grade's
views carry its name, as listed below.

==========================================  ==================================
View                                        File
==========================================  ==================================
abstract                                    views/chem_1100.lef
timing models, per mode at SS and FF        views/chem_1100_MODE_CORNER.lib
netlists, SPEF, standalone SDC, GDS         ``make grade-views``
==========================================  ==================================

The chip's constraints for the grade set clk_core to 909 ps with 27.3 ps of
setup uncertainty. Each bound of one core period in the block's constraints
(the crossings, ``test_double_pulse`` and the reset ports) follows that
period. The port budgets, drivers and loads are those of section 6.

The grade's cost against Release 1.1 is listed below, from sign-off's whole
runs and the own checks (run 10), with the power and the drop of run 12.

====================================  ===============  ===============
Figure                                Release 1.1      chem_1100
====================================  ===============  ===============
setup slack at SS, every mode         +23.4 ps         +23.5 ps
hold slack at FF, every mode          +13.0 ps         +12.6 ps
power at the workload, TT             70.66 mW         76.78 mW
leakage, TT                           0.97 mW          0.97 mW
SLVT share of cells                   6.19%            6.47%
placed cells (spare cells included)   44,295           45,202
utilization of the L                  52.0%            52.1%
static IR drop                        1.74% (12.2 mV)  1.90% (13.3 mV)
clk_core insertion at SS, derated     269.8 ps         268.3 ps
clk_test insertion in shift, derated  302.4 ps         337.7 ps
clk_core skew at SS                   38.5 ps          38.5 ps
longest scan chain, against mean      586, 1.087       585, 1.085
====================================  ===============  ===============

The grade's power takes the switching activity of the workload bench run
with clk_core at 909 ps (run 12), with the grade's macro power. The
activity of the 1 ns run had given 74.20 mW. The leakage is unchanged.
clk_test's insertion in shift is 12 ps under the 350 ps target with the 5%
late derate.

The bridge link reset's settle count of 48 core cycles still never acts in
operation at 909 ps, with one core edge to spare against the longest
crossing bounds (Llanes-CHEM Specification, section 11.8). The link reset's
unit test passes with clk_core at 909 ps. The minimum reset lengths at the
ports stand.

The routed L of the grade is drawn below, cells and clock nets shown, with
its 33 spare groups marked.

.. image:: chem_1100_layout.png
   :alt: Routed layout of chem_1100

14 The 512-vector history derivative
====================================

14.1 Block
----------

chem_h512 is the slice for emulator chips whose channel models have longer
delay spreads: a delay span of 4.17 us (512 vectors) per engine in place of
2.08 us (Llanes-CHEM Specification, section 13). Its ports, pin order,
protocols, clocks, modes and port budgets are those of Release 1.1, and its
registers differ only in ID [15:8] and the delay bit in TAP_DATA2 (section
14.7). It is a block of its own on the chip, a larger L around the same
notch, so that the PHY keeps its place in the inner corner. Every figure of
this section is of Release 1.4, the release layout of run 15 that passed
sign-off in func, shift and capture at SS, TT and FF. It is Release 1.3's
design and flow with the clock path transition limit at 78 ps in place of
80 ps, so the layout is new, and its outline, macros and pins are unchanged.

14.2 Outline
------------

The outline is listed below, in um from the block's origin at its south-west
corner. The chip reserves the bounding box for each copy. The notch is left
free on every layer for the converter PHY, which abuts the block at the
notch's two inner edges as in Release 1.1 (section 1.2).

==========================  ==================================================
Item                        Value
==========================  ==================================================
box (LEF SIZE)              174.960 x 174.960
bounding box area           30,611.0 um2, reserved by the chip
notch                       54.432 x 62.100, inner corner at (120.528, 112.860)
L area                      27,230.8 um2
core inside the die         1.080 margin on every edge
signal layers               M2 to M7 used, M1 to M7 obstructed
supply pins                 M8, ten straps per rail over the whole L
free for the chip           M9 over the whole box, every layer in the notch
standard cells              45,017 placed, without fill, decap and tap
                            cells, 420 of them spare cells in 30 groups
SRAM macros                 9
==========================  ==================================================

The die polygon is (0, 0), (174.960, 0), (174.960, 112.860), (120.528,
112.860), (120.528, 174.960), (0, 174.960). As for Release 1.1, the LEF
abstract gives the bounding box as SIZE and conveys the notch by the
obstructions, which stay out of it. Eight slices of the derivative take
46,189 um2 more of the chip's area as bounding boxes than eight of Release
1.1.

14.3 Macros
-----------

The macros stand at the places listed below (lower left corners, um). Each
engine's two history halves face each other across a 20 um channel: engine 0's
in the north-west with its tap macros on the north edge, engine 1's in the
south-east with its tap macros on the south edge.

=============  ================  ===========  ====================
Instance       Macro             Orientation  Lower left (um)
=============  ================  ===========  ====================
u_hist0 low    fakeram_256x128   MY           1.080, 89.856
u_hist0 high   fakeram_256x128   R0           37.800, 89.856
u_tap0a        fakeregfile_32x46 MY           56.520, 157.056
u_tap0b        fakeregfile_32x46 MY           72.600, 157.056
u_hist1 low    fakeram_256x128   MX           157.160, 1.080
u_hist1 high   fakeram_256x128   R180         120.440, 1.080
u_tap1a        fakeregfile_32x46 R0           112.360, 1.104
u_tap1b        fakeregfile_32x46 R0           96.280, 1.104
u_cal          fakeram7_128x64   MY           1.080, 34.704
=============  ================  ===========  ====================

14.4 Pins
---------

The pins stand on the sides of Release 1.1, in its order, at the places
listed below (die coordinates of the pin centres, um). Pins on the south edge
lie west of engine 1's tap macros, whose pin channels start at x 86.3 um.

=================  =====  ======================  =====  ======================
Port               Pins   Edge                    Layer  Places (um)
=================  =====  ======================  =====  ======================
scan_out           16     south                   M5     x 3.516 to 20.988
clk_test           1      south                   M5     x 24.492
test_mode          1      south                   M5     x 26.844
scan_en            1      south                   M5     x 29.148
test_double_pulse  1      south                   M5     x 31.500
rst_ring_n         1      south                   M5     x 36.732
clk_ring           1      south                   M5     x 38.220
ring_in_frame      1      south                   M5     x 39.708
ring_in_data       8      south                   M5     x 41.148 to 51.468
ring_out_data      8      south                   M5     x 52.956 to 63.276
ring_out_frame     1      south                   M5     x 64.716
rst_core_n         1      south                   M5     x 71.724
clk_core           1      south                   M5     x 79.980
scan_in            16     west                    M4     y 1.740 to 22.764
clk_cnv            1      notch, south-facing     M5     x 121.548
cnv_rx_valid       1      notch, south-facing     M5     x 123.804
cnv_rx_pilot       1      notch, south-facing     M5     x 124.572
cnv_rx_port        2      notch, south-facing     M5     x 125.388 to 126.156
cnv_rx_iq          24     notch, south-facing     M5     x 126.924 to 145.020
rst_cnv_n          1      notch, west-facing      M4     y 113.868
cnv_tx_valid       1      notch, west-facing      M4     y 116.604
cnv_tx_probe       1      notch, west-facing      M4     y 117.612
cnv_tx_iq          32     notch, west-facing      M4     y 118.620 to 150.108
=================  =====  ======================  =====  ======================

14.5 Views
----------

The derivative's views carry its name, as listed below. The module is still
``chem``.

==========================================  ==================================
View                                        File
==========================================  ==================================
abstract                                    views/chem_h512.lef
timing models, per mode at SS and FF        views/chem_h512_MODE_CORNER.lib
netlists, SPEF, standalone SDC, GDS, pins   ``make h512-views``
==========================================  ==================================

The standalone SDC holds Release 1.1's constraints and a clock path
transition limit of 78 ps on every clock (Llanes-CHEM Specification, section
13.8). All 2,176 port arcs of the timing models agree with the routed
timing within the views check's bound, the nearest being ``scan_in[8]``'s
setup in shift at SS, 0.14 ps of the 0.50 ps allowed (run 15), so no arc
needs a margin.

14.6 Clocks, power and drop
---------------------------

The insertion delays from each clock pin to the registers and macro clock
pins, OCC included, are listed below (own clock check, run 15). SS gives the
latest arrival with the 5% late derate, FF the earliest without it. The skew
is within the clock at SS.

==========  =======  =================  ===============  ==========
Clock       Mode     SS, latest (ps)    FF, earliest     Skew at SS
                                        (ps)             (ps)
==========  =======  =================  ===============  ==========
clk_core    func     294.9              145.3            45.7
clk_core    capture  294.9              145.3            45.7
clk_cnv     func     174.4              97.3             5.4
clk_cnv     capture  174.4              97.3             5.4
clk_ring    func     206.3              85.3             60.7
clk_test    shift    343.6              151.1            81.5
clk_test    capture  343.6              166.1            60.7
==========  =======  =================  ===============  ==========

In shift, clk_core and clk_cnv reach only their OCCs' own registers (271.3
and 174.4 ps at SS). The worst clock path transition is 75.6 ps at SS, at the
tap macros' write clocks, against the limit of 78 ps.

The power at the workload is 97.92 mW at TT in func, 83.51 mW of it in the
nine macros, 5.17 mW in the clock network and 1.23 mW of leakage. The activity is
that of the derivative's own workload run (test=workload, seed 1, 74.45 us at
a core period of 1 ns), which adds the history-halves checks to Release 1.1's
run of 25.7 us and spends most of its time in traffic through both halves.
The static drop at that power is 1.69% (11.8 mV) per rail, with the chip's M9
grid feeding the M8 straps.

14.7 Software
-------------

Software tells the derivative apart by ID [15:8], which reads 0x01 (0x00 in
Release 1.1). The tap word's delay gains bit 8 in TAP_DATA2 [25], so a tap
word written for Release 1.1, with that bit at 0, has the same delay in the
derivative. Every other register and the ring protocol are unchanged
(Llanes-CHEM Interface Specification, section 9).

14.8 Cost against Release 1.1
-----------------------------

The derivative's cost against Release 1.1 is listed below, from the whole
sign-off runs and the own checks (run 15 for the derivative).

====================================  ===============  ===============
Figure                                Release 1.1      chem_h512
====================================  ===============  ===============
die area, bounding box                24,837 um2       30,611 um2
macros                                7                9
cells, placed                         44,295           45,017
setup slack at SS, every mode         +23.4 ps         +16.5 ps
hold slack at FF, every mode          +13.0 ps         +11.6 ps
power at the workload (TT)            70.66 mW         97.92 mW
static IR drop                        1.74%            1.69%
clk_core insertion at SS, derated     269.8 ps         294.9 ps
clk_test in shift at SS, derated      302.4 ps         343.6 ps
====================================  ===============  ===============

The routed L of the derivative is drawn below, cells and clock nets shown,
with its 30 spare groups marked: engine 0's history halves in the north-west
corner facing each other across their channel, with the tap macros beside
them on the north edge, engine 1's halves in the south-east corner with its
tap macros on the south edge, and the calibration SRAM on the west edge.

.. image:: chem_h512_layout.png
   :alt: Routed layout of chem_h512
