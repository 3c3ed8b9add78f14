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
