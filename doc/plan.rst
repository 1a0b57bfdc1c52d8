==============================
Sustenance-OCU specification
==============================

The object classifier unit (OCU) sits behind the pixel classifier of the
food sorter. It takes one hyperspectral pixel per cycle, finds the
8-connected foreground objects on the belt line by line, keeps a running
record of each object's band sums and class counts in SRAM, and grades
every finished object with a linear discriminant. One 64-bit result per
object goes to the ejector scheduler. The block is one flat IHP SG13G2
macro, level ``ocu``, clocked at 120 MHz, with eight single-port SRAM
macros. The Python model in ``model/`` is the reference for every result
and for the order of results.

Normal operation
================

A frame is the pixel stream between two configuration packets. Pixels
arrive on ``s_axis`` one per beat, a line at a time, ``tuser[0]`` on the
first pixel of a line and ``tlast`` on the last. Each pixel carries 12
band values and 8 class scores. The pixel's top class is the class with
the highest score, and ties go to the lower class index. A pixel whose top
class is not the belt class is foreground.

A run is a maximal sequence of foreground pixels on one line. While a run
passes, the front end sums its band values (12 sums of 23 bits) and counts
its pixels by top class (8 counts of 12 bits), and notes its first and
last x position. A run ends at the first belt pixel after it or at the end
of its line. Only valid beats move the x position and the run state, so a
gap in ``tvalid`` never splits a run.

The matcher compares each run with the runs of the previous line. Two runs
``[s, e]`` on the current line and ``[s', e']`` on the previous line touch
when ``s' <= e + 1`` and ``e' >= s - 1``, with both sides computed in 12
bits so that x = 0 and x = 2047 compare correctly. A run that touches no
previous run starts a new object under a new label. A run that touches
one or more objects joins the first of them in x order, and every other
object that it touches is folded into that first one. Each object keeps
a record of 512 bits in the four record SRAMs. At the end of a line, every
object that had a run on the previous line and none on this one is
closed, and its record is graded.

The scorer computes, for each of 8 grades g,
``score[g] = bias[g] * pixels + sum over f of weight[g][f] * feature[f]``
in exact signed arithmetic, where the 20 features are the 12 band sums
and the 8 class counts of the object. The grade with the highest score
wins, and ties go to the lower grade. The result beat gives the grade, the
pixel count, the x extent and the last line of the object.

Example
-------

With the belt class 0 and a line width of 8, take three lines, where
``#`` is a foreground pixel::

    line 0   .##..##.
    line 1   .######.
    line 2   ........

Line 0 gives runs [1,2] and [5,6], which start objects with labels 0 and
1. The run [1,6] on line 1 touches both. It is added to label 0, and label
1 is folded into label 0. Line 2 has no run, so at its end label 0 closes
with 10 pixels, x from 1 to 6, last line 1. One result leaves.

Ports
=====

The ports are listed in the interface description, with the beat
formats, the configuration opcodes and what is seen at each port. Every
port is registered at the boundary, and no input reaches an output
through logic alone.

Lines and frames
================

Line ends
---------

A line ends at the first of these:

* a beat with ``tlast`` (a clean end when it is the beat at x = width - 1,
  otherwise flag ``SHORT_LINE``),
* the beat at x = width - 1 without ``tlast`` (flag ``LONG_LINE``),
* a pixel beat with ``tuser[0]`` while a line is open (flag
  ``START_IN_LINE``); that beat then starts the next line at x = 0,
* a configuration beat while a line is open (flag ``CONFIG_IN_LINE``).

After a ``LONG_LINE`` end, pixel beats are accepted and discarded up to
and including the next beat with ``tlast``, or up to the next beat with
``tuser[0]`` or the next configuration beat, which is then taken as
usual. Discarded beats push nothing, so one extra beat cannot start a
spurious line that would close every object on the belt. A discarded beat
with ``tuser[0]`` ends the discard even when it also has ``tlast``, and is
taken as the first pixel of a line.

A line is open from its first accepted pixel. A pixel beat that comes
while no line is open starts a line at x = 0 whether ``tuser[0]`` is set
or not, and raises no flag. Every line end pushes a run for the open run,
if any, and then a line-end token. Lines are numbered from 0 at the start
of each frame, modulo 65,536.

Configuration packets and frame ends
------------------------------------

Beats with ``tuser[1]`` set are configuration beats. Consecutive
configuration beats form a packet, which ends at a beat with ``tlast``.
The first beat of a packet ends the frame. The open line, if any, ends
with flag ``CONFIG_IN_LINE``, every live object is closed and graded, its
results leave, and the summary beat enters the result queue. Only then
are the packet's beats applied, in order. An empty frame (a packet right
after another packet, or right after reset) still gives its summary beat.

