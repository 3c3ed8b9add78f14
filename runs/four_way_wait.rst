Four-way wait with every fill entry busy
========================================

Design review row L2 had left one form of the four-way wait open. An older load
of the store's VA[11:3] through another page still holds the store's merge while
it has no fill entry, because the block cannot yet tell that its physical line
differs. Two bench sub-tests and a second configuration of the pipeline model
were written for it, and both hung the block. The merge hand-back of row L1 did
not help, because the fill handed its store back only while another entry of
the same physical line waited in its line compare.

Failing case
------------

``+test=races`` sub-test four_way_no_entry builds the case at ``NUM_FILL`` = 3.
Two pipe 1 loads allocate fills of two other lines, and the interconnect holds
their first beats behind ReadOnce snoops that it queued ahead of their reads.
Four pipe 0 loads of a slow line take the third entry and fill pipe 0's miss
slots, so the older load (00402047) waits in the skid. The store to 00400042 is
accepted after that load, looks up through pipe 1 and waits for an entry. When
the slow fill installs, the store's unique fill takes the entry before the
load, gets its four beats, and a CleanInvalid snoop of its line is sent after
the first beat. That snoop waits for the install, the install waits for the
merge, the merge waits for the load, the load waits for an entry, and the
queued snoops that hold the two other fills cannot be sent. four_way_skid is the
same case with the older load still in the skid, because its pipe's four miss
slots hold loads of the two held fills.

The bench at a951159 (sub-tests) on the RTL of 22ede08 reported::

    four_way_no_entry 0: every fill entry busy at cycle 1414
    ERROR cycle 5264 [four_way_no_entry] pipe 1 load 00404060 tag 4 accepted at 1264 has no response after 4000 cycles
    ERROR cycle 5273 [four_way_no_entry] pipe 0 load 00402047 tag 8 accepted at 1273 has no response after 4000 cycles
    ERROR cycle 7415 [four_way_no_entry] no quiet after 6000 cycles: loads 1/2 outstanding, st_idle 0, agent 1, snoops 2, reads 2
    four_way_skid 2: every fill entry busy at cycle 25747
    ERROR cycle 29727 [four_way_skid] pipe 0 load 00402257 tag 4 accepted at 25727 has no response after 4000 cycles
    BENCH FAIL: 20 errors, stopping

The pipeline model's second configuration (``l1d_pipeline_other_page``) with the
hand-back taken out (``FAULT = 10``) reported::

    liveness property "loads are answered" violated
    41362 states, 2978064 rules fired in 25s.

Its trace reaches in ten cycles a state from which no load can be answered: the
other-page load, then the store, the second entry taken for another line with
a snoop ordered ahead of its read, the store's unique fill, and an invalidating
snoop of the line that waits for the install.

Fix
---

6652da5 drops the alias condition from the hand-back. A unique fill whose merge
is still held 31 cycles after its last beat hands the store back and installs
the line E, whatever holds the merge, and the store looks up again. The fill
buffer loses the line compare that found a waiting alias entry, and a later
commit drops the saturation of the wait counter, which can no longer be reached
and which coverage reported as a branch never taken. The bench's
interconnect model now expects E as well as M after a unique read. The
reference model needed no change, because it judges data only, and the store's
bytes still reach memory in store order.

In the passing run the fill of four_way_no_entry 0 hands its store back 31
cycles after its last beat, the waiting snoop then answers 5'b10000 (E
invalidated) at cycle 1464, the queued snoops follow, the older load gets the
freed entry, and the store takes a second unique fill and merges.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - run
     - before (RTL 22ede08)
     - after (RTL 6652da5, and its simplified counter)
   * - ``+test=races``, seed 1, four_way_no_entry and four_way_skid
     - hang, BENCH FAIL (20 errors)
     - BENCH PASS, 569 and 350 cycles
   * - ``l1d_pipeline_other_page``
     - loads, store buffer, snoops and fills not completed; 41,362 states, 25 s
     - no error; 43,493 states, 3,131,496 rules, 25 to 26 s on two threads
   * - ``l1d_pipeline`` (first configuration)
     - 145,464 states, 132 s on two threads
     - 145,464 states, 160 s on two threads; no merge is held there
   * - ``+test=random``, seeds 1 to 14, and aliases, races and ring, seeds 2 to 4
     - not run
     - BENCH PASS
   * - sign-off bench, nine runs (``--only bench -j 2``)
     - 13 of 13 items, 28 s with the build, 1.29 s of simulation (without
       the new sub-tests)
     - 13 of 13 items, BENCH PASS on every run, 31 to 38 s with the build,
       1.3 to 2.1 s of simulation
   * - sign-off coverage (``--only coverage -j 2``)
     - not run
     - lines 99.0% (1,545 of 1,560), branches 98.8% (662 of 670)

Not checked
-----------

The change was not synthesized or placed, and the release layout and its
figures (release.rst) are of the RTL before it. Gate-level simulation,
mutants and equivalence were not run. The message model was not changed, as its
second line has one fill entry.
