========
Releases
========

Each release is named by its commit. Its release build is ``make signoff
SIGNOFF_FLAGS=--release`` in a clean clone of that commit, beside a copy
of the locked files (the limits, the testbench and the bench cases), with
an empty HOME. The RTL was frozen for release 1.0 at commit 2447af6 and
changed once more for release 1.1 (the clock gates, and the scorer lanes'
own first-stage registers, commit 77779a1). Releases 1.2 to 1.4 keep that
RTL, and 1.3 and 1.4 change it only through the patch in ``eco/``, which
make applied to a copy. Release 1.5 takes that patch into the sources,
changes the label pool, and lays out both parts again. No target has been
relaxed, and each release still builds from its own commit with the
locked files.

=======  =======  ===========================================  ==========================
release  commit   what it is                                   record
=======  =======  ===========================================  ==========================
1.0      3db5468  first release, frozen RTL                    ``release.rst``
1.1      913776d  clock gates in the RTL, spares, decap        ``release-1.1.rst``,
                                                               ``power-recovery.rst``
1.2      9cb4950  base layers laid again: decap in every gap,  ``release-1.2.rst``
                  gate copies by region, shift-mode models
1.3      1c1d609  metal-only change on the 1.2 layout: the     ``eco-1.rst``
                  limit grade
1.4      a3f0697  the 133 MHz speed grade beside the 120 MHz   ``speed-grade-133.rst``
                  part (release 1.3), and the delay of a
                  result behind a dropped empty record
1.5      54a9926  both parts laid out again from the RTL with  ``release-1.5.rst``
                  the label pool's allocation mended for the
                  sustained throughput
=======  =======  ===========================================  ==========================

Both parts that ship are release 1.5. The earlier release records keep
the figures that the README gave for them when they were current.

Release 1.5
===========

Release 1.5 is commit 54a9926. Both parts are laid out again from one RTL,
in which allocation passes over the labels of the last close pass and a
line end closes a label every 3 cycles, so the block takes 0.9943 pixel
per cycle on the lanes and 0.9885 on the belt case with a beat offered in
every cycle (``release-1.5.rst``). The metal-only change of 1.3 is no
longer built. The grade misses its power goal (45.97 mW against 45.0) and
is signed off without the release bars, as the row in
``signoff/pending`` says.

The release build of commit 54a9926 ended with exit 0 in 73 minutes on
2026-12-24::

    SIGNOFF PASS ocu: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF OPEN ocu_133 (not signed off): 30 passed; open: goals; not applicable: frozen, levels, faults

Both density runs were open on TM2.c alone, the project's own checks and
the paired equivalence (exit 0) passed on both parts, and the DEF files
equalled those of the recorded runs: the 120 MHz part f0beba56 and the
grade 4bd1878b.

Release 1.4
===========

Release 1.4 is commit a3f0697. It adds a 133 MHz speed grade of the block
for a faster sorter line in the same SoC slot. The grade is the function
of release 1.3 from the same RTL, synthesized and laid out again at
7.5 ns on the outline, pins, macro places and grid of 1.2, with its own
sign-off configuration (``signoff/ocu_133.toml``) and views
(``views/g133/``). Its layout closed with one value of its own, the SRAM
clock target at placement, and its sign-off with the kit's extra rules
(commit 56920b8, DEF MD5 104384d4) gave SIGNOFF PASS with the goals
``period_ns`` at most 7.5 and power at most 45.0 mW. Release 1.4 also
states when a result comes after a dropped empty record, and tests it with
the case ``limit_0``.

The release build of commit a3f0697 ended with exit 0 in 77 minutes
(``speed-grade-133.rst``, "Release build")::

    SIGNOFF PASS ocu: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS ocu_eco1: 32 passed; not applicable: levels, faults
    SIGNOFF PASS ocu_133: 31 passed; not applicable: frozen, levels, faults

The three density runs were open on TM2.c alone, the project's own checks
passed on 1.3 and on the grade, and the DEF files equalled those of the
recorded runs: 1.2 da05e273, 1.3 60c8f43d and the grade 104384d4. Clean
clones of 3db5468, 913776d, 9cb4950 and 1c1d609 beside the same locked
files passed ``lock``, ``design`` and ``bench``.

After release 1.4
=================

The commits after a3f0697 correct the records of release 1.4 (commit
196d17b) and add two reports for them, ``make clock-depth`` and ``make
tree-trial`` (commits 387e821 and 8bcf1d2). They change
no RTL, patch, constraint, layout script, override file, sign-off
configuration or committed view, so ``make signoff`` builds the same three
DEF files, and the release build of a3f0697 stands for them. The figures
of the README's targets table are those of that release build.

To show it, the same release build ran on a clean clone of commit b77cd14
(the last of the corrections but for this paragraph and a note in the
grade's run record) on 2026-12-23 and ended with exit 0 in 80 minutes:
SIGNOFF PASS for ``ocu`` (31 checks), ``ocu_eco1`` (32) and ``ocu_133``
(31), the three density runs open on TM2.c alone, the project's own
checks and the paired equivalence (exit 0) passing on 1.3 and on the
grade, and the DEF files equal to da05e273, 60c8f43d and 104384d4.
