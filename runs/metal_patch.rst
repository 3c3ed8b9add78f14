Metal-only change: the patch, its testbench and its synthesis
=============================================================

Release 1.3 makes the snoop-hit counter count only hits of invalidating snoops
(ReadUnique, CleanInvalid, MakeInvalid). The frozen RTL, model and testbench
stay as they are. The change is ``eco/snoop_count.patch``, which ``make
metal-design`` applies to a copy of every RTL and testbench file in
``build/l1d_metal/design/``, beside a generated ``build/l1d_metal/design.json``
that names the copies and adds the run ``+test=snoop_count``. The copy is
made again only when the contents of ``design.json``, the frozen sources, the
patch or ``eco/metal_design.py`` change.

The RTL part is one term on the next state of the snoop unit's ``snoop_hit``
register, its registered ``invalidate``::

   -      snoop_hit <= acting & (tag_hit | wb_hit);
   +      snoop_hit <= acting & (tag_hit | wb_hit) & invalidate;

``invalidate`` is loaded at the AC transfer and stays stable until the
response, so the register's input changes and the counter in
``l1d_ring_sync`` does not. The model gains ``snoop_hit_counted`` and the
saturating sum ``counter_expected``. The testbench counts a hit for the
counter only for an invalidating snoop. Its ring test fills the lines again
between rounds of snoops, because an invalidating hit leaves its line invalid.
Two groups of sixteen lines take turns, one being filled while the other is
snooped, and 300 rounds give 4,200 counted hits, enough to carry into bit 12.

The new test
------------

``+test=snoop_count`` reads the counter through a ring capture before and
after each group of snoops and compares the difference with the hits that the
group must count. Every snoop that is not timed against a fill also has its
crresp checked.

.. list-table::
   :header-rows: 1

   * - Subtest
     - Snoops
     - Counted hits (patched RTL)
   * - ``count_invalidating_lines``
     - ReadUnique, CleanInvalid and MakeInvalid on an E line, an S line
       (crresp 5'b00000) and an M line (MakeInvalid answers 5'b10000), then
       a miss, with a sharing snoop ahead of each S case
     - 9
   * - ``count_sharing_lines``
     - ReadOnce, ReadShared, ReadClean, ReadNotSharedDirty and CleanShared on
       E, S and M lines
     - 0
   * - ``count_writeback_awvalid``
     - three invalidating and three sharing snoops on write-back entries
       held with AWVALID high
     - 3
   * - ``count_writeback_handover``
     - 24 invalidating snoops timed 6 to 29 cycles after a fill's first beat,
       on the victim or the other dirty line of the set. The hits are read
       from crresp, since each line is E, M or in its entry.
     - 20 to 21
   * - ``count_disabled``, ``count_enabled_again``
     - three invalidating hits with ``count_en`` low, then three with it high
     - 0, then 3

Saturation can't be reached in a run, and the sign-off testbench may not reach
inside the design. ``make metal-bench`` therefore runs the same test once more
under ``eco/l1d_counter_preset_tb.sv``, which loads the counter with
``32'hfffffffb`` after the core reset. Every check then expects the sum to
stop at ``2^32-1``::

   counter preset to fffffffb
   invalidating snoops on E, S and M lines: counter saturated at ffffffff
   invalidating snoops on E, S and M lines: counter 4294967291 to 4294967295 over 9 counted hits

With the ``counter != '1`` term taken out of a scratch copy of
``l1d_ring_sync.sv`` the same run failed::

   ERROR cycle 1424 [count_invalidating_lines] invalidating snoops on E, S and M lines: snoop-hit counter 4, expected 4294967295 (9 from 4294967291, counting 1)

The simulator warns that the preset gives the counter a second writer. The
warning is expected there and appears in no other run.

Each testbench tells the two RTL versions apart
------------------------------------------------

