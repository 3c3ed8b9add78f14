# Balmhorn-L1D

Balmhorn-L1D (`l1d`) is the level-one data cache of one core in a quad-core
industrial controller. It holds 16 KB in two ways of 256 sets with 32-byte
lines, looked up with virtual tags that are kept in two copies, one for each
of the two load pipes. A physical-tag array answers ACE snoops, fills and
write-backs use a 64-bit AXI4 master, and a register ring on its own clock
holds the settings and a snoop-hit counter. It is built in IHP SG13G2 for
115 MHz (8.70 ns) as one flat hard block with seven SRAM macros, and as a
130 MHz (7.69 ns) speed grade of the same function in the same outline, and
in a second outline for the dual-core controller, where each core's cache has
a slot of its own. The next full mask set of the quad-core part keeps a line
that an ACE ReadOnce snoop hits, so the core's next store to it needs no
upgrade. A larger quad-core part gives each core 32 KB in two ways of 512
sets, with ten SRAM macros in an outline of its own.

![Routed layout](doc/l1d_layout.png)

The picture is the routed base layout built at commit d520a9d, drawn by
`scripts/layout_picture.tcl` (`make route-pictures`). The four data macros
stand in the middle row and the lower row of each stack, the two virtual-tag
copies above the west pair and the physical tags above the east pair; the
logic fills the south band, the spine and the channels, and the last 200 um of
each data channel, at the spine, is left to the wires (the hatched boxes). The
grey box near the south-east holds the ACE port registers, midway between the
ACE pins of the two revisions, and the one at the south-west corner holds the
ring's registers beside the ring pins. The 63 groups of spare cells are too
small to show at this scale.

![Routed layout of the 130 MHz level](doc/l1d_130_layout.png)

The second picture is the routed layout of `l1d_130`, drawn by the same
script (`make LEVEL=l1d_130 route-pictures`) from the layout built at commit d520a9d. The macros and
the south band stand as in the base; the read-bank registers of each data
macro run in two rows along its pin edge and through the channel mouth, where
no other cell stands, and the ACE port registers stand beside the moved ACE
pins.

![Routed layout of the dual-core level](doc/l1d_dual_layout.png)

The third picture is the routed layout of `l1d_dual`, drawn by the same script
(`make LEVEL=l1d_dual route-pictures`) from the layout built at commit d520a9d. The
seven macros stand in one column against the east edge, south to north the
physical tags, the odd data pair, the two virtual-tag copies and the even data
pair, each pair facing a channel that opens west into the logic; the hatched
boxes are the data channels' mouths. The core-side pins are on the west edge,
centred on the tag channel, and AXI4 and ACE on the south edge, with the ACE
port registers in the grey box above the ACE pins and the ring's registers in
the one at the north-west corner.

![Routed layout of the ReadOnce level](doc/l1d_eco_readonce_layout.png)

The fourth picture is the routed layout of `l1d_eco_readonce`, drawn by the
same script with the new cells marked (`make readonce-picture`) from the
layout built at commit d520a9d. The ten new cells are too small to see at this
scale, so each stands in a grey box 30 um wider on every side: the decode of
`make_invalid` by the ACE port registers near the south edge, and the
qualifier and the tag-write and PassDirty terms by the snoop unit's registers
at the mouth of the physical-tag channel. The fences are left out of this
picture.

![Routed layout of the 32 KB level](doc/l1d_32k_layout.png)

The fifth picture is the routed layout of `l1d_32k`, drawn by the same script
(`make LEVEL=l1d_32k route-pictures`) from the layout built at commit d520a9d. The three tag pairs stand in one row against the north
edge (pipe 0's copy, the physical tags, pipe 1's copy, each pair's two banks
facing their own channel), and the even and odd data pairs of 1024x64 macros
stand below the outer tag pairs; the logic fills the spine between them and
the south band, and the hatched boxes are the data channels' mouths, through
which only the read-bank strips pass. The wide pins are on the south edge,
with the ACE port registers in the grey box above the ACE pins, and the ring's
registers in the one at the south-west corner.

## Status

