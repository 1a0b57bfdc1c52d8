=============
Design review
=============

The plan was reviewed before any design work by reviews that had only
the requirements and the plan. Each one worked concrete cases through the
plan and reported only faults that it could show with a failing case.
DR-1 to DR-22 come from the first round, DR-23 to DR-28 from a second
reading of the plan. DR-29 to DR-32 are gaps in the tests and proofs that
the mutant and coverage reports and a review of the flow showed after the
RTL freeze, and their fixes are in the tests, the equivalence jobs and
the interface description, with no RTL change. Every other
fix below is in the specification. The last
column names the testbench run (``+test=NAME``), model test or layout run
that covers the case. The status is that of the bench, model and
layout runs at the RTL freeze (see the README).

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 26 18 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - DR-1
     - Twelve 28-bit sums and eleven wider fields cannot each sit inside one
       64-bit slice word.
     - serious
     - A field may run from word 0 into word 1 of the same macro, with its
       carry registered. Bit map in the specification, section "Object
       records".
     - ``limit`` (sums near 2^28, counts near 65,535, x at 0 and 2047);
       item-7 loop slack report
     - passes; loop slack 1.33 ns
   * - DR-2
     - An object at 65,000 pixels takes a 600-pixel run. Word 0 is
       overwritten before the limit is seen, or a same-cycle compare steers
       256 DIN bits.
     - serious
     - Pixel count in word 0, registered limit test, old record to the
       feature buffer before any write.
     - ``limit``; loop slack report
     - passes
   * - DR-3
     - Closes at line end block the one-object scorer for 15 x 42 cycles, so
       sustained throughput falls to 0.78.
     - serious
     - A close only queues the label (depth 32), and the scorer fetches the
       record when free.
     - ``workload`` (``FIGURE sustained_throughput``)
     - passes
   * - DR-4
     - A stale root folds A into B after B was folded into A, so the links
       form a cycle and sums count twice.
     - serious
     - Each previous run is resolved again for each current run, and link
       reads see every earlier link write.
     - ``shapes`` (the P1 to P3 frame, the W bottom giving one result of 13
       pixels, the 4x6 frame); model tests
     - passes
   * - DR-5
     - 137 objects on one line and 120 new dots on the next need label 257,
       and a waiting matcher deadlocks.
     - serious
     - A run that finds the run list full or no free label is dropped,
       counted and flagged.
     - ``overflow``
     - passes
   * - DR-6
     - Long result back-pressure makes a latency check fail by construction.
     - serious
     - The latency bound holds while ``m_axis_tready`` is high, and only
       such runs print the figure.
     - ``backpressure`` (results checked, no latency figure)
     - passes
   * - DR-7
     - An 80 um gap in the record block gives 333 tracks for about 525
       wires.
     - serious
     - A 200 um gap with the record block flush east.
     - floorplan check; congestion at the first global route
     - floorplan check passes; the first global route leaves one track over by the record block, which detailed routing clears
   * - DR-8
     - Runs at x = 0 wrap in 11 bits and do not touch, and width 2048
       wraps the x counter.
     - minor
     - Overlap in 12 bits, width 0 or above 2048 refused, a line ends at
       the configured width.
     - ``shapes`` (x = 0 and 2047), ``config``
     - passes
   * - DR-9
     - A signed 16 x 16 bias multiplier reads 40,000 pixels as negative.
     - minor
     - Signed 16 by unsigned 16.
     - ``limit`` (objects above 32,768 pixels)
     - passes
   * - DR-10
     - A closed label reused on the next line would take the old record
       through the bypass.
     - minor
     - ``INIT`` takes a zero operand and never the bypass.
     - ``shapes``
     - passes
   * - DR-11
     - A reset of the pass-through breaks its two-cycle latency.
     - minor
     - No reset on either stage.
     - ``reset`` (``FIGURE passthru_latency``)
     - passes
   * - DR-12
     - A configuration beat inside a run leaves a run that belongs to no
       live object.
     - minor
     - Either ends the line as if ``tlast`` had come, with a flag.
     - ``config``
     - passes
   * - DR-13
     - The core and die aspect, the east margin and the coefficient macro's
       supply band were off.
     - minor
     - Core and die recomputed, record block flush east, straps placed from
       each macro's pins.
     - floorplan check; sign-off macros and grid checks
     - passes
   * - DR-14
     - The cell estimate left out about 4,000 placed cells.
     - minor
     - Rows added, ``LANES`` set from the placed count.
     - first synthesis and placement counts in ``runs/``
     - done, ``runs/first-synthesis.rst``
   * - DR-15
     - A free ``scan_mode`` in the functional constraints puts ``rst_n`` on
       every flop.
     - minor
     - Case analysis holds ``scan_en`` and ``scan_mode`` at 0 in ``func``.
     - sign-off sdc and crossings checks
     - passes
   * - DR-16
     - A fetch right after an update of its label skips its reads and loads
       stale capture flops.
     - serious
     - The feature buffer loads through the bypass.
     - ``shapes`` (one object followed by an empty line, one ending on the
       last line)
     - passes
   * - DR-17
     - Holding ``tready`` for every pixel in flight stops the input whenever
       one run waits.
     - serious
     - Only entries that beats in flight can still push are counted.
     - ``workload``, ``peak``
     - passes
   * - DR-18
     - An idle ``tvalid`` cycle splits a run.
     - serious
     - Only valid beats advance the run state.
     - random ``tvalid`` gaps in every run
     - passes
   * - DR-19
     - With A = 60,000, B = 5,000 and a joining run of 1,000, the order of
       ``ADD`` and ``FOLD`` changes the results.
     - minor
     - ``ADD`` first, then the folds in x order, and the limit rule covers
       reaching exactly 65,535.
     - ``limit``
     - passes
   * - DR-20
     - Releasing a closed label at its fetch changes the result order under
       back-pressure.
     - serious
     - Release is defined in the command stream.
     - ``shapes``, ``backpressure``
     - passes
   * - DR-21
     - A second one-line frame walks into labels freed by the frame end.
     - serious
     - A frame end frees every label and empties the previous-line list.
     - ``config`` (two one-line frames, an empty frame)
     - passes
   * - DR-22
     - At 3 lanes, grade by grade scoring takes 56 cycles against 53.3.
     - minor
     - Products spread over the lanes with grades mixing.
     - ``FIGURE result_latency`` in every run with ``m_axis_tready`` high
     - passes at 4 lanes; 3 lanes checked with a copy of the package
   * - DR-23
     - With one free queue entry, a belt ``tlast`` pixel that ends a run
       pushes a run and a line-end token but is counted as one.
     - serious
     - The front end steps only when the run queue can take every token
       that the step pushes, and ``s_axis_tready`` follows the credit rule
       of "OCU interface", section "Input ready", which judges waiting
       beats by ``tuser`` and ``tlast`` alone. An assertion holds the queue
       from overflow.
     - ``workload``, ``overflow``, ``config``; queue assertion in every run
     - passes
   * - DR-24
     - A limit close queued behind the feature buffer overtakes closes
       already in the close queue, or hangs if it waits.
     - serious
     - A limit close suspends its command, every queued fetch is served,
       then the old record is graded.
     - ``limit`` (a fold past the limit while closes are queued)
     - passes
   * - DR-25
     - Lowest-free-first allocation reuses labels whose fetch is pending
       and stalls the input for about 800 cycles a line. Rotating
       allocation alone still reaches labels closed at the last line end
       when the workload's items lie at random places (about 96 labels
       free, 37 taken a line), and the input then stops for up to 1,000
       cycles at an ``INIT`` (0.90 to 0.94 pixel per cycle).
     - serious
     - Rotating allocation from the last label allocated, passing over the
       labels of the last close pass while another label is free. The
       close pass searches above the last label closed, a ``CLOSE`` every
       3 cycles.
     - ``workload +idle=0`` and ``workload +case=belt +idle=0``
       (``FIGURE sustained_throughput``)
     - passes
   * - DR-26
     - A limit hit after a bypass finds the old record only in the
       last-record register.
     - serious
     - The limit test settles before any write, and the feature buffer
       takes the selected operand.
     - ``limit``
     - passes
   * - DR-27
     - An object that ends at exactly 65,535 pixels leaves an empty live
       label that gives a second, empty result.
     - minor
     - Closing an empty record gives no result and no count, and an empty
       record's x extent is 2047 to 0.
     - ``limit``; model tests
     - passes
   * - DR-28
     - A beat after a line that ended at the configured width starts a
       one-pixel line and closes every object on the belt.
     - serious
     - Beats are discarded until ``tlast``, ``tuser[0]`` or a configuration
       beat.
     - ``config``; model tests
     - passes
   * - DR-29
     - A ``tready`` credit that counts one line end too many or too few
       after a waiting pixel passes every run, because only the timing of
       ``s_axis_tready`` shows it (a surviving mutant of that count).
     - minor
     - The rule is stated cycle by cycle in "OCU interface", section
       "Input ready", and the bench checks it in every cycle against every
       run queue state that the ports allow.
     - ``tready`` check in every run; ``shapes`` (run queue at its credit
       limit at line ends); mutants check
     - passes; the mutant is caught
   * - DR-30
     - With the run lists' read enable stuck at 1, a write to the current
       list also drives that macro's read data (write-through), and no run
       fails.
     - minor
     - None, since the mutant is equivalent at the ports. The matcher uses
       read data only from the previous list, whose macro is never written
       during its line. After the swap at a line end the first use of a
       list is the read of its entry 0, so every entry used comes from a
       read issued after the last write to that macro. Only the wrappers'
       rule that read data holds until the next read is broken, inside
       the block, where the bench may not look.
     - this argument; the mutant stays listed as a survivor
     - survives, equivalent
   * - DR-31
     - No case walks a chain of three links, so the link compression never
       rewrites a second entry, and a fault there would go unseen.
     - minor
     - A frame builds the chain: four dots sit in the gaps of a comb, the
       next line folds the comb into the first dot and each dot into the
       next, and a bar below walks from the first dot through three links.
     - ``shapes`` (three-link walk under the checksum set); model test of
       the walk; coverage of the matcher's compression
     - passes
   * - DR-32
     - The equivalence proof left registers free, so a netlist whose
       registers match the RTL's only as a whole machine would pass.
     - minor
     - ``make eq`` also runs a proof with registers paired one to one. It
       needs the checker's glitch rule off, since the stitched scan data
       pins read the ``raw_in`` pass-through register, so the free proof
       with the rule stays beside it. The pairing is by function, not by
       name (see ``tools/README.rst``).
     - ``make eq`` in CI, on the placed netlist
     - passes; names not held
   * - DR-33
     - With the pending fetch bits clocked in slices of 16 labels, a fault
       in a slice's compare (a fetch that clears a bit in the wrong slice,
       or a close that sets none) broke the rule that an ``INIT`` waits
       for its label's pending fetch, and no case caught it (two mutants
       survived).
     - major
     - A case allocates all 256 labels, closes labels of every slice at a
       line end, and allocates them again while their fetches still wait,
       some after a fetch of the label with the same low four bits.
     - ``shapes`` (case ``shapes_0``); both faults inserted by hand in each of the 16 slices
       (32 of 32 caught); mutants check
     - passes

