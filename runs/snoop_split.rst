Snoop split of the 130 MHz level
================================

The trial of the ECO layout at 7.69 ns (``runs/speed_grade_trial.rst``) left
the snoop's S3 path, physical-tag read, colour-1 compare and race-tracker
answer in one cycle, 0.14 ns short with the macro clock 0.10 ns late, and the
plan takes one more snoop stage for the 130 MHz level (``doc/plan.rst``,
"Speed grade 130 MHz"). This record holds the model run, the patch and the
runs of its testbench. Every figure below comes from the working tree of
commit 4f3dd3b and later on one machine, run on 2026-12-25.

Model
-----

The pipeline model of the copy (``build/l1d_130/design/model``) has the stages
S0 to S7 and holds every other tag or state write to the snoop's two sets from
S1 to S5. ``make speed-model MODEL_THREADS=3``:

=============================  ===========  ============  ======  ======
model                          states       rules fired   time    result
=============================  ===========  ============  ======  ======
l1d_messages                   1,162,902    5,544,574     24 s    passed
l1d_pipeline                   170,628      16,380,288    200 s   passed
l1d_pipeline_other_page        52,151       3,754,872     36 s    passed
=============================  ===========  ============  ======  ======

The model of the locked RTL (S0 to S6) had 145,464 and 43,493 states in the
two pipeline configurations (the copy's ``model/README.rst``).

``make speed-model-faults MODEL_THREADS=3`` broke each rule in turn: all 24
faults were caught (12 of the message model, faults 1 to 9, 11 and 12 of the
pipeline model and fault 10 of its other-page configuration). The two new
faults shorten the hold: fault 11 leaves S3 out of it (caught on "one writer":
a unique fill installs M between the snoop's tag read and its consult, and the
snoop answers as a miss) and fault 12 leaves S4 out (caught on "memory holds
the latest committed store when nothing is dirty": a store that looked up in S2
writes M in S4 to a line that the snoop read as E).

The model as first written found no counterexample, so no counterexample
became a test. A hold that ends at S4, as before the split, passed the model as
well, because a snoop that hits takes the tag port itself in S5; the testbench
sweep below cannot tell a hold ending at S4 from one ending at S5 either. It
can tell the stages S1 to S4.

Patch
-----

``eco/snoop_split.patch`` applies after ``eco/snoop_count.patch`` to the copy
that ``make speed-design`` makes. It changes ``rtl/l1d_snoop.sv`` (the 44
flip-flops ``u_snoop.colour1_tags`` behind their own clock gate, the compare
and the consult in S4, the hold to S5), the pipeline model and its README, and
``tb/l1d_tb.sv``: CR is expected exactly 6 cycles after the AC transfer
without contention and the first CD beat 9 cycles after it, and the new test
``+test=snoop_hold`` sweeps a store, a fill and an install to the snoop's set
over every cycle from before S1 to after S5 (nine cycles for stores and fills,
twelve for installs, whose tag write comes later) for each line state (E, M, S
and a miss), with the snoop sharing and invalidating: 240 cases, each
checked for its CR, its data and the line's state after it. Every other test of the
locked bench is kept. ``rtl/``, ``tb/``, ``model/`` and the four levels'
design files are unchanged.

Testbench
---------

``make speed-bench-cross`` runs the patched bench on the copy with the counter
change alone, that is without the split. Both runs fail, on CR timing:

.. code-block:: text

   speed-bench-cross unsplit: +test=workload
   ERROR cycle 1150 [activity_before] CR 5 cycles after the AC transfer, expected at least 6
   speed-bench-cross: +test=workload failed on the unsplit RTL, on CR timing
   speed-bench-cross unsplit: +test=snoop_hold
   ERROR cycle 369 [hold_store_E] CR 5 cycles after the AC transfer, expected at least 6
   speed-bench-cross: +test=snoop_hold failed on the unsplit RTL, on CR timing
   2 passed, 0 failed

On the split copy sign-off's ``bench`` check passes all twelve runs (load
16.0 bytes per cycle, load hit 4 cycles, CR 6 cycles), ``coverage`` gives
99.3% of lines and 99.0% of branches, and ``mutants`` 90.0% (86.7% by the
patched bench alone, 26 of 30) and 100% of the control mutants
(``runs/speed_grade_layout.rst`` has the run; ``runs/mutants.rst`` the
survivors).

Not run: the hold sweep was not run on a copy whose hold ends at S4, since the
model showed no difference for it, and the bench is not claimed to separate
the two.
