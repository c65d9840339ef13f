.. =============================================================================
.. 08_release_1_1_eco.rst
.. Transmit underflow count as a functional ECO on Release 1.0
.. =============================================================================

=========================================
Run 08: Release 1.1 ECO on Release 1.0
=========================================

1 Run
=====

``make signoff`` ran in a clean checkout of commit 2cc0ea2 with an empty build
folder. It rebuilt Release 1.0 from the unchanged RTL, constraints and
scripts, and the base's DEF without its header lines gave the sha256 of
Release 1.0 (base-check)::

    base-check: .../base/6_final.def gives ca8b6cdeeae4b196, Release 1.0 ca8b6cdeeae4b196

It then applied the patches of eco/ to a copy of the sources, synthesized the
1.1 RTL (38,947 cells) as the reference, synthesized the logic patch (134
cells, 40 of them flip-flops) and ran the layout ECO on the routed 1.0
database (``eco-function``), its equivalence proof, a timing run, the repair
stage and the rest of the sign-off sequence. The working build gave the same
ECO DEF (sha256 without header lines 3cb92b90b0c65b92) in both.

2 The ECO
=========

The patch ties into the 1.0 netlist at register pins and at the netlist's own
test-mode selects of the resets and the bridge stop, and replaces the D
inputs of ``u_reg_bridge.response_data[31:24]`` by the patched bits. Its
cells were placed in place of fill with every 1.0 cell locked, and the spare
groups were added in the same step. The router routed the new nets and the
1.0 nets whose pins changed, with every other routed net held as a special
net. The first round left 137 markers between held wires and new cells, so
the 77 held nets named in them were released. The second left 3, between a
released net and a patch net, which no release could clear, and a third round
with every net free closed the route. The repair stage then found one hold
miss, on a new scan path, and added one buffer. The ECO record reads::

    function cells added: 134, 40 of them flip-flops
    spare groups: 33, spare cells with their tie cells: 462
    scan: 16 chains, 8586 flops, longest 583, longest allowed 586
    route round 1: 137 markers between wires and cells
    route round 2: 3 markers between wires and cells
    route round 3: 0 markers between wires and cells
    base cells moved or resized: 0, removed: 0, fill aside

flow/eco_compare.py compared the final DEF with the base's::

    cells: 46498 in the base, 597 added, 0 moved or resized, 0 removed (fill left out)
    nets: 47330 in the base, 168 added, 0 removed, 71 with changed pins,
          79 rerouted with the same pins, 47180 kept exactly

The counts of the change are listed below. Sign-off's frozen check, against
the base DEF, found no change of placement, pins, pin order, outline, ports or
clock tree beyond the new sinks that its except list names, and counted 597
cells added and 318 nets rerouted (the 168 new, the 71 with changed pins and
the 79 moved).

=======================================  =========
Item                                     Count
=======================================  =========
logic patch cells                        94
new flip-flops (scan, on chains)         40
hold buffer of the repair stage          1
spare cells with their tie cells         462
1.0 cells moved, resized or removed      0
new nets                                 168
1.0 nets with changed pins               71
1.0 nets moved beside new cells          79
1.0 nets kept exactly                    47,180 of 47,330
=======================================  =========

The 71 nets with changed pins are the register and select outputs that feed
the patch, the old D nets of the eight response bits, the clock leaves and
scan enables that the new flip-flops joined, and the scan nets they were put
on. The new flip-flops hang on eleven leaves that already existed, at most
four on a leaf: the first try put all 16 converter flip-flops on one leaf,
whose pin slew then rose from 37 to 55 ps at TT against the 60 ps limit, and
the spread gives 47.3 ps. No clock buffer was added. The 40 flip-flops went
on the chains nearest them, the converter ones on the converter chains, and
the longest chain grew from 583 to 586 flip-flops, 1.087 times the mean.

3 Timing before and after
=========================

The worst slack of each clock in each mode, setup at SS and hold at FF, is
listed below from sign-off's timing runs on Release 1.0 (the layout of run 07)
and on this layout (signoff/timing_by_clock.py). Other stands for the ends at
macro pins and clock gates.

