ReadOnce keeps the line
=======================

A ReadOnce that hits a line now keeps it (``eco/readonce.patch``, after the
counter patch). The level ``l1d_eco_readonce`` is made by the ECO stage
(``flow/readonce.tcl``) on the routed database of ``l1d_eco_metal``. The
figures below are from the working runs of commit 40109ea with the patch of
44e0fbd; the sign-off run is ``build/signoff/l1d_eco_readonce``.

Protocol models
---------------

Both models of the copy carry ReadOnce as a code of its own (``make
readonce-model``, three threads). Each ran within the five-minute limit, and
``make readonce-model-faults`` caught every fault, old and new.

============================  ========================  ========================
model                         counter copy              ReadOnce copy
============================  ========================  ========================
``l1d_messages``              1,162,902 states, 21 s    1,705,806 states, 32 s
``l1d_pipeline``              145,464 states, 150 s     223,412 states, 58 s
``l1d_pipeline``, other page  43,493 states, 26 s       59,577 states, 10 s
============================  ========================  ========================

The pipeline model offers a load only to an idle pipe and an AC only to an
idle snoop, which leaves its states as they were and cut its time. The new
faults fail these checks:

===========  ===================================================  =======================================================
fault        broken rule                                          check that fails
===========  ===================================================  =======================================================
messages 13  ReadOnce passes dirty from an M line that it keeps   PassDirty only from a copy that gives up the line
messages 14  ReadOnce answers an M line without data              ReadOnce answered with a line that was never the latest
pipeline 11  a store takes the data macro in S5                   the four CD beats are one snapshot of the line
pipeline 12  the snoop type is taken from AC every cycle (F2)     a ReadOnce keeps the line's state
pipeline 13  ReadOnce writes the line S                           a ReadOnce keeps the line's state
===========  ===================================================  =======================================================

The message model gave one counterexample while it was written. A ReadOnce
on an E line answers 5'b11000 without data; before the interconnect reads
memory, the store head writes the kept line, the line is evicted and its
write-back lands, and the read returns the store's data. A sharing snoop
would have left the line S, so the store would have waited for a fill that
the interconnect orders after the read. Both values are the line at some
instant within the read, so the model accepts either. The bench sub-test
``readonce_read_against_writeback`` drives both orders (write-back first, and
read first) and accepts the new data only after the write-back has landed.
The write-back cannot land while CR is held, because the entry keeps AWVALID
low until the CR transfer, so in the first order the bench takes CR and holds
its memory read instead.

Testbench
---------

The patched bench has one new run, ``+test=readonce``, since sign-off takes
at most twelve. It runs the directed cases, the races, the workload and the
extra bench's replacement test in turn, with a reset of the block between
parts. Each part can also be run alone.

=====================================  ===================================================================
sub-test                               case
=====================================  ===================================================================
``readonce_states``                    ReadOnce on an absent, S, E and M line, then a load, a store and
                                       a CleanInvalid of the line
``readonce_then_store``                a store after ReadOnce to an E or M line: no AR, no MMU request
``snoop_after_readonce``               each of the eight snoop types on AC the cycle after a ReadOnce
``readshared_readonce_waiting``        a ReadShared hits an E line while a ReadOnce waits on AC from
                                       cycle 1 to 5: the line ends S and a later store fills unique (F2)
``readonce_entry_held``,               a write-back entry with AWVALID high, after the AW transfer, and
``readonce_entry_waiting``,            with AWVALID low (the entry is cancelled), and a sweep around a
``readonce_victim_sweep``              dirty victim's eviction
``readonce_before_first_beat``,        a ReadOnce racing a fill to its line, before the first R beat,
``readonce_during_fill``               during the burst and between the last beat and the install
``readonce_store_waiting``             stores waiting on a kept M line from 8 cycles before to 8 after
                                       the AC transfer: the four CD beats are one snapshot (F5)
``readonce_read_against_writeback``    the message model's counterexample, both orders
``readonce_workload``                  64 buffer lines written by the core and read by ReadOnce, four
                                       rounds; prints ``FIGURE readonce_upgrades``
``replacement``                        the extra bench's replacement test
=====================================  ===================================================================

