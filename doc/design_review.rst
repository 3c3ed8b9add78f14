Balmhorn-L1D design review
==========================

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it and
recomputed its budgets, and they reported only faults that they could show.
A second review of the corrected plan found six more cases (C1 to C6), and
two more cases (L1 and L2) came up while the RTL was written and tested. Every
fix below is in the specification and the interface document. No requirement
was eased by a fix. Cases S1 to S5 came up in the closure of the base revision
after its first release run, in its constraints, tests and records. Cases P1 and
P2 came up in the power recovery of release 1.2. Cases M1 to M5 are the review
of the plan for spare cells and a metal-only change, before release 1.3, and
cases G1 to G4 the review of the plan for the 130 MHz speed grade, before
release 1.4. Cases D1 to D5 are the review of the plan for the dual-core
derivative, before release 1.5, and cases F1 to F6 the review of the plan for
the ReadOnce change, before release 1.6. The review of the plan for the 32 KB
derivative, before release 1.7, numbered its cases G1 to G5 again; they are
named "32 KB review G1" and so on wherever they could be taken for the speed
grade's. Cases H1 to H7 are faults found at the ports after release 1.7.

The protocol models later found four more cases, which are listed with their
decisions and bench sub-tests in the specification's section on the protocol
models.

Bench runs are named as in sign-off (``+test=NAME``), with the sub-test that
drives the case after a colon. The protocol models run with ``make model``.

