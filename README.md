# Balmhorn-L1D

Balmhorn-L1D (`l1d`) is the level-one data cache of one core in a quad-core
industrial controller. It holds 16 KB in two ways of 256 sets with 32-byte
lines, looked up with virtual tags that are kept in two copies, one for each
of the two load pipes. A physical-tag array answers ACE snoops, fills and
write-backs use a 64-bit AXI4 master, and a register ring on its own clock
holds the settings and a snoop-hit counter. It is built in IHP SG13G2 for
115 MHz (8.70 ns) as one flat hard block with seven SRAM macros.

![Routed layout](doc/l1d_layout.png)

The picture is the routed base layout of release 1.2, drawn by
`scripts/layout_picture.tcl` (`make route-pictures`). The four data macros
stand in the middle row and the lower row of each stack, the two virtual-tag
copies above the west pair and the physical tags above the east pair; the
logic fills the south band, the spine and the channels, and the last 200 um of
each data channel, at the spine, is left to the wires (the hatched boxes). The
grey box near the south-east holds the ACE port registers, midway between the
ACE pins of the two revisions, and the one at the south-west corner holds the
ring's registers beside the ring pins.

## Status

Two revisions are delivered, from one RTL (frozen at 6e9e2c2, NUM_FILL = 3).
The base revision is signed off at the base port budgets. The ECO revision is
a scripted stage on the base's routed database: its ACE pins are moved 600 um
east, its port budgets are the final ones, and it changes only sizes and
buffers, with the clock tree frozen.

- Base: SIGNOFF PASS with the release bars. Power on the workload is 25.95 mW
  against the goal of at most 36.0 mW. Every check of the project's own passes
  but two targets of release 1.1, the cell count (35,673 against 35,000) and
  global routing with no gcell edge over capacity (20 edges), both listed in
  `signoff/pending`.
- ECO: SIGNOFF PASS with the release bars, with the power goal judged in this
  revision too (25.95 mW). Every check of the project's own passes, the
  comparison of every clock sink and clock wire with the base's and the
  equivalence proof against the frozen RTL included.

Release 1.2 measured the clock gates on the workload and found that they
worked, but that 2,340 registers which load on an enable ran on the free
clock, and that the store and read data kept the gated registers' data pins
toggling between transfers. Every group of 16 or more flip-flops that loads on
one enable held in under a tenth of the workload's cycles now has its own
gate (85 in all), both buses are held at zero between transfers, and the
ring's registers are fenced beside the ring pins (`runs/clock_gating.rst`,
`doc/plan.rst`, "Clock gating"). Release 1.2 is commit 81570ab. Its release
run from a clean clone beside the locked limits is recorded in
`runs/release_1_2.rst`, and the figures below come from that run; later
commits change only documents and records. Releases 1.0.1 (a8e55e4) and 1.1.1
(4e2b701) stay buildable from their commits.