========  ==========  ======  ===========  ===========
Mode      Clock       Check   1.0 (ps)     1.1 (ps)
========  ==========  ======  ===========  ===========
func      clk_core    setup   +23.5        +23.4
func      clk_core    hold    +13.0        +13.0
func      clk_cnv     setup   +659.2       +659.2
func      clk_cnv     hold    +13.3        +13.3
func      clk_ring    setup   +808.9       +805.6
func      clk_ring    hold    +14.5        +14.5
func      other       setup   +343.9       +339.8
shift     clk_test    setup   +646.6       +646.8
shift     clk_test    hold    +13.0        +13.0
shift     clk_core    hold    +51.4        +51.4
shift     clk_cnv     hold    +153.3       +153.7
capture   clk_core    setup   +23.5        +23.4
capture   clk_core    hold    +13.0        +13.0
capture   clk_cnv     hold    +13.3        +13.3
capture   clk_test    setup   +808.9       +805.6
capture   clk_test    hold    +14.5        +14.5
========  ==========  ======  ===========  ===========

Other stands for the enables of clock gates, whose worst path, from
``u_slot_sched.step[1]``, lost 4.1 ps, and the ring node's path from the
bridge's held response lost 3.3 ps, both to wires that moved beside new
cells. The patched response bits ``u_reg_bridge.response_data[31:24]`` took
one AO21 more on their worst path, from ``u_cal_mem.ring_ack``, whose setup
slack at SS fell from 312.5 to 238.4 ps. Without the repair stage the new scan
path from ``u_rst_pipe_cal_mem.copy[1]`` to
``u_core_regs.tx_underflow_count[5]`` held by 7.4 ps at FF. Sink arrivals at SS
in func, from the same runs, are listed below.

=========  ======================  ======================
Clock      1.0: latest, spread     1.1: latest, spread
=========  ======================  ======================
clk_core   242.8 ps, 31.9 ps       242.8 ps, 31.9 ps
clk_cnv    137.3 ps, 6.2 ps        141.3 ps, 10.3 ps
clk_ring   142.2 ps, 6.4 ps        142.3 ps, 6.4 ps
=========  ======================  ======================

The own clock check, with the 5% late derate, gives the insertion from each
clock pin and the skew at SS listed below, on Release 1.0 (runs/06) and on
this layout.

=========================  =====================  =====================
Clock, mode                1.0: plain, derated    1.1: plain, derated
=========================  =====================  =====================
clk_core, func             257.0, 269.8 ps        257.0, 269.8 ps
clk_cnv, func              139.8, 146.7 ps        146.6, 153.9 ps
clk_test, shift            287.9, 302.3 ps        288.0, 302.4 ps
skew clk_core, clk_cnv     38.5, 3.7 ps           38.5, 10.6 ps
=========================  =====================  =====================

The converter tree's skew rose from 3.7 to 10.6 ps, since the leaves that
took the count's flip-flops load more; the limit is 80 ps. The worst clock pin
slew at TT, which sign-off limits to 60 ps, rose from 37.2 to 47.3 ps, at
``u_cnv_transmit.underflow_gray[3]``.

4 Checks
========

The ECO netlist, without the spare cells, is proved equal to the 1.1 RTL by
the equivalence tool with the hints of the 1.1 synthesis (``make eco-equiv``,
20 s), and its fault case, one patch gate changed, ends inconclusive and fails
as it must. Sign-off's equiv check compares the final netlist with the 1.1
synthesis register by register and passes, and its rtl check, with the 1.1
RTL, passes with the same 1,450 of 26,752 points resting on random runs as in
Release 1.0. Its frozen check passes against the base DEF.

The own checks pass on this layout: SLVT 6.19% of the cells, utilization
52.0% of the L with the spare cells, clocks at every corner and mode, 16
chains flushed (586 flip-flops at most, 1.087 times the mean), no unknown
control output after reset in the 1.1 RTL and the netlist, the link reset's
order, and both clock controllers' pulse counts on the netlist. Two own checks
failed in the first run of ``make signoff`` because the spare flip-flops,
whose clock and scan input are tied low, counted as unreached clock pins and
as flip-flops off the chains. Both now name and count tied spares apart
(commits c049941 and aa368d2), and were run again on the same layout.