========  =================  =========================================
opcode    name               action
========  =================  =========================================
0         ``END_FRAME``      none besides the frame end
1         ``WIDTH``          line width from ``tdata[31:16]``; a value
                             of 0 or above 2048 is refused with flag
                             ``WIDTH_REFUSED`` and the old width kept
2         ``BELT``           belt class from ``tdata[18:16]``
3         ``COEF``           coefficient word ``tdata[127:64]`` to
                             address ``tdata[21:16]``
other                        flag ``UNKNOWN_OPCODE``, no other action
========  =================  =========================================

The opcode is ``tdata[3:0]``. After reset the width is 2048 and the belt
class is 0. Coefficients are not defined after reset and must be loaded
before the first frame that has objects. A ``COEF`` to an address from 42
to 63 is written but never read.

A beat with ``tuser[1]`` is a configuration beat whatever its ``tuser[0]``.
A pixel beat that comes before the packet's ``tlast`` also ends the packet,
without a flag. The next configuration beat then starts a new packet and
ends the frame again.

Flags
-----

Flags are sticky for a frame and are reported in its summary beat, then
cleared. A flag raised while a packet is applied (``WIDTH_REFUSED``,
``UNKNOWN_OPCODE``) belongs to the next frame.

====  =====================  ===========================================
bit   name                   raised when
====  =====================  ===========================================
0     ``SHORT_LINE``         ``tlast`` came before x = width - 1
1     ``LONG_LINE``          x reached width - 1 without ``tlast``
2     ``START_IN_LINE``      ``tuser[0]`` came while a line was open
3     ``CONFIG_IN_LINE``     a configuration beat came while a line was
                             open
4     ``WIDTH_REFUSED``      a ``WIDTH`` of 0 or above 2048
5     ``UNKNOWN_OPCODE``     an opcode above 3
6     ``LIST_FULL``          a run was dropped because the current run
                             list already held 256 runs
7     ``NO_LABEL``           a new run was dropped because no label was
                             free
====  =====================  ===========================================

Labels and objects
==================

The matcher works on the runs of one line at a time, in x order, with a
line-end token after each line. For each current run it:

#. finds the previous-line runs that touch it, in x order,
#. resolves each one's label to its root through the link table,
#. drops the run if the current run list already holds 256 runs,
#. if no previous run touches it, takes a new label (or drops the run if
   no label is free), issues ``INIT`` and marks the label live,
#. otherwise issues ``ADD`` to the first root, then ``FOLD`` of each other
   distinct root into the first, in x order, and links each folded root
   to the first,
#. writes the run with its label into the current run list and marks the
   label continued.

A dropped run is not written to the run list, adds to no object, folds
nothing, and counts in the summary's dropped-run count with its flag. It
marks no label continued either, so an object that only the dropped run
touched closes at the end of that line.

Label states
------------

Each of the 256 labels is free, live or merged. ``INIT`` makes a free
label live. A fold makes the folded label merged. At a line-end token,
every live label that was not continued on that line closes and becomes
free, in ascending label order. A merged label becomes free at the second
line-end token after its fold, because the run list written on the fold's
line can still name it during the next line. A frame end closes every live
label in ascending order, frees all labels and empties the previous-line
run list.

A new label is the first free label above the last one allocated, in
rotating order, the last one allocated being the last candidate (after
reset and after each frame end the search starts at 0). Labels that the
last close pass closed, at a line-end or a frame-end token, are passed
over while any other label is free. Only when every free label was closed
by that pass does the search take the first of them in the same order.
A closed label counts as free for the drop decision whether or not its
record has been fetched. An ``INIT`` of a label whose fetch is still
pending waits for the fetch, which changes timing only.

We pass over the last pass's labels because their records are the ones
that may still wait for the scorer. While an ``INIT`` waits, the matcher
can retire no run, and the run queue and then ``s_axis_tready`` stop
behind it. A label closed at an earlier line end was queued at least a
whole line before, and the scorer, at about 58 cycles a record with four
lanes, has fetched it by then unless that line end closed more than
about 37 labels or the results are held at ``m_axis``. For example, take
labels 40 to 60 closing at the end of line 9 and the pointer at 35 during
line 10. Line 10's new runs take 36 to 39 and then 61 upward. During line
11 labels 40 to 60 are candidates again, and line 11's closes are passed
over instead.

The close pass at a token searches for the next label to close above the
last one closed, so it does not wait for that label's state to change,
and the matcher issues a ``CLOSE`` every 3 cycles.

Links
-----

The link table holds one parent label per label. ``INIT`` sets a label's
parent to itself. A fold sets the folded root's parent to the surviving
root. Every link read sees every link write issued before it, and a
previous-line run that still touches the next current run is resolved
again for that run, so a stale root can never undo a fold or form a link
cycle. A walk through the table rewrites the entries that it passes to the
root.

Object records
==============

