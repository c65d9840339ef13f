.. =============================================================================
.. design_review.rst
.. Design review findings and their coverage
.. =============================================================================

=====================================
Llanes-CHEM Design Review Findings
=====================================

1 Scope
=======

The plan was reviewed against the requirements before any design work, by
working concrete cases through it. A second reading of the plan added cases
14 to 18, and a review of the changed egress architecture, which had only the
requirements and the changed sections, added cases 19 and 20. A review of
the transmit underflow count of Release 1.1, again with only the requirements
and the changed sections, added cases 21 to 27. A reading of the Release 1.1
RTL against the text on coefficient writes and log words added cases 28 and
29. A review of the 1.1 GHz grade's timing plan, with only the requirements,
the grade's limits and that plan, added cases 30 to 41. A review of the plan
of the 512-vector history derivative (Specification, section 13), with only
the requirements, the derivative's limits and that section, added cases 42 to
55. Each row gives the
failing case, its severity, the fix taken into the specification, and the
bench run, script or make target that covers it. Bench runs are named by their
plusargs (``test=...``), as the sign-off report names them.

2 Findings
==========

The findings are listed below in the order they were raised.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The first update law multiplied the coefficient by its own relative
       error. A port 180 degrees off moved -1.0, -1.25, -1.60, -2.12 and
       saturated, and a port three times too hot collapsed to zero.
     - serious
     - Correlate the uncorrected samples as well and use
       c' = c + ((ref - corr) x conj(raw)) >> (step + s), which is linear in
       the coefficient error and converges from any phase.
     - ``make model`` (sweep over phase 0 to 360 degrees and gain 0.25 to 4,
       and a self-test that the old law fails); bench ``test=calibration``
   * - 2
     - One adder resolving eight sums, eight dependent products and a swap that
       waited for a vector boundary took 15 to 25 cycles against the limit of
       16.
     - serious
     - Resolve each port as its last sample lands, one product per port on a
       multiplier of at most three stages, and vectors taken in four
       consecutive cycles so the swap waits at most three. The swap falls at
       cycle 12 or earlier (Specification, section 6.4).
     - assertion in the update unit, active in every bench run; bench
       ``test=calibration`` (closes at every slot phase, same-vector switch of
       all four ports, logged latency)
   * - 3
     - Accumulators handed to egress at the slot end held only two of the
       seven taps, because taps read in cycles 1 to 7 accumulate five cycles
       later.
     - serious
     - Hand-off in the cycle after the last tap's accumulate, and the next
       slot's first tap loads its accumulator (cycle tables for LANES = 4
       and 2).
     - bench ``test=workload`` and ``test=model_case``, every output checked
       with seven non-zero taps of distinct delays on both probes
   * - 4
     - After a core reset a tap with delay 200 read a history address never
       written, so outputs were random for 2.08 us, and gate simulation from
       random memories failed.
     - serious
     - A saturating fill counter masks taps whose delay is not below it, and
       outputs are zero until the first bank swap after the core reset.
     - bench ``test=resets`` (outputs checked from the first slot after a core
       reset); gate simulation from random and all-ones memories in the
       sign-off run
   * - 5
     - At 491.52 MHz the converter offers one vector per 8.138 core cycles, so
       a saturated run at nominal rates reads 8.14 against the limit of 8.0,
       and faster input overflowed a FIFO with no stated behaviour.
     - serious
     - The figure comes from a run with clk_cnv at 2.000 ns that also checks
       that nothing was dropped. The ingress FIFO drops whole vectors when full
       and counts them.
     - bench ``test=capacity`` (prints ``FIGURE cycles_per_vector``) and
       ``test=overflow``
   * - 6
     - rst_cnv_n alone cleared a Gray write pointer in one edge, and the core
       synchronizer caught a mixed value and read about 21 stale entries.
     - serious
     - Each FIFO side's reset synchronizer takes both raw resets, so both sides
       are in reset while either reset is asserted.
     - bench ``test=resets`` (each reset alone in mid-traffic, at its minimum
       length, in each cycle of a transfer, all together from a random start)
   * - 7
     - rst_core_n alone cleared the core's copy of the request toggle, so a
       request was replayed, and after a core reset the ring node still wrote
       bank 0 as a shadow bank.
     - serious
     - Both bridge sides are reset by either reset. The core returns the active
       bank and the swap-pending state, and the ring node refuses writes to the
       active or pending bank with an error status.
     - bench ``test=ring`` (refused writes, polled swap completion) and
       ``test=resets`` (core reset during a ring access)
   * - 8
     - OCC control registers on scan chains load chain data at 1 GHz in shift,
       so the capture pulse count became whatever the chain left.
     - serious
     - The OCC's own registers are not scan flip-flops, are held clear while
       scan_en is high or test_mode is low, and the gate enable is forced low
       by scan_en.
     - ``make occ-sim`` (pulse counts of each OCC with the PLL clock running
       through shift), seen to fail with ``make occ-fault``; ``make
       occ-netlist`` on the scan-inserted final netlist; bench
       ``test=test_mode``
   * - 9
     - A slice reset while forwarding a write for a later slice could hand
       downstream a zeroed or tail packet, which executed an access nobody
       sent.
     - serious
     - Frame is high on every byte of a fixed-length packet, a run of any other
       length is dropped, and after its reset a node forwards nothing until
       frame next rises.
     - bench ``test=ring`` (rst_ring_n asserted at each byte of a passing
       packet, no packet created downstream)
   * - 10
     - An ICG and an AO22 in the OCC take 80 ps in LVT and 103 ps in RVT at
       SS, against 40 ps budgeted, and an ICGx1 at 12 fF takes 78 ps.
     - serious
     - Budget 80 ps for the OCC, 60 ps for the trunk, 190 ps for the tree with
       its clock gates and 20 ps of margin. Clock cells are LVT or SLVT and
       clock gates are sized by fanout.
     - ``make clock-check`` (insertion and skew at every corner and mode on
       the final layout, run 05: 319 ps longest insertion at SS, 40 ps skew
       within clk_core, 7 ps within clk_cnv)
   * - 11
     - In the mirrored orientation u_hist0's address, enable and clock pins sat
       under a tap macro.
     - serious
     - u_hist0 is turned by 180 degrees, no macro is turned by 90 degrees, and
       every macro keeps a 10 um channel in front of its pin edge.
     - the floorplan check in CI (orientation, channels, keep-outs)
   * - 12
     - About 520 macro inputs need 20 to 25 ps more hold than an SDFH launches
       at FF, which the cell estimate left out.
     - minor
     - 1,000 cells added to the estimate.
     - the cell count after the clock tree and routing (run 03: about 2,500
       hold buffers at the tree and 700 more at global route, more than the
       estimate, inside the 52% outline)
   * - 13
     - With the reset bypass in test mode, one reset crossing entry fails the
       crossings check in shift and capture.
     - minor
     - The reset crossing entry is limited to func, with its own entry for the
       test modes.
     - the crossings check of the sign-off run in all three modes
   * - 14
     - The plan restarted only the accumulator that the first tap selects. With
       tap 0 on probe 0 and tap 1 on probe 1 at 100 each, probe 1 read 100,
       200, 300 in successive slots, and after a bank swap to all-probe-0 taps
       probe 1 repeated an old sum.
     - serious
     - The first tap of each slot loads the accumulator it selects and clears
       the other one.
     - bench ``test=workload`` (a directed check: a split bank must give one
       slot's sum in every slot, and a bank with every tap on probe 0 must give
       0 on probe 1 from its first slot); model test of three slots with split
       probes
   * - 15
     - rst_ring_n alone fell just before a clk_ring edge during a tap write,
       and the asynchronously cleared synchronizer drove a synchronous reset
       that reached the address register in time and the write enable too
       late, so the next edge wrote the active bank. rst_cnv_n alone dropped
       the core side's FIFO reset at any point of the clk_core cycle while
       port_correct sampled that net as data and the partly cleared pointer.
     - serious
     - No asynchronous clear remains. Each port is sampled by plain two-flop
       synchronizers in its domain generator, which stops memory writes and
       transfers and clears one edge later, through a registered copy in each
       unit. The FIFOs and the bridge are reset by a four-phase link handshake,
       so a side clears only once both sides have stopped and none runs before
       both have cleared. port_correct takes the link's stop, not a reset net
       (Specification, sections 9.2 to 9.4).
     - the crossings check with the reset entry narrowed to the first stages;
       the reset nets timed as ordinary paths in func; bench
       ``test=resets_transfers`` (each reset alone at its minimum length in
       every phase of an ingress read, a bridge write and a tap write, then all
       four banks swapped through); ``make link-reset`` (order of stop, clear
       and release, short pulses, start from unknown registers)
   * - 16
     - rst_cnv_n alone 200 vectors into window A and released 100 vectors into
       window B: the core never saw the flag fall, correlated chip 100 of B
       with pilot chip 200 and updated all four ports from misaligned sums.
     - serious
     - A stop of the ingress FIFO link aborts the open window without an update
       and counts the abort, and the next window opens only after a vector with
       flag 0 (Specification, section 6.1).
     - bench ``test=calibration`` (this sequence: no update, coefficients
       unchanged, one more abort, the next window updates); model test
   * - 17
     - Vectors arrive every 8.138 ns and slots take 8 ns, so pairs were written
       8 and sometimes 16 ns apart and sent as soon as they were published,
       while a 122.88 MSps converter needs one pair every four clk_cnv cycles
       and has no ready signal.
     - serious
     - cnv_transmit sends one pair per frame of four clk_cnv cycles at fixed
       positions, starts on published whole pairs and primes again after an
       underflow (Interface Specification, section 4.2; Specification, section
       7).
     - bench ``test=workload`` and ``test=capacity`` (every pair checked at the
       pins: frame position, probe 1 in the next cycle, 4 cycles apart across
       the idle slot; priming); model tests over slot, clock and frame phases
   * - 18
     - The core ran from bank 2, rst_ring_n alone cleared the node's bank copy
       to 0, and the first packet, a tap write to bank 2, was accepted.
     - serious
     - The node refuses tap writes until a bridge access has returned the
       active bank and swap state (already built, Interface Specification,
       section 6.3).
     - bench ``test=ring`` (this sequence: refused with status 0x02, nothing
       written, outputs through bank 2 unchanged), seen to fail on a node that
       takes the write
   * - 19
     - With priming on two pairs, the start leaves 4 to 7 clk_cnv cycles of
       slack, while the 16 ns gap after an idle slot, a late ingress
       synchronizer edge that misses a reader slot and a late egress edge add
       up to more. At nominal clocks a run with pair 59 published at
       clk_cnv cycle 259 against its check at 258 sent an empty frame.
     - serious
     - Priming on three pairs (6 entries), running on one, which leaves 8 + (0
       to 3) cycles against a spread of at most 6 (Specification, section
       7.2).
     - model test that shows the two-pair start underflowing and the steady
       state with three pairs over every phase and late-edge pattern; bench
       priming check in ``test=workload``
   * - 20
     - A link reset between the two reads of a pair cleared the count after the
       first pop, the second pop loaded a stale entry, and the pins showed
       probe 0 of one pair and an old word as probe 1.
     - serious
     - The second read is made only if the first was taken, the pair is sent
       only if both were, and a stopped FIFO side reports no entries
       (Specification, section 7.1).
     - bench ``test=resets_transfers`` and ``test=resets`` (resets in every
       phase of the transmit reads, outputs matched by order)
   * - 21
     - A core reset whose FIFO stop met a start check left the pins the same
       whether the stop came before the check (no run, no count) or after it
       (a run that sent no pair, counted), so the same trace read N or N+1.
     - moderate
     - Both outcomes are allowed and stated, with the count as seen at the
       pins: runs ended since the last converter reset, plus 0 or 1 for each
       core reset (Interface Specification, section 4.2).
     - bench ``test=resets`` (a core reset in mid-run, N or N+1 accepted only
       where the reset falls in a run's start)
   * - 22
     - The figures for reads near a converter reset were given as "while the
       reset is in effect", which a testbench cannot place: the FIFO stop and
       the transmit clear fall 7.1 to 15.2 ns after the fall, after a
       minimum-length pulse has ended.
     - minor
     - The window is given from the pin's fall, 21 ns, and a read whose
       packet starts after the rise reads 0 (Interface Specification, section
       6.2).
     - bench ``test=resets`` (read after rst_cnv_n alone is 0)
   * - 23
     - The register table gave 0 as the reset value of the converter-side
       counts, while the text kept them through rst_core_n.
     - minor
     - Those fields are marked as set by rst_cnv_n alone (Interface
       Specification, section 6.2).
     - bench ``test=resets`` (count kept through rst_core_n alone)
   * - 24
     - The interface counted run ends by its rules 3 and 4 only, and missed
       the end that a converter reset's FIFO stop causes before the transmit
       clear. The reset table gave the transmit logic a stop that it does not
       have.
     - minor
     - Both corrected (Interface Specification, section 4.2; Specification,
       section 9.3).
     - document change only
   * - 25
     - Reset timing in the specification's reset section left out the 1 ns
       from the pin that the interface counts.
     - minor
     - The figures now name the pin delay (Specification, section 9.3).
     - document change only
   * - 26
     - The core copy follows a step in 3 or 4 clk_core edges, not 3, since
       the first stage can take a changing bit one edge late.
     - minor
     - Corrected, with the Gray register loaded from the next binary value
       (Specification, section 7.3).
     - document change only
   * - 27
     - The delay change at a restart was given as up to 5 cycles, while checks
       and vectors keep the frame's phase, so it moves by 0 or 4 cycles. A
       vector lost at the receive port in mid-run moves the outputs by a frame
       without an underflow.
     - minor
     - Both stated (Interface Specification, section 4.2).
     - model test of the count against restarts (``make model``)
   * - 28
     - The interface gave a COEF write as applied within 4 clk_core cycles of
       reaching the core. core_regs registers the write, port_correct
       registers it as pending, and a vector's reads then block up to three
       edges, so a write that becomes pending at the end of a vector's first
       read cycle loads at the sixth edge after the bridge registers the
       request.
     - minor
     - The bound is given as the third to the sixth edge, with the condition
       of the sixth (Specification, section 4.3; Interface Specification,
       sections 6.2 and 8).
     - document change only, from reg_coef_we in core_regs and ring_pending,
       coef_hold and ring_take in port_correct; a directed simulation of the
       two units loaded the write after 3 to 6 edges over every vector phase,
       and after 3 with no vectors
   * - 29
     - Neither document said which c_p' a log word holds when a COEF write
       wins the swap edge for its port. The log word is built from the shadow
       set, which the write does not change, so it holds the computed c_p'
       while the port runs with the written value.
     - minor
     - The log field is defined as the computed c_p', and this case is stated
       (Specification, section 6.5; Interface Specification, section 6.4).
     - document change only, from the log word of cal_update, built from
       shadow, and the load in port_correct, which takes ring_coef ahead of
       cal_coef; a directed simulation with the write on the swap edge logged
       the computed value while port 1 ran with the written one
   * - 30
     - Useful skew and SLVT take hold margin from the registers that fail
       setup. Delaying ``acc_i[25]`` by 48 ps at SS costs about 50 ps of hold on
       its short path from ``a_sum_i[25]``, the plan's SLVT estimate already
       left hold at +7.1 ps at SS and -1.0 ps at FF, and the M2 endpoints at
       +17.0 ps at FF fall to about +3 ps once their lane registers are SLVT,
       where a hold buffer lengthens the failing path into the same pin.
     - serious
     - No useful skew. Setup comes from synthesis at 0.909 ns, and SLVT goes
       only where the layout repair needs it (Specification, section 11.8).
     - sign-off's whole run of chem_1100 (run 10): setup +23.5 ps and hold
       +12.6 ps in all three modes at SS, TT and FF, SLVT 6.47%, no useful
       skew and no repair on the routed database
   * - 31
     - Hold in shift was not reported. In shift clk_test reaches every scan
       register through the OCC multiplexers and the ring clock select, so
       links between trees would see a skew that the 80 ps target, set within
       one clock, does not bound.
     - moderate
     - Hold is signed off in all three modes, and the repair's constraints hold
       the shift paths. The chains stay within one clock domain, so no scan
       link crosses trees and no lockup latch is needed. The skew between the
       trees in shift is stated as bounded by no target (Specification,
       sections 10 and 11.8).
     - sign-off's whole run of chem_1100 (run 10), hold in shift +12.6 ps at FF
       and +31.1 ps at SS. The skew between the clk_core, clk_cnv and ring
       trees in shift stays open, with no target and no check.
   * - 32
     - The relation between clk_test and clk_core was never stated. At 10 ns
       and 0.909 ns their edges come 1 ps apart, so any path timed between
       them by its clocks fails.
     - moderate
     - Stated for each mode: case analysis on test_mode and scan_en decides
       which clock reaches each register, the place-and-route constraints make
       clk_test physically exclusive with the PLL clocks, and the only paths
       between clk_test and a PLL clock (``test_double_pulse`` into the OCCs,
       and the bridge crossings in capture) carry a bound of one core period
       with hold cut (Specification, section 11.8).
     - sign-off's whole run of chem_1100 (run 10): no hold check between
       clk_test and a PLL clock in any mode, and the bounded paths at
       +527.7 ps or more at SS
   * - 33
     - The static drop was not addressed. Macro power rises from 33.0 to
       36.3 mW and switching by 10%, so the grade fails if Release 1.1 sat above
       about 2.73%, and activity from a run at 1 GHz gives cell power about 10%
       low.
     - moderate
     - The drop is measured on the grade with its macro power, and the
       activity's source is stated (Specification, section 11.8).
     - sign-off's whole run of chem_1100 (run 10): 1.81% (12.7 mV) against 3%.
       The activity comes from the workload bench run with clk_core at 1 ns,
       as sign-off notes.
   * - 34
     - Synchronizer MTBF was not recomputed. Each two-flop synchronizer into
       clk_core loses 91 ps of resolution time and samples 1.1 times as
       often, so its MTBF falls by 1.1 e^(91 ps / tau), about 100 times at
       tau = 20 ps.
     - moderate
     - Stated as not recomputed, with the factor (Specification, section
       11.8).
     - open. The project has no resolution-time constant for the kit's
       flip-flops, so no MTBF is given for either grade.
   * - 35
     - The cell comparison set the grade's first placement (44,508 cells)
       against the final Release 1.1 layout (44,295, with 3,191 hold buffers).
       Like for like the grade would end near 48,000 cells and 52%
       utilization.
     - moderate
     - Final layout against final layout, with the first placement beside
       them (Specification, section 11.8). The grade ends with 45,175 placed
       cells, 2% more than Release 1.1.
     - sign-off's whole run of chem_1100 (run 10). The utilization check of
       the final layout (about 50.5% of the L) is pending.
   * - 36
     - The 48 ps of skew headroom was measured at midway arrivals without
       saying so. On derated arrivals the spread is about 58 ps and the
       headroom about 22 ps, and a 48 ps capture delay buys only about 46 ps
       of setup after the early derate, short of -64.9 and -55.9 ps.
     - moderate
     - Skew is defined as the spread of the midway arrivals at the register
       clock pins at SS, with both headroom figures and the setup credit
       given. No useful skew is used (Specification, section 11.8).
     - document change only. Sign-off's whole run of chem_1100 (run 10)
       closed without useful skew.
   * - 37
     - The plan's +119 ps on the far side of the worst paths' registers holds
       for single registers, not for a stage. The engine's M1, M2, S1 and
       accumulate stages fail one after another, so delaying a whole stage's
       capture moves its deficit to the next, and no step of the flow sets
       register clock arrivals.
     - moderate
     - Useful skew is dropped from the levers of the engine and port_correct,
       with the reason (Specification, section 11.8).
     - document change only. Sign-off's whole run of chem_1100 (run 10)
       closed without useful skew.
   * - 38
     - The stage budget takes 60 ps of clock to output and 30 ps of setup,
       while five of the eleven failing classes launch in 74 to 93 ps and
       setup reaches 38.6 ps, so the 655 ps budget is up to about 30 ps
       optimistic for launching registers of large fanout such as
       ``m1_coef``.
     - minor
     - The budget is stated for a lightly loaded SDFH, and the 93.1 ps of
       ``m1_coef`` is given as 33 ps over it (Specification, section 11.8).
     - document change only
   * - 39
     - The macro margins (+489.3 and +508.4 ps, the 239.8 ps clock to output
       of u_cal and the 50 ps hold time of the history write data) read as
       measured, but rest on typical-only abstract models.
     - minor
     - Marked as estimates from the typical-only models with their 10% derate
       (Specification, section 11.8).
     - document change only
   * - 40
     - Hold is repaired to 15 ps, yet 69 endpoints sign off below +15 ps
       (worst +13.0 ps) with no word on the gap.
     - minor
     - Stated: the flow repairs to 15 ps on its own estimate of the wires,
       after the clock tree and at global routing, and the detailed route and
       sign-off's extraction move some endpoints below it. Sign-off requires
       0 ps over the 8 ps hold uncertainty (Specification, section 11.8).
     - sign-off's whole run of chem_1100 (run 10), hold +12.6 ps at FF
   * - 41
     - Figures in core cycles that must cover a slower clock shrink by 9.1%
       in ns at 0.909 ns (minimum reset lengths, link timeouts), and the OCC
       pulse count had been simulated at 1 ns only.
     - minor
     - Derived again (Specification, section 11.8). The minimum reset lengths
       stand. The FIFO link's SETTLE gives 14.5 ns against 12.7 ns. The bridge
       link's 48 cycles (43.6 ns) fall short of the 44.5 ns bound, but an old
       acknowledge can act no earlier than the 50th core edge after the
       release (45.5 ns), one edge after the latest edge at which the lead
       sees it fall.
     - ``make grade-occ-netlist`` (the OCC netlist run with
       CORE_PERIOD_PS=909) and ``make occ-sim`` (the RTL at 909 ps among its
       periods) for the pulse count. The SETTLE figures rest on the
       derivation alone.
   * - 42
     - The drop margin does not follow from the plan. Scaling Release 1.1's
       1.74% with the macro power (57 against 33 mW) gives 3.01%, and two 12
       mW halves side by side can add up to 3.5% where they sit; the plan gave
       about 2.5% and acted only after the first routed layout.
     - moderate
     - Both scalings are given, and the M7 straps over both history pairs run
       at half the core pitch from the first layout (Specification, section
       13.7).
     - sign-off's ir check on the derivative's routed layout (section 13.11)
   * - 43
     - The die area and growth were wrong. The die is 174.312 x 174.420 um, a
       bounding box of 30,404 um2 (22.4% over Release 1.1) and an L of 27,023
       um2, not 26,890 um2 and 8%.
     - moderate
     - Die given as bounding box, L and polygon (Specification, section 13.6).
     - document change; the outline of the first pass (section 13.11)
   * - 44
     - Three faults pass the planned tests: a core reset in mid-traffic with a
       full history (a delay-511 tap at vector 300 reads address 301, which
       holds an old vector), the write pointer's wrap at vector 512, and taps
       alternating between the halves in one slot.
     - moderate
     - The three cases are added to the derivative's tests (Specification,
       section 13.10).
     - the derivative's bench and the model's tests
   * - 45
     - Pin places for integration were missing. The south edge east of x 84.6
       um is macros and channels, so a pin placed there by Release 1.1's
       relative position cannot be reached.
     - moderate
     - Pin sides stated, with every south-edge pin west of engine 1's tap
       channels (Specification, section 13.6).
     - the floorplan check on the derivative's placed DEF
   * - 46
     - The insertion budget covered neither capture nor clk_ring, whose tap
       write clocks now lie on the north and south edges, and clk_test's
       thirteen macro pins in shift.
     - moderate
     - Rows for capture and clk_ring added, with the macro pin counts
       (Specification, section 13.8).
     - the own clock check on the derivative's layout
   * - 47
     - The clk_cnv budget (153.9 ps with the 5% derate is 161.6 ps) was low,
       and the remedy for clk_test named a root move that the plan already
       had.
     - minor
     - clk_cnv about 165 ps; the remedy moves the clk_test pin along the south
       edge and routes the top levels on M7 (Specification, section 13.8).
     - document change
   * - 48
     - "Slot n" was undefined when slots carry no vector, so a verifier cannot
       tell whether idle slots advance the count.
     - minor
     - The count is per vector, and slots without a vector change neither the
       count nor the pointers (Specification, sections 13.1 and 13.3).
     - the derivative's bench, overflow and capacity runs with idle slots
   * - 49
     - The reset of the new registers was not stated, nor the effect of
       rst_cnv_n and rst_ring_n alone on the history.
     - minor
     - Reset table added (Specification, section 13.4).
     - the derivative's bench, resets runs
   * - 50
     - The register table listed an unchanged field and did not give the
       delay's split position in TAP_DATA2.
     - minor
     - Delay {TAP_DATA2 [25], TAP_DATA2 [23:16]} and probe [24] given
       (Specification, section 13.4; Interface Specification, section 9).
     - the derivative's bench, ring run
   * - 51
     - The plan relied on the unread half holding its data, which a kit model
       need not do.
     - minor
     - Only the H2 cycle of a read takes the select's output (Specification,
       section 13.2).
     - the derivative's bench with the project's macro models; gate-level runs
       of sign-off
   * - 52
     - The read path and hold figures rest on typical-only macro models but
       were not marked as estimates.
     - minor
     - Marked as estimates (Specification, section 13.2).
     - document change
   * - 53
     - The sketch disagreed with the macro coordinates (bank heights, tap
       macro places).
     - minor
     - Sketch redrawn with the coordinates (Specification, section 13.5).
     - document change
   * - 54
     - "Bank" named both the tap banks and the history macros.
     - minor
     - The history macros are the low and high halves (Specification, section
       13).
     - document change
   * - 55
     - The notch's proportions (31.6% and 36.1%) depart from the 35% and 40%
       of the original die, and the reason given was wrong.
     - minor
     - The departure and its reason, the PHY's fixed size, are stated
       (Specification, section 13.6).
     - document change