Two findings on Release 1.0 were fixed with the ECO. The LEF abstract now
gives clk_core, clk_cnv, clk_ring and clk_test USE CLOCK, which the views
check holds and its fault run tests. The case analysis on the scan_out
outputs in func and capture was tried as a false path to those ports instead,
which matched no path, and the early run then found the outputs without an
output delay; the case analysis stays, and the constraints now say that it
reaches no logic and only marks the ports as not timed in those modes.

The views check passes the LEF, now with the clock pins USE CLOCK, and 2,170
of 2,176 port arcs; the six ring_in_frame arcs of signoff/pending fail as
before, by up to 1.45 ps::

    FAIL lib shift SS: setup ring_in_frame clk_test fall is -13.21 ps in the model, -11.76 ps on the layout
    VIEWS CHECK FAIL: 6 faults

The mutation check's default draw catches 100% of all mutants and 95% of the
control mutants, as in Release 1.0, and draws one mutant in the new code
(the run end condition inverted), caught. With ``--seed 7`` it caught 26 of
30 (86.7%, the bar is 85%) and 20 of 20 control mutants, among them one in
the new code (a count bit stuck at 0). Its survivors are listed below.

========  ==============================================  ====================
Mutant    Change                                          Outcome
========  ==============================================  ====================
3         calibration SRAM enable held at 1               no port changes
4         u_rst_core ignores rst_core_n in test mode      killed by a new
                                                          check (test_mode)
7         pending bank bit 0 inverted at a swap request   not killed
19        u_hist0 enable held at 1                        no port changes
========  ==============================================  ====================

Mutants 3 and 19 make the SRAM read while idle, and no output takes those
reads, since each read's data is taken one edge after its own read. Mutant 7
changes the pending bank that a response reports only within about 11 ns of
an accepted BANK write, while one ring access takes several 10 ns ring cycles,
so no access of normal operation reaches that window; a test would need a
capture-mode sequence with its own ring driver, which was not written.

5 DRC windows
=============

Sign-off's drc check cuts the die into 16 x 16 windows of 9.845 x 9.855 um
(index = column + 16 x row, from the south-west corner) and runs the kit's
deck on 52 of them a run; ``--seed`` draws another 52. The windows a run drew
are not printed, so they were read from the clips that each run leaves in its
folder (a clip holds the wires and vias of its window and a 0.6 um margin,
which place it in the grid). The draw follows the seed and not the layout:
seed 1 drew the same windows on both layouts, and twice on the same one. It
is weighted by the layout a window holds, as listed below for the 25 draws of
the Release 1.0 layout.

=========================  =======  ===================  ===================
Vias in the window         Windows  Draws a window, run  Never drawn in 25
=========================  =======  ===================  ===================
1,500 or more              143      0.34                 0
800 to 1,499               22       0.10                 1
300 to 799                 20       0.042                7
under 300                  41       0.015                28
=========================  =======  ===================  ===================

The 25 draws of the Release 1.0 layout (the default draw and seeds 1 to 24)
reached 190 windows. Sixteen of them reach the same 190 (the default draw and
seeds 10, 4, 6, 9, 17, 8, 3, 13, 14, 11, 19, 21, 5, 15 and 24), and these were
drawn again on the Release 1.1 layout, where they reached the same 190
windows. The windows left open lie mostly over u_hist0 (columns 0 and 1),
u_hist1 (columns 14 and 15) and u_cal, or at edges with few cells, and 30
windows lie outside the L, in the notch, which no draw places. Covering every
window at the measured rates would take about 280 runs, some 14 hours three at
a time, so the item stands in signoff/pending as a fault of the command.

No draw found a judged marker on either layout: ``drc_violations`` was 0 in
every run. The stock markers that the check counts but does not judge fall in
15 rules, almost all on the supply grid's vias (V2.M3, V4.M5, V5.M6, V6.M7,
V7.M8 AUX.2) and inside the kit's own cells (M1.S.2 and LIG.S.4-5 in SDFH,
V0.S.1 in clock gates and tie cells, LIG.LISD.S.7 in tie cells, V1.S.4 in
DFFHQNx1), with M4 and M5 spacing at short via pads of signal routing and
GATE.S.1 at one half-width filler between two hold buffers in window 142. No
marker needed a fix. The windows that each draw reached are listed below.