A record is two 256-bit words at SRAM address ``{label, word}``. Word w of
the record is split into four 64-bit slices, slice k in record macro k.
Fields that do not fit one slice run from word 0 into word 1 of the same
macro, low part first, and the carry between the two parts is registered
between the two update cycles.

=====  ======  ==========  ===========================
macro  word    bits        field
=====  ======  ==========  ===========================
0      0       15:0        pixel count (16)
0      0       43:16       band sum 0 (28)
0      0       63:44       band sum 1, bits 19:0
0      1       7:0         band sum 1, bits 27:20
0      1       35:8        band sum 2
0      1       63:36       band sum 3
1      0       27:0        band sum 4
1      0       55:28       band sum 5
1      0       63:56       band sum 6, bits 7:0
1      1       19:0        band sum 6, bits 27:8
1      1       47:20       band sum 7
1      1       63:48       class count 0 (16)
2      0       27:0        band sum 8
2      0       55:28       band sum 9
2      0       63:56       band sum 10, bits 7:0
2      1       19:0        band sum 10, bits 27:8
2      1       47:20       band sum 11
2      1       63:48       class count 1
3      0       15:0        class count 2
3      0       31:16       class count 3
3      0       47:32       class count 4
3      0       63:48       class count 5
3      1       15:0        class count 6
3      1       31:16       class count 7
3      1       42:32       x minimum (11)
3      1       53:43       x maximum (11)
3      1       63:54       zero
=====  ======  ==========  ===========================

The last line of an object is not stored, because it is known when the
object closes. An empty record has every sum and count zero, x minimum
2047 and x maximum 0, so that the first contribution sets the extent
through the ordinary minimum and maximum.

Record commands
---------------

The record sequencer runs one command at a time and keeps the matcher's
order.

==============  =====================================================
command         effect
==============  =====================================================
``INIT``        record := run (a zero operand, never the bypass)
``ADD``         record += run, under the pixel limit rule
``FOLD``        target record += source record, under the pixel limit
                rule; the source record is dead afterwards
``CLOSE``       queue the label for grading, with its last line
``FRAME_END``   queue the frame's summary behind every close
``FETCH``       read a queued record into the scorer's feature buffer
==============  =====================================================

Adding a contribution C to a record R takes the sums and counts added and
the x extent as minimum and maximum.

Pixel limit
-----------

An object closes with the limit flag when it reaches 65,535 pixels. With
n pixels in R and m in C:

* n + m < 65,535: R := R + C.
* n + m = 65,535: R + C closes with the limit flag, and R := empty.
* n + m > 65,535: R closes as it stands with the limit flag, and R := C.

A limit close takes its place in the close order at the command that
causes it, behind every close already queued, and its last line is the
line of that command. Closing an empty record (after an exact limit, the
object had no further run) gives no result and no object count.

In general the last line of a result is the line of the last ``INIT``,
``ADD`` or ``FOLD`` that targeted its label. A line-end close therefore
reports the line before its token, and a frame-end close the frame's last
line.

Close order
-----------

Results leave in the order of the close events in the command stream:
line-end closes in ascending label order at their token, limit closes at
their command, frame-end closes in ascending label order, then the summary.
The model reproduces this order exactly, under any back-pressure.

Scorer
======

The coefficient memory holds 168 signed 16-bit values, four to a 64-bit
word, value i in word i / 4 at bits ``16 * (i mod 4) + 15 : 16 * (i mod 4)``.
Weight ``weight[g][f]`` is value ``20 g + f`` and ``bias[g]`` is value
``160 + g``, so words 0 to 41 are used. Features 0 to 11 are the band sums
(28 bits, unsigned) and 12 to 19 the class counts (16 bits, unsigned).
Scores need 49 bits signed. The pixel count multiplies the bias as an
unsigned 16-bit number.

Result latency
--------------

Scoring starts at the clock edge at which the coefficient memory takes the
first read (bias word 0), and from there the scorer runs a fixed schedule.
It reads the two bias words and the first two weight words, issues
ceil(160 / ``LANES``) lane cycles, and then needs the multiplier stages,
the lane sum, the running sum, the grade compare and the output register,
so ``m_axis_tvalid`` is first seen high exactly ceil(160 / ``LANES``) + 10
cycles after that edge. The requirement allows 160 / ``LANES`` + 11.

==========  ===================  ==========  =====================
``LANES``   first read to valid  bound       closing beat to valid
==========  ===================  ==========  =====================
4           50                   51          63
3           64                   64.3        77
2           90                   91          103
==========  ===================  ==========  =====================

The start of scoring cannot be seen at the ports, so the depth is fixed from
the closing beat of a line to the first coefficient read when the block is
idle. Counting from the edge at which the closing beat is accepted:

========================  ===========================================  ======
part                      ends at the edge where                       cycles
========================  ===========================================  ======
front end                 the matcher starts on the line-end token     4
matcher                   the sequencer accepts the first ``CLOSE``    6
sequencer and scorer      the coefficient memory takes the first read  3
total (``CLOSE_DEPTH``)                                                13
========================  ===========================================  ======