Every run of the level passes in sign-off's bench group (16 of 16 items, 54 s
in CI's check). ``make readonce-bench-cross`` runs the patched bench on two
other copies, and each must fail on a ReadOnce answer::

   counter copy:      ERROR cycle 1602 [readonce_states] ReadOnce to 104000e0: crresp 01000, expected 11000
   unqualified copy:  ERROR cycle 2172 [readonce_states] ReadOnce to 10400140: crresp 11000, expected 11001

The unqualified copy (``tests/cases/readonce/unqualified.patch``) lets every
reader of ``make_invalid`` take ReadOnce as MakeInvalid. On a copy with bit 7
held at 0 in the 16 set compares of LRU group 13, the combined run fails in
the replacement part in sets 208 to 223 at pass 6, as the extra bench does
(run in the simulator outside make).

``make readonce-upgrades`` runs the workload on this level and, with the
model's ReadOnce rows set to the sharing behavior (``+readonce_shares``), on
the counter copy's RTL (review F4):

================================  =========================  ================
RTL                               ``readonce_upgrades``      traffic cycles
================================  =========================  ================
counter copy, ReadOnce shares     256                        about 14,100
``l1d_eco_readonce``              0                          about 5,400
================================  =========================  ================

Edit table and equivalence
--------------------------

Before the edit, the cone-by-cone proof between the routed netlist of
``l1d_eco_metal`` and the ReadOnce synthesis fails at 14 points and leaves
none undecided. ``make readonce-edit-table`` compares them with
``eco/readonce_edits.tsv``::

   EDIT TABLE PASS: the proof fails at exactly the 14 registers of eco/readonce_edits.tsv