Eight levels are built from one RTL (frozen at 72be174, NUM_FILL = 3) and four
patches. The base `l1d` is held to the base port budgets. The ECO revision
`l1d_eco` is a scripted stage on the base's routed database: its ACE pins are
moved 600 um east, its port budgets are the final ones, and it changes only
sizes and buffers, with the clock tree frozen. `l1d_metal` and
`l1d_eco_metal` are the snoop-hit counter's change (it now counts only hits of
invalidating snoops) made in the metal and via layers alone on the routed
databases of `l1d` and `l1d_eco`, with one spare AND2 and five nets
(`doc/plan.rst`, "Spare cells" and "Metal-only change"). `l1d_130` is the
130 MHz speed grade of the same function: the counter's change and a second
patch that gives the snoop's lookup one more stage (`eco/snoop_split.patch`, CR
6 cycles after the AC transfer), laid out from synthesis at 7.69 ns in the
same die, with the macros in their places and the ECO revision's pins and
pin-order file (`doc/plan.rst`, "Speed grade 130 MHz"). `l1d_dual` is the
dual-core controller's level: the function of the metal levels at the final
budgets, laid out from synthesis in an outline of 1,840.32 by 1,621.62 um with
the macros in one column on the east edge, the core side on the west edge and
AXI4 and ACE on the south edge (`doc/plan.rst`, "Dual-core derivative").
`l1d_eco_readonce` is a change of function made on all layers of
`l1d_eco_metal`'s routed database: a ReadOnce snoop that hits a line keeps it
(E stays E, M answers with data and stays M), in the unused code of the
snoop's two request registers, with ten new cells beside their registers and
no register added (`eco/readonce.patch`, `doc/plan.rst`, "ReadOnce keeps the
line"). `l1d_32k` is the 32 KB derivative: the function of `l1d_eco_readonce`
with 512 sets in four page colours, every tag array in two banks of the base's
macros and four 1024x64 data macros (`eco/size_32k.patch`), laid out from
synthesis at the final budgets in an outline of 2,681.76 by 1,685.88 um with
the tag row against the north edge (`doc/plan.rst`, "Derivative with other
memories: 32 KB per core").

**Handed to the top level: `l1d_metal` and `l1d_eco_metal` for the 115 MHz
quad-core part, `l1d_eco_readonce` for that part's next full mask set (in
place of `l1d_eco_metal`), `l1d_130` for the 130 MHz part, `l1d_dual` for
the dual-core controller, and `l1d_32k` for the 32 KB part.** `l1d` and `l1d_eco` stay buildable
as the reference of their base layers.

Every level is laid out again from the RTL of 72be174, which sends each AR for
the oldest fill entry that may send one (Closed after release 1.7), and
`make signoff` at d520a9d gives SIGNOFF PASS at every level
(`runs/ar_order.rst`). The design is not signed off as a whole, because some of
the project's own checks fail:

- Release 1.1's cell count and global-route overflow, in `signoff/pending`:
  35,985 cells other than the 945 spares at the four 115 MHz levels (35,995 at
  `l1d_eco_readonce`), 36,318 at `l1d_130` and 35,778 at `l1d_dual`, against
  35,000; 16 gcell edges over capacity, 16 at `l1d_130`, 18 at `l1d_dual` and
  1 at `l1d_32k` (Open).

Every other own check passes at every level:

- `l1d_eco`: every clock sink within 10 ps of the base's (largest -6.0 ps),
  every clock wire equal, 118 of 36,937 instances changed (0.32%), and the
  cone-by-cone proof against the frozen RTL (19,800 of 19,800 cones) and the
  proof against it as a whole.
- `l1d_metal`, `l1d_eco_metal`: no cell added, removed, moved or resized,
  fillers included; only the five changed nets are reconnected and have new
  wires, on Metal1 to Metal5 and Via1 to Via4; TopMetal1 and TopMetal2
  unchanged; every clock sink within 10 ps of the start's (largest +0.2 ps)
  and every clock wire equal; the cone-by-cone proof against the patched RTL
  (19,794 of 19,794 cones) and the proof against it as a whole.
- `l1d_130`: each data macro's read-bank registers in a two-row strip in
  front of its pins, each data macro's clock 0.197 to 0.200 ns ahead of its
  read-bank registers at slow, set last by a scripted ECO on the routed
  layout; skew 0.453 ns (limit 0.6); the patched bench fails on the copy
  without the split, on CR timing; pins and pin order equal to `l1d_eco`'s
  (`runs/snoop_split.rst`, `runs/speed_grade_layout.rst`).
- `l1d_dual`: the column order of the plan (`runs/dual_floorplan_trial.rst`);
  the floorplan check with the column and the clock-tree check with every
  SRAM's lead (at most 0.123 ns, limit 0.2 ns) pass; pins and pin order
  against its own file (`runs/dual_layout.rst`). Its tag channel is capped in
  global placement as its data channels are (`runs/fill_order.rst`).
- `l1d_eco_readonce`: 14 of 36,937 instances changed (0.04%), every clock
  cell and wire equal, every clock sink within 10 ps of `l1d_eco_metal`'s
  (largest -1.7 ps), the scan chains as built; before the edit the proof
  fails at exactly the 14 registers of the edit table, and after it every one
  of 19,794 cones and the whole design are proved against the ReadOnce RTL;
  the patched bench fails on the counter copy and on a copy with unqualified
  readers; the workload needs 0 upgrades against 256 with sharing ReadOnce
  (`runs/readonce_change.rst`).
- `l1d_32k`: both protocol models with four colours and two banks, every new
  fault caught; the bench reaches all 512 sets, four colours and both banks of
  every tag array and fails on copies whose snoop searches two colours, that
  drop VA[13], whose loads take the other bank's hit, and on the 16 KB RTL
  (`make size-bench-cross`); the tag row north (`runs/size_floorplan_trial.rst`);
  the outline set from the trial synthesis (`runs/size_trial_synthesis.rst`);
  each data macro leads its read bank by 0.182 to 0.204 ns, and every tag bank
  stays 0.188 ns or less ahead of the registers' mean.
- The fill order tests (`fill_order` at five and six fill entries, `ar_rate`
  at four, five and six) on the RTL of `l1d`, `l1d_130`, `l1d_dual` and
  `l1d_32k`, and the random-start resets on the
  base RTL; at every level the scan shift simulation, the four-state run and
  the hand-off views with their Liberty and abstract checks.

The figures below come from `make signoff SIGNOFF_FLAGS=--record` at commit
d520a9d, the whole sign-off of all eight levels and every own check
(`runs/ar_order.rst`, "Sign-off"). No release has been run on the present RTL.

Release 1.7 is commit 07c226f, the last release. It added `l1d_32k`, and its
release run from a clean clone beside the locked limits gave SIGNOFF PASS
with the release bars at all eight levels in 130 minutes
(`runs/release_1_7.rst`). Its levels carry the five faults that 693bab5
mends and the fill picks that fc53723 and 72be174 mend.

Release 1.6 is commit b845b63. It added `l1d_eco_readonce`, and its release
run gave SIGNOFF PASS at all seven levels in 117 minutes
(`runs/release_1_6.rst`).

Release 1.5 is commit 25eddff. It added `l1d_dual`, and its release run gave
SIGNOFF PASS at all six levels in 113 minutes (`runs/release_1_5.rst`).

Release 1.4 is commit 0d7a21d. It adds `l1d_130`; the four levels of release
1.3 are built from the same files as in release 1.3, and their synthesized
netlists and routed DEFs equal release 1.3's to the byte
(`runs/release_1_3.sha256`, `scripts/check_digests.py`). Its release run from
a clean clone beside the locked limits gave SIGNOFF PASS with the release bars
at all five levels, in 93 minutes (`runs/release_1_4.rst`). Releases 1.0.1
(a8e55e4), 1.1.1 (4e2b701), 1.2 (81570ab), 1.3 (ff9c882) and 1.4 (0d7a21d)
stay buildable from their commits; release 1.5's record gives what was run on
each.

| target | limit | `l1d` | `l1d_eco` | `l1d_metal` | `l1d_eco_metal` | `l1d_130` | `l1d_dual` | `l1d_eco_readonce` | `l1d_32k` | source |
|---|---|---|---|---|---|---|---|---|---|---|
| load bandwidth, two pipes on split parities | at least 16.0 bytes per cycle | 16.0 | 16.0 | 16.0 | 16.0 | 16.0 | 16.0 | 16.0 | 16.0 | bench, test=workload |
| load hit latency without contention | at most 4 cycles | 4 | 4 | 4 | 4 | 4 | 4 | 4 | 4 | bench, test=workload |
| snoop CR latency without contention | at most 6 cycles | 5 | 5 | 5 | 5 | 6 | 5 | 5 | 5 | bench, test=workload |
| ReadOnce upgrades on its workload | fewer than with sharing ReadOnce (256 on the counter copy) |  |  |  |  |  |  | 0 | 0 | bench, test=readonce; `make readonce-upgrades` |
| port budgets, core side | 3.5 ns (base), 4.35 ns (ECO, `l1d_dual`), 3.85 ns (`l1d_130`), in and out | met | met | met | met | met | met (4.35 ns) | met (4.35 ns) | met (4.35 ns) | sign-off sdc and slack |
| port budgets, AXI4 and ACE | 3.5 ns (base), 4.75 ns (ECO, `l1d_dual`), 4.20 ns (`l1d_130`), in and out | met | met | met | met | met | met (4.75 ns) | met (4.75 ns) | met (4.75 ns) | sign-off sdc and slack |
| setup slack, func (8.70 ns; 7.69 ns for `l1d_130`) at slow | at least 0 | +0.860 ns | +0.089 ns | +0.860 ns | +0.089 ns | +0.278 ns | +0.584 ns | +0.088 ns | +0.444 ns | sign-off, max RC, 5% OCV |
| setup slack, shift (40 ns) at slow | at least 0 | +17.20 ns | +17.19 ns | +17.20 ns | +17.19 ns | +17.33 ns | +16.99 ns | +17.19 ns | +17.10 ns | sign-off |
| hold slack, both modes, worst corner (fast) | at least 0 | +0.096 ns | +0.083 ns | +0.096 ns | +0.083 ns | +0.091 ns | +0.099 ns | +0.083 ns | +0.104 ns | sign-off, min RC, 5% OCV |
| clock skew over every clock pin, SRAMs included | at most 0.6 ns (SRAM clocks at most 0.2 ns ahead of the registers' mean, checked for `l1d_dual` and `l1d_32k`) | 0.367 ns slow, 0.229 ns fast | every sink within 10 ps of `l1d` (largest -6.0 ps) | every sink within 10 ps of `l1d` (largest +0.2 ps) | every sink within 10 ps of `l1d_eco` (largest +0.1 ps) | 0.453 ns slow, 0.217 ns fast | 0.378 ns slow, 0.216 ns fast; SRAMs at most 0.123 ns ahead | every sink within 10 ps of `l1d_eco_metal` (largest -1.7 ps) | 0.431 ns slow, 0.203 ns fast; SRAMs at most 0.188 ns ahead | `scripts/check_clock_tree.py` |
| clock insertion delay | at most 2.7 ns | 1.828 ns slow (`ring_clk` 0.441 ns) | same | same | same | 1.670 ns slow (`ring_clk` 0.428 ns) | 2.009 ns slow (`ring_clk` 0.416 ns) | 1.827 ns slow (`ring_clk` 0.441 ns) | 1.963 ns slow (`ring_clk` 0.421 ns) | `scripts/check_clock_tree.py` |
| data macros' clock lead over their read-bank registers | 0.15 to 0.25 ns (`l1d_130`, `l1d_32k`) |  |  |  |  | 0.197 to 0.200 ns |  |  | 0.182 to 0.204 ns | `scripts/check_clock_tree.py` |
| clock wires against the start | equal |  | 1,219 clock nets equal | 1,219 equal | 1,219 equal |  |  | 1,219 equal |  | sign-off frozen; `scripts/check_clock_wires.py` |
| disturbance | at most 4% of instances |  | 118 of 36,937 (0.32%) | no cell changed | no cell changed |  |  | 14 of 36,937 (0.04%) |  | `scripts/check_disturbance.py`, sign-off frozen base_layers |
| wires against the start | only changed nets |  |  | 5 nets, Metal1 to Metal5 and Via1 to Via4 | 5 nets, the same layers |  |  | 61 nets changed by the stage (30 reconnected); top metals unchanged |  | `scripts/check_metal_change.py`, sign-off frozen layers |
| equivalence | proved, every cone decided | sign-off equiv, rtl | frozen RTL: 19,800 of 19,800 cones, and as a whole | patched RTL: 19,794 of 19,794 cones, and as a whole | patched RTL: 19,794 of 19,794 cones, and as a whole | patched copy: sign-off equiv, rtl | patched copy: sign-off equiv, rtl | ReadOnce RTL: 19,794 of 19,794 cones, and as a whole; before the edit, fails at exactly the 14 registers of the edit table | own copy: sign-off equiv, rtl | sign-off; `make eco-equivalence`, `metal-equivalence`, `eco-metal-equivalence`, `readonce-equivalence` |
| static IR drop per rail, stripes fed at both ends | at most 3% | 0.27% VDD, 0.23% VSS | 0.27%, 0.23% | 0.27%, 0.23% | 0.27%, 0.23% | 0.30%, 0.23% | 0.15%, 0.12% | 0.27%, 0.23% | 0.26%, 0.20% | sign-off ir |
| power on the workload | at most 36.0 mW (goal from release 1.1) | 26.78 mW | 26.78 mW | 26.78 mW | 26.78 mW | 29.54 mW | 26.38 mW | 27.16 mW | 32.25 mW | sign-off power |
| utilization, cells and macros over the core | 52% (50 to 54% for `l1d_130` and `l1d_dual`) | 52.5% | 52.5% | 52.5% | 52.5% | 52.5% | 52.4% | 52.5% | 51.7% | `scripts/check_floorplan.py` |
| aspect ratio | about 1.6:1 (about 1.14:1 for `l1d_dual`) | 1.600 (core 2,159.0 by 1,349.5 um) | same | same | same | same | 1.138 (core 1,820.2 by 1,598.9 um) | same | 1.600 (core 2,661.6 by 1,663.2 um) | `scripts/check_floorplan.py` |
| die | fixed at RTL freeze, at most 2,990,170 um2 | 2,179.20 by 1,372.14 um (2,990,167 um2) | same | same | same | same | 1,840.32 by 1,621.62 um (2,984,300 um2) | same | 2,681.76 by 1,685.88 um (4,521,126 um2; at most 4,650,000) | sign-off goals |
| standard cells as placed | about 30,000 (ceiling 60,000); at most 35,000 (release 1.1) | 36,930, of which 945 spares (35,985 others; 35,000 open) | 36,930 | 36,930 | 36,930 | 37,263, of which 945 spares (36,318 others; 35,000 open) | 36,588, of which 810 spares (35,778 others; 35,000 open) | 36,940, of which 945 spares (35,995 others) | 41,060, of which 1,170 spares (39,890 others; at most 41,500) | sign-off size, `scripts/check_cell_count.py` |
| spare cells | about 2 to 3% of placed cells, pitch near 200 um | 63 groups, 945 cells (2.6%), 200 um | same | 1 AND2 used | 1 AND2 used | 63 groups, 945 cells | 54 groups, 810 cells, 200 um | none used by the change | 78 groups, 1,170 cells, 200 um | `scripts/check_floorplan.py` |
| gcell edges over capacity before detailed routing | none (release 1.1) | 16, by up to 4 tracks (open) |  |  |  | 16, by up to 2 tracks (open) | 18, by up to 3 tracks (open) |  | 1, by 1 track (open) | `scripts/check_route_overflow.py` |
| scan | 8 chains within 5% | 722 to 723 flip-flops | same chains, shifted | same, shifted | same, shifted | 727 to 728 flip-flops | 721 to 722 flip-flops | same chains, shifted | 759 flip-flops each | scan shift simulation |
| DRC, LVS, antennas, router | no violation | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | sign-off |
| coverage, lines and branches | at least 90% | 99.2%, 99.0% | same | 99.2%, 99.0% | same | 99.3%, 98.9% | 99.2%, 99.0% | 99.2%, 99.0% | 99.3%, 98.9% | sign-off coverage |
| mutants, all and control | 85% and 70% | 93.3%, 100% (86.7%, 100% by the locked testbench alone) | same | 96.7%, 100% (90.0%, 100% by the locked testbench alone) | same as `l1d_metal` | 93.3%, 100% (86.7%, 95.0% by the locked testbench alone) | 93.3%, 100% (86.7%, 100% by the locked testbench alone) | 93.3%, 100% (90.0%, 100% by the locked testbench alone) | same as `l1d_eco_readonce` | sign-off mutants |

The ECO revision's sign-off configuration is `signoff/l1d_eco.toml`, which binds the
final budgets ahead of the locked limits and freezes the clock tree, logic,
ports, pin order and outline against the base's routed layout. The metal
levels' configurations freeze base layers, clock tree, ports, pin order,
outline and the top metals against their starts, and the ReadOnce level's
freezes the clock tree, ports, pin order, outline and the top metals against
`l1d_eco_metal`'s routed layout. Every level's figures are in
`runs/signoff.csv`, and `runs/README.rst` has every run and its record.

### Closed after release 1.7

- A fill entry never sent its AR while the slave took one AR in every 30 or
  more cycles, which AMBA AXI, A3.2.1 allows (review case H7). The AR went to
  the lowest-numbered entry in its AR step, and entries that came back to that
  step before the next ARREADY passed a higher one for ever, at every
  `NUM_FILL`. It now goes to the oldest entry that may send one, by the same
  order as the MMU request and the array sequencer, as the interface document
  states (72be174). The extra bench's `ar_rate` offers the loads of
  `fill_order` with ARREADY in one cycle of every 144 and fails a load not
  answered within 24 AR periods; it fails on the previous pick at 3 to 6
  entries and runs in every level's sign-off at the level's count, and the own
  check `fill_order` runs it at 4, 5 and 6 entries. Every level is laid out
  again from this RTL, and every ECO, metal and ReadOnce stage and patch runs
  on the new layouts, so none is retired (`runs/ar_order.rst`).
- The ECO stages' routes take back a keep-out round whose route leaves
  violations and repair it without that round's obstructions, and keep every
  rerouted net's pins clear of the runs that earlier rounds obstruct (d520a9d):
  on the new layouts the ReadOnce stage's third round had walled in three pins
  and stopped the stage. On these layouts the ReadOnce level's clock sinks
  are within 1.7 ps of `l1d_eco_metal`'s, so the 19.1 ps miss of the layouts
  of fdb784d (a rerouted net leaving the track beside a gated clock) does not
  stand; no remedy aimed at that miss was kept (`runs/ar_order.rst`).
- A fill entry starved at five or six entries. The array sequencer took the
  lowest-numbered entry that was ready, so with `NUM_FILL` at 5 or 6 a high
  entry could be passed for ever and its loads were never answered. It now
  takes the oldest ready entry, installs first, as the interface document
  states (fc53723). The extra bench's `fill_order` loads from both pipes in
  every cycle from 128 lines that meet eight to a set and fails a load not
  answered within 600 cycles; it runs in every level's sign-off at the level's
  count, and the own check `fill_order` (`make fill-order`) runs it at 5 and 6
  entries, where every run fails on the previous pick. Every level is laid
  out again from this RTL; `l1d_dual`'s tag channel is capped in global
  placement like its data channels, since the new netlist's placement filled
  its mouth and global routing then overflowed there (`runs/fill_order.rst`).
- The locked testbench joins W beats that come before their AW transfer to
  the next AW transfers in order, as AMBA AXI, A3.3.1 allows and the
  write-back buffer does, so its runs pass at every level. The pending rows
  that its old pairing caused (bench, gate simulations, coverage, mutants,
  power, IR drop, the bench and power goals, `random_start`) are gone, and so
  are the patched copy of the testbench and the stand-in runs built on it.
- The proof of `l1d_eco_readonce` against the ReadOnce RTL as a whole is
  proved (2,646 points), and every tag bank of `l1d_32k` takes its clock at
  most 0.188 ns ahead of the registers' mean, on the layouts of fdb784d and
  of d520a9d, so neither miss of the layouts of af5b5f0 stands. Neither flow
  was changed for them, and why those layouts missed was not traced.
- The interface document gives cycle 4 of the waiting load's transfer as the
  point from which the head store takes a slot for it, the answer of a load of
  a shared fill's line taken 3 or more cycles before the last beat as 16 to 19
  cycles after it or cycle 4 of its transfer if that is later, and the array
  sequencer's order.
- Five faults at the ports, each against a rule of the interface document or
  of AMBA AXI (review cases H1 to H5): the W burst no longer waits for the AW
  transfer, a unique fill that hands its store back installs E whatever
  IsShared says, a pipe parks four misses, the ring's counter crosses at any
  ratio of the two clocks, and write-back errors are reported in B order. Each
  has a test in the extra bench that fails on the RTL of ee99c02 and passes on
  693bab5 and later, at every level (`runs/port_mends.rst`). Every ECO, metal
  and ReadOnce stage and patch runs on the new layouts as before, so none is
  retired; the digests of releases 1.3 to 1.6 hold the RTL before the mends,
  and `make release-digests` runs in a checkout of ee99c02.
- The interface document gives the new W rule, the range of `ring_clk`
  periods over which the ring's bounds hold (15 ns and up, timed at 40 ns),
  when a miss joins a fill and when a later one is answered, the install after
  a hand-back, the first CD beat from a write-back entry, the interconnect's
  duties on write responses and DVM, and the ring's behaviour after
  `ring_rst_n` and with `ring_clk` stopped.
- The ECO stages keep their obstructions off the ports' pin shapes, which the
  metal stage met on the new base at the `clk` pin.
- Two mutants that survived every run on the RTL of 693bab5 each have a test
  in the extra bench that catches it at every level: `ring_counter` ends with
  16 core resets that capture while `rst_n` is low (the `clk` side's start of
  requests in reset, `u_ring_sync.running` stuck at 1), and `miss_join` times
  the answer of a load that joins a fill in flight (`entry_open` stuck at 0).
  The interface document states that the ring's copy keeps the counter while
  `rst_n` is low.

### Closed in release 1.7

- The 32 KB derivative `l1d_32k`: the specification's section and the
  review's cases G1 to G5, both protocol models with four colours and two
  banks and ten new faults, the size patch with its bench and cross runs, the
  trial synthesis that set the outline, the floorplan trial, the layout with
  the lead and repair ECOs, and its own checks (`runs/size_trial_synthesis.rst`,
  `runs/size_floorplan_trial.rst`, `runs/size_layout.rst`).
- The tag banks of that level aim their clock lead at 0.10 ns
  (`TAG_CLOCK_LEAD`), so that they stay within 0.2 ns of the registers while
  the data macros lead their read banks by 0.15 to 0.25 ns.
- The seven levels of release 1.6 are held to its digests
  (`runs/release_1_6.sha256`).
- The working run's survivor 97 of `l1d_32k` (a miss that can never join a
  fill in flight) is caught by a sub-test of its errors run, which sends
  loads between a failing fill's AR and its first beat
  (`runs/size_change.rst`).

### Closed in release 1.6

- The ReadOnce change `l1d_eco_readonce`: the specification's rows and the
  review's cases F1 to F6, both protocol models with ReadOnce and five new
  faults, the patched bench with its cross runs and the upgrade counts, the
  edit table held to the failing points of the proof before the edit, and
  the ECO stage on `l1d_eco_metal`'s routed database
  (`runs/readonce_change.rst`).
- The LRU fill-compare mutant is caught by the ReadOnce level's own bench,
  which holds the extra bench's replacement test, so it counts at that
  level's release.
- The six levels of release 1.5 are held to its digests
  (`runs/release_1_5.sha256`).

### Closed in release 1.5

- The dual-core derivative `l1d_dual`: its floorplan trial compared the two
  column orders of the plan by timing per class at placement and global
  route and by overflow per gcell edge, and kept the order with the tag
  copies in the middle (`runs/dual_floorplan_trial.rst`). Its layout is
  built with the base's rules from its own settings, floorplan script and
  pin-order file, with the last violations left to a scripted ECO stage on
  the routed database (none were left), and its own checks pass but the two
  in `signoff/pending` (`runs/dual_layout.rst`).
- The project's floorplan check holds the column outline, and the clock-tree
  check holds every SRAM's clock to at most 0.2 ns ahead of its registers
  where the settings ask for it.
- The five levels of release 1.4 build to the byte from the same files
  (`make release-digests`, `runs/release_1_4.sha256`).
- Survivor 9 of `l1d_130` has a module-level proof that no reader takes the
  even read bank's data before its first capture (`runs/mutants.rst`,
  `tests/proofs/read_bank_reset`); sign-off still counts it as a survivor.