The label enters the close queue at the edge after the ``CLOSE`` is
accepted, the scorer's fetch is accepted at the edge after that, and the
coefficient stream starts at once, while the record is still on its way.
The record is complete in the feature buffer 2 cycles after the fetch when
it still sits in the last-record registers, and 4 cycles after the fetch
when it is read from the macros. The lanes first take features 6 cycles
after the fetch, so the depth is the same in both cases. An empty record
(after an exact pixel limit) is recognized when its word 1 loads. The
scorer then drops it before the first issue, goes back to idle and asks
for the next record.

Several things can add to the depth, and none of them is part of scoring.
A matcher that is still busy with the line's runs or with an earlier line
end takes the token late. Closes already in the close queue are fetched and
scored first, one object at a time. Every empty record closed ahead of a
result adds its load time and one cycle each in idle and request, which is
6 cycles when it is read from the macros and 4 when it still sits in the
last-record registers. A fetch waits for the sequencer's current command
to end, and the scorer takes the next fetch only after its result has
entered the result queue. The testbench therefore times only the first
close at the end of a run-free line of at least 256 pixels, and only when
that close gives a result and the previous result beat was taken before
the closing beat was accepted, with ``m_axis_tready`` high throughout. For
those it takes the edge at which ``m_axis_tvalid`` is first seen high,
less the edge at which the closing beat was accepted, less
``CLOSE_DEPTH``. Because both parts are fixed, the result must equal
ceil(160 / ``LANES``) + 10 exactly, so a cycle more or less fails even
while the bound still holds.

For example, take a body that reaches exactly 65,535 pixels with the run
of its last line, and a small object with a higher label that ends on the
same line. The run-free line after them closes the body's empty record
first, so at four lanes the small object's result is valid 69 cycles after
the closing beat, or 67 when the body was the last record written. The
testbench does not time it, and it still meets the bound, which counts
from the first coefficient read of the small object's own record.

Results
=======

==========  ==============================================================
bits        object result (``m_axis_tlast`` = 0)
==========  ==============================================================
2:0         grade
3           limit flag
19:4        pixel count
30:20       x minimum
41:31       x maximum
57:42       last line
62:58       zero
63          0
==========  ==============================================================

==========  ==============================================================
bits        frame summary (``m_axis_tlast`` = 1)
==========  ==============================================================
15:0        objects reported in the frame (saturates at 65,535)
31:16       dropped runs (saturates)
47:32       lines in the frame (saturates)
55:48       flags
62:56       zero
63          1
==========  ==============================================================

A result with the limit flag carries grade 7, whatever the discriminant
gave. A limit piece holds only part of its object, so its discriminant
grades a fragment, and the scheduler diverts such a piece on the grade
alone. Release 1.3 is the first to do this. In releases 1.0 to 1.2 the
grade bits of a limit result hold the discriminant's grade. A result
without the flag keeps the discriminant's grade, and the summary is
unchanged.

The object count includes limit closes. The line count includes every
line end of the frame, also the one that the closing packet forces.

Reset
=====

``rst_n`` asserts asynchronously and is released through a two-flop
synchronizer. While the block is in reset, ``s_axis_tready`` and
``m_axis_tvalid`` are low. After reset the matcher clears the link table,
one entry a cycle, and ``s_axis_tready`` stays low until that ends.
Nothing in the SRAMs is assumed after reset, coefficients included. The
pass-through registers have no reset, so a reset of the OCU never breaks
the raw-spectrum stream.

Units
=====

==================  ========================================================
unit                job
==================  ========================================================
``ocu_axis_in``     input register and two-entry skid buffer, registered
                    ``tready``, split of pixel and configuration beats
``ocu_config``      line width, belt class, coefficient writes, line-end
                    rules, frame-end handshake, front-end flags
``ocu_pixel``       top class, foreground, x position, run start and end
``ocu_run_acc``     band sums, class counts and extent of the open run
``ocu_run_queue``   tokens from the pixel rate to the object rate
``ocu_matcher``     overlap test, link walks, run lists, commands, line-end
                    and frame-end closes
``ocu_label_pool``  label states and rotating allocation, in flops
``ocu_record``      record sequencer and four ``ocu_record_slice`` units
``ocu_scorer``      close queue, fetch, feature buffer, ``LANES`` copies of
                    ``ocu_mac_lane``, bias multiplier, grade, result format
``ocu_axis_out``    two-entry result queue and ``m_axis`` handshake
``ocu_passthru``    the 137-bit bus in two register stages
==================  ========================================================

Internal interfaces
-------------------

Units pass messages with a valid and ready pair, and a message moves in a
cycle where both are high. The formats are in ``ocu_pkg``.

