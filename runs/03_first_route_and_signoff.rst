.. =============================================================================
.. 03_first_route_and_signoff.rst
.. First routed layout and the first whole sign-off run
.. =============================================================================

==============================================
Run 03: First Routed Layout and Whole Sign-off
==============================================

1 Purpose
=========

The placed design of run 02 was taken through the clock trees, routing,
fill and GDS, and the whole sign-off was run on it in all three modes at SS,
TT and FF, to see every class of failure early.

2 Clock trees
=============

The first tree hung each SRAM clock pin straight on the nearest register leaf.
The pins lay 28 to 152 um from their drivers and arrived 80 ps after the
registers, at 349 ps, and hold repair took 4,258 buffers. Each SRAM clock pin
now has a buffer of its own fed from the net above the nearest register leaf
of its clock. The pins then arrive 0 to 20 ps after the registers, and the
hold buffers fell to 2,557. Clock buffers are SLVT with a 60 ps slew aim, and
clock wires are estimated and routed on M5 to M7. The longest insertion at SS
is 281 ps (u_tap1a read clock), and the clk_core registers spread over 52 ps.

3 Sign-off between layouts
==========================

The first timing run failed hold in shift only:

::

    fail hold/shift/FF: -0.019688 ns, ring_in_frame to u_ring_node.armed$_DFFE_PP_/D;
    14 of 18424 endpoints miss, by 0.1872 ns in all

In shift the ring inputs are timed on clk_test from its mean arrival, while
the ring registers sit behind the ring clock select, 46 ps later. The flow's
constraints timed those ports on clk_ring only, so the flow's hold repair
never saw the paths. The ECO stage (``make eco``) repaired them on the routed
database from sign-off's extraction with 46 hold buffers and 83 nets routed
again, and the next timing run passed (setup +27.9 ps, hold +8.5 ps).

4 Whole sign-off
================

The whole run took 17 minutes and ended ``SIGNOFF FAIL``, with 26 checks
passed and three failed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause and next step
   * - ir
     - ``fail drop/VSS: 3.0843 % (at most 3), 21.6 mV at u_tap0a.u_macro``
     - The seven M8 strap pairs at 21.6 um ended at y 140.5, so the north
       band where u_tap0a and u_tap0b stand was fed along M7 alone. Run 04
       puts nine pairs at 18.36 um.
   * - mutants
     - ``83.333 % (at least 85), 25 of 30 caught``
     - Six survivors in cal_update, occ, slot_sched, reset_sync, egress and
       pilot_corr. The bench gets tests that observe them.
   * - record
     - ``runs/signoff.csv has no row for chem``
     - The figures are recorded once the run passes.

Every other check passed, including gate simulation from random and all-ones
starts, equivalence, crossings, DRC on the default windows, the routing check
(0 violations) and LVS by tracing. Setup slack was +27.9 ps and hold +8.5 ps,
the power at the workload 71.1 mW (53.9 mW of it the macro figures of the
specification).