.. list-table::
   :header-rows: 1
   :widths: 5 9 34 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - serious
     - A snoop reads line X as E in S1, and the store head writes its bytes
       and M to X in S3. The snoop then writes I in S4 and passes no data, so
       the store is lost. A fill's tag write or victim decision can land in
       the same window.
     - From S1 to S4 every other tag or state write to the snoop's two sets
       is held. A store writes data and M in one cycle or not at all. A tag
       write to a set after a store's lookup or a fill's state read makes it
       read again.
     - pipeline model, and ``+test=races``: snoop_store_head, snoop_fill_victim
   * - R2
     - serious
     - Two loads of one parity arrive together, pipe 1 repeats C1 a cycle
       later, and a store to the same dword accepted in between is forwarded
       to the older load.
     - Each load records its older store entries at acceptance, the
       same-cycle store included, and a bit clears when its entry drains.
     - pipeline model, and ``+test=ordering``: delayed_c1_parity,
       delayed_c1_snoop
   * - R3
     - serious
     - VA 0x0000_0040 and VA 0x0000_1040 map to one physical line. Both miss
       together, both physical-tag searches miss and both install E. A later
       store through one leaves the other stale, and a snoop hits two ways.
     - After the MMU answer a fill compares its physical line with every
       other fill and write-back entry, and waits for the older one before
       its search.
     - message model, and ``+test=aliases``: alias_miss_pair
   * - R4
     - serious
     - Two cores store to one line. Each one's snoop reaches the other between
       its first R beat and its install, the fill is dropped or installed S,
       and the pattern repeats, so no store completes.
     - A unique fill merges the head store and installs M. A snoop between
       the first R beat and the install waits for the install. The
       interconnect never holds a burst behind a snoop.
     - message and pipeline models (deadlock and progress), and
       ``+test=races``: contend_fill
   * - R5
     - serious
     - The interconnect holds AWREADY while it snoops a line whose write-back
       has AWVALID up. Cancelling the write would drop AWVALID, which AXI
       forbids, and a fill waiting for its B response waits for ever.
     - A write-back is cancelled only while AWVALID is low. With AWVALID up
       the snoop gets the data without PassDirty and the write completes. A
       fill waits for B or the cancellation.
     - message and pipeline models, and ``+test=races``: awready_hold,
       snoop_wb_before_aw
   * - R6
     - serious
     - The ring locks both ways or disables allocation. A store miss retries a
       unique fill that can never install, and the store port stalls for
       good. With forwarding off, a load reads old bytes under a buffered
       store.
     - With no way to allocate, a shared fill answers without installing and
       a unique fill merges the store and goes to the write-back buffer. The
       way lock bars only new allocations. With forwarding off a matching
       load waits for the store to drain.
     - ``+test=ring``: alloc_off, way_lock_0, way_lock_1, way_lock_both,
       fwd_off
   * - R7
     - serious
     - A store to an unmapped page or a fill with an RRESP error has no way to
       report, and a write-back with a BRESP error loses data silently. A line
       filled E from a read-only page takes a store unchecked.
     - ``st_err_valid``, ``st_err_code`` and ``st_err_addr`` report dropped
       stores and write-back errors. The MMU answer carries write permission,
       and a line is writable only when E or M on a writable page.
     - ``+test=errors``: load_fault, store_fault, store_read_only,
       rresp_load, rresp_store, bresp_writeback
   * - R8
     - moderate
     - Both pipes hit every cycle on split parities, so a missed load never
       gets a response slot. Its fill never installs, and after ``NUM_FILL``
       such misses every entry is held.
     - A fill that has waited four cycles for a slot takes one by force.
     - ``+test=ordering``: dual_hit_over_misses
   * - R9
     - moderate
     - ``ring_rst_n`` falls while the ``clk`` side captures the ring payload,
       so the way lock and enables take a mix of old and reset bits. A ring
       access just after the reset is lost silently.
     - Payload registers are loaded synchronously and not cleared by the
       other side's reset. The interface document gives the ring's access
       delay after reset.
     - ``+test=resets``: ring_reset_each_cycle, core_reset_each_cycle,
       and the crossings check in sign-off
   * - R10
     - serious
     - A 0.5 ns lead of the SRAM clocks is itself 0.5 ns of skew on every path
       into a macro, so skew reaches 0.9 ns against 0.6. Hold on the macro
       inputs still misses by 0.33 ns at slow.
     - The lead is at most 0.2 ns, skew is counted over every clock pin, the
       registers stay within 0.3 ns of their mean, and a delay cell is
       budgeted for each of the 924 macro inputs.
     - skew and insertion script on the routed layout, and sign-off hold slack
       at slow and fast
   * - R11
     - moderate
     - The physical-tag macro is slower than the virtual-tag figure used for
       it, and the snoop S3 path (read, compare, long wire, merge) keeps
       only 0.5 to 0.7 ns. The data path slack came from the fastest table
       entry.
     - The matches are registered in S2 and S3, the merge sits beside the
       physical-tag channel's mouth, S3 has its own budget row, and the data
       path is budgeted at 6.83 ns.
     - placed and routed timing at slow, with the snoop S3 path reported by
       name
   * - R12
     - moderate
     - ``NUM_FILL`` set from the synthesized count misses the placed size by
       about 2,400 cells of tree leaves, hold cells, ties and port buffers.
     - ``NUM_FILL`` is set from the placed count, with the tree and hold cells
       estimated, and the cell estimate carries those rows.
     - cell counts at the first synthesis and the first placement, in runs/
   * - R13
     - minor
     - C3 from the west tag channel through the odd read bank to ld0's pins is
       about 4.3 mm, beyond a 3.5 ns budget.
     - C3 is budgeted at 4.5 ns, with the parity multiplexer at the base of
       the spine.
     - placed timing at slow, with the C3 path reported by name
   * - C1
     - serious
     - An older load waits in the skid or repeats C1 while a younger store to
       its bytes reaches the head and writes the array, so the older load
       returns the younger store's data.
     - A store entry marks the older loads whose data are not yet decided,
       and it writes the array or merges into a fill only after each of them
       has hit, been fully forwarded or been answered.
     - pipeline model, and ``+test=ordering``: skid_younger_store
   * - C2
     - serious
     - A store upgrades a shared line. Its bytes merge into the unique fill
       and it leaves the buffer, and a younger load then hits the stale
       shared copy before the install, so it misses the store's bytes.
     - An upgrade invalidates its own copy in all three tag arrays when its
       fill is allocated, so later loads miss and join the fill.
     - message model, and ``+test=races``: upgrade_window
   * - C3
     - serious
     - A snoop that meets a fill after its first R beat waits for the install
       while it still holds its two sets. The install needs a tag write to one
       of those sets, so both wait for ever.
     - A waiting snoop releases its sets and starts again at S1 once the fill
       has installed, moved to the write-back buffer or ended without
       installing.
     - message and pipeline models, and ``+test=races``: snoop_wait_install
   * - C4
     - serious
     - The interconnect orders another master's ReadUnique after this block's
       fill but delivers the snoop before the first R beat. The block answers
       a miss and then installs the line, so two caches hold it and a store
       is lost.
     - The interconnect sends such a snoop only after the block has accepted
       the fill's first R beat. The integration notes state the duty.
     - interconnect model in every bench run keeps the rule, and the message model
   * - C5
     - moderate
     - Port delays counted from the clock pin at one level and from the
       registers at the other differ by the insertion delay (up to 2.7 ns),
       so a path across the boundary fails at the top.
     - Port delays count from the mean clock arrival at the block's
       registers, and the top aligns its clock to that mean.
     - sign-off port budgets and skew at the port registers on the routed
       layout
   * - C6
     - serious
     - Both pipes poll a flag every cycle while fewer than six stores are
       buffered, so the head never gets a free slot and the flag's store
       never drains. With forwarding off the polling loads wait for it, and
       the core hangs.
     - The head takes a slot by force after eight cycles of waiting, and at
       once when a load waits for a buffered store.
     - pipeline model, and ``+test=ordering``: poll_store_fwd_on,
       poll_store_fwd_off
   * - L1
     - serious
     - Found while the RTL was written. A load through mapping B is older
       than a store through mapping A to the same physical line. The store's
       unique fill may merge only after that load is answered, and the load's
       fill waits for the unique fill in its line compare, so neither moves.
     - When the store has not merged 31 cycles after the last beat, the fill
       hands the store back and installs the line E without it. The store then
       looks up again and hits.
     - ``+test=aliases``: alias_merge_handback
   * - L2
     - serious
     - Found by random bench runs. A store's merge waits for an older load of
       another line that is parked on its fill. The interconnect rightly holds
       that fill's data behind a snoop it has ordered first, the block cannot
       take that snoop while an earlier snoop waits for the merge's install,
       and nothing moves. The same holds for an older load of the store's
       VA[11:3] in another page that has no fill entry yet: the store's unique
       fill takes the last entry, the interconnect holds the first beat of the
       other two behind snoops queued after the waiting one, and the load never
       gets an entry (or never leaves the skid when its pipe's miss slots hold
       loads of those fills). The bench hung in both forms, and so did the
       pipeline model with a second fill entry.
     - A store waits only for older loads that could read its bytes, not for
       loads with another VA[11:3] or loads parked on a fill of another
       physical line. A unique fill whose merge is still held 31 cycles after
       the last beat hands the store back and installs the line E, as for L1,
       whatever holds the merge. The store looks up again.
     - ``+test=races``: four_way_wait, four_way_no_entry, four_way_skid, and
       the pipeline model's second configuration (runs/four_way_wait.rst)
   * - S1
     - serious
     - The reset exceptions (``set_max_delay`` and ``set_false_path -hold``
       from ``rst_n`` and ``ring_rst_n``) stood in the constraints of both
       modes. Their reason, that each reset reaches only its synchronizer,
       fails in scan shift, where ``scan_mode`` takes both resets to every
       register, so the exceptions hid the recovery and removal checks of
       5,748 reset pins (11,496 of the 11,590 excepted endpoints).
     - The exceptions are read in the functional mode alone. Scan shift holds
       both resets inactive by case analysis, as the scan shift procedure and
       its simulation do. Excepted endpoints fell to 94.
     - sign-off timing group (runs/reset_exceptions.rst), ``make scan-shift``
   * - S2
     - serious
     - The functional constraints took the port budgets from two environment
       variables. A sign-off, view or tool session that forgot them, or
       inherited them from another shell, timed the wrong revision's budgets
       without a word. The layout's scan setting came from the environment
       too.
     - Each revision has its own functional constraint file with its budgets
       written in it (``constraints/l1d_func.sdc``, ``l1d_eco_func.sdc``), and
       each sign-off configuration, flow and view names its own. The scan
       setting of the layout stages is a Tcl variable of the layout session.
     - sign-off ``sdc`` check of each revision, and the hand-off views'
       Liberty check
   * - S3
     - moderate
     - The victim choice was left free by the specification, so a mutant
       that stopped pipe 1's hits from updating the LRU bit survived, as did
       six mutants that changed only when a freed entry, an answer slot or a
       ring setting takes effect.
     - The specification states the replacement order that the LRU bit
       gives, the answer slot timing, the fill entries in flight and that a
       ring reset cutting a transfer brings nothing. Each is tested at the
       ports.
     - ``+test=fills``, ``+test=ordering``: drain_at_acceptance,
       ``+test=resets``: ring_reset_cuts_transfer (runs/mutants.rst)
   * - S4
     - moderate
     - The release run's clone had no locked limits beside it, so sign-off's
       ``lock`` check was not applicable there, and the released figures were
       never compared with the locked file.
     - The release run is made from a clean clone placed beside a copy of the
       locked limits, and its record says that ``lock`` was compared.
     - release run (runs/release.rst)
   * - S5
     - moderate
     - Sign-off's IR drop check fed each TopMetal2 supply stripe along its
       whole length. The top level can join the stripes only at the block's
       west and east edges, because the abstract blocks both top metals over
       the block, so the drop was read about half too low.
     - Sign-off feeds each stripe at its two ends, as the top level will. The
       worst rail read 0.32% in place of 0.15%, well inside the 3% limit.
     - sign-off ``ir`` check of both revisions
   * - P1
     - serious
     - The block drew 37.48 mW on the workload against the goal of 36.0 mW,
       and the records put the flip-flops' 14.7 mW down to the RTL without
       a measurement of the 37 clock gates. Measured, the gates worked, but
       2,340 registers that load on an enable were on the free clock
       (10.9 mW, and 5.1 mW in the tree that drove them), and the store and
       read data buses kept the data pins of 1,640 gated registers toggling
       between transfers.
     - Every group of 16 or more flip-flops that loads on one enable held in
       under a tenth of the workload's cycles has its own gate (85 in all),
       and both buses are held at zero between transfers. The rule and the
       list are in the specification's section on clock gating. Power fell
       to 25.95 mW.
     - sign-off ``power`` and ``equiv`` of both revisions, ``+test=workload``
       (runs/clock_gating.rst)
   * - P2
     - moderate
     - Placement moved the 119 ``ring_clk`` registers from the ring pins on
       the west edge to the south band, so the ring tree crossed the block
       (0.90 ns at slow, against 0.36 ns before).
     - The ring registers are fenced in a region beside the ring pins. The
       ring tree reaches them in at most 0.49 ns at slow, with 0.10 ns of
       skew.
     - sign-off ``clocks``, ``make signoff-clock-tree`` (runs/clock_gating.rst)
   * - M1
     - serious
     - A stage that resynthesizes the patched RTL and maps the changed cone
       onto spares, with the new term on the counter's increment, changes the
       fan-in of all 32 counter bits (about 95 cells with the incrementer)
       between two syntheses whose gate names differ, far beyond the few
       XOR2s of the nearby groups.
     - The term goes on the next state of ``snoop_hit`` in the snoop unit, so
       one register's input changes, and the stage is a netlist edit: one
       spare AND2 in front of that register's next state, fed from
       ``invalidate``. The resynthesized patched netlist is only what
       equivalence compares with.
     - the metal stage's record of the spare and nets; sign-off ``equiv`` and
       ``rtl`` on both metal levels; ``make metal-equivalence``,
       ``make eco-metal-equivalence``
   * - M2
     - serious
     - Spares placed after global placement land behind the ``dont_touch``
       trees of ``rst_n`` and ``scan_en``, whose leaves have 20 and 23 free
       slots for 45 to 190 spare flip-flops, so a ninth load breaks the
       fanout limit of 8, and a spare flip-flop with its scan enable tied low
       breaks its chain in shift.
     - The groups are placed, fixed, after the wire-length placement and
       before the reset and ``scan_en`` trees, the scan stitch and the clock
       tree, which then include them.
     - sign-off fanout and slack on the new base; ``make scan-shift`` through
       every chain; the floorplan check's spare grid
   * - M3
     - moderate
     - The cone-by-cone proof pairs registers one to one with the synthesized
       netlist, and an unused spare flip-flop has no partner, so no level with
       spares could pair every register.
     - The proof leaves out unused spare cells only after checking that their
       outputs reach only open nets and scan data pins, and prints how many.
     - ``make eco-equivalence``, ``metal-equivalence`` and
       ``eco-metal-equivalence``; ``tests/cases/equivalence``, where a spare
       that drives a register fails
   * - M4
     - moderate
     - A reach of 100 um needs about 190 groups (8.5% of the cells, past the
       floorplan's utilization band), while about 2% gives about 45 groups on
       a 205 um grid, twice the detour that the slack was derived for.
     - The count and the pitch are chosen together (200 um, 63 groups, 2.6%
       of the cells), and the plan derives the longest detour's cost at slow
       (about 0.9 ns for 320 um out and back) and the utilization (52.4%).
     - the floorplan check (utilization, spare grid) on the new base; the
       metal stage's timing of the changed path at slow and fast
   * - M5
     - moderate
     - The router moves wires already in place, clock trunks included (34
       clock nets changed in an earlier trial), so a new net to a spare can
       change more masks than needed and shift sink arrivals with no check
       failing.
     - Only the changed nets are routed, with every clock net and every
       unchanged signal net held as special wiring; the stage stops if a held
       wire changed, and the metal change check lets wires differ only on
       nets whose connections differ and lists the masks.
     - ``scripts/check_clock_tree.py`` (sinks within 10 ps) and
       ``scripts/check_clock_wires.py`` on both metal levels;
       ``scripts/check_metal_change.py``; sign-off ``frozen`` base layers
   * - G1
     - serious
     - Putting the snoop split behind a top-level parameter that only the
       130 MHz level's synthesis sets fails: sign-off's testbench and RTL
       checks run the default, so equivalence compares a netlist with CR in
       S6 against RTL with CR in S5. The edit would also change the frozen
       RTL of the four 115 MHz levels, and the counter patch would no longer
       apply beside the rewritten stage logic.
     - The frozen RTL, testbench, models and the four levels' design files
       stay as they are. The split is a second patch
       (``eco/snoop_split.patch``), applied after the counter patch to the
       copy that ``l1d_130`` alone builds from and that its design file
       names. Its testbench expects CR 6 cycles after the AC transfer. The
       four levels' synthesized netlists and routed DEFs are compared with
       release 1.3's digests.
     - sign-off of ``l1d_130`` (bench, coverage, mutants, equiv, rtl) on the
       copy; ``make speed-bench-cross`` (the patched testbench fails on the
       unsplit copy, on CR timing); ``make release-digests``
       (``runs/release_1_3.sha256``)
   * - G2
     - serious
     - On each data macro 12 to 17 DOUT pins lie beside the channel mouth,
       which has no rows, so their read-bank registers stood up to 189 um
       away (about 45 fF). With such a load and a register 0.1 ns early of
       the mean, the data read keeps about +0.14 ns, not +0.31 ns.
     - A strip of two rows along each data macro's pin edge, through the
       mouth, closed to every other cell; each register fixed in front of its
       pin. Each data macro's clock leads its read-bank registers by 0.15 to
       0.25 ns, set after the tree and set again by a scripted ECO on the
       routed layout (``flow/lead_eco.tcl``), and reported by the clock-tree
       check. The specification gives the data-read row per class of bit.
     - placed and routed timing at slow of the read-bank endpoints by class
       (``make timing-classes``); ``scripts/check_floorplan.py`` (read_strip,
       failing cases in ``tests/cases/floorplan``);
       ``scripts/check_clock_tree.py`` (per-macro lead, failing cases in
       ``tests/cases/clock_tree``); global-route overflow with the strips
   * - G3
     - moderate
     - The plan said that a fill writing the tags while a snoop is in the new
       stage is seen by the snoop's compare. No fill can write the snoop's
       sets then. Following the sentence invites a shorter hold, and a fill
       could then evict the line between the snoop's read and its write, so
       the snoop invalidates the new line and sends overwritten data.
     - The stages are written out (S3 raw colour-1 tags, S4 compare and
       tracker, S5 tag writes, S6 CR, S7 first CD beat), the hold covers S1
       to S5, and the sentence is gone. The pipeline model ran with S0 to S7
       before the RTL changed.
     - ``make speed-model`` (no counterexample) and
       ``make speed-model-faults`` (faults 11 and 12 shorten the hold by S3
       and by S4, and each is caught); ``+test=snoop_hold`` in the patched
       testbench (a fill, a store and an install to the snoop's set in every
       cycle from S1 to S5, and on either side)
   * - G4
     - minor
     - Release 1.3 already used most of the die's room, and a utilization of
       52% leaves nothing for the faster repair and the new stage.
     - The band of 50 to 54% is stated: at most 715,690 um2 of standard
       cells, about 4.8% more than release 1.3's. Power is derived (about
       30 mW at 130 MHz) against the 36.0 mW goal.
     - the floorplan check's utilization on the routed layout; sign-off power
   * - D1
     - serious
     - The core-side inputs have no port registers of their own: they go
       straight into the load pipes' skid entries and the store buffer's
       entries and head. With the store buffer 0.5 mm in from the pins,
       ``st_req_valid`` to the store head (+0.23 ns on the ECO layout at the
       final budgets) takes about 120 fF more of Metal3, about 0.15 ns at
       slow, and keeps no margin.
     - Every first register behind a port stands by its pin: the skid entries
       and the whole store buffer by the west-edge pins, only the C1 and C2
       logic towards the tag channel's mouth. C1 is counted from the pins
       (about 2.2 mm). The port row gives 4.10 ns on the core side and
       3.70 ns on AXI4 and ACE. The MMU port's registers stay in the fill
       buffer, about 1.6 mm from their pins, with about 2.9 ns of room.
     - placed timing at slow by class on the floorplan trial, with the
       core-side input and MMU classes (``runs/dual_floorplan_trial.rst``);
       where the units stand (``scripts/unit_places.py``); sign-off port
       budgets and slack of ``l1d_dual``
   * - D2
     - moderate
     - Placing the fill buffer between the odd and tag mouths moves the fill
       entries, the first registers behind ``axi_rdata`` with ``axi_rvalid``
       on their gate enables, from about 0.4 to 1.05 mm from the R pins. That
       class missed by 57 ps before sizing at the final budgets, and 160 fF
       more costs about 0.2 ns.
     - The fill entries stay by the R pins, and a short install row is
       answered by buffering and sizing or by the column order under trial.
       The trial fenced them by the R pins and found the overflow grew from
       1 to 18 gcell edges while the gate-enable class lost 0.15 ns, so the
       layout leaves them unfenced, about 0.6 mm north of the R pins, where
       the class keeps +0.77 ns at global route.
     - placed timing at slow of the AXI4 gate-enable class and the install
       class on the trial, with and without the fence; sign-off slack
   * - D3
     - minor
     - The C3 row gave 2.5 mm, but the way multiplexers stand at the DOUT
       pins, so the hit way goes out along the channel and the data come
       back: about 3.4 mm. The base's C1 row was quoted as 1.2 mm against
       1.7 mm in the specification.
     - C3 is stated as about 3.4 mm, under the base's 4.3 mm and within the
       4.5 ns row; the base's C1 figure is 1.7 mm.
     - placed timing at slow of the C3 class on the trial
   * - D4
     - minor
     - A core of 1,600 by 1,820 um rounds up to 424 rows, and with the base's
       margins the die is 2,991,256 um2, over the 2,990,170 um2 limit.
     - The core is 3,792 sites by 423 rows (1,820.16 by 1,598.94 um), the die
       1,840.32 by 1,621.62 um (2,984,300 um2). The column (1,561.7 um of
       macros and channels) fits with 18.62 um between the groups.
     - sign-off die-area goal; the floorplan check's column, utilization
       band and aspect
   * - D5
     - minor
     - In the other column order the tag channel's centre is near
       y = 1,408 um, and a 654 um pin span centred there passes the core's
       top and the ring and scan pins.
     - For that trial the core-side pins end just south of the ring and scan
       pins, and the record gives their offset from the tag channel.
     - ``runs/dual_floorplan_trial.rst`` (offset 268.75 um)
   * - F1
     - serious
     - The plan took the edit as the difference between the synthesized
       netlists of the counter-patched and the ReadOnce-patched RTL. Their
       gate and net names do not exist in the routed database of
       ``l1d_eco_metal``, and copying whole cones would duplicate the
       physical-tag compare onto the macro's output nets.
     - A table of changed registers with the term at each D pin, derived
       from the patch (``eco/readonce_edits.tsv``). The readers of
       ``make_invalid`` take one shared qualifier on its output instead of a
       copy of each cone. PassDirty's term includes ``tag_hit``, so a
       write-back entry with AWVALID low still passes dirty.
     - ``make readonce-edit-table`` (the proof of the unedited netlist fails
       at exactly the 14 registers of the table); ``make
       readonce-equivalence`` and sign-off's equiv and rtl after the edit
   * - F2
     - serious
     - A new ReadOnce register on an ungated leaf samples AC every cycle. A
       ReadShared hits an E line while the interconnect holds a ReadOnce on
       AC with ``ace_acready`` low, the register reads ReadOnce, the tag write
       is skipped and the line stays E while the requester installs it
       shared. Adding the enable as a multiplexer puts ``ace_acvalid`` on a
       1.5 to 1.9 mm path in the ACE input class, whose worst path keeps
       +0.044 ns.
     - No new register. The unused code 01 of ``invalidate`` and
       ``make_invalid``, loaded on the request clock gate's clock at the AC
       transfer, takes ReadOnce, their D stays a decode by the ACE port
       registers, and the readers of ``make_invalid`` are qualified by
       ``invalidate``.
     - ``+test=readonce``: ``readshared_readonce_waiting`` (the line ends S);
       fault 12 of the pipeline model; the ACE input class in the level's
       sign-off
   * - F3
     - moderate
     - A new clock sink forces its leaf net to be rerouted, which the ECO
       route rejects (clock nets held as special wiring), and leaves carry
       6.9 of 8 sinks on average, as do the reset and scan-enable trees.
     - With no new register no sink is added, and the clock, reset and
       scan-enable trees and the chains keep every sink and wire.
     - the clock wire check and the 10 ps sink check against the start;
       sign-off ``[frozen]`` clock_tree
   * - F4
     - moderate
     - The count of upgrades before the change would come from a failing
       run, because the ReadOnce bench expects 5'b11001 and a kept M line on
       the counter-patched copy, and putting the workload into the
       counter-patched bench would change the bench of three released
       levels.
     - The workload is in the ReadOnce patch. The count before the change
       comes from the same stimulus on the counter copy's RTL, outside
       sign-off, with the model's ReadOnce rows set to the sharing behavior
       (``+readonce_shares``).
     - ``make readonce-upgrades`` prints both counts; release 1.5's digests
       hold the six released levels
   * - F5
     - minor
     - The section used the 130 MHz level's stages (tag write in S5, hold S1
       to S5) and asked for a longer hold. At 115 MHz the tag write is in
       S4, the hold S1 to S4 and the data reads in S4 and S5, and a longer
       hold would put a second register on the race-tracker merge path into
       the edit.
     - The 115 MHz stages are stated, with no longer hold. The one-instant
       rule of the CD beats stays as a bench assertion.
     - ``+test=readonce``: ``readonce_store_waiting`` (stores waiting from S1
       to S6, the four CD beats equal one snapshot); fault 11 of the
       pipeline model
   * - F6
     - minor
     - Stitching a new register into the nearest chain can give 728 against
       726 flip-flops, past the plan's balance of one flip-flop, which the
       5% check does not catch.
     - Moot with no new register. The chains stay as built.
     - the scan shift check's chain lengths on the level