* Front end to matcher: ``token_t``. A run token carries one finished
  run. A line-end token follows the last run of every line. A frame-end
  token follows the line-end token of the frame's last line and carries
  the front end's flags.
* Matcher to record sequencer: ``cmd_t``, in issue order. ``INIT`` and
  ``ADD`` carry the run, ``FOLD`` its source label, ``CLOSE`` the last
  line, and ``FRAME_END`` the dropped-run count, the line count and the
  flags of the whole frame.
* Record sequencer to scorer: closes in command order into the close
  queue, and the fetched or limit-closed record into the feature buffer.
* Scorer to front end: ``frame_done``, one cycle high when the summary beat
  has entered the result queue.
* Front end to scorer: coefficient writes (``coef_write``,
  ``coef_address[5:0]``, ``coef_data[63:0]``), only while no frame is
  being graded.
* Matcher to front end: ``clear_done``, high once the link table has been
  cleared after reset.

SRAM wrappers
-------------

Every SRAM sits behind a wrapper with the same pins: ``clk``, ``select``,
``write``, ``address``, ``write_data`` and ``read_data``. A read gives its
data after the clock edge that takes it, and ``read_data`` holds until the
next read. The wrapper ties the BIST inputs off, the bit mask high and
``A_DLY`` high.

=====================  ===================================  ===============================
wrapper                macro                                instances
=====================  ===================================  ===============================
``ocu_sram_512x64``    RM_IHPSG13_1P_512x64_c2_bm_bist      ``u_rec0`` to ``u_rec3``
``ocu_sram_256x32``    RM_IHPSG13_1P_256x32_c2_bm_bist      ``u_runs0``, ``u_runs1``
``ocu_sram_256x16``    RM_IHPSG13_1P_256x16_c2_bm_bist      ``u_links``
``ocu_sram_64x64``     RM_IHPSG13_1P_64x64_c2_bm_bist       ``u_coef``
=====================  ===================================  ===============================

The clock gate wrapper ``ocu_clock_gate`` (``clk``, ``enable``,
``test_enable``, ``gated_clk``) holds one sg13g2_slgcp_1, with
``scan_en`` as its test enable. ``ocu_reset_sync`` holds the two-flop
reset synchronizer, bypassed by ``scan_mode``.

Record port schedule
====================

The record sequencer takes one command at a time. The 512x64 read data
arrives 6.4 to 6.6 ns after the clock at the slow corner, so it is
captured in flops at the macro pins with no logic before them, and the
update works from the captured data one cycle later. The limit test is
registered from word 0's pixel count before any write or last-record
update. Counted from the command's acceptance to the next command's, the
port is busy as follows.

======================================  ======
command                                 cycles
======================================  ======
``INIT``                                3
``ADD`` with reads                      7
``ADD`` through the bypass              4
``FOLD``, source read, target bypassed  8
``FOLD``, target read, source bypassed  9
``FOLD``, both read                     11
``CLOSE``, ``FRAME_END``                1
``FETCH`` with reads                    4
``FETCH`` through the bypass            2
======================================  ======

On the sustained belt workload (128 runs, 16 folds, 37 new labels and 21
closes a line, with the items at random positions along the line and a
pixel offered in every cycle) the port is busy about 1,250 of the 2,156 cycles that a
line may take at 0.95 pixel per cycle. A limit close waits until every
close already queued has been fetched and the scorer is free, loads the
old record into the feature buffer, and then writes both words.

Clocking and test
=================

There is one clock, ``clk``, at 120 MHz in operation and 25 MHz in scan
shift. ``rst_n`` is asynchronous and is released through the two-flop
synchronizer ``ocu_reset_sync``. With ``scan_mode`` high a library mux in
that wrapper hands the reset pin straight to every flop, so the tester
controls it.

Clock gates (``ocu_clock_gate``, one sg13g2_slgcp_1 each) stop the clock
of every register group that loads in a small share of the cycles. The
table below gives the 98 gates. A group that loads in most cycles (the
pass-through stages, the input beat register, the pixel stage) or whose
enable lies on a bounded loop (the run accumulators) keeps the
free-running clock, as do the control registers. The power of each group
and the saving that its gate was predicted to give are in
``runs/clock-gating-table.rst``.

=================================  =====  ==========================================
group                              gates  enable
=================================  =====  ==========================================
run queue entries                  4      the entry is written
close queue entries                32     a close is pushed into the entry
label pool state vectors           16     a request names a label of the slice of
                                          16, a line or frame ends, or a close
                                          pass starts
pending fetch bits                 16     a fetch or a close names a label of the
                                          slice of 16
last-record words                  8      the slice updates that word
contribution words                 8      a command is accepted, or the slice
                                          loads that word
