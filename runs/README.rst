Runs
====

This folder keeps the table of the runs of the ``l1d`` base revision and a short
record of each run that decided something. Slack is setup at the slow corner
(slow_1p08V_125C) and hold at the fast corner, in ns. "Flow" figures are the
layout tool's own, on its nominal extraction; "sign-off" figures are from
``signoff run`` on the routed DEF, with max and min RC. Overflow is counted by
global routing against the capacity after the layer adjustments; every edge
that it lists still had free tracks. Area is standard-cell plus macro area, with
the utilization over the core in parentheses. "Working tree" means RTL that was
not yet committed when the run was made, so those rows cannot be repeated from a
commit; they are kept because they decided a change.

Synthesis and placement
-----------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow (tracks)
     - DRC
     - Area (um2)
     - Cells
   * - First synthesis of the complete RTL (``make synth``)
     - 5f3c0fb
     - synthesis
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not placed
     - 32,073 (29,548 without buffers and ties)
   * - Channel mouths with 40% blockages, seeds 1 to 3 (channel_mouths.rst)
     - c182c73
     - global route
     - -3.16, -3.91, -2.94
     - -395, -700, -622
     - not run
     - 2,932, 2,774, 1,063
     - not run
     - 1,478k (52.0%)
     - 36.5k
   * - Channel mouths open, seeds 1 to 3 (channel_mouths.rst)
     - 6bc5e53
     - global route
     - -2.16, -2.99, -2.34
     - -308, -241, -411
     - not run
     - 2,873, 2,840, 1,217
     - not run
     - 1,480k (52.1%)
     - 36.5k
   * - Shared SRAM ties, seeds 1 and 2 (tie_sharing.rst)
     - c5a5148
     - global route
     - -2.64, -2.97
     - -460, -431
     - not run
     - 2,808, 3,187
     - not run
     - 1,471k (51.8%)
     - 35.3k, 35.5k
   * - Snoop unit in, first outline (outline_growth.rst)
     - 82d190a, working tree
     - global route
     - -3.15
     - -507
     - not run
     - 5,122
     - not run
     - 1,552k (54.6%)
     - 40.1k
   * - Larger outline, width in the margins, seeds 1 to 3 (outline_growth.rst)
     - 82d190a, working tree
     - global route
     - -1.65, -2.33, -2.22
     - -210, -309, -247
     - not run
     - 1,497, 2,775, 2,392
     - not run
     - 1,550k (51.1%)
     - 40.0k
   * - Setup repair before legalization, seeds 1 to 3
     - 0963164
     - global route
     - -0.04, +0.57, +0.01
     - 0
     - not run
     - 1,612, 1,366, 1,637
     - not run
     - 1,527k (50.4%)
     - 37.8k to 38.1k
   * - Release run, synthesis at RTL freeze (NUM_FILL = 3)
     - d23a296 (RTL 55daae5)
     - synthesis
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not placed
     - 30,212 (28,076 without buffers and ties)
   * - Release run, detailed placement with eight scan chains
     - d23a296
     - detailed placement
     - +0.71
     - 0
     - not run
     - 2,105 (835 edges, after placement)
     - not run
     - 1,486,790 (51.0%)
     - 35,814
   * - Patched RTL of the metal levels, ``make metal-synth`` (metal_patch.rst)
     - working tree (RTL 26a9ced with eco/snoop_count.patch)
     - synthesis
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not placed
     - 28,556 (26,504 without buffers and ties), 41 more than the frozen RTL