### Closed in release 1.4

- The 130 MHz speed grade `l1d_130` (7.69 ns): the trial of the ECO layout at
  7.69 ns (`runs/speed_grade_trial.rst`) found the snoop's S3 path 0.14 ns
  short, so the snoop's lookup takes one more stage in a second patch, with
  the pipeline model run on the new stages before the RTL changed
  (`runs/snoop_split.rst`). The level's layout holds each data macro's
  read-bank registers in a strip in front of its pins and leads each data
  macro's clock by 0.20 ns, and its own checks (floorplan with the strips,
  clock tree with the leads, pin order against `l1d_eco`'s, scan shift,
  four-state run, Liberty and abstract of its views) pass
  (`runs/speed_grade_layout.rst`).
- The four levels of release 1.3 build to the byte from the same files
  (`make release-digests`, `runs/release_1_3.sha256`).

### Closed in release 1.3

- The base layout carries 63 groups of spare cells, and the snoop-hit
  counter's change was made on both revisions in the metal and via layers
  alone (two new levels). The floorplan check now holds the spare grid, the
  channel mouths' cut rows and the ring fence; the cell count and breakdown
  count spares apart; the cone-by-cone proof leaves out unused spares only
  after checking their outputs, and fails where one drives logic.
- The `ring_out` output buffer stands in the ring fence, 11 um from its pin.
- The LRU mutant that survived release 1.2 is caught by an extra bench
  (`tests/extra_bench`), and the slot-address mutant is shown unobservable
  from the ports (`runs/mutants.rst`). An extra bench does not count at a
  release.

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
  (`runs/clock_gating.rst`, `runs/spare_cells.rst`,
  `runs/speed_grade_layout.rst`, `runs/ar_order.rst`):
  - Cells: 35,985 other than the 945 spares, against 35,000, and 36,318 at
    `l1d_130`. The port buffers, clock tree and the trees of `scan_en` and the
    resets are at the least their limits allow, and setup, slew and hold
    repair add the rest, more of it at 7.69 ns.
  - Global-route overflow: 16 edges, by up to 4 tracks, upright edges at the
    lower even data macro's pin edge and below both lower data macros' ends
    beside the spine, where the gcells that straddle a macro's edge keep few
    of their upright tracks (own check `route_overflow`); 16 edges, by up to
    2 tracks, at the same macro ends in `l1d_130`, and one in its south band.
    Detailed routing closes with no violation.