input skid entries                 2      a beat is taken into that entry
scorer lanes, sums, bias products  5      the scorer is in ``SCORE``
feature buffer words               2      the sequencer loads that word
coefficient window, bias words     3      the coefficient read for them
frame summary fields               1      a frame end is pushed
coefficient staging                1      a configuration beat is applied
=================================  =====  ==========================================

The test enable of every gate is ``scan_en``, so every gate is open while
the chains shift. In the capture cycles of launch-off-capture ``scan_en``
is low, and each gate opens only when the functional logic enables it, as
in operation. A capture therefore loads a gated group only where its
enable, computed from the shifted state, is high.

The tree is built through the gates. Every gate must be placed within
100 um (along x plus y) of the centre of the registers that it clocks,
because a gate far from its registers lengthens the gated branches and
spreads the register clock arrival. The layout therefore copies a gate
whose registers lie far apart, after placement. Its registers are halved
along the longer side of their spread until each region lies within
200 um of its centre, with the centre clear of the macros, and a copy of
the gate, on the same clock, enable and test enable nets, goes to each
region's centre. Release 1.2 has 476 gates, the 98 of the table and 378
copies. The registers' clock arrivals must spread by at most 0.20 ns at
the slow corner. Each SRAM clock hangs on the register tree through a
buffer of its own, so that its pin and wire load no register branch. The clock report gives, in both modes,
each gate's distance from its registers and their arrival range at the
slow corner, the mean arrival of the gated and the ungated registers, and
the worst slack at the gates' enable pins.

Every flop is replaced by its scan twin after the floorplan and stitched
by location after global placement into eight chains of equal length
(within one flop), ``scan_in[i]`` to ``scan_out[i]``. Once the clock tree
stands, each chain is put in order again so that the flops of one leaf
clock net follow each other, which keeps most shift paths clear of the
skew between leaves. The SRAMs are not in
the chains. Each chain ends on a flop that has a reset, so ``scan_out`` is
known after reset, and never on a synchronizer's first stage. At-speed
test is launch-off-capture (VLSI Test Background, section 1.5.2), so
``scan_en`` changes only in the slow shift cycles. The ``func`` constraints
therefore hold ``scan_en`` and ``scan_mode`` at 0, and the ``shift``
constraints hold ``scan_mode`` at 1 and time ``scan_en`` at 40 ns.

Timing budgets
==============

All figures are at the slow corner (1.08 V, 125 C) with 5% on-chip
variation, early and late.

==============================  ============================================
path                            budget
==============================  ============================================
clock                           8.333 ns, 0.25 ns setup and 0.05 ns hold
                                uncertainty
512x64 read data to capture     8.083 - 6.56 x 1.05, about 1.2 ns for wire,
flop                            setup and skew
other SRAM reads                about 5.2 ns access, 2.5 ns left
object update loop              under 6.5 ns placed, from the captured data
                                or last-record register to the DIN pins
pixel inputs to first register  8.083 - 3.3 = 4.8 ns
``raw_in`` to first stage       8.083 - 4.6 = 3.5 ns, so the first stage
                                sits within 200 um of its pins
second stage to ``raw_out``     8.083 - 3.8 = 4.3 ns with clock to output
results out                     8.083 - 4.2 = 3.9 ns from the output
                                register
scan ports                      25% of the period each way
==============================  ============================================

Port budgets count from the mean clock arrival at the registers. The
target at global placement, with scan flops, clock gates, variation and
uncertainty in, is a worst setup slack of -0.42 ns or better. The final
target is no negative slack in either mode at either corner.

Speed grade at 133 MHz
======================

A faster sorter line takes a second part of the block in the same SoC
slot. The 133 MHz grade is the same RTL as the 120 MHz part, laid out at
7.5 ns on the outline, pins, macro places and grid of release 1.2, and
both parts are released together. It is not a new level. Only the period
differs between the two parts' constraints (``constraints/ocu_func.sdc``
and ``constraints/ocu_func_133.sdc``, which share
``constraints/ocu_func_body.sdc``), and the port budgets stay the same in
ns. The scan ports keep 25% of each mode's period, and scan shift stays at
25 MHz.

With 7.25 ns left after the setup uncertainty, the budgets at the slow
corner are as follows.

==============================  ============================================
path                            budget at 7.5 ns
==============================  ============================================
512x64 read data to capture     7.25 - 6.73 x 1.05 = about 0.18 ns at no
flop                            clock advance (access 6.42 to 6.73 ns), so
                                the record macros must be clocked ahead
object update loop              1.08 ns of slack in release 1.3 at
                                8.333 ns with the SRAM clocks 0.25 to
                                0.29 ns ahead, so about 0.25 ns. Every
                                further advance of a record macro comes off
                                the loop's DIN endpoints one for one
other SRAM reads                5.0 to 5.3 ns x 1.05 access, about 1.7 ns
                                left