Clock tree, routing and sign-off
--------------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Commit (scripts)
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow (edges)
     - DRC
     - Area (um2)
     - Result
   * - route-1 (route_first_closure.rst)
     - cf75eae, working tree
     - GDS, sign-off timing
     - +0.514 sign-off
     - 0
     - -0.381 sign-off (shift)
     - 1,720
     - 0
     - 1,577k (55%)
     - shift hold failed on the ring crossings and scan_out[7]
   * - route-2
     - 780f055, working tree
     - GDS, sign-off timing
     - +0.150
     - 0
     - +0.048
     - not counted
     - 0
     - (55%)
     - capacitance on a physical-tag output, rst_n without a port buffer
   * - route-3
     - 4f4ded4, working tree
     - GDS, sign-off timing
     - +0.057
     - 0
     - +0.056
     - not counted
     - 0
     - (55%)
     - slew on one data-macro input
   * - route-5
     - 4f33548, working tree
     - GDS, sign-off timing
     - +0.686
     - 0
     - +0.057
     - 1,069
     - 0
     - 1,593k (56%)
     - slew on a data-macro input behind a delay cell
   * - route-7, whole sign-off 1
     - 33827cd, working tree
     - GDS, whole sign-off
     - +0.864
     - 0
     - +0.010
     - about 1,100
     - 0
     - 1,568k (55.2%)
     - FAIL: gatesim test=ring, structure unread_input, record
   * - route-8 (larger outline)
     - ac1efd3, working tree
     - GDS, sign-off timing
     - +0.713
     - 0
     - +0.058
     - 639
     - 0
     - 1,568k (52%)
     - slack and electrical pass
   * - route-9
     - ba89468, working tree
     - GDS, sign-off timing
     - +0.684
     - 0
     - +0.105
     - 541
     - 0
     - 1,588k (52%)
     - slack and electrical pass

   * - Release run, whole sign-off (release.rst)
     - d23a296 (RTL 55daae5)
     - GDS, whole sign-off, own checks
     - +0.782 sign-off
     - 0
     - +0.100 sign-off
     - 616 edges, worst by 13 tracks
     - 0
     - 1,540,808 (52.9%)
     - SIGNOFF PASS; floorplan check failed on its own chain tracer, passed after its fix (release.rst)

   * - Final budgets on the release layout (final_budget_trial.rst)
     - 7c2294a, release layout of d23a296
     - sign-off slack only
     - -0.057 sign-off
     - -0.057
     - +0.100 sign-off
     - not rerouted
     - not run
     - 1,540,808 (52.9%)
     - one AXI4 input path misses by 57 ps; sizing can recover it

   * - Tests for the release run's surviving mutants (mutants.rst)
     - dcdfa76 (RTL 55daae5)
     - bench and mutants on the RTL
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - not placed
     - mutants 96.7% all and 100% control; the one survivor changes no output

   * - Base rebuilt at the new RTL freeze, whole sign-off (reset_exceptions.rst, four_way_wait.rst)
     - a3f9453 (RTL da8c29f)
     - GDS, whole sign-off, own checks
     - +0.672 sign-off
     - 0
     - +0.085 sign-off
     - not counted
     - 0
     - 1,525,418 (52.4%)
     - SIGNOFF PASS, 29 passed; every own check passes; 94 excepted endpoints
   * - Wire RC fitted to sign-off, new repair margins (rc_correlation.rst)
     - branch rc-study on a8e55e4
     - final DEF, sign-off slack and electrical
     - +0.872 sign-off
     - 0
     - +0.106 sign-off
     - 652
     - 0
     - 1,527,379 (52%) flow
     - pass in sign-off's slack and electrical checks; 38,415 cells against 38,661

ECO revision
------------