- `l1d_dual`, in `signoff/pending` with what limits it (`runs/dual_layout.rst`,
  `runs/ar_order.rst`): 35,778 cells other than the 810 spares, against
  35,000, with the same causes as the base (two placement densities gave more
  at release 1.7); and 18 gcell edges over capacity by up to 3 tracks west of
  the odd data channel's mouth. Its fill entries stand about 0.6 mm from
  the R pins, not by them as the plan first asked, because fencing them there
  raised the overflow to 18 edges and cost their gate-enable class 0.15 ns at
  release 1.7. Its Liberty models stand up to 33.8 ps off the layout's timing
  (bound 50 ps), against 6.6 ps at the base, ECO, metal and ReadOnce levels,
  4.7 ps at `l1d_32k` and 8.1 ps at `l1d_130`, and the cause was not traced.
- `l1d_eco_readonce`: 35,995 cells other than the 945 spares, against release
  1.1's 35,000, as at `l1d_eco_metal` plus 10; no own cell-count check runs
  at the ECO levels. Its edit route ends with 11 segments of 5 rerouted nets
  beside clock wires, after its third keep-out round was taken back; the
  clock-sink check bounds their effect (largest -1.7 ps).
  The message model lets only the other agent issue ReadOnce, and only while
  it holds no copy, and leaves out the exact crresp bits, the counter and the
  registers' encoding; the pipeline model still claims the tag ports in S4
  for a sharing or invalidating miss, which the RTL does not. The bench
  reaches the model's counterexample (a ReadOnce reader after a write-back of
  the kept line) only in its directed rounds, and takes CR before the
  write-back lands, since an entry keeps AWVALID low until the CR transfer.
