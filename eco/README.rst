Metal-only change
=================

From release 1.3 the snoop-hit counter counts only hits of invalidating snoops
(ReadUnique, CleanInvalid, MakeInvalid). The frozen RTL, reference model and
testbench stay as they are, so that the base and ECO levels rebuild unchanged.
The change is ``snoop_count.patch``, a unified diff against
``rtl/l1d_snoop.sv``, ``tb/l1d_ref_model.sv`` and ``tb/l1d_tb.sv``, which you
can read on its own or apply with ``patch -p1``.

``make metal-design`` copies every RTL and testbench file that
``design.json`` names into ``build/l1d_metal/design/``, applies the patch
there and writes ``build/l1d_metal/design.json``, which names the copies and
adds the run ``+test=snoop_count``. That file is generated and is the design
of both metal levels (``signoff/l1d_metal.toml``, ``signoff/l1d_eco_metal.toml``).
The copy is made again only when the contents of its inputs change.

=========================  ====================================================
target                     what it does
=========================  ====================================================
``make metal-design``      the patched copy and its design.json
``make metal-synth``       synthesis of the copy into ``build/l1d_metal/synth``,
                           with the cell counts beside the frozen RTL's
``make metal-bench``       every run of the patched design in the simulator,
                           and the counter test from a counter 5 below
                           saturation (``l1d_counter_preset_tb.sv``)
``make metal-bench-cross`` the patched testbench on the frozen RTL and the
                           frozen testbench on the patched RTL, each of which
                           must fail on the counter
``make ci-metal-signoff``  sign-off's lock, design and testbench checks on
                           ``l1d_metal``, as CI runs them
=========================  ====================================================

``l1d_counter_preset_tb.sv`` loads the counter from outside the testbench,
which sign-off's testbench check does not allow, so it runs only in
``make metal-bench``. ``runs/metal_patch.rst`` records the runs.

Snoop split of the 130 MHz level
--------------------------------

The level ``l1d_130`` runs at 7.69 ns, where the snoop's physical-tag read,
compare and race-tracker answer no longer fit one cycle.
``snoop_split.patch`` registers colour 1's raw tags in S3
(``u_snoop.colour1_tags``) and moves the compare and the tracker to S4, so CR
comes 6 cycles after the AC transfer, and holds other tag writes to the
snoop's sets from S1 to S5. It changes ``rtl/l1d_snoop.sv``, the pipeline
model (``model/l1d_pipeline.m`` and its README) and ``tb/l1d_tb.sv``, and it
applies after ``snoop_count.patch``. ``make speed-design`` copies the RTL,
testbench and models into ``build/l1d_130/design/``, applies both patches in
turn and writes ``build/l1d_130/design.json`` with the clock at 7.69 ns and the
runs ``+test=snoop_count`` and ``+test=snoop_hold``. That copy is the design of
``signoff/l1d_130.toml`` alone.

==============================  ===============================================
target                          what it does
==============================  ===============================================
``make speed-design``           the copy with both patches and its design.json
``make speed-model``            the copy's protocol models, with the split
                                stages
``make speed-model-faults``     each fault of the copy's models, faults 11 and
                                12 shortening the hold by S3 and by S4
``make speed-bench-cross``      the patched testbench on the copy without the
                                split, which must fail on CR timing
``make ci-speed-signoff``       sign-off's lock, design and testbench checks on
                                ``l1d_130``, as CI runs them
==============================  ===============================================

``runs/snoop_split.rst`` records the runs.