Every ECO run starts from a routed base layout and ends at GDS. Slack is
sign-off's at the final budgets (4.35 ns core side, 4.75 ns AXI4 and ACE).
"Changed" counts the instances added, resized or moved, fill left out, against
the base's (``scripts/check_disturbance.py``).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit (scripts)
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow (edges)
     - DRC
     - Area (um2)
     - Result
   * - ECO on a stale base build (eco_extraction.rst, eco_repair_rounds.rst)
     - working tree
     - GDS, sign-off timing
     - +0.148 sign-off
     - 0
     - +0.106 sign-off
     - not counted
     - 0
     - 1,519,701 (50%)
     - slack and electrical pass; the base predated the outline, layout dropped
   * - ECO on the release layout with the base's slew margin (eco_repair_rounds.rst)
     - working tree, release layout of d23a296
     - GDS, sign-off timing
     - +0.066 sign-off
     - 0
     - +0.053 sign-off
     - not counted
     - 0
     - 1,540,849 (52.9%)
     - pass; delay cells at SRAM inputs became buffers and halved hold
   * - ECO, margins of 10% and 0.05 ns
     - f641a28, release layout of d23a296
     - GDS, sign-off timing, frozen
     - +0.066 sign-off
     - 0
     - +0.100 sign-off
     - not counted
     - 0
     - 1,540,826 (52.9%)
     - pass; 114 of 39,506 instances changed (0.29%)
   * - ECO, setup margin 0.15 ns (eco_first_layout.rst)
     - bea22ca, release layout of d23a296
     - GDS, sign-off timing and frozen, own checks
     - +0.188 sign-off
     - 0
     - +0.100 sign-off
     - none on the changed nets
     - 0
     - 1,540,846 (52.9%)
     - pass; 120 of 39,506 instances changed (0.30%)
   * - ECO on the rebuilt base (eco_first_layout.rst)
     - bea22ca, base rebuilt after e41f71a
     - GDS, sign-off timing and frozen, own checks
     - +0.230 sign-off
     - 0
     - +0.099 sign-off
     - 2 edges by 2 tracks, free tracks left
     - 0
     - 1,539,449 (52.8%)
     - pass; 119 of 39,321 instances changed (0.30%)

   * - ECO on the base at the new RTL freeze, whole sign-off (eco_clock_tree.rst)
     - a3f9453 (RTL da8c29f)
     - GDS, whole sign-off, own checks
     - +0.119 sign-off
     - 0
     - +0.085 sign-off
     - not counted
     - 0
     - 1,525,507 (52.4%)
     - SIGNOFF PASS, 30 passed; 127 of 38,661 instances changed (0.33%); clock tree comparison open (24 sinks +12.5 ps)

   * - Release 1.0, both revisions (release_1_0.rst)
     - e3998c9 (RTL da8c29f), clean clone, locked limits beside it
     - GDS, both sign-offs with the release bars, own checks, hand-off views
     - base +0.672, ECO +0.119 sign-off
     - 0
     - +0.085 sign-off, both
     - not counted
     - 0
     - 1,525,418 and 1,525,507 (52.4%)
     - SIGNOFF PASS at both levels; make signoff OPEN on eco-clock-tree alone

   * - ECO with twice the spacing on rerouted nets (eco_clock_tree.rst)
     - 4d93a78 and a change not kept, base of release 1.0
     - GDS, sign-off slack, electrical, frozen, routing
     - +0.093 sign-off
     - 0
     - +0.084 sign-off
     - not counted
     - 0
     - 1,525,508 (52.4%)
     - pass in sign-off; 300 clock sinks over 10 ps from the base at slow (first read as 5,637 on other libraries), 34 clock nets rerouted; dropped

   * - ECO with the clock wires held and the tracks beside them kept free (eco_clock_tree.rst)
     - c24ea4c, base of release 1.0
     - GDS, sign-off slack, electrical, frozen, routing, own clock checks
     - +0.126 sign-off
     - 0
     - +0.085 sign-off
     - not counted
     - 0
     - 1,525,505 (52.4%)
     - pass; every clock sink within 7.0 ps of the base, every clock wire equal; 126 of 38,661 instances changed (0.33%)

   * - Release 1.0.1, both revisions (release_1_0_1.rst)
     - a8e55e4 (RTL da8c29f), clean clone, locked limits beside it
     - GDS, both sign-offs with the release bars, own checks, hand-off views
     - base +0.672, ECO +0.126 sign-off
     - 0
     - +0.085 sign-off, both
     - not counted
     - 0
     - 1,525,418 and 1,525,505 (52.4%)
     - SIGNOFF PASS at both levels; make signoff PASS, 19 of 19

   * - Scan held off in every stage, planned trees of scan_en and the resets, no repair in timed placement (layout_recovery.rst)
     - working trees of b4fd8b4
     - global route
     - +0.77 flow
     - 0
     - +0.02 flow
     - 804 edges, 11 tracks
     - not run
     - 1,521,707 (52.2%)
     - 37,382 cells at global route

   * - Smaller layer reservations, placement reading the routes (layout_recovery.rst)
     - working tree of 6f3c6e1
     - GDS, sign-off slack, electrical, power
     - +0.322 sign-off
     - 0
     - +0.104 sign-off
     - 130 edges, 6 tracks
     - 0
     - not recorded
     - 37,265 cells, 37.78 mW

   * - Registers drawn together by the placer (layout_recovery.rst, not kept)
     - working tree of 6f3c6e1 and a change not kept
     - GDS, sign-off slack, electrical, power
     - +0.736 sign-off
     - 0
     - +0.109 sign-off
     - 75 edges, 5 tracks
     - 0
     - not recorded
     - 37,214 cells, 38.53 mW

   * - Recovered base with the ECO on it, whole sign-offs (layout_recovery.rst)
     - working tree of de73ed2
     - GDS, both whole sign-offs, own checks, hand-off views
     - base +0.638, ECO +0.174 sign-off
     - 0
     - +0.087 sign-off, both
     - 166 edges, 6 tracks
     - 0
     - 1,522,028 and 1,522,132 (52.2%)
     - base SIGNOFF OPEN on the power goal (37.59 mW), 37,387 cells (own check open); ECO SIGNOFF PASS, 122 of 37,394 instances changed (0.33%)

   * - Release 1.1, both revisions (release_1_1.rst)
     - 5861ab6 (RTL da8c29f), clean clone, locked limits beside it
     - GDS, both sign-offs with the release bars, own checks, hand-off views
     - base +0.638, ECO +0.174 sign-off
     - 0
     - +0.087 sign-off, both
     - 166 edges, 6 tracks
     - 0
     - 1,522,028 and 1,522,132 (52.2%)
     - base SIGNOFF FAIL on the open power goal alone (37.59 mW); ECO SIGNOFF PASS; 37,387 cells (open)

   * - Data channels' mouths without rows, density cap in global placement, TopMetal1 stripes 2.2 um, tree leaves by channel, whole sign-offs (channel_mouth_rows.rst)
     - f194f6f
     - GDS, both whole sign-offs, own checks, hand-off views
     - base +0.656, ECO +0.066 sign-off
     - 0
     - +0.101 sign-off, both
     - 5 edges, 2 tracks
     - 0
     - 1,519,570 and 1,519,623 (52.2%)
     - base SIGNOFF OPEN on the power goal (37.48 mW), 36,988 cells and 5 edges over (own checks open); ECO SIGNOFF PASS, 113 of 36,995 instances changed (0.31%); base Liberty check could not run on scan_out[7] (fixed in 4e2b701)

   * - Release 1.1.1, both revisions (release_1_1_1.rst)
     - 4e2b701 (RTL da8c29f), clean clone, locked limits beside it
     - GDS, both sign-offs with the release bars, own checks, hand-off views
     - base +0.656, ECO +0.066 sign-off
     - 0
     - +0.101 sign-off, both
     - 5 edges, 2 tracks
     - 0
     - 1,519,570 and 1,519,623 (52.2%)
     - base SIGNOFF FAIL on the open power goal alone (37.48 mW); ECO SIGNOFF PASS; 36,988 cells and 5 edges over (open)

   * - Clock gates measured on the release 1.1.1 run (clock_gating.rst)
     - 4e2b701, clean clone
     - sign-off power and activity, read by ``scripts/gating_report.py``
     - base +0.656 sign-off
     - 0
     - +0.101 sign-off
     - 5 edges, 2 tracks
     - 0
     - 1,519,570 (52.2%)
     - 37 gates, enable duty 0.00 to 0.27, every gated clock pulsing at its enable's duty; 2,340 flip-flops on the free clock drew 10.95 mW and the tree above the gates 5.07 mW

   * - First gating change and the ring fence, base flow layout, sign-off power alone (clock_gating.rst)
     - 7751b59 and 378b5b9
     - final DEF, sign-off ``power`` (``--only power``)
     - +0.75 flow
     - 0
     - +0.11 flow
     - 16 edges, 5 tracks
     - 0 (router)
     - 1,517,636 (52%) flow
     - 28.88 mW; 73 gates; 36,110 cells; ring_clk tree 0.41 ns at slow (flow)

   * - Gates on every group of 16 or more flip-flops under a tenth of the cycles, both revisions, whole sign-offs (clock_gating.rst)
     - 6e9e2c2
     - GDS, both whole sign-offs, own checks, hand-off views
     - base +0.748, ECO +0.130 sign-off
     - 0
     - base +0.095, ECO +0.046 sign-off
     - 20 edges, 4 tracks
     - 0
     - 1,512,139 and 1,512,169 (51.9%)
     - base and ECO: every check passes but ``record`` (figures of release 1.1.1); 25.95 mW in both; 85 gates; 35,673 cells and 20 edges over (own checks open); ECO 118 of 35,680 instances changed (0.33%), 0 of 5,757 sinks over 10 ps; the Liberty check failed both revisions on ``ring_out`` (59.5 ps against 50) and the ECO proof's summary on the antenna diode (fixed in 8a6152f)

   * - Release 1.2, both revisions (release_1_2.rst)
     - 81570ab (RTL 6e9e2c2), clean clone, locked limits beside it
     - GDS, both sign-offs with the release bars, own checks, hand-off views
     - base +0.748, ECO +0.130 sign-off
     - 0
     - base +0.095, ECO +0.046 sign-off
     - 20 edges, 4 tracks
     - 0
     - 1,512,139 and 1,512,169 (51.9%)
     - base and ECO SIGNOFF PASS with the release bars, 25.95 mW; 35,673 cells and 20 edges over (open); DEFs equal to the working run's

   * - Spare groups in the base, ECO built again on it, whole sign-offs (spare_cells.rst)
     - e736dde (RTL 6e9e2c2)
     - GDS, both whole sign-offs, own checks, hand-off views
     - base +0.870, ECO +0.048 sign-off
     - 0
     - base +0.100, ECO +0.062 sign-off
     - 19 edges, 4 tracks
     - 0
     - 1,526,915 and 1,527,132 (52.4%) flow
     - base and ECO: every check passes but ``record`` (figures of release 1.2, recorded again); 26.58 mW; 36,700 cells of which 945 spares; ECO 128 of 36,707 instances changed (0.35%), 0 of 5,820 sinks over 10 ps

   * - Metal-only change on both starts, whole sign-offs (metal_change.rst)
     - 207947d (patch 7d886d8) on the layouts of e736dde
     - GDS, both whole sign-offs, own checks, hand-off views
     - l1d_metal +0.870, l1d_eco_metal +0.043 sign-off
     - 0
     - l1d_metal +0.100, l1d_eco_metal +0.062 sign-off
     - not routed globally (5 nets routed alone)
     - 0
     - unchanged
     - l1d_metal: every check passes but ``record`` (no row yet, then recorded); l1d_eco_metal: SIGNOFF PASS (run with ``--record``); 26.59 mW; mutants of the patched draw 28 of 30; 5 nets rewired, no cell changed, changed path +4.02 ns setup at slow

   * - Release 1.3, all four levels (release_1_3.rst)
     - ff9c882 (RTL 6e9e2c2, patch 7d886d8), clean clone, locked limits beside it
     - GDS, four sign-offs with the release bars, own checks, hand-off views
     - +0.870, +0.048, +0.870, +0.043 sign-off
     - 0
     - +0.100, +0.062, +0.100, +0.062 sign-off
     - 19 edges, 4 tracks
     - 0
     - 1,526,915 and 1,527,132 (52.4%) flow
     - SIGNOFF PASS at every level with the release bars; make signoff 37 passed, 0 failed, 2 open (cell count, overflow); DEFs equal to the working runs'; 67.8 min
   * - 130 MHz trial: ECO layout of release 1.3 at 7.69 ns (speed_grade_trial.rst)
     - a4b6cb7, layout of release 1.3's ``l1d_eco``
     - sign-off slack on a private configuration
     - -0.412 sign-off
     - -19.07 (187 endpoints)
     - +0.062 sign-off
     - not run
     - not run
     - as release 1.3
     - S3 snoop path -0.140 with the macro clock 0.10 late, so the split is taken; ports and gating enables miss from the registers' places
   * - ``l1d_130``, lead timed on global routes, aim 0.18 (speed_grade_layout.rst)
     - 4f3dd3b
     - GDS, sign-off until ``drc`` (stopped)
     - +0.279 sign-off
     - 0
     - +0.076 sign-off
     - 11 edges, 2 tracks
     - not run
     - 1,537,928 (52.8%) sign-off
     - 37,435 cells; 30.25 mW; mutants 90.0% (86.7% own bench); clock check failed: even macros' leads 0.129, 0.134 (band 0.15 to 0.25)
   * - ``l1d_130``, lead passes and a second tuning after repair
     - working tree, not kept
     - GDS
     - flow only
     - flow only
     - flow only
     - not read
     - 0 (router)
     - flow only
     - leads 0.266, 0.279, 0.210, 0.254 on the ECO's extraction: the passes did not settle
   * - ``l1d_130`` with the lead ECO (speed_grade_layout.rst)
     - 3e38c83
     - GDS, whole sign-off, own checks, hand-off views
     - +0.165 sign-off
     - 0
     - +0.094 sign-off
     - 12 edges, 1 track
     - 0
     - 1,536,956 (52.8%) flow
     - every check passes but ``record`` (no row yet); leads 0.199 to 0.207, skew 0.522; 37,516 cells; 30.27 mW; cell count and overflow open
   * - ``l1d_130`` figures recorded (``--record --only bench,size,placement,routing,power,slack,constrained,exceptions``)
     - 3e38c83
     - the recorded checks
     - +0.165 sign-off
     - 0
     - +0.094 sign-off
     - as above
     - as above
     - as above
     - the level's rows in ``signoff.csv``
   * - Release 1.4, all five levels (release_1_4.rst)
     - 0d7a21d (RTL 6e9e2c2, both patches), clean clone, locked limits beside it
     - GDS, five sign-offs with the release bars, own checks, hand-off views
     - +0.870, +0.048, +0.870, +0.043, +0.165 sign-off
     - 0
     - +0.100, +0.062, +0.100, +0.062, +0.094 sign-off
     - 19 edges, 4 tracks; 12 edges, 1 track (``l1d_130``)
     - 0
     - 52.4% and 52.8% (``l1d_130``) sign-off
     - SIGNOFF PASS at every level with the release bars; make signoff 47 passed, 0 failed, 4 open (cell count, overflow, at both speeds); digests of release 1.3 equal; DEFs equal to the working runs'; 93 min
   * - ``l1d_dual`` floorplan trial, tag copies in the middle (dual_floorplan_trial.rst)
     - 4ab8bf4
     - global route, timing by class
     - +0.540 flow (GR wires)
     - 0
     - +0.06 flow
     - 1 edge, 1 track
     - not run
     - 1,520,996 (52%) flow
     - kept: every class met; overflow 0 edges at the first route
   * - ``l1d_dual`` floorplan trial, tag copies at the north end
     - 4ab8bf4, ``runs/dual_trial_pins.txt``
     - global route, timing by class
     - +0.715 flow (GR wires)
     - 0
     - +0.09 flow
     - 3 edges, 1 track
     - not run
     - 1,522,495 (52%) flow
     - every class met; C3 and install 0.4 to 0.9 ns better; overflow 5 edges at the first route
   * - ``l1d_dual``, fill entries fenced by the R pins, 400 and 600 um
     - working tree of fe63ed1
     - global route, timing by class
     - +0.513, +0.724 flow (GR wires)
     - 0
     - flow only
     - 18 edges, 2 tracks; 141 edges, 9 tracks
     - not run
     - flow only
     - not kept
   * - ``l1d_dual`` layout (dual_layout.rst)
     - 4ab8bf4 (DEF equal at fe63ed1 and 9b6ca3f)
     - GDS, whole sign-off, own checks, hand-off views
     - +0.665 sign-off
     - 0
     - +0.087 sign-off
     - 1 edge, 1 track
     - 0
     - 665,239 um2 of cells (52.3%) sign-off
     - every check passes but ``record`` (no row yet, then recorded at 759dcd3); 36,294 cells, 810 spares; 26.32 mW; cell count and overflow open
   * - ``l1d_dual``, mouths cut 15 and 30 um further west; densities 0.65 and 0.70
     - working tree, not kept
     - global route
     - +0.68, +0.65; +0.71, +0.46 flow
     - 0
     - flow only
     - 1 edge (even corner), 2 edges; none, 4 edges
     - not run
     - flow only
     - densities gave 35,522 and 35,329 cells at GR against 35,301; no cause found for the density run without overflow, so none is kept
   * - Release 1.5, all six levels (release_1_5.rst)
     - 25eddff (RTL 6e9e2c2, both patches), clean clone, locked limits beside it
     - GDS, six sign-offs with the release bars, own checks, hand-off views
     - +0.870, +0.048, +0.870, +0.043, +0.165, +0.665 sign-off
     - 0
     - +0.100, +0.062, +0.100, +0.062, +0.094, +0.087 sign-off
     - 19 edges, 4 tracks; 12 edges, 1 track (``l1d_130``); 1 edge, 1 track (``l1d_dual``)
     - 0
     - 52.4%, 52.8% (``l1d_130``), 52.3% (``l1d_dual``) sign-off
     - SIGNOFF PASS at every level with the release bars; make signoff 55 passed, 0 failed, 6 open (cell count, overflow, at three levels); digests of releases 1.3 and 1.4 equal; DEFs equal to the working runs'; 113 min (a first run of 59029dd stopped: its digest step ran before ``l1d_130`` was built)
   * - ``l1d_eco_readonce``, ECO stage on ``l1d_eco_metal`` (readonce_change.rst)
     - 40109ea (patch 44e0fbd) on the layout of release 1.5's ``l1d_eco_metal``
     - GDS, whole sign-off, own checks, hand-off views
     - +0.054 sign-off (start +0.043)
     - 0
     - +0.062 sign-off (start +0.062)
     - not routed globally (changed nets routed alone)
     - 0
     - 669,619 um2 of cells (52.4%) sign-off
     - every check passes but ``record`` (no row yet, then recorded); 11 cells added, 1 removed (12 of 36,707, 0.03%), 53 nets rerouted; every clock wire equal, sinks within 2.1 ps; 26.30 mW; mutants 93.3% with the level's bench
   * - Release 1.6, all seven levels (release_1_6.rst)
     - b845b63 (RTL 6e9e2c2, three patches), clean clone, locked limits beside it
     - GDS, seven sign-offs with the release bars, own checks, hand-off views
     - +0.870, +0.048, +0.870, +0.044, +0.165, +0.665, +0.054 sign-off
     - 0
     - +0.100, +0.062, +0.100, +0.062, +0.094, +0.087, +0.062 sign-off
     - 19 edges, 4 tracks; 12 edges, 1 track (``l1d_130``); 1 edge, 1 track (``l1d_dual``)
     - 0
     - 52.4%, 52.8% (``l1d_130``), 52.3% (``l1d_dual``) sign-off
     - SIGNOFF PASS at every level with the release bars; make signoff 68 passed, 0 failed, 6 open (cell count, overflow, at three levels); digests of releases 1.3, 1.4 and 1.5 equal; DEFs equal to the working runs'; 117 min

   * - ``l1d_32k`` trial synthesis (size_trial_synthesis.rst)
     - 2a19fac
     - synthesis
     - +0.11 estimate
     - 0
     - not run
     - not run
     - not run
     - 2,114,579 (544,372 of cells)
     - 32,907 cells; outline of 5,545 sites by 440 rows set from it
   * - ``l1d_32k`` floorplan trial, tag row north (size_floorplan_trial.rst)
     - abe2111, netlist of 2a19fac
     - global route, timing by class
     - +0.487 flow (GR wires)
     - 0
     - +0.09 flow
     - 1 edge, 1 track
     - not run
     - 2,298,915 (52%) flow
     - kept: every class met, C3 +1.581
   * - ``l1d_32k`` floorplan trial, data pairs north
     - abe2111, ``MACRO_ORDER=data_north``
     - global route, timing by class
     - +0.170 flow (GR wires)
     - 0
     - +0.05 flow
     - 683 edges, 8 tracks
     - not run
     - 2,295,317 (52%) flow
     - every class met; the strips beside the physical tags overflow; insertion 2.782 ns
   * - ``l1d_32k`` layout (size_layout.rst)
     - abe2111, netlist of 2a19fac
     - GDS, whole sign-off, own checks, hand-off views
     - +0.479 sign-off
     - 0
     - +0.089 sign-off
     - 1 edge, 1 track
     - 0
     - 731,090 um2 of cells (52.0%) sign-off
     - every check passes but ``record`` (no row yet, then recorded); 42,410 cells, 1,170 spares; 33.01 mW; overflow open
   * - ``l1d_32k``, density 0.55; core-side pins from x = 400 and 300 um
     - working tree of abe2111, not kept
     - global route, timing by class
     - +0.459; +0.439, +0.523 flow (GR wires)
     - 0
     - flow only
     - 1 edge, 1 track each, in the same cluster
     - not run
     - flow only
     - none removed the edge (size_layout.rst)

   * - Release 1.7, all eight levels (release_1_7.rst)
     - 07c226f (RTL 6e9e2c2, four patches), clean clone, locked limits beside it
     - GDS, eight sign-offs with the release bars, own checks, hand-off views
     - +0.870, +0.048, +0.870, +0.044, +0.165, +0.665, +0.054, +0.479 sign-off
     - 0
     - +0.100, +0.062, +0.100, +0.062, +0.094, +0.087, +0.062, +0.089 sign-off
     - 19 edges, 4 tracks; 12 edges, 1 track (``l1d_130``); 1 edge, 1 track (``l1d_dual``, ``l1d_32k``)
     - 0
     - 52.4%, 52.8% (``l1d_130``), 52.3% (``l1d_dual``), 52.0% (``l1d_32k``) sign-off
     - SIGNOFF PASS at every level with the release bars; make signoff 78 passed, 0 failed, 7 open (cell count, overflow, at three levels; overflow at ``l1d_32k``); digests of releases 1.3 to 1.6 equal; DEFs equal to the working runs'; 130 min
   * - All eight levels from the mended RTL (port_mends.rst)
     - af5b5f0 (RTL 693bab5, four patches)
     - GDS, eight whole sign-offs, own checks, hand-off views
     - +0.666, +0.064, +0.666, +0.064, +0.335, +0.730, +0.064, +0.494 sign-off
     - 0
     - +0.097, +0.086, +0.097, +0.086, +0.083, +0.094, +0.087, +0.074 sign-off
     - 24 edges, 4 tracks; 10 edges, 3 tracks (``l1d_130``); 8 edges, 1 track (``l1d_dual``); 1 edge, 1 track (``l1d_32k``)
     - 0
     - 52.3%, 52.9% (``l1d_130``), 52.5% (``l1d_dual``), 51.8% (``l1d_32k``) sign-off
     - SIGNOFF OPEN at every level on the locked testbench's W pairing (signoff/pending); make signoff 73 passed, 8 open, 4 failed (``l1d_dual`` and ``l1d_32k`` on pending rows that 68fe7c7 narrows, then OPEN; the ReadOnce proof as a whole, no answer; ``l1d_32k``'s second virtual-tag banks 0.213 and 0.252 ns ahead); 2 h 19 min; the stand-in runs pass every check that the testbench feeds
   * - l1d_dual, first layout with the oldest-first fill pick (fill_order.rst)
     - working tree: c0885a9 with the fill pick of fc53723
     - global route, stopped by the flow's guard (setup -0.44 below -0.2)
     - -0.44 flow
     - -0.44
     - +0.06 flow
     - 164 edges, 7 tracks (155 at the first global route)
     - not run
     - flow only
     - the tag channel's mouth filled at 0.37, the ground west of it at 0.41; the tag channel is capped in global placement (681dc8d)
   * - All eight levels from the oldest-first fill pick (fill_order.rst)
     - fdb784d (RTL fc53723, four patches, the flow of 681dc8d); l1d_dual again at 16bbc12
     - GDS, eight whole sign-offs with the new locked testbench, own checks, hand-off views
     - +0.534, +0.176, +0.534, +0.176, +0.170, +0.804, +0.174, +0.501 sign-off
     - 0
     - +0.094, +0.052, +0.094, +0.052, +0.098, +0.090, +0.047, +0.102 sign-off
     - 15 edges, 2 tracks; 8 edges, 1 track (``l1d_130``); 4 edges, 1 track (``l1d_dual``); 2 edges, 1 track (``l1d_32k``)
     - 0
     - 52.2%, 52.6% (``l1d_130``), 52.4% (``l1d_dual``), 51.7% (``l1d_32k``) sign-off
     - SIGNOFF PASS at every level (``l1d_dual`` after its crossings took the scan output first); make signoff 79 passed, 7 open (cell count and overflow, overflow at ``l1d_32k``), 2 failed (``l1d_dual``'s crossings, then passed; ``l1d_eco_readonce``'s clock sinks, 19.1 ps against 10, now in signoff/pending); 2 h 8 min
   * - ReadOnce stage on the layouts of the oldest-first AR pick (ar_order.rst)
     - working tree: c475fdc (RTL 72be174)
     - ReadOnce edit route, stopped at extraction
     - not timed
     - not timed
     - not timed
     - as the base
     - 3 shorts: the third keep-out round walled in three pins (DRT-9911)
     - flow only
     - a keep-out round whose route leaves violations is taken back (d520a9d)
   * - All eight levels from the oldest-first AR pick (ar_order.rst)
     - d520a9d (RTL 72be174, four patches)
     - GDS, eight whole sign-offs, own checks, hand-off views
     - +0.860, +0.089, +0.860, +0.089, +0.278, +0.584, +0.088, +0.444 sign-off
     - 0
     - +0.096, +0.083, +0.096, +0.083, +0.091, +0.099, +0.083, +0.104 sign-off
     - 16 edges, 4 tracks; 16 edges, 2 tracks (``l1d_130``); 18 edges, 3 tracks (``l1d_dual``); 1 edge, 1 track (``l1d_32k``)
     - 0
     - 52.5%, 52.5% (``l1d_130``), 52.4% (``l1d_dual``), 51.7% (``l1d_32k``) sign-off
     - SIGNOFF PASS at every level; make signoff 81 passed, 7 open (cell count and overflow, overflow at ``l1d_32k``), 0 failed; the ReadOnce level's clock sinks within 1.7 ps; 2 h 20 min