- Mutants that survive within the bars in the draws of d520a9d
  (`runs/mutants.rst`, `runs/ar_order.rst`): the miss-slot address without a
  reset, which no port can see, at every level, and fill entry 2's error bit
  cleared while the entry is free, where nothing reads it, which no port can
  see (a module-level proof stands beside it), at every level but the metal
  levels, where the sign-off's mutants proved it equivalent. The locked testbench alone catches
  86.7% of all mutants (90.0% at the metal levels, `l1d_eco_readonce` and
  `l1d_32k`), against the release bar of 85%, and 95.0% of the control
  mutants at `l1d_130` (100% elsewhere), against 70%.
- The sign-off's coverage and mutants run `fill_order` and `ar_rate` at three
  entries only, because its mutants replace `l1d` with a netlist that has no
  parameters; the own check `fill_order` runs them at four to six.
- `l1d_32k`: 1 gcell edge over capacity by one track at x 1,433 um, y 439 um
  (`signoff/pending`, `runs/size_layout.rst`). The
  pipeline model keeps pipe 0 and the store in colour 0 and lets pipe 1 use
  colours 1 to 3 only while no store is buffered, and the message model keeps
  stores in colour 0, so that each runs within five minutes. Its cell-count
  limit of 41,500 is the plan's estimate corrected by the trial synthesis,
  not release 1.1's 35,000.
