Bank placement: logic depth
===========================

Runs B1 to B5 placed ``hsp_bank`` from successive versions of its RTL at HOLD_DEPTH 16, with the same floorplan and flow settings. Timing is at SS with the functional constraints, ideal clocks and placement parasitics.

The first placed runs missed by 170 to 180 ps. The paths ran from the tag pipeline's compare and the ready picker into the per-line state flops. The worst in B3 was the ready-slot search over 256 lines, ``line_reported[0]`` to ``ready_slot``, about 23 logic levels. The RTL was changed at the cause: the 256-line pickers became shallow trees, the per-way decisions moved to the commit stage, each set's line state and the release's line are read one cycle early, and the fill correction is prepared from the fill pins.

=== ======================= ========= ========== =============
Run RTL                     WNS (ps)  TNS (ns)   Utilization
=== ======================= ========= ========== =============
B1  first                   n/a       n/a        detailed placement failed (DPL-0036, 744 instances) under half-density blockages over the SRAM channels
B2  first                   -179.9    -362.9     0.632
B3  revised                 -165.9    -606.5     0.649
B4  revised                 -103.9    -152.4     0.638
B5  pickers and early reads -24.6     -2.37      0.634
=== ======================= ========= ========== =============

The remaining paths of B5 end at ``u_line_state.line_bound`` and ``line_held`` from ``u_tag_pipe.data_tag`` and ``u_hold_queue.probe_tail``. About 250 ps of each is buffering for the fan-out of one decision to 64 or 256 lines, not logic depth.