Records
-------

- mutants.rst: tests at the ports for the seven mutants that survived the
  release run.
- final_budget_trial.rst: the final port budgets timed on the base layout.
- four_way_wait.rst: an older load with no fill entry hung the block, and the merge hand-back became general.

- release.rst: the release run of the base revision at RTL freeze.
- num_fill.rst: the fill entry count from the cell counts at synthesis and placement.
- platform_views.rst: which kit views the flow reads.

- channel_mouths.rst: placement blockages in the channels' mouths were tried and removed.
- tie_sharing.rst: SRAM tie cells shared in groups of eight.
- outline_growth.rst: the outline grows to 52% on the routed layout, and the width goes beside the stacks.
- route_first_closure.rst: the first routed layouts against sign-off's timing checks.
- route_adjustments.rst: smaller global-route adjustments.
- rc_correlation.rst: the flow's wire RC fitted to sign-off's extraction, and the repair margins derived from what is left.
- reset_exceptions.rst: the reset exceptions kept to the functional mode, and the resets held in scan shift.
- eco_extraction.rst, eco_repair_rounds.rst, eco_first_layout.rst: how the ECO extracts and repairs, and its first layouts.
- cell_breakdown.rst: where the placed cells of the base come from, and the clock tree's share of cells and power.
- eco_clock_tree.rst: the ECO's sink arrivals against the base's, why 24 moved by 12.5 ps, what the twice-spacing trial moved, and the routes that keep clear of the clock wires.
- release_1_0.rst: the release run of release 1.0, both revisions.
- release_1_0_1.rst: the release run of release 1.0.1, both revisions signed off.
- release_1_1.rst: the release run of release 1.1, with the recovered base and its ECO.
- layout_recovery.rst: the cells, power and overflow that layout added over synthesis, what was recovered and what limits the rest.
- clock_tree_settings.rst: why one placement got a tree with skew on purpose, the setting that keeps it balanced, and the leaf settings.
- channel_mouth_rows.rst: the overflow at the even data channel's mouth read, the rows cut there, the density cap, the narrower TopMetal1 stripes, four seeds, and what was tried and dropped.
- release_1_1_1.rst: the release run of release 1.1.1, with the data channels' mouths kept for their wires.
- release_1_2.rst: the release run of release 1.2, both revisions signed off with the release bars.
- clock_gating.rst: the clock gates measured on the workload, where the flip-flops' power went, and the gates added in release 1.2.
- metal_patch.rst: the patch of the metal-only change, the tests that tell the two RTL versions apart, and the patched synthesis.
- spare_cells.rst: the spare groups in the base, the attempts that failed before the route held, and the base before and after.
- metal_change.rst: the metal-only change on both starts, the spare and nets used, the masks that changed, and the changed path's slack.
- release_1_3.rst: the release run of release 1.3, all four levels signed off with the release bars.
- release_1_3.sha256: the SHA-256 of release 1.3's synthesized netlists and routed DEFs, which ``scripts/check_digests.py`` holds the four levels to.
- speed_grade_trial.rst: the ECO layout of release 1.3 timed at 7.69 ns, by class of path.
- snoop_split.rst: the 130 MHz level's pipeline model with the split stages, its faults, the patch, and its testbench on the copy without the split.
- release_1_4.rst: the release run of release 1.4, all five levels signed off with the release bars, and each level's worst setup and hold path.
- speed_grade_layout.rst: the layout of ``l1d_130``, its timing by class before and after, cells, utilization, overflow and power, and the four attempts at the clock lead.
- dual_floorplan_trial.rst: the two column orders of ``l1d_dual`` timed by class at placement and global route, their overflow and pictures, and the fill entries fenced by the R pins.
- dual_layout.rst: the layout of ``l1d_dual``, its sign-off and own checks, its cell breakdown with two placement densities, and three attempts at the overflow.
- release_1_4.sha256: the SHA-256 of release 1.4's synthesized netlists and routed DEFs, which ``scripts/check_digests.py`` holds the five levels to.
- release_1_5.rst: the release run of release 1.5, all six levels signed off with the release bars, and each level's worst setup and hold path.
- release_1_5.sha256: the SHA-256 of release 1.5's synthesized netlists and routed DEFs, which ``scripts/check_digests.py`` holds the six levels to.
- release_1_6.rst: the release run of release 1.6, all seven levels signed off with the release bars, and each level's worst setup and hold path.
- readonce_change.rst: the ReadOnce change of ``l1d_eco_readonce``: its models and their faults, the bench and its failing copies, the upgrade counts, the edit table and both proofs, the stage's figures, timing by class before and after, and the level's sign-off.
- release_1_6.sha256: the SHA-256 of release 1.6's synthesized netlists and routed DEFs, which ``scripts/check_digests.py`` holds the seven levels to.
- size_trial_synthesis.rst: the trial synthesis of ``l1d_32k``, its cells by unit, the corrected estimate and the outline set from it.
- size_floorplan_trial.rst: the tag row north and the data pairs north of ``l1d_32k`` timed by class at placement and global route, their overflow, trees and pictures, and the order kept.
- size_layout.rst: the layout of ``l1d_32k``, the tag banks' clock lead, its sign-off and own checks, timing by class, its cell breakdown, and three attempts at the overflow.
- size_change.rst: the protocol models of ``l1d_32k`` with four colours and two banks and their new faults, the bench's new cases and its cross runs, and the test for survivor 97.
- release_1_7.rst: the release run of release 1.7, all eight levels signed off with the release bars, and each level's worst setup and hold path.
- fill_order.rst: the array sequencer's oldest-first pick, its fill_order test at three, five and six entries, the locked testbench that joins early W beats, the layouts of every level from the new RTL with l1d_dual's tag channel cap, their sign-off, and the ReadOnce level's clock sinks.
- ar_order.rst: the AR pick by age, its ar_rate test at three to six entries and AR periods of 26 to 160 cycles, the ECO routes' take-back of a keep-out round, the layouts of every level from the new RTL and their sign-off.
- port_mends.rst: the five port faults mended after release 1.7, their tests, the ring's clock range, the locked testbench's W pairing and its stand-in, the layouts of every level from the mended RTL and their sign-off.