- `l1d_130`: the mutant that leaves the even read bank's way-1 register
  without a reset survived release 1.7's draw; every reader of a read bank takes its
  data only in the cycle after a capture, which loads both registers, so no
  port can see it. A module-level proof backs this in functional mode, with
  the readers' conditions read from the RTL; the fill buffer's condition has
  not been seen to fail on a bad copy, and scan shift is not covered
  (`runs/mutants.rst`). The hold of the snoop's sets is
  tested from S1 to S5, but a hold that ended at S4 passes both the model
  and the bench, because a snoop that hits writes the tags itself in S5
  (`runs/snoop_split.rst`). The data macros' clock lead is set by the
  lead ECO on one layout only; if a later layout needs a bank buffer on both
  banks, the skew (0.453 ns, limit 0.6) may run short.
- The metal levels' cone-by-cone proof takes no cut point, because the patched
  synthesis names its gates apart from the routed netlist's; its largest cone
  (1,577 cells) is proved whole.
- The layout picture does not mark the spare groups.
- Cells as placed stay above the requirement's estimate of about 30,000,
  because a fill entry holds a whole line (about 2,200 cells); NUM_FILL is
  already at its least accepted value, and the locked ceiling of 60,000 is met.
- The ECO's equivalence proof pairs registers against the synthesized netlist
  of the frozen RTL, cone by cone, and compares with the RTL itself as a whole
  design, because the RTL's reads past the fill buffer's last entry and its
  set registers stop the register pairing there (`doc/plan.rst`, "Equivalence
  of the ECO revision").

`signoff/pending` holds release 1.1's cell count and route overflow, for
the 115 MHz levels, for `l1d_130` and for `l1d_dual`, and the route overflow
of `l1d_32k`; the project has no `tb/pending`. The block is one level, so flat timing across a hierarchy does
not apply.

## Using the repository

| command | what it does |
|---|---|---|
| `make ci` | the test command: lock, design, bench, mutants and coverage in sign-off, the flow through global placement with its checks, the equivalence proof of that netlist, the early sign-off of both revisions, the floorplan, pin-order (both revisions) and scan checks, lock, design and bench of `l1d_metal`, of `l1d_130`, of `l1d_dual`, of `l1d_eco_readonce` and of `l1d_32k`, the early sign-off of `l1d_32k`'s netlist, the fill order tests at four to six fill entries, and the failing cases of the project's own checks (`.ci/run` installs what it needs and calls this) |
| `make signoff` | rebuilds all eight levels from RTL to GDS, runs their sign-offs and every own check (floorplan with the spare grid, cell count, route overflow, clock tree, scan shift, random-start resets, four-state outputs, the fill order tests at four to six fill entries (also at `l1d_130`, `l1d_dual` and `l1d_32k`); for the ECO and metal levels also the equivalence proof and the clock tree's arrivals and wires against the start; for the ECO the disturbance, for the metal levels the wires against the start), for `l1d_130` also the pin order, the clock lead and the patched bench's cross run, for `l1d_dual` the pin order and the SRAM clock leads, for `l1d_eco_readonce` the edit table, the proof, the disturbance, the clock wires and sinks against the start, the pin order, the patched bench's cross runs and the upgrade counts, for `l1d_32k` the pin order, the clock leads of every macro and the bench's cross runs, and builds and checks every level's hand-off views; `SIGNOFF_FLAGS=--release` applies the release bars, `SIGNOFF_JOBS=N` runs N checks side by side |
| `make synth`, `make place` | synthesis; layout through detailed placement, spare cells included |
| `make eco` | the ECO revision's layout, from the base's routed database |
| `make metal-design`, `make metal-synth`, `make metal-bench` | the patched copy of the RTL and testbench (`eco/`), its synthesis, and its simulator runs |
| `make metal` | the metal-only change on both starts (`l1d_metal`, `l1d_eco_metal`) |
| `make handoff` | hand-off views of every level in `build/handoff/LEVEL/` with a manifest; `make handoff-check` compares the Liberty models with the routed timing and the abstracts with the layouts |
| `make eco-equivalence`, `make metal-equivalence`, `make eco-metal-equivalence` | the cone-by-cone proofs against the frozen or the patched RTL |
| `make bench` | every testbench run, as the sign-off runs them |
| `make fill-order`, `make l1d_130-fill-order` (also `l1d_dual-`, `l1d_32k-`) | the extra bench's `fill_order` at five and six fill entries and `ar_rate` at four, five and six, seeds 1 to 3, on the level's RTL |
| `make model` | the Murphi protocol models (outside CI; needs the Debian package rumur) |
| `make speed-design`, `make speed-model`, `make speed-model-faults`, `make speed-bench-cross` | the 130 MHz level's patched copy, its models with the split stages and their faults, and its patched bench on the copy without the split (`eco/README.rst`) |
| `make LEVEL=l1d_130 gds`, `make l1d_130-STEP` | the 130 MHz level's layout; any of its sign-off steps (`l1d_130-signoff-run`, `-signoff-clock-tree`, `-pin-order`, ...) |
| `make LEVEL=l1d_dual gds`, `make l1d_dual-STEP` | the dual-core level's layout; any of its sign-off steps (`l1d_dual-signoff-run`, `-signoff-floorplan`, `-pin-order`, `-placed-classes`, ...) |
| `make size-design`, `make size-model`, `make size-model-faults`, `make size-bench-cross` | the 32 KB copy (`eco/size_32k.patch` after the counter and ReadOnce patches), its protocol models and their faults, and its bench on the three faulty copies and the 16 KB RTL |
| `make LEVEL=l1d_32k gds`, `make l1d_32k-STEP` | the 32 KB level's layout (`MACRO_ORDER=data_north` with its own `BUILD` for the trial's other order); any of its sign-off steps (`l1d_32k-signoff-run`, `-signoff-clock-tree`, `-pin-order`, `-placed-classes`, ...) |
| `make LEVEL=... placed-classes` | slack of each class of path at slow on the repaired and the global-routed layout, with estimated wires |
| `tests/proofs/read_bank_reset/run.sh` | the module-level proof of `l1d_130`'s survivor 9 (SymbiYosys; `--bad` runs the copy that must fail) |
| `make readonce-design`, `make readonce-synth`, `make readonce-model`, `make readonce-model-faults` | the ReadOnce copy (`eco/readonce.patch` after the counter patch), its synthesis, and its protocol models and their faults |
| `make readonce`, `make l1d_eco_readonce-STEP`, `make readonce-picture` | the ReadOnce stage on `l1d_eco_metal`'s routed database; any of its sign-off steps (`-signoff-run`, `-disturbance`, `-clock-wires`, `-clock-tree`, ...); its picture with the new cells marked |
| `make readonce-equivalence`, `make readonce-edit-table`, `make readonce-bench-cross`, `make readonce-upgrades` | the proof after the edit; the proof before it against the edit table; the patched bench on the counter and unqualified copies; the upgrade counts of the workload |
| `make release-digests` | the levels of releases 1.3 to 1.6 against their SHA-256, in a checkout of ee99c02 or earlier after `make signoff` there (the RTL since then builds other files) |

`build/` holds every result. It may be a link to a folder outside the
checkout; every target also works when it is an empty folder. Keep the
default thread count (`THREADS = 4`): it is part of every layout stage's
inputs, so the layout repeats exactly, and another count rebuilds it.

## Tools

The project needs the `signoff` command (sign-off is only its SIGNOFF PASS),
OpenROAD for pictures, KLayout for the GDS merge, Verilator, Yosys and
Python 3, with the IHP SG13G2 kit in `$PDK_ROOT` and the flow's platform in
`$FLOW_HOME`. The module-level proof in `tests/proofs` needs SymbiYosys with
the ABC engine, outside CI. Synthesis, place and route, simulation and equivalence run on
four further tools, which are named only in `tools/`: `tools/README.rst`
gives their versions and the step that each one runs.

## Contents

| folder | contents |
|---|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/` | the self-checking testbench with its reference model (the locked copy); an extra bench beside it (`tests/extra_bench`); inputs of the project's own checks (`tests/cases`) |
| `model/` | Murphi models of the coherence protocol and of the pipeline |
| `constraints/` | SDC by mode and revision, the port budgets, each revision's pin-order file |
| `flow/`, `mk/` | one Tcl script per layout stage, the ECO's and the metal-only stages, and the make rules that run them |
| `eco/` | the patches of the metal-only change, of the 130 MHz level's snoop split and of the ReadOnce change, applied to a copy of the RTL, model and testbench, and the ReadOnce edit table |
| `scripts/` | the project's own checks, the cell breakdown and the layout picture |
| `signoff/` | the eight levels' sign-off configurations, the ECO's targets, the locked limits and the pending items |
| `doc/` | the specification (`plan.rst`), the interface, the integration notes and the review table |
| `runs/` | the table of runs and the records of runs that decided something |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