``make metal-bench-cross`` runs the patched testbench on the frozen RTL and the
frozen testbench on the patched RTL. Each must fail on the counter, and the
target fails if either run passes or fails on anything else::

   metal-bench-cross frozen_rtl: +test=snoop_count
   ERROR cycle 1424 [count_invalidating_lines] invalidating snoops on E, S and M lines: snoop-hit counter 12, expected 9 (9 from 0, counting 1)
   ERROR cycle 2624 [count_sharing_lines] sharing snoops on E, S and M lines: snoop-hit counter 27, expected 12 (0 from 12, counting 1)
   metal-bench-cross: frozen_rtl failed on the counter
   metal-bench-cross frozen_bench: +test=ring
   ERROR cycle 11962 [count_on] snoop-hit counter rose by 0 for 12 hits
   ERROR cycle 39778 [count_many] snoop-hit counter rose by 0 for 4200 hits
   metal-bench-cross: frozen_bench failed on the counter
   2 passed, 0 failed

The frozen RTL also fails ``count_writeback_awvalid`` (6 counted against 3),
because it counts the sharing hits too. Of the frozen testbench only the ring
test reads the counter, so only that run is made. The target was seen to fail
once, with a patch that holds only the testbench hunks, so that both copies of
the RTL were frozen::

   make metal-bench-cross METAL_PATCH=build/patch/bench_only.patch METAL_BUILD=build/patch/bench_only
   metal-bench-cross: frozen_bench +test=ring passed, so it cannot see the change
   1 passed, 1 failed

All eleven runs of the patched design pass on the patched RTL, in the
simulator (``make metal-bench``, 12 passed with the saturation run, 13 s on
four cores) and in sign-off's testbench check (``make ci-metal-signoff``).

Patched synthesis
-----------------

``make metal-synth`` runs the frozen design's own synthesis rule on the
patched copy, in a make of its own with ``BUILD=build/l1d_metal``, so that
``build/l1d_metal/synth`` holds the netlist, its stages and reports as
``build/l1d/synth`` does. A second synthesis of the frozen RTL into a scratch
folder gave a netlist equal to ``build/l1d/synth/l1d.v`` byte for byte, so the
difference below comes from the change.

=============  ===========  ===========  ======
figure         frozen RTL   patched RTL  change
=============  ===========  ===========  ======
synth_cells    28,515       28,556       +41
logic_cells    26,453       26,504       +51
buffers        2,060        2,050        -10
registers      5,749        5,749        0
cell area      1,355,414    1,355,243    -171
=============  ===========  ===========  ======

In the patched netlist, ``u_snoop.invalidate`` meets the old next-state term
in a NAND2 ahead of the AOI21 that drives the D pin of ``u_snoop.snoop_hit``.
The other changes are spread over the whole design (for example 70 more NOR2,
71 fewer BUF4 and 64 more BUF2), because synthesis restructures the logic
again from the changed input. Gate and net names of the two netlists
therefore can't be matched, which is why the metal stage edits the routed
netlist with one spare AND2 and uses this netlist only for equivalence.
The slack estimated by synthesis is +0.03 ns against +0.04 ns for the frozen
RTL.

Sign-off configurations and CI
------------------------------

``signoff/l1d_metal.toml`` and ``signoff/l1d_eco_metal.toml`` name the
generated design description and the patched netlist, and hold their start's
routed DEF (``build/l1d/6_final.def`` and ``build/l1d_eco/6_final.def``) in
``[frozen]`` with ``base_layers``, ``clock_tree``, ``ports``, ``pin_order``
and ``outline`` kept, and TopVia1, TopMetal1, TopVia2 and TopMetal2 unchanged.
Everything else is as in the start's configuration. ``signoff validate`` reads
both without a fault.

``make ci-metal-signoff`` makes the patched copy and runs ``signoff run
signoff/l1d_metal.toml --only lock,design,bench``::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        15 of 15 items passed, 40 s
   SIGNOFF PARTIAL l1d_metal (not signed off): 3 passed

The step took 42 s on four cores. The eleven runs took 4.3 s of simulation,
against 2.9 s for the ten runs of the frozen design.

What was not run
----------------

The layouts of the two metal levels were not built, so neither configuration
has been run beyond ``validate`` and the source checks. Equivalence of the
patched netlist with the patched RTL was not run. The saturation run and the
cross runs are make targets outside CI. The ring test of the patched
testbench now ends at cycle 78,527 (42,184 before) under a watchdog of 120,000
cycles, because each counted hit needs a fill. The hand-over subtest counts
21 hits in the simulator and 20 in sign-off's run, whose simulator does not
run the testbench cycle for cycle alike. Both pass, because the expected
count comes from each snoop's crresp.