| target | limit | base | ECO | source |
|---|---|---|---|---|
| load bandwidth, two pipes on split parities | at least 16.0 bytes per cycle | 16.0 | 16.0 | bench, test=workload |
| load hit latency without contention | at most 4 cycles | 4 | 4 | bench, test=workload |
| snoop CR latency without contention | at most 6 cycles | 5 | 5 | bench, test=workload |
| port budgets, core side | 3.5 ns (base), 4.35 ns (ECO), in and out | met | met | sign-off sdc and slack |
| port budgets, AXI4 and ACE | 3.5 ns (base), 4.75 ns (ECO), in and out | met | met | sign-off sdc and slack |
| setup slack, func (8.70 ns) at slow | at least 0 | +0.748 ns | +0.130 ns | sign-off, max RC, 5% OCV |
| setup slack, shift (40 ns) at slow | at least 0 | +17.17 ns | +17.18 ns | sign-off |
| hold slack, both modes, worst corner (fast) | at least 0 | +0.095 ns | +0.046 ns | sign-off, min RC, 5% OCV |
| clock skew over every clock pin, SRAMs included | at most 0.6 ns | 0.431 ns slow, 0.296 ns fast | equal to the base's; every sink within 10 ps of the base (largest -5.6 ps) | `scripts/check_clock_tree.py` |
| clock insertion delay | at most 2.7 ns | 1.859 ns slow (`ring_clk` 0.491 ns) | same | `scripts/check_clock_tree.py` |
| clock tree against the base | cell for cell | | pass; all 1,265 clock nets' wires equal | sign-off frozen; `scripts/check_clock_wires.py` |
| disturbance | at most 4% of instances | | 118 of 35,680 (0.33%) | `scripts/check_disturbance.py` |
| equivalence with the frozen RTL | proved | sign-off equiv, rtl | proved: 19,899 of 19,899 cones, 5,834 registers paired, 7 black boxes, 6 cut points | sign-off; `make eco-equivalence` |
| static IR drop per rail, stripes fed at both ends | at most 3% | 0.20% VDD, 0.15% VSS | 0.20% VDD, 0.15% VSS | sign-off ir |
| power on the workload | at most 36.0 mW (goal from release 1.1) | 25.95 mW | 25.95 mW | sign-off power |
| utilization, cells and macros over the core | 52% | 51.9% | 51.9% | `scripts/check_floorplan.py` |
| aspect ratio | about 1.6:1 | 1.600 (core 2,159.0 by 1,349.5 um) | same | `scripts/check_floorplan.py` |
| die | fixed at RTL freeze, at most 2,990,170 um2 | 2,179.20 by 1,372.14 um (2,990,167 um2) | same | sign-off goals |
| standard cells as placed | about 30,000 (ceiling 60,000); at most 35,000 (release 1.1) | 35,673 (28,508 synthesized; 35,000 open) | 35,673 | sign-off size, `scripts/check_cell_count.py`, `runs/clock_gating.rst` |
| gcell edges over capacity before detailed routing | none (release 1.1) | 20, by up to 4 tracks (open) | | `scripts/check_route_overflow.py` |
| scan | 8 chains within 5% | 718 to 719 flip-flops | same chains, shifted | scan shift simulation |
| DRC, LVS, antennas, router | no violation | 0 | 0 | sign-off |
| coverage, lines and branches | at least 90% | 99.2%, 98.9% | same RTL and bench | sign-off coverage |
| mutants, all and control | 85% and 70% | 93.3% (2 survivors, listed below), 100% | same RTL and bench | sign-off mutants |

The ECO revision's sign-off configuration is `signoff/l1d_eco.toml`, which binds the
final budgets ahead of the locked limits and freezes the clock tree, logic,
ports, pin order and outline against the base's routed layout. The base
figures and the ECO figures are in `runs/signoff.csv`, and
`runs/README.rst` has every run and its record.

### Closed in release 1.2

- Power on the workload fell from 37.48 mW to 25.95 mW in both revisions, so
  the power goal is met and its pending row is gone. The flip-flops draw
  5.87 mW (14.71 mW before) and the clock tree 3.88 mW (5.68 mW); the SRAMs'
  14.58 mW are unchanged (`runs/clock_gating.rst`).
- The ring's 119 registers are fenced beside the ring pins: the `ring_clk`
  tree has 18 buffers and reaches them in at most 0.49 ns at slow, against
  0.90 ns mean in release 1.1.1 (`doc/integration.rst`).
- The Liberty check reads each output arc at the load plus the output pin's
  own capacitance, as a top level does; every clock-to-output arc of the
  models is within 2.6 ps of the layout.
- The ECO proof's summary counts the antenna diode that the proof lets off
  with the fillers.

### Closed in release 1.1.1

