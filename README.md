# Balmhorn-L1D

Balmhorn-L1D (`l1d`) is the level-one data cache of one core in a quad-core
industrial controller. It holds 16 KB in two ways of 256 sets with 32-byte
lines, looked up with virtual tags that are kept in two copies, one for each
of the two load pipes. A physical-tag array answers ACE snoops, fills and
write-backs use a 64-bit AXI4 master, and a register ring on its own clock
holds the settings and a snoop-hit counter. It is built in IHP SG13G2 for
115 MHz (8.70 ns) as one flat hard block with seven SRAM macros.

![Routed layout](doc/l1d_layout.png)

The picture is the routed layout of the release run below, drawn by
`scripts/layout_picture.tcl` (`make route-pictures`). The four data macros
stand in the middle row and the lower row of each stack, the two virtual-tag
copies above the west pair and the physical tags above the east pair; the
logic fills the south band, the spine and the channels.

## Status

The base revision is signed off: its release run gave SIGNOFF PASS, and every
check of the project's own passed (the floorplan check after a fix of its own
chain tracer, see `runs/release.rst`). The RTL is frozen at commit 55daae5, with
NUM_FILL = 3. From now on an RTL change needs a reason from a report, a review
or a failing test, and is recorded in `runs/`.

| target | limit | measured | source |
|---|---|---|---|
| function: load bandwidth, two pipes on split parities | at least 16.0 bytes per cycle | 16.0 | bench, test=workload |
| function: load hit latency without contention | at most 4 cycles | 4 | bench, test=workload |
| function: snoop CR latency without contention | at most 6 cycles | 5 | bench, test=workload |
| setup slack at slow, func (8.70 ns) and shift (40 ns) | at least 0 | +0.782 ns, +4.486 ns | sign-off, max RC, 5% OCV |
| hold slack at fast and slow, both modes | at least 0 | +0.100 ns | sign-off, min RC, 5% OCV |
| port budgets, core side and AXI4/ACE | 3.5 ns in, 3.5 ns out | met (in slack) | sign-off sdc and slack |
| clock skew over every clock pin, SRAMs included | at most 0.6 ns | 0.319 ns slow, 0.154 ns fast | scripts/check_clock_tree.py |
| clock insertion delay | at most 2.7 ns | 1.714 ns slow | scripts/check_clock_tree.py |
| SRAM clock lead on the registers | at most 0.2 ns | -0.019 ns (0.019 ns behind) | scripts/check_clock_tree.py |
| static IR drop per rail | at most 3% | 0.152% | sign-off ir |
| utilization, cells and macros over the core | 52% | 52.9% | scripts/check_floorplan.py |
| aspect ratio | about 1.6:1 | 1.600 (core 2,159.0 by 1,349.5 um) | scripts/check_floorplan.py |
| die | fixed at RTL freeze | 2,179.20 by 1,372.14 um (2.990 mm2) | sign-off placement |
| standard cells as placed | about 30,000 (ceiling 60,000) | 39,499 (30,212 synthesized) | sign-off placement and size |
| scan | 8 chains within 5% | 718 to 719 flip-flops, 0.1% | scan shift simulation and floorplan check |
| DRC, LVS, antennas, router | no violation | 0 | sign-off |
| coverage, lines and branches | at least 90% | 98.5%, 98.1% | sign-off coverage |
| mutants, all and control | 85% and 70% | 96.7%, 100% | sign-off mutants (`runs/mutants.rst`) |
| power on the workload | (recorded) | 40.6 mW | sign-off power |

Figures come from the release run of commit d23a296 (`make signoff
SIGNOFF_RECORD=--record` in a clean clone), whose sign-off figures are
recorded in `runs/signoff.csv`. Later commits changed the testbench
(dc3e616, a check of the no-allocation write-back), the floorplan check and the
records, and the fill buffer's merge hand-back (6652da5 and da8c29f, `runs/four_way_wait.rst`),
and the tests of `runs/mutants.rst`, which no layout has been built from yet.
The mutant figures are from the bench and mutant run of dcdfa76.
`runs/README.rst` has every run and its record.

No check fails, so neither `signoff/pending` nor `tb/pending` holds a row.
These points are still open:

- Cells as placed are 39,499 against the estimate of about 30,000, because a
  fill entry costs about 2,200 cells rather than the 1,200 first estimated, and
  the tree and repairs add about 4,000. NUM_FILL is already at its least
  accepted value (`runs/num_fill.rst`). The locked ceiling of 60,000 is met.
- The four-way store wait hung the block in its last form (an older load of
  the same page offset with no fill entry while every entry waits behind a
  later snoop; `doc/design_review.rst`, row L2). The fill now hands a store back
  whenever its merge is held 31 cycles, which the bench and the pipeline model
  show to end the wait, but the changed RTL has not been synthesized, laid out
  or signed off past the bench and coverage (`runs/four_way_wait.rst`).
- One mutant of the draw survives (`runs/mutants.rst`). It clears the error
  flag of a free fill entry, which no output reads. Sign-off sets it aside only
  when its proof finishes within the time limit, as in the release run and one
  of the three runs since. The seven survivors of the release run are caught.
- The ECO revision (final budgets, ACE pins moved 600 um east) has not been
  started, and neither has its sign-off configuration. Timed at the final
  budgets with the pins unmoved, the base layout misses on one path, by 57 ps
  (axi_rvalid into a fill-data clock gate), which sizing can recover
  (`runs/final_budget_trial.rst`).
- The release run compared no locked file (its clone had none beside it);
  `signoff lock` passed in the working checkout, and CI compares it.

The block is one level, so flat timing across a hierarchy does not apply.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, mutants and coverage in sign-off, the flow through global placement with its checks, the equivalence proof of that netlist, the early sign-off on the placed DEF, the floorplan, pin-order and scan checks (`.ci/run` installs what it needs and calls this) |
| `make signoff` | rebuilds from RTL to GDS, runs the whole sign-off and the project's own checks (floorplan and utilization, clock skew and insertion, scan shift through every chain, random-start resets, four-state outputs) and the hand-off views |
| `make synth`, `make place` | synthesis; layout through detailed placement |
| `make views` | hand-off views: LEF, Liberty per corner, netlist, SPEF, SDC |
| `make bench` | every testbench run, as the sign-off runs them |
| `make model` | the two Murphi protocol models (outside CI; needs the Debian package rumur) |

`build/` holds every result. It may be a link to a folder outside the
checkout; every target also works when it is an empty folder.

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
| `constraints/` | SDC by mode (`func`, `shift`), port budgets, the pin-order file |
| `flow/`, `mk/` | one Tcl script per layout stage and the make rules that run them |
| `scripts/` | the project's own checks and the layout picture |
| `signoff/` | the sign-off configuration and the locked limits |
| `doc/` | the specification (`plan.rst`), the interface, the integration notes and the review table |
| `runs/` | the table of runs and the records of runs that decided something |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