run accumulators                1.16 ns in release 1.3, so about 0.33 ns
pixel inputs to first register  7.25 - 3.3 = 3.95 ns
``raw_in`` to first stage       7.25 - 4.6 = 2.65 ns
second stage to ``raw_out``     7.25 - 3.8 = 3.45 ns with clock to output
results out                     7.25 - 4.2 = 3.05 ns from the output
                                register
==============================  ============================================

The record macros' DIN setup is negative (-0.40 to -0.99 ns at the slow
corner, by the macros' Liberty) and their DIN hold is 0.52 to 1.11 ns at
the slow corner and 0.11 to 0.43 ns at the fast one, so an advance
relaxes hold and costs setup at the DIN pins. The SRAMs' access caps any
grade of this RTL at about 140 MHz (6.73 x 1.05 + 0.25 = 7.32 ns on the
512x64 read at no advance, and the loop takes back any advance).

SRAM clock window
-----------------

Each SRAM clock hangs on the register tree through a buffer of its own,
placed so that the SRAM is clocked 0.15 to 0.30 ns ahead of the
registers' mean arrival at placement, or 0.20 to 0.28 ns in the grade. The routed layout is
held to a window per macro class, measured at the slow corner as the
SRAM's clock arrival less the mean arrival at every register clock pin.
The early end is set by the paths into the macro (address, data and
enables, the loop's DIN endpoints among them), which lose setup one for
one with the advance. The late end is set by the read capture.

=================  ==========================  ==================  ==================
class              macros                      120 MHz part        133 MHz grade
=================  ==========================  ==================  ==================
records (512x64)   ``u_rec0`` to ``u_rec3``    -0.45 to 0.00 ns    -0.40 to -0.15 ns
runs (256x32)      ``u_runs0``, ``u_runs1``    -0.45 to 0.00 ns    -0.45 to -0.05 ns
links (256x16)     ``u_links``                 -0.45 to 0.00 ns    -0.45 to -0.05 ns
coefficients       ``u_coef``                  -0.45 to 0.00 ns    -0.45 to -0.05 ns
(64x64)
=================  ==========================  ==================  ==================

The early bound of the grade's record class, -0.40 ns, is the plan's. It
comes from the loop budget of the table above (about 0.25 ns at the 1.3
advance of 0.25 to 0.29 ns), so that 0.40 ns of advance would leave the
loop about 0.1 ns. It is conservative: that budget took the whole cut of
0.833 ns in the period off the loop's 1.08 ns, but synthesis at 7.5 ns
built a faster loop, and the routed grade (release 1.4, DEF MD5 104384d4)
keeps 1.064 ns in the loop and 0.921 ns in the record writes at the slow
corner, with the record macros 0.179 to 0.355 ns ahead (the grade's run
record, "Worst paths by class"). Those paths lose setup one for one with
the advance, so they would let each record macro go about 0.92 ns further
than it is. Counted from the least advanced macro (-0.179 ns), less 0.05
ns for the move between placement and the routed tree, the measured paths
allow an early bound of about -1.05 ns. The reads gain setup from the
advance and keep 2.04 ns of hold at the fast corner, and hold into the
macros relaxes with it, so the writes and the loop set that bound. This
figure is the basis for the record window of a later layout, which must be
checked at routing, since no layout has been routed with such an advance.
The clock report keeps -0.40 ns, the bound against which the release 1.4
layout was checked.

The read needs about 0.1 ns of advance, since the grade's routed layout
with the 120 MHz part's placement target (run 1 of the grade's run record)
gave it 0.086 ns of slack with the record macros 0.17 to 0.21 ns ahead,
and 0.05 ns is added for the move between placement and the routed tree.
The grade's narrower target at placement keeps the nearest feed from
landing at the late end. The other classes have 0.6 ns or more on their
writes and 0.9 ns or more on their reads at 7.5 ns, so their window is
wide. At 8.333 ns every read has 0.8 ns more, and no advance is needed.
The clock report checks these windows, in the override file for the grade
(``g133/flow.tcl``) and in the flow settings for the 120 MHz part.

Size and floorplan
==================