Derivative with other memories: 32 KB per core
----------------------------------------------

Cases G1 to G5 of this section are the review of the plan for the 32 KB
derivative ``l1d_32k``, before release 1.7, and are cited as the 32 KB
review's, apart from the speed grade's G1 to G4 above. The reviewer had the
requirements, the plan, the specification's pipeline and budget tables, the
RTL of the snoop, fill buffer, array controller, load pipe, race tracker and
read bank, the three patches, the floorplan and power scripts, the run
records and the kit's SRAM views. The macro areas, the data-read arithmetic,
the snoop's two reads over four colours, the fill's colour search and stale
rule, the install order, victim choice and way lock, the race tracker, the
reset sweep against the ring bound and the power estimate held.

.. list-table::
   :header-rows: 1
   :widths: 5 9 34 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - G1
     - serious
     - The virtual-tag row of the first plan took +1.79 ns from the
       specification's budget table rather than a measured class. The class
       measured +0.89 ns on ``l1d_dual`` and about +1.0 ns on the ECO layout.
       A 512x64 tag copy reads 1.26 ns later than a 256x64 (6.48 against
       5.22 ns at 0.107 ns and 10 fF, 1.33 ns derated), which leaves the class
       between about -0.4 and +0.1 ns, under the flow's 0.25 ns margin, and
       the load path has no stage to spare.
     - Every tag array is two banks of the base's macros selected by VA[13]:
       four 256x64 for the two copies and two 256x48 for the physical tags. A
       load reads the bank of its VA[13], both banks are compared side by
       side, and the registered VA[13] picks the hit bits after the compare.
       Ten macros of 1,570,207 um2, with the outline, size and die limit
       derived again before the limits were locked.
     - trial synthesis and placement; the virtual-tag class at slow at
       placement and global route (``make LEVEL=l1d_32k placed-classes``);
       the bench's cross run on a copy whose loads take the other bank's hit
       (``tests/cases/size_32k/other_bank.patch``)
   * - G2
     - moderate
     - The C3 row said "within the row" with nothing measured behind it. The
       class keeps +1.006 ns over about 4.3 mm on the ECO layout. With the
       macros placed by the flow's rules the worst route, from pipe 0's hit
       way to the far end of the odd channel, back to the parity multiplexer
       and on to ``ld0_``, grows to about 5.4 mm, and at the base layout's
       delay per length C3 ends near -0.6 ns.
     - C3 is budgeted from the measured class. The floorplan kept must hold
       it at placement with the flow's 0.25 ns margin, with the parity
       multiplexer and merge at the spine's foot between the read banks and
       buffering on Metal5, or else the other arrangement is taken.
     - the C3 class at placement and global route in the floorplan trial
       (``make LEVEL=l1d_32k placed-classes``); sign-off slack of the level
   * - G3
     - moderate
     - The size estimate was short. The array controller's 256 LRU bits take
       about 3,000 of its 3,640 cells, so 256 more bits add about 3,000 cells
       against the plan's 1,300 for everything, and the larger spare grid
       adds about 400. At 52% and 1.6:1 the die then comes to 4.38 to
       4.39 mm2 against a limit of 4.40 mm2.
     - About 39,500 cells other than spares and about 1,400 spares, about
       41,000 and 750,000 um2 as placed. The ceiling is 82,000 cells, and the
       die limit of 4,650,000 um2 comes from the ten macros and that
       estimate, with room for about 6% more cells at 52%.
     - the trial synthesis's count per unit and the cell breakdown; sign-off
       size; the floorplan check's utilization on the placed die
   * - G4
     - minor
     - The hold-cell count took the second physical-tag bank as a 64-bit
       macro, 136 inputs against 104.
     - With ten macros the address, data and mask inputs are 1,304 (552 on
       the data macros, 544 on the virtual tags, 208 on the physical tags),
       380 more than the base's 924.
     - the hold-cell count in the cell breakdown of the level
   * - G5
     - minor
     - The stack height left out the 10 um halo between the pairs, the spine
       left out the flow's stack margin of 64.8 um (898 um, not about
       1,000), C1 to the far end of the odd channel is about 3.0 mm rather
       than 2.1, and only the 1024x64 needs a new wrapper.
     - The dimensions are derived from the flow's margins for the ten-macro
       floorplan: stacks of 1,140.48 um with the halo, a south band of about
       530 um, a spine of about 970 um, C1 up to about 3.0 mm within its
       +4.10 ns. One new wrapper, ``l1d_sram_1024x64``.
     - ``scripts/check_floorplan.py`` against the plan's figures; the C1
       class at placement