The 14 are ``u_snoop.make_invalid``, ``write_tags``, ``ace_crresp[0]`` and
``[2]``, ``read_data``, ``from_tags``, ``from_wb``, ``cancel_pending`` and
``cd_busy``, ``u_writeback_buffer.state[0]``, ``[1]``, ``[3]`` and ``[4]``
(freed by the snoop's cancel), and the enable of the write-back buffer's
snoop read gate. After the edit (``make readonce-equivalence``)::

   cones proved                   19893 of 19893
   spare cells left out           944 of 945, 63 of them flip-flops (1 in use, 0 outside the convention)
   against the RTL as a whole     proved, 2646 points compared
   ECO EQUIVALENCE PASS

Sign-off's equiv and rtl pass too. The one spare in use is the counter
change's AND2, so the stage took none.

The stage
---------

The stage ran in 9 minutes on four threads. The new cells stand beside their
registers, 6 to 24 um away, but ``readonce_pass_dirty_next`` stands 90 um from
``u_snoop.ace_crresp[2]``, where the rows were full::

   readonce: u_snoop.make_invalid$_DFF_PN0_/D takes readonce_decode_out in place of _18996_
   readonce: _41612_ (sg13g2_nor3_1) drives nothing now and is removed
   readonce: 4 readers of make_invalid moved to readonce_discard_out: _39857_/B, _28087_/A, _28210_/A, remap30908/A
   readonce: 0 router violations, signal metal inside a clock rule's spacing at 0 places
   readonce: cells 11 added, 0 resized, 0 moved, 1 removed; 0 ports moved; 31 nets changed
   readonce: the 7065 cells on clock nets are as they were

The eleventh cell is a ``sg13g2_buf_1`` that the repair put on
``u_snoop.stage[0]``, whose fanout the new cells took from 8 to 9; it also
drives the scan input of ``wb_pass_dirty``, and the scan shift passes through
it. Two mechanisms needed care. New wires beside the wires of near-critical
paths add coupling: in a trial one rerouted ``ace_acsnoop`` net put 7 fF on the
``ace_cdready`` gate and cost the ACE input class 19 ps, so changed nets are
kept off the wires of paths under 0.15 ns. And the router moves wires already
in place to make room, so every other signal wire is held while the changed
nets are routed, as in the metal stage.

=====================================  ================================  ==================================
figure                                 sign-off of ``l1d_eco_metal``     sign-off of ``l1d_eco_readonce``
=====================================  ================================  ==================================
cells added, removed, resized, moved                                     11, 1, 0, 0 (12 of 36,707, 0.03%)
nets rerouted                                                            53 (31 with new connections)
clock cells and wires                                                    7,065 cells, 1,247 nets equal
clock sinks against the start                                            0 of 5,820 over 10 ps, largest
                                                                         -2.1 ps (slow), -0.7 ps (fast)
setup, func, slow                      +0.043 ns                         +0.054 ns
hold, worst corner (fast)              +0.062 ns                         +0.062 ns
power on the workload                  26.59 mW                          26.30 mW
static IR drop, VDD and VSS            0.17%, 0.14%                      0.17%, 0.14%
DRC, LVS, antennas, router             0                                 0
mutants, all and control               90.0% (93.3% with extra bench)    93.3%, 100%
=====================================  ================================  ==================================

The power figure is the workload's, which now includes the level's own
ReadOnce run, so it is not a like-for-like comparison. The spare groups are
whole and unused.

Timing by class on sign-off's extraction (``scripts/timing_classes.tcl``, the
start on release 1.5's parasitics of the same DEF), in ns, where only the
classes that moved are shown:

=====================================  ============  ============  ============  ============
class                                  slow before   slow after    fast before   fast after
=====================================  ============  ============  ============  ============
snoop physical-tag read and compare    +0.870        +0.861        +1.960        +1.961
S4 colour-1 compare (``holding``)      +0.412        +0.429        +0.149        +0.169
S2 colour-0 compare                    +0.969        +0.966        +1.975        +1.975
fill physical-tag search               +0.945        +0.942        +1.859        +1.859
C3                                     +1.006        +0.999        +0.150        +0.150
core-side and MMU outputs              +0.874        +0.873        +0.158        +0.158
MMU inputs                             +1.317        +1.317        +0.141        +0.140
AXI4 and ACE inputs                    +0.043        +0.054        +0.062        +0.062
=====================================  ============  ============  ============  ============

The physical-tag class now ends at ``write_tags`` behind
``readonce_write_tags_next``. The ACE input class gained 11 ps at slow,
because the new decode of ``make_invalid`` stands by the register and no
changed net runs beside the class's wires.

Worst paths of the level's sign-off (``scripts/worst_paths.py``)::

   worst of 20 paths in build/signoff/l1d_eco_readonce/timing/func/slow_1p08V_125C/setup.rpt: +0.0537 ns
   Startpoint: ace_cdready (input port clocked by clk)
   Endpoint: u_snoop.ace_acready$_DFF_PN0_

   worst of 15 paths in build/signoff/l1d_eco_readonce/timing/func/fast_1p32V_m40C/hold.rpt: +0.0620 ns
   Startpoint: ace_acaddr[23] (input port clocked by clk)
   Endpoint: u_snoop.line[23]$_DFF_PN0_

Neither passes a new cell.

Sign-off and own checks
-----------------------

From the working sign-off of the level::

   PASS  frozen       8 of 8 items passed, 211 s
   PASS  slack        36 of 36 items passed, 173 s
   PASS  mutants      2 of 2 items passed, 568 s
           note: all: 93.3% by the design's own bench alone, which is what binds at a release
   PASS  drc          3 of 3 items passed, 1368 s
   ERROR record       0 of 1 items passed, 0 s
   figures: ... bench_readonce_upgrades=0 ... power_mw=26.302 period_ns=8.7 setup_slack_ns=0.053744

Every check passed but ``record``, which had no row for the new level; the
row was then written with ``--record`` and committed. The mutant draw caught
28 of 30 with the level's own bench, and 100% of the control mutants. The LRU
fill-compare mutant of releases 1.2 to 1.5 is caught, since the replacement
test is now part of the level's bench. The two survivors are the ones known
from the other levels: 16, fill entry 2's error bit cleared while the entry is
free, and 28, the miss slot's address without a reset, which no port can see
(``runs/mutants.rst``).

The project's checks of the level all pass: the edit table, the cone-by-cone
proof, the disturbance (12 of 36,707), every clock wire equal, every clock
sink within 10 ps of the start, scan shift through the eight chains (727,
727, 727, 727, 726, 726, 726 and 726 flip-flops, as built), the four-state
run of the level's bench on the routed netlist, the pin order against
``l1d_eco_pins.txt``, and the hand-off views (Liberty, 312 arcs at three
corners within 6.9 ps; abstract, 851 pins).

Not run or not checked: the stage's log lists 1 to 3 segments of changed nets
that still run beside a clock wire after four keep-out rounds, which the sink
check then measured (largest 2.1 ps). The start's clock arrivals for the sink
check were taken from release 1.5's run of the same DEF, because the working
tree held no sign-off of ``l1d_eco_metal``; make signoff builds them itself.