- Global-route overflow fell from 166 edges, by up to 6 tracks, to 5, by up
  to 2 (`runs/channel_mouth_rows.rst`). The last 200 um of each data channel at
  the spine has no rows, so no cell and no rail via takes the tracks of the
  wires that leave the channel; global placement holds the rest of each data
  channel to 30% density, which kept the fill buffer's logic out of the even
  one (1,639 cells there before, 699 now); the TopMetal1 stripes are 2.2 um
  wide instead of 5 um, which gives back the upright tracks that the rail vias
  under them closed; and the first level of the `scan_en` and reset trees
  groups loads within one channel or band. Over four placement seeds the
  overflow was 5 to 23 edges, against 82 to 327 with the flow of release 1.1.
- Placed cells fell to 36,988, power to 37.48 mW, and setup rose to +0.656 ns
  on the base; the ECO keeps 0.31% disturbance and +0.066 ns of setup.
- The Liberty check compares only the model arcs of the clock that a port's
  own delays name, since scan chain 7 now ends on a ring_clk register whose
  path to `scan_out[7]` the functional mode does not time for hold.

### Closed in release 1.1

- Every layout stage times the functional mode with scan held off and scan
  shift with the resets held, as sign-off does; no stage repairs a path that no
  signed-off mode has.
- `scan_en` and the synchronized resets are planned buffer trees of fanout 8
  (830, 806 and 18 buffers), kept out of repair (`doc/plan.rst`, "Layout
  repair").
- The flow's wire RC is fitted to sign-off's extraction, and the setup margin
  (0.25 ns) and slew limits (0.53 ns at SRAM inputs, 2.0 ns elsewhere) come from
  what is left (`runs/rc_correlation.rst`). The ECO's extraction reads the same
  values.
- The clock tree is balanced on every placement (`runs/clock_tree_settings.rst`);
  it has 1,007 buffers (1,063 at release 1.0) and draws 5.58 mW.
- Placed cells fell from 38,654 to 37,387 and global-route overflow from 678 to
  166 edges, with setup at +0.638 ns; the ECO keeps 0.33% disturbance.

### Closed in release 1.0.1

- The ECO's clock sinks against the base's: the ECO's routes now hold every
  clock wire in place and keep new wires off the two tracks beside them, so
  no sink moves by more than 7.0 ps (before: 24 sinks up to 12.5 ps). A new
  check holds every clock net's wires to the base's
  (`runs/eco_clock_tree.rst`).
- The clock tree check records a digest of the Liberty files with the
  arrivals, and refuses to compare arrivals timed on other libraries, which
  had made a trial look as if every sink moved.

### Closed in release 1.0

- The four-way store wait could hang the block when an older load of the same
  page offset found no fill entry (`doc/design_review.rst`, row L2). A merge
  held for 31 cycles now always hands its store back; the bench's races
  sub-tests and the pipeline model's second configuration show the hang before
  the fix and none after (`runs/four_way_wait.rst`). The RTL freeze moved from
  55daae5 to da8c29f for it.
- The reset exceptions are kept to the functional mode, and scan shift holds
  both resets inactive: excepted endpoints fell from 11,590 to 94
  (`runs/reset_exceptions.rst`).
- Each revision has its own constraint files, with its budgets written in
  them; no constraint reads the environment.
- The seven mutants that survived the first release run are caught by port
  tests of the replacement order, fill entries, answer slots and ring reset,
  which the specification now states (`runs/mutants.rst`).
- The IR drop check feeds the supply stripes at their two ends, where the top
  level joins them.

### Open

- Two targets of release 1.1, each in `signoff/pending` with what limits it
  (`runs/clock_gating.rst`):
  - Cells: 35,673 against 35,000. Synthesis keeps 27,026 with the gates that
    repair restructures, and the port buffers, clock tree and the trees of
    `scan_en` and the resets are at the least their limits allow; repair adds
    about 4,900.
  - Global-route overflow: 20 edges, by up to 4 tracks, all upright edges at
    the east end of the lower even data macro, at its two corners, and at the
    foot of the spine beside the lower odd macro, where the gcells that
    straddle a macro's edge keep 3 to 20 of their upright tracks (own check
    `route_overflow`; 5 edges in release 1.1.1). Detailed routing closes with
    no violation.