Release 1.1 layout:

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - Seed
     - Stock markers
     - Windows drawn
   * - default
     - 44,371
     - 1, 5, 7, 9, 17, 20, 39, 42, 44, 52, 56-57, 68, 73, 76, 78, 81, 83, 89, 93, 99, 101, 105-106, 116, 118, 120, 123, 134, 136, 140, 147, 152-153, 158, 163-165, 167-169, 178, 183, 185-186, 195, 210, 213, 215-216, 230, 250
   * - 3
     - 45,887
     - 0-2, 4-5, 17, 34, 41, 43-44, 55-57, 59, 67-69, 72, 80, 82-84, 87, 89-90, 103-104, 106-107, 115-116, 118-119, 124-125, 132, 134, 136, 138, 140, 152, 166, 181-182, 185, 196, 199, 213, 228, 230, 233, 249
   * - 4
     - 44,305
     - 1, 5, 7, 22-23, 26, 34, 37-38, 41, 47, 51, 56-57, 60, 66, 71-73, 75-76, 81, 83-84, 87, 90, 96-97, 99-100, 103-104, 116, 119, 121, 123, 129, 138, 140, 152, 157, 163-164, 185, 195, 197-198, 217, 229, 231, 233, 247
   * - 5
     - 43,769
     - 1, 4, 8, 18-19, 24, 38-39, 42, 44, 47, 51, 55, 58, 60, 66-67, 76-77, 80-84, 87-88, 90, 97, 99, 101, 108, 114, 119, 124, 134, 138-139, 148, 152, 157, 163, 169, 195-198, 202, 211, 213, 217, 230-231
   * - 6
     - 44,624
     - 4, 7, 12, 17, 20, 24, 35, 42, 50, 52-55, 57-58, 60, 67, 69, 71, 73, 76, 81, 84, 87-89, 91-92, 99-101, 108, 114, 116, 119, 122, 124, 133, 136-137, 150, 153, 155, 166, 179-180, 182, 198, 211, 231-233
   * - 8
     - 45,676
     - 1-3, 19, 21, 24, 33, 35, 38-40, 42-43, 51, 54, 56, 59, 72, 83-87, 104-105, 107, 115-116, 121, 133, 136-139, 147-148, 151, 153-154, 168, 179, 185, 196-198, 214, 216, 231, 233-234, 247-248
   * - 9
     - 44,195
     - 1, 4, 6-7, 9-10, 18-19, 21-22, 25-26, 35, 37, 42-43, 53, 56, 69, 71, 75, 80, 83, 87, 100-101, 103-104, 106, 116-117, 119, 123, 135-136, 140, 142, 147, 152, 154, 156, 164, 168, 180, 185, 194, 196, 200, 212, 217, 245
   * - 10
     - 44,093
     - 2-3, 5-6, 8, 16-17, 19, 25, 33, 35, 43, 46, 54-55, 61, 68, 72, 74, 81-82, 84-85, 89, 91, 93, 99, 101-102, 107, 109, 118, 124, 132-133, 136-138, 150-151, 153-154, 184, 195-196, 198, 201, 212, 218, 226, 233, 249
   * - 11
     - 45,266
     - 1-2, 19, 33-34, 37, 39-40, 42, 55-57, 68-70, 75-76, 90-91, 96, 99-100, 102-103, 108-109, 116-117, 122, 132, 134, 136-137, 140, 146, 152-153, 163-164, 166-168, 180, 183, 185, 195, 198, 214-215, 232, 246, 249
   * - 13
     - 43,989
     - 1, 5, 9, 16, 22, 25, 33, 35-36, 38, 41-42, 45, 54, 59, 65, 71, 73, 82, 85, 87, 92-93, 96-97, 99, 102-103, 120, 124, 131-132, 135-136, 138, 151, 153, 155, 163, 165-167, 183-184, 196-198, 200, 208, 211, 214, 247
   * - 14
     - 41,991
     - 0, 17-18, 21-22, 33, 39, 41-43, 55-58, 61, 66, 71, 81, 83, 88, 90, 99, 108, 115, 117-118, 120, 123, 132, 134, 138-141, 147, 151, 155-156, 164, 168, 176, 194, 197, 200, 211, 213, 215, 230-233
   * - 15
     - 44,859
     - 0-1, 4, 17-18, 21, 23, 25, 35, 41, 43, 56-57, 59, 71, 73-74, 76, 83, 93, 97, 99, 106, 108, 115-117, 120, 123-124, 127, 131-133, 136, 147, 152, 164-165, 167-169, 196-198, 212-213, 215-216, 230, 233, 247
   * - 17
     - 43,992
     - 3, 5-6, 12, 17-18, 21-24, 28, 34, 39, 41, 43, 60, 71, 82-83, 88, 98, 101-102, 105-106, 110, 115, 118, 120, 124, 131-132, 137-138, 140, 145, 149-151, 166, 179-180, 184, 195, 198-199, 201, 214-215, 244, 247, 249
   * - 19
     - 45,453
     - 4, 23-25, 32, 38-39, 42-44, 51, 53, 55-57, 68, 71-72, 75, 80-81, 85, 88, 90, 98, 100-101, 103, 114, 117-118, 120-121, 133, 137-139, 147, 149, 153-154, 158, 162, 164, 167, 183, 195-196, 200, 213, 232-233
   * - 21
     - 44,678
     - 1-3, 5, 16, 18-22, 26-27, 37, 39-41, 44, 56-57, 70, 75, 80, 82, 85, 87, 91, 97, 99, 103, 116, 123-124, 134, 137, 139-140, 149, 165, 167, 177, 180-181, 183-184, 195, 198, 200-201, 212, 214, 230, 247
   * - 24
     - 44,550
     - 1-2, 4-5, 9, 11, 16-18, 20-21, 25-26, 39-41, 53, 70, 73, 75-76, 82-83, 87-88, 90, 97, 99-101, 103-104, 118, 121, 123, 131, 135, 139, 147, 149, 157, 164-167, 185, 200, 213, 215, 231-232, 246