Review of the 133 MHz speed grade plan
======================================

One review of the plan for the 133 MHz grade (specification, section
"Speed grade at 133 MHz") worked cases against the budgets, at mode
changes and at limits, and in the builds that the grade shares with
releases 1.2 and 1.3. The fixes are in the specification, the project's
checks and the build. The status is that of the runs named in
``runs/speed-grade-133.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 26 18 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - SG-1
     - The 512x64 read was counted from no clock advance and the loop from
       the advance of release 1.3, and DIN hold was taken for DIN setup.
       Moving the record macros' clocks 0.45 to 0.30 ns ahead to help the
       read would take 0.28 ns from a loop budgeted at 0.25 ns.
     - serious
     - Both budgets count from the advance of 1.3. The SRAM clock window of
       the routed layout is stated per macro class, bounded by the paths
       into the macro (the loop's DIN endpoints among them) and by the read
       capture, with the DIN setup and hold of the macros' Liberty.
     - ``make loop-slack`` at each corner on the grade's routed database;
       ``make clock-report`` with the grade's windows
     - passes; loop 1.064 ns, record macros 0.18 to 0.36 ns ahead. The
       early bound of -0.40 ns is the plan's and conservative: the routed
       paths allow about -1.05 ns (specification, "SRAM clock window")
   * - SG-2
     - The own checks read whatever SDC they were given, so a grade loop
       at -0.10 ns read with the 8.333 ns SDC would pass at +0.73 ns, and
       views written straight into the committed folder would make
       ``rebuilt`` compare a file with itself.
     - serious
     - The period is the one value of the grade's SDC that differs, and
       synthesis, the layout, the views and the checks all read that SDC.
       The timing checks print the period and stop when it differs from
       the design file's. The views are built in ``build/g133/views`` and
       copied to ``views/g133/`` by their own target.
     - ``make loop-slack`` and the clock report printing 7.500 ns;
       ``rebuilt`` on the grade's views; ``make test-scripts`` case
       ``loop_grade_period``
     - passes
   * - SG-3
     - Moving the SRAM clock window, the repair margins or the placement
       settings in the shared settings would hang the SRAM clock buffers of
       the 1.2 build elsewhere, its DEF would no longer match, and the 1.3
       patch's nets could leave Metal3, failing ``frozen``.
     - serious
     - Every value that is the grade's alone is in ``g133/flow.tcl``, which
       the layout and the checks read over the settings. The flow's scripts
       and defaults are those of 1.2.
     - the DEF comparison of the release build for 1.2 and 1.3
     - passed at release 1.4 (da05e273 and 60c8f43d). From release 1.5
       both parts are laid out from the RTL and no metal-only change is
       built
   * - SG-4
     - The bench cases are locked, so a new case in an existing run of the
       1.2 RTL would change a locked file, and a case kept as a listed miss
       would fail ``bench`` under the release bars of ``ocu_eco1``.
     - serious
     - The specification states the delay of a result behind a dropped
       empty record, and the model follows it. The case ``limit_0`` joins
       the patched cases, and ``make bench-empty-limit`` runs it on the
       1.2 RTL.
     - the ``limit`` run, which takes ``limit_0`` from release 1.5 on
     - passes
   * - SG-5
     - If the grade could not close, a pending row for ``ocu_133`` would
       make its release run fail, and the whole release build with it.
     - serious
     - In that case the grade would be signed off without the release bars
       in a step of its own, and the README would say that it is not signed
       off. The grade closed, so it runs with the release bars like the
       other two.
     - the release build's log
     - not needed; see the run record