- Two mutants of the release 1.2 draw survive, within the bars
  (`runs/mutants.rst`): a fill into sets 208 to 223 that does not update their
  LRU bit, which only a port test of replacement in those sets would show, and
  a miss-slot address without a reset, which no output can show. The
  testbench is the locked copy, so the first test is listed and not added.
- The `ring_out` output buffer sits just east of the ring's fence, about 90 um
  from its pin; the model carries that wire as the pin's capacitance.
- The floorplan check does not hold the cut rows and blockages of the data
  channels' mouths, nor the ring's fence; they are built by
  `flow/floorplan.tcl` and were read in its log and the layout picture.
- Cells as placed stay above the requirement's estimate of about 30,000,
  because a fill entry holds a whole line (about 2,200 cells); NUM_FILL is
  already at its least accepted value, and the locked ceiling of 60,000 is met.
- The ECO's equivalence proof pairs registers against the synthesized netlist
  of the frozen RTL, cone by cone, and compares with the RTL itself as a whole
  design, because the RTL's reads past the fill buffer's last entry and its
  set registers stop the register pairing there (`doc/plan.rst`, "Equivalence
  of the ECO revision").

`signoff/pending` holds release 1.1's cell count and route overflow, and
the project has no `tb/pending`, so no bench item is set aside. The block is one level, so flat timing across a hierarchy
does not apply.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, mutants and coverage in sign-off, the flow through global placement with its checks, the equivalence proof of that netlist, the early sign-off of both revisions, the floorplan, pin-order (both revisions) and scan checks, and the failing cases of the project's own checks (`.ci/run` installs what it needs and calls this) |
| `make signoff` | rebuilds both revisions from RTL to GDS, runs both sign-offs and every own check (floorplan, cell count, route overflow, clock tree, scan shift, random-start resets, four-state outputs; for the ECO also the equivalence proof, disturbance, and the tree's arrivals and wires against the base), and builds and checks both revisions' hand-off views; `SIGNOFF_FLAGS=--release` applies the release bars |
| `make synth`, `make place` | synthesis; layout through detailed placement |
| `make eco` | the ECO revision's layout, from the base's routed database |
| `make handoff` | hand-off views of both revisions in `build/handoff/REVISION/` with a manifest; `make handoff-check` compares the Liberty models with the routed timing and the abstracts with the layouts |
| `make eco-equivalence` | the ECO's proof against the frozen RTL |
| `make bench` | every testbench run, as the sign-off runs them |
| `make model` | the Murphi protocol models (outside CI; needs the Debian package rumur) |

`build/` holds every result. It may be a link to a folder outside the
checkout; every target also works when it is an empty folder. Keep the
default thread count (`THREADS = 4`): it is part of every layout stage's
inputs, so the layout repeats exactly, and another count rebuilds it.

## Tools

The project needs the `signoff` command (sign-off is only its SIGNOFF PASS),
OpenROAD for pictures, KLayout for the GDS merge, Verilator, Yosys and
Python 3, with the IHP SG13G2 kit in `$PDK_ROOT` and the flow's platform in
`$FLOW_HOME`. Synthesis, place and route, simulation and equivalence run on
four further tools, which are named only in `tools/`: `tools/README.rst`
gives their versions and the step that each one runs.

## Contents

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/cases/` | the self-checking testbench with its reference model; inputs of the project's own checks |
| `model/` | Murphi models of the coherence protocol and of the pipeline |
| `constraints/` | SDC by mode and revision, the port budgets, each revision's pin-order file |
| `flow/`, `mk/` | one Tcl script per layout stage, the ECO's stages, and the make rules that run them |
| `scripts/` | the project's own checks, the cell breakdown and the layout picture |
| `signoff/` | both revisions' sign-off configurations, the ECO's targets and the locked limits |
| `doc/` | the specification (`plan.rst`), the interface, the integration notes and the review table |
| `runs/` | the table of runs and the records of runs that decided something |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