Release 1.0 layout:

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - Seed
     - Stock markers
     - Windows drawn
   * - default
     - 44,198
     - 1, 5, 7, 9, 17, 20, 39, 42, 44, 52, 56-57, 68, 73, 76, 78, 81, 83, 89, 93, 99, 101, 105-106, 116, 118, 120, 123, 134, 136, 140, 147, 152-153, 158, 163-165, 167-169, 178, 183, 185-186, 195, 210, 213, 215-216, 230, 250
   * - 1
     - 45,208
     - 3, 5, 16-18, 20, 24, 39, 41-44, 56-59, 65-66, 71-72, 80, 89, 91-92, 96, 99-100, 103, 108, 116-117, 119, 123-124, 133, 138-140, 150, 153, 167, 169, 179-180, 184, 198, 200, 211-213, 231-232
   * - 2
     - 45,028
     - 17-19, 23-25, 33, 43, 51-52, 55-56, 59-60, 66, 68, 75, 81-82, 87-91, 97, 99, 108-109, 115-116, 121, 123-124, 137, 139, 148, 150, 155, 165, 169, 179, 182, 185, 198-199, 211-212, 214-215, 217, 229, 246
   * - 3
     - 45,722
     - 0-2, 4-5, 17, 34, 41, 43-44, 55-57, 59, 67-69, 72, 80, 82-84, 87, 89-90, 103-104, 106-107, 115-116, 118-119, 124-125, 132, 134, 136, 138, 140, 152, 166, 181-182, 185, 196, 199, 213, 228, 230, 233, 249
   * - 4
     - 44,094
     - 1, 5, 7, 22-23, 26, 34, 37-38, 41, 47, 51, 56-57, 60, 70-73, 75-76, 81, 83-84, 87, 90, 92, 96-97, 99, 103-104, 116, 119, 121, 123, 129, 138, 140, 152, 157, 163-164, 185, 195, 197-198, 217, 229, 231, 233, 247
   * - 5
     - 43,656
     - 1, 4, 8, 18-19, 24, 38-39, 42, 44, 47, 51, 55, 58, 60, 66-67, 76-77, 80-84, 87-88, 90, 97, 99, 101, 108, 114, 119, 124, 134, 138-139, 148, 152, 157, 163, 169, 195-198, 202, 211, 213, 217, 230-231
   * - 6
     - 44,392
     - 4, 7, 12, 17, 20, 24, 35, 42, 50, 52-55, 57-58, 60, 67, 69, 71, 73, 76, 81, 84, 87-89, 91-92, 99-101, 108, 114, 116, 119, 122, 124, 133, 136-137, 150, 153, 155, 166, 179-180, 182, 198, 211, 231-233
   * - 7
     - 44,095
     - 1, 5, 7, 10, 18, 22-23, 39, 43, 56, 58-59, 71, 75-76, 80, 88, 96, 101-103, 107, 115-116, 118-119, 124, 133, 135, 139-140, 150, 152, 155, 163-164, 166-168, 179-180, 196, 198-199, 201, 211-212, 214, 217, 230, 247, 250
   * - 8
     - 45,553
     - 1-3, 19, 21, 24, 33, 35, 38-40, 42-43, 51, 54, 56, 59, 67, 72, 83-87, 104-105, 107, 115-116, 121, 133, 136, 138-139, 147-148, 151, 153-154, 168, 179, 185, 196-198, 214, 216, 231, 233-234, 247-248
   * - 9
     - 43,980
     - 1, 4, 6-7, 9-10, 18-19, 21-22, 25-26, 35, 37, 42-43, 53, 56, 69, 71, 75, 77, 80, 83, 87, 100-101, 103-104, 106, 116-117, 119, 123, 135, 140, 142, 147, 152, 154, 156, 164, 168, 180, 185, 194, 196, 200, 212, 217, 245
   * - 10
     - 43,923
     - 2-3, 5-6, 8, 16-17, 19, 25, 33, 35, 43, 46, 54-55, 61, 68, 72, 74, 81-82, 84-85, 89, 91, 93, 99, 101-102, 107, 109, 118, 124, 132-133, 136-138, 150-151, 153-154, 184, 195-196, 198, 201, 212, 218, 226, 233, 249
   * - 11
     - 44,953
     - 1-2, 19, 33-34, 37, 39-40, 42, 55-57, 68-70, 75-76, 90-91, 96, 99, 102-103, 108-109, 116-117, 122, 132, 134, 136-137, 140, 146, 152-153, 163-164, 166-168, 180, 182-183, 185, 195, 198, 214-215, 232, 246, 249
   * - 12
     - 43,893
     - 4, 16-17, 20, 25, 35, 42, 51-52, 56-58, 61, 67-68, 70-71, 73, 75, 81, 84, 87-88, 90, 92, 96-97, 99-101, 115-116, 120, 125, 135, 138, 140, 142, 148, 151, 164, 168, 184, 195-197, 200, 214, 217, 231, 233, 247
   * - 13
     - 43,593
     - 1, 5, 9, 16, 22, 25, 33, 35-36, 38, 41-42, 45, 54, 56, 59, 65, 71, 73, 82, 85, 87, 92-93, 96-97, 99, 102-103, 120, 124, 131-132, 136, 138, 151, 153, 155, 163, 165-167, 183-184, 196-198, 200, 208, 211, 214, 247
   * - 14
     - 41,859
     - 0, 17-18, 21-22, 33, 39, 41-43, 55-58, 61, 66, 71, 81, 83, 88, 90, 99, 108, 115, 117-118, 120, 123, 132, 134, 138-141, 147, 151, 155-156, 164, 168, 176, 194, 197, 200, 211, 213, 215, 230-233
   * - 15
     - 44,650
     - 0-1, 4, 17-18, 21, 23, 25, 35, 41, 43, 56-57, 59, 71, 73-74, 76, 83, 93, 97, 99, 106, 108, 115-117, 120, 123-124, 127, 131-133, 136, 147, 152, 164-165, 167-169, 196-198, 212-213, 215-216, 230, 233, 247
   * - 16
     - 45,049
     - 1, 7, 16, 19, 21, 38-39, 41, 50, 55-56, 58-59, 70, 80-82, 84, 88, 91, 97-98, 102, 104, 115, 119-121, 123, 132, 134, 137, 140, 147, 151-153, 164, 167-169, 180, 182, 196-198, 200, 214, 216-217, 233, 249
   * - 17
     - 43,845
     - 3, 5-6, 12, 17-18, 21-24, 28, 34, 39, 41, 43, 60, 71, 82-83, 88, 98, 101-102, 105-106, 110, 115, 118, 120, 124, 131-132, 137-138, 140, 145, 149-151, 166, 179-180, 184, 195, 198-199, 201, 214-215, 244, 247, 249
   * - 18
     - 43,225
     - 0, 3-4, 17, 19, 21, 23, 25, 39, 41-42, 55, 67, 70-71, 73, 80, 85-87, 90, 97, 104, 106, 108, 116-117, 135-136, 138-139, 150, 152, 165, 167-169, 181, 184, 186, 195-198, 200-201, 214-215, 234, 246-247, 249
   * - 19
     - 45,241
     - 4, 23-25, 32, 38-39, 42-44, 51, 53, 55-57, 68, 71-72, 75, 80-81, 85, 88, 90, 98, 100-101, 103, 114, 117-118, 120-121, 133, 137-139, 147, 149, 153-154, 158, 162, 164, 167, 183, 195-196, 200, 213, 232-233
   * - 20
     - 43,627
     - 1-2, 7, 16, 19-21, 34, 37, 39, 41, 53-54, 71, 73, 75-76, 80-85, 90, 92, 98, 100, 103, 108, 114-116, 132, 139-140, 154-157, 164-166, 168, 182, 184, 196-197, 202, 217, 232, 246-247
   * - 21
     - 44,541
     - 1-3, 5, 16, 18-22, 26-27, 37, 39-41, 44, 56-57, 70, 75, 80, 82, 85, 87, 91, 97, 99, 103, 116, 123-124, 134, 137, 139-140, 149, 165, 167, 177, 180-181, 183-184, 195, 198, 200-201, 212, 214, 230, 247
   * - 22
     - 42,894
     - 3, 7, 12, 19, 25-26, 34, 39, 42, 52, 55-56, 59-60, 67, 72, 74, 83-85, 87, 97, 100, 103-105, 121, 132-133, 137-140, 149, 151, 155-156, 163, 165, 167-169, 183, 200, 202, 213-214, 216, 229-230, 232, 246
   * - 23
     - 43,492
     - 2, 6-7, 16-19, 22, 24, 41, 58-60, 67-68, 71-72, 76, 81-82, 86-87, 90, 92, 97, 103-104, 108, 116-117, 127, 131, 134-135, 138, 148, 152, 154, 165, 179, 183, 185, 195, 198, 212, 214, 217, 229-230, 246-247
   * - 24
     - 44,364
     - 1-2, 4-5, 9, 11, 16-18, 20-21, 25-26, 39-41, 53, 70, 73, 75-76, 82-83, 87-88, 90, 97, 99-101, 103-104, 118, 121, 123, 131, 135, 139, 147, 149, 157, 164-167, 185, 200, 213, 215, 231-232, 246

The stand-in for the undrawn windows is the kit's deck on the whole die,
judged against the 15 stock rules that the 39 draws on this design gave
(``make drc-die``, signoff/drc_stock_rules.txt). Its judge, signoff/drc_rules.py,
was tried on the deck's report of one window's clip: it named GCUT.AUX.1 and
M4.W.5, which the clip's cut edges cause and which sign-off never counted,
and with one rule renamed it named that rule as well. The deck itself
did not finish on the whole die within the session: as written
(hierarchical) it spent over an hour on GATE.ACTIVE.S.4, and flat in tiles of
10 um on eight threads over half an hour on WELL.GATE.EX.2, on a machine also
running the release, so the stand-in was not passed and the undrawn windows
remain unchecked.


6 Not judged
============

The ECO's logic rests on the equivalence proof and the bench, and the spare
cells on the placement, routing, DRC and LVS checks; no spare cell is
simulated. The SRAMs remain abstract and typical-only, so timing, power and
drop through them are estimates.