Port rules after release 1.7
----------------------------

Cases H1 to H7 are faults found at the ports after release 1.7, each against a
rule of the interface document or of the AMBA AXI specification. Each was
present at every level built from the RTL of release 1.7, H4 showed at the
clock ratios of ``l1d_130``, H6 only with five or six fill entries, and H7 only
while the slave takes at most one AR in every 30 cycles. The fixes are in the RTL of
every level, and each case has a test in the extra bench that fails on the RTL
before the fix.

.. list-table::
   :header-rows: 1
   :widths: 5 9 34 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - H1
     - serious
     - A fill evicts a dirty victim while the slave asserts AWREADY only in a
       cycle with WVALID high, which AMBA AXI, A3.3.1 allows. W started only
       at the AW transfer, so AWVALID stayed high with WVALID low for good,
       and every later fill with a dirty victim, the snoops waiting for its
       install and the store buffer stopped.
     - The W burst starts with AWVALID, and the next write waits for both the
       AW and the last W transfer. The interface document's write-back rule
       says so, and the snoop rows for a write whose AWVALID is up hold
       whether or not its W beats have gone.
     - ``+test=wvalid_first`` (extra bench); the locked testbench's runs
   * - H2
     - moderate
     - A store's unique fill gets IsShared on its R beats and hands its store
       back. The fill took IsShared and installed S, so a ReadShared answered
       5'b01000 and the store asked for a second unique fill.
     - A unique fill ignores ``axi_ruser``, as the interface document says,
       and the hand-back installs E.
     - ``+test=handback_exclusive``
   * - H3
     - serious
     - Three misses parked on pipe 0 with their data held, then a hit on
       pipe 0. The slot reservation assumed a load entering C2 in every
       cycle, so the hit waited for a fill and a fourth miss never parked,
       against the four slots and the four-cycle hit latency.
     - The reservation counts the load that enters C2 at the edge.
     - ``+test=four_miss_slots``
   * - H4
     - moderate
     - With ``clk`` at 7.69 ns and ``ring_clk`` at 40 ns, or at 8.70 and
       53 ns, captures 16 ring periods after a snoop hit read the counter
       without it. The ring side kept a staged counter only if it still saw
       the request two edges later, while the ``clk`` side dropped it three of
       its own edges after taking the settings.
     - The ring side takes the counter at the edge where it sees the request,
       from a payload register that has no reset and loads only at the edge
       that raises it. The interface document gives the range of
       ``ring_clk`` periods (15 ns and up) over which the bounds hold.
     - ``+test=ring_counter`` at 7.69/40 ns (``l1d_130``) and 8.70/53 ns
       (every other level); the same test from 15 to 80 ns at both clocks
   * - H5
     - minor
     - Two write-back errors pending at once, after a store report held the
       port, were reported entry 0 first instead of in the order of their B
       transfers.
     - The older pending error is remembered and reported first.
     - ``+test=writeback_error_order``
   * - H6
     - serious
     - With ``NUM_FILL`` at 5 or 6, both pipes missing on lines that meet in
       one set, a fill entry waiting for the array sequencer was passed by
       every lower-numbered entry that reached it later, and its loads were
       never answered. No delivered level has 5 or 6 entries.
     - The sequencer takes the oldest entry that is ready, by allocation
       order, for searches and installs alike.
     - ``+test=fill_order`` (extra bench, at the level's count); ``make
       fill-order`` at 5 and 6 entries
   * - H7
     - serious
     - Both pipes missing on lines that meet in one set while the slave
       asserts ARREADY in one cycle of every 144, which AMBA AXI, A3.2.1
       allows. Entries 0 and 1 came back to their AR step before each
       ARREADY and took every AR, so entry 2 never sent its AR and its loads
       were never answered, at every ``NUM_FILL`` from 3 to 6.
     - The AR goes to the oldest entry that may send one, by allocation
       order, as at the MMU and the array sequencer.
     - ``+test=ar_rate`` (extra bench, at the level's count); ``make
       fill-order`` at 4, 5 and 6 entries
