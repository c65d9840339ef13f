.. =============================================================================
.. 06_reset_cadence_reclosure.rst
.. Closure again after the reset and transmit cases
.. =============================================================================

==================================================
Run 06: Closure After the Reset and Transmit Cases
==================================================

1 Changes
=========

The RTL was changed after freeze for the design review's cases 15 to 17
(doc/design_review.rst). Every reset is now sampled by flip-flops without reset
in a domain generator, which stops memory writes and transfers and clears one
edge later through a registered copy in each unit, and the two FIFOs and the
register bridge are reset by a four-phase link handshake. pilot_corr aborts a
window on a stop of the ingress link. cnv_transmit sends one pair per frame of
four clk_cnv cycles, primed on three whole pairs. The constraints bound the
reset ports only into the first stages of their synchronizers and time the
reset nets as ordinary paths. The flow places a buffer beside every signal pin
and every clock mux select, for the hand-off timing models. The outline is the
frozen one.

The layout was built by ``make synth finish`` from commit 287f226 with every
stage redone (the stamps were new), timed by a sign-off run of slack and
electrical, and passed through the ECO stage, which found no hold miss and
changed no net. The views were built from the extraction after the ECO, and
the whole sign-off ran with ``--record``:

::

    SIGNOFF PASS chem: 29 passed; not applicable: frozen, antenna, levels,
    faults, record

2 Classes found and fixed
=========================

Crossings. The first sign-off run of the new RTL failed two synchroniser
entries, because the FIFO pointer and bridge toggle synchronizers are now
cleared by the link resets' clears, and one entry of the test modes:

::

    fail synchroniser/u_ingress_fifo.publish_gray*: ... logic between stage 1
      (u_egress_fifo.u_publish_sync.first_stage[0]) and
      u_egress_fifo.u_publish_sync.q[0] takes u_link_fifo.follow_clear_n
    fail other/rst_core_n: rst_core_n, rst_cnv_n, rst_ring_n: matches no
      crossing that an earlier entry has not taken

The synchroniser entries now name the link clears under ``gated_by``. The test
modes hold the reset ports at 1 by case analysis, so no crossing starts there,
and the entry for them was removed. With the reset entry narrowed to the first
stages (u_rst_*.first_stage, u_link_*.first_stage) crossings passes in all
three modes.

Port buffers. The electrical check failed ``port_buffers`` on scan_out[0],
whose stock buffer the scan stitch had removed. The same cause, with timing
placement pulling the other port buffers up to 15 um from their pins, left the
timing models 271 of 2,176 port arcs outside 1% of the routed timing (scan_out
up to 47 ps). A buffer is now placed 1.5 um inside the core from every signal
pin and kept from repair, and each clock mux select gets a buffer beside the
mux. electrical passes, and 4 arcs remain outside 1% (section 5).

Reset tree. The synchronous reset nets are now timed in func at 1 GHz. Each
unit's registered copy of the clear drives only that unit's registers, so the
tree behind it is one register-to-register path. No reset path came near the
limit. An OpenSTA query of the routed layout with sign-off's SS extraction and
the func constraints, from each generator and unit copy, gave the worst setup
slacks below.

=======================  ===============  ==============================
From                     Setup slack, SS  Endpoint
=======================  ===============  ==============================
u_rst_pipe_port_correct  317.0 ps         u_port_correct.coef_active[15]
u_rst_pipe_core_regs     317.9 ps         u_core_regs.swap_count[5]
u_rst_pipe_cal_mem       334.3 ps         u_cal_mem.ring_rdata[13]
u_rst_pipe_engine0       531.9 ps         u_engine0.sum_valid
u_rst_core               611.4 ps         u_rst_pipe_cal_mem.copy[1]
u_link_fifo              813.4 ps         acknowledge synchronizer
u_rst_cnv                1,750.6 ps       u_rst_pipe_cnv_ingress.copy
=======================  ===============  ==============================

3 Margins per clock and mode
============================

The worst slack of each clock's path group in sign-off's reports is listed
below, setup at SS and hold at FF. The path delay group holds the bounded
crossings (worst 646.6 ps in every mode).

