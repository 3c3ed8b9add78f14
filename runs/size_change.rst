Models and bench of the 32 KB derivative
========================================

The size patch (``eco/size_32k.patch``) changes the copy's protocol models,
RTL, reference model and bench. The models landed first (b4cffd9), the RTL
and bench after them (2a19fac); the RTL was written beside the models, and
the models found no fault of the design, so no counterexample became a bench
test.

Protocol models
---------------

``make size-model`` at b4cffd9, from a clean clone, four threads:

=============================  ===================  =====================  ======
model                          ReadOnce level       ``l1d_32k``            time
=============================  ===================  =====================  ======
messages                       1,705,806 states     3,624,638 states       72 s
pipeline                       223,412 states       637,818 states         123 s
pipeline, the other page       59,577 states        67,191 states          12 s
=============================  ===================  =====================  ======

``make size-model-faults`` caught every fault, the ten new ones with these
messages (run from the working copy before b4cffd9, the same models):

=================  ===============================================  ==========================================
fault              what it breaks                                   reported
=================  ===============================================  ==========================================
messages 15        the snoop searches bank 0 only                   one writer
messages 16        the fill's search leaves out the other bank      one copy in this block
messages 17        AR as soon as a dirty copy in another colour     loads are answered with the latest write
                   reaches the write-back buffer
pipeline 14        the snoop reads bank 0 only in S1 and S2         a ReadOnce keeps the line's state
pipeline 15        the fill's second read skips colour 3            the line sits in at most one colour
pipeline 16        the hold covers only bank 0's two sets           the cache holds the latest committed store
pipeline 17        a load takes the other bank's hit                load hit in a set that does not hold the
                                                                    line
pipeline 18        a fill writes its tags into the other bank       the cache holds the latest committed store
pipeline 19        a tag write between the search's reads does      write-back of a line that the cache no
                   not send the fill back                           longer holds
pipeline 20        AR before the dirty copy found is written back   missed load answered with the wrong data
=================  ===============================================  ==========================================

With four threads the first failure that a fault reports changes from run
to run, and faults 17 and 19 are caught by explicit errors of the model,
not by a general property. To stay within five minutes the pipeline model
keeps pipe 0 and the store in colour 0 and lets pipe 1 load through colours 1
to 3 only while no store is buffered; with every request free in every colour
it passed 24 million states in 15 minutes without finishing. The message
model keeps stores in colour 0 (12.5 million states and 251 s with all four).
The copy's ``model/README.rst`` lists what each model leaves out.

Bench
-----

The bench keeps the twelve runs of the ReadOnce level and folds the new
cases into them: ``races`` starts with ``bank_select`` (sets s and s + 256
holding the same tags in opposite ways, both pipes changing bank every
cycle), ``ordering`` with ``va13_pairs``, ``aliases`` with
``snoop_each_colour`` (four colours, S, E and M, four snoop types) and
``colour_copies`` (40 fills that find their line clean or dirty in another
colour), ``resets`` with ``reset_sweep_all_sets`` (1,024 lines, a quarter of
them dirty, then every snoop must miss), and ``fills`` sweeps all 512 sets on
both pipes. Way lock is tested in sets 322 and 324 as well as 66 and 68. All
twelve runs pass in the simulator and in Verilator, in at most 4.4 s of wall
time each, and print ``FIGURE load_bytes_per_cycle 16.00``,
``load_hit_latency_cycles 4``, ``snoop_cr_latency_cycles 5`` and
``readonce_upgrades 0``.

``make size-bench-cross`` at 2a19fac:

==================================================  ===============  ===================================================
copy                                                run              first error
==================================================  ===============  ===================================================
snoop compares bank 0 only (``two_colours``)        ``aliases``      colour 2 (bank 1, set 296): ReadShared of a line
                                                                     held S: crresp 00000, expected 01000
set index {0, VA[12:5]} (``no_va13``)               ``ordering``     VA[13]: pipe 0 load of 0040a817 in set 320
                                                                     returned another line's data
load hit taken by the other bank (``other_bank``)   ``races``        bank select: pipe 1 load of 00409909 in set 200
                                                                     returned xxxxxxxxxxxxxxxx
16 KB ReadOnce RTL with its 512x64 wrapper          ``fills``        set 33 of 512 (bank 0): 1 ARs for a pipe 0 load
                                                                     of line 0, expected 0
==================================================  ===============  ===================================================

With a harmless patch in place of ``other_bank`` the target reported the run
as passed and failed, as it must.

Survivor 97
-----------

The working sign-off's mutant check left survivor 97 of this level's draw:
``entry_state[e] != ENTRY_END`` held at 0 in ``entry_open``, so no miss can
join a fill in flight. The miss then waits and looks up again, and the same
data and one AR are seen at the ports, unless the fill fails: the interface
says that an error on any beat fails every load on the fill
(``doc/interface.rst``, "Errors"). ``+test=errors`` now runs
``miss_around_failed_fill`` eight times: one fill fails on a random beat,
four loads from both pipes are accepted after its AR and before its first
beat and must get ``rsp_err``, and two loads after its last beat must get the
data of a second fill. A copy with the mutant made by hand failed it in both
simulators (first error at cycle 2237), and the level's RTL passes it.