The first synthesis gave 49,818 logic cells with 9,261 flops at
``LANES`` = 4. The release 1.0 build synthesized 49,948 cells and placed
60,891, tie cells, port buffers, clock tree and repair included, fill and
macros left out. The release 1.1 build, whose clock gates take the place
of the enable multiplexers, synthesized 44,616 cells and placed 56,348,
the 672 spare cells included and the decap left out. The release 1.2
layout placed 56,360 from the same netlist, with 378 clock gate copies.
Release 1.5, whose label pool keeps the labels of the last close pass and
searches a second vector, synthesized 46,726 cells for the 120 MHz part
and 46,672 for the grade and placed 59,531 and 59,077.
The plan's estimate of about
31,000 cells counted the logic around the flops too low (the label
pool's 256 labels of state and search, the four 400-bit run queue
entries, and the scorer's feature buffer and close queue). ``LANES`` = 2
and 3 save about 7,000 and 3,600 cells and meet the sustained throughput
target on the belt case (0.9888 and 0.9886 in RTL simulation), but only
up to about 22 and 32 closes a line, each from one placement, against 35
at four lanes over 16 placements, so
``LANES`` is 4. The record of the first
synthesis in ``runs/`` gives the counts per unit.

The outline follows from 52% starting utilization at RTL freeze. The
standard-cell area of the scan-inserted netlist (959,961 um2, every flop at
the scan flop's area) and the eight macros (778,003 um2) need a core of
3.34 mm2 at 52%. The die is 1.4 times as wide as tall, and the core sits
about 20 um inside it. The margins are rounded up to whole sites
(0.48 um) on the west and east and whole rows (3.78 um) on the south and
north, 20.16 um and 22.68 um. With core height h and width w,
w = 1.4 (h + 45.36) - 40.32 and w h = 3.34 mm2, which gives h = 1538.46 um
(407 rows) and w = 2176.80 um (4,535 sites). The die is then
2217.12 x 1583.82 um (1.3999:1, 3,511,519 um2), under the specification's
ceiling of 3,520,000 um2.

These numbers are fixed in the floorplan settings. A later netlist, an ECO
or a change of area moves neither the die, the core, the macros nor the
pins. Its utilization at the floorplan follows from its area instead, and
the floorplan check holds the die to the fixed numbers.

The four record macros form a block in the north-east corner, flush with
the top and east core edges. ``u_rec2`` and ``u_rec3`` sit at the top in
R0 with their pins facing down, ``u_rec0`` and ``u_rec1`` below them in MX
with their pins facing up. The two rows face a 150 um channel that holds
the four record slices, each under its own macro's pins, and a 200 um gap
between the two columns (about 830 Metal2 and Metal4 tracks) carries the
channel's traffic to the logic below. The run lists and the link table
sit in MX at the south-west corner under the matcher, and the coefficient
memory in MX at the south-east under the scorer. Every macro is R0 or MX,
so its Metal4 supply pins cross the Metal5 straps, has a halo of 20 um, and
lies flush with a core edge or at least 40 um from it.

Pixel and ``raw_in`` pins are on the west edge, ``raw_out`` and the result
pins on the east edge, and the clock, reset and scan pins in the
north-west corner, which holds no macro. The pass-through pins sit at the
middle of the west and east edges.

The grid has Metal1 rails, a Metal5 ring, and TopMetal1 straps, which are
the block's supply pins where the chip's TopMetal2 lands. Each macro has
its own Metal5 straps over its Metal4 supply pins (``VDD!``,
``VDDARRAY!``, ``VSS!``), found from its LEF. Metal5 straps over the rows
were left out, because Metal5 runs parallel to the rails and such straps
blocked the rails' via stacks. Signals and the clock route on Metal2 to
Metal5.

The block must meet the kit's density rules on its own below TopMetal2,
since the chip draws nothing inside the outline there. Activ is the
layer that needs it (31.0% in release 1.1 against 35%,
``runs/density-baseline.rst``). Every gap of four sites or more in the
rows therefore gets an ``sg13g2_decap_4`` (17.9 fF), which draws 49% Activ
of its area against at most 34% for a plain filler, and the narrower gaps
get plain fillers. The decap goes in before detailed routing, so the
router sees it, and the repair stage takes it out and puts it back the
same way. Release 1.2 holds 173,897 of them, 3,113 pF. Each leaks 0.40 nW
by the kit's Liberty (0.07 mW in all, in the power figure) and 1.0 nA at
1.2 V by ngspice (0.21 mW). The area that no instance covers gets Activ
filler squares in the GDS. The decap breaks no Metal1 rule beside the
kit's cells (``runs/decap-m1b.rst``), and it does not change the static
drop.

Spare cells
===========

Spare cells are placed for metal-only changes, about 1% of the logic
cells, in clusters of two NAND2, two NOR2, two inverters, a buffer, a
2-input mux and a scan flop with reset (``sg13g2_sdfrbp_1``). Each cluster
has its own tie cells, and every spare input is tied, the flop held in
reset with its clock tied low. Each unit gets clusters in proportion to its
cells, spread over the area where its cells were placed. The spares are
placed after global placement and scan stitching, are in no scan chain,
and are kept from optimization (the flops once the clock tree is built).
Their names are ``spare_UNIT_N_KIND``. The table gives each cluster's
lower left corner in the release 1.2 layout. It is generated by ``make
spare-table``.

.. include:: spare_cells.rst

RTL freeze
==========

The RTL was frozen at commit 2447af6, once the testbench reached 98.6% of
the lines and 97.2% of the branches and caught 28 of 30 mutants and 20 of
20 control mutants. From then on an RTL change needs a reason from a
report, a review or a failing test, and goes with its own commit.