=========  ========  ==============  =============
Mode       Clock     Setup, SS       Hold, FF
=========  ========  ==============  =============
func       clk_core  +23.5 ps        +13.0 ps
func       clk_cnv   +870.4 ps       +13.3 ps
func       clk_ring  +4,411.0 ps     +14.5 ps
shift      clk_core  +649.5 ps       +51.4 ps
shift      clk_cnv   +1,447.3 ps     +153.3 ps
shift      clk_test  +4,308.5 ps     +13.0 ps
capture    clk_core  +23.5 ps        +13.0 ps
capture    clk_cnv   +870.4 ps       +13.3 ps
capture    clk_test  +4,411.0 ps     +14.5 ps
=========  ========  ==============  =============

4 Figures
=========

The figures of run 05 and run 06 are listed below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 05
     - Run 06
   * - setup_slack_ns (SS)
     - 0.0222
     - 0.0235
   * - hold_slack_ns (FF)
     - 0.0128
     - 0.0130
   * - synth_cells
     - 37,342
     - 38,342
   * - placed_cells
     - 42,807
     - 43,698
   * - cell_area_um2
     - 6,931
     - 7,071
   * - die_area_um2 (goal at most 24,840)
     - 24,837
     - 24,837
   * - ir_drop_pct
     - 1.743
     - 1.743
   * - clock_latency_ns
     - 0.268
     - 0.247
   * - clock_skew_ns
     - 0.0426
     - 0.0319
   * - power_mw
     - 71.15
     - 70.59
   * - exceptions, excepted endpoints
     - 38, 6,214
     - 52, 1,340
   * - mutants caught (all, control)
     - 100%, 95%
     - 93.3%, 95%
   * - lines and branches covered
     - 99.5%, 98.7%
     - 99.5%, 98.8%

The excepted endpoints fell from 6,214 to 1,340 because the reset ports are
no longer bounded to every register they reached.

5 Repeatable build
==================

A clean clone of commit 287f226 in a folder of its own, built with ``make
synth finish eco``, gave a DEF and a netlist equal to those of the main build,
which had been rebuilt through the RTL, constraint and script changes above.
The sha256 of each file without its header lines was ca8b6cdeeae4b196 for the
DEF and 01ab4aaddbebe199 for the netlist in both builds. In the clone, the
dates of flow/pdn.tcl, flow/cts_repair.tcl, flow/config.mk,
constraints/chem_common.sdc and rtl/chem.sv were then changed without their
content, and ``make synth finish`` redid no stage. A comment added to
flow/cts_repair.tcl redid the clock tree stage and all after it, and none
before. With the file restored the same stages ran again, and the DEF was
equal to the clean build's.

6 Own checks and views
======================

The project's own checks ran on the same layout (``make own-checks``) and
pass. At SS in func, clk_core reaches its sinks between 218.5 and 257.0 ps
(269.8 ps with the 5% late derate), a spread of 38.5 ps, and clk_cnv between
136.0 and 139.8 ps (146.7 ps derated, 3.7 ps). The longest insertion, clk_test
in shift, is 287.9 ps (302.3 ps derated), under the 350 ps budget. SLVT cells
are 6.27%, and utilization over the L is 51.6%. All 16 chains (583 flip-flops
at most, 1.086 times the mean) flush, no control output is unknown after reset
in the RTL or the netlist, the link reset's unit testbench passes, and both
clock controllers give the programmed pulses on the netlist. Each check fails
on its kept fault (``make own-checks-faults``). The views check
(``make views-check``) compared the LEF's 124 pins with the routed DEF and
found no obstruction in the notch, and compared 2,176 port arcs of the six
timing models with the routed timing. Four arcs differ by more than 1%:

::

    FAIL lib shift SS: setup ring_in_frame clk_test fall is -12.50 ps in the
      model, -11.07 ps on the layout
    FAIL lib shift FF: setup ring_in_frame clk_test fall is -31.52 ps in the
      model, -30.66 ps on the layout

and the same two in capture. The model writer and OpenSTA merge the input
slews of one AOI21 behind the ring_in_frame port buffer differently. The miss
stands in signoff/pending under views_check.

7 Not judged
============

The DRC deck ran on 52 of the die's 256 windows, its default draw, and 44,198
markers in 14 rules that stock blocks also break were not judged. The SRAMs
are taken as their LEF pins in DRC and LVS, and their timing, power and IR
drop rest on typical-only views, so those figures are estimates. The
mutation check left survivors 6 (the stale-acknowledge guard of the bridge
link) and 12 (the pilot correlator's unit reset copy stuck at 1) among all
mutants and 104 among the control mutants. The reset path slacks of section 2
come from an own query, not from a sign-off check.
