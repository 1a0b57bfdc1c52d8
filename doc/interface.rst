=====================
OCU interface
=====================

The OCU has one clock, one reset, two AXI4-Stream ports, a 137-bit
pass-through bus and the scan ports. Every input is registered at the
boundary and every output comes from a register, so no input reaches an
output through logic alone. This page gives what is seen at each port and
what happens where two requests meet on one resource inside the block.
The functions behind them are in the specification.

Ports
=====

=====================  ====  =====  =======  =========================================
port                   dir   bits   edge     function
=====================  ====  =====  =======  =========================================
``clk``                in    1      north    clock, 120 MHz (25 MHz in scan shift)
``rst_n``              in    1      north    reset, active low, asynchronous assert
``s_axis_tdata``       in    208    west     pixel or configuration beat
``s_axis_tuser``       in    2      west     bit 0 line start, bit 1 configuration
``s_axis_tlast``       in    1      west     line end, or end of a configuration
                                             packet
``s_axis_tvalid``      in    1      west     beat valid
``s_axis_tready``      out   1      west     beat taken in this cycle if valid
``raw_in``             in    137    west     raw-spectrum bus from the camera
                                             receiver
``raw_out``            out   137    east     ``raw_in`` two cycles later
``m_axis_tdata``       out   64     east     object result or frame summary
``m_axis_tlast``       out   1      east     high on the frame summary
``m_axis_tvalid``      out   1      east     result valid
``m_axis_tready``      in    1      east     scheduler takes the result
``scan_en``            in    1      north    scan shift enable
``scan_mode``          in    1      north    test mode, bypasses the reset
                                             synchronizer
``scan_in``            in    8      north    scan chain inputs
``scan_out``           out   8      north    scan chain outputs
=====================  ====  =====  =======  =========================================

Pixel beat
----------

=============  ==========================================================
bits           field
=============  ==========================================================
12b+11 : 12b   band b, unsigned, b = 0 to 11
144+8c+7 :     score of class c, unsigned, c = 0 to 7
144+8c
=============  ==========================================================

``tuser[0]`` marks the first pixel of a line and ``tlast`` the last.
``tuser[1]`` is low.

Configuration beat
------------------

``tuser[1]`` is high. A packet is a run of configuration beats that ends
at a beat with ``tlast``.

=============  ==========================================================
bits           field
=============  ==========================================================
3:0            opcode: 0 end of frame, 1 line width, 2 belt class,
               3 coefficient word
31:16          line width, 1 to 2048 (opcode 1)
18:16          belt class (opcode 2)
21:16          coefficient word address, 0 to 63 (opcode 3)
127:64         coefficient word (opcode 3)
=============  ==========================================================

Bits that no field of the beat's opcode names are ignored.

Result beats
------------

The object result and frame summary formats are in the specification,
section "Results". ``m_axis_tlast`` is high on the summary only. From
release 1.3 on, a result with the limit flag (bit 3) carries grade 7 in
bits 2:0, so a scheduler that reads the grade alone diverts every limit
piece. Earlier releases give the discriminant's grade there.

What is seen at the ports
=========================

``s_axis_tready`` comes from a register and never depends on
``s_axis_tvalid`` in the same cycle. It is low while the block is in reset
and after the reset until the link table is cleared (see Reset). From then
on it follows the run queue credit in "Input ready" below, so it also falls
while a frame-end flush runs or the matcher falls behind. When the block is
only waiting for pixels it stays high, so beats can arrive every cycle.

``m_axis_tvalid`` comes from the two-entry result queue. Once it is high
it stays high, with the data unchanged, until ``m_axis_tready`` takes the
beat. Results leave in close order. While ``m_axis_tready`` is high, a
result leaves at most 160 / ``LANES`` + 11 cycles after its scoring
starts. Its scoring starts a few cycles later when an empty record (left
by an exact pixel limit) was closed just ahead of it, because the scorer
fetches and drops that record first. The specification gives the cycles
in its section "Result latency". With ``m_axis_tready`` low for long, the
result queue fills, the scorer stops, the close queue fills and finally
``s_axis_tready`` falls. No result is lost or reordered.

``raw_out`` equals ``raw_in`` of two cycles earlier in every cycle,
during and after reset as well, because neither stage has a reset.

``scan_out`` is low until the chains are stitched in the layout. With
``scan_en`` high, every scan flop shifts from its chain input.

Input ready
-----------

A beat taken at a rising edge waits in the input register and the
two-entry skid buffer until the front end takes it. In each cycle the front
end takes at most one step, for the oldest waiting beat (the head), and it
takes a step only when the run queue can hold every token that the step
may push. The step depends on the head beat and on the state left by the
steps before it: whether a line is open and at which x, whether a run is
open, whether beats are discarded after a ``LONG_LINE`` end, and whether a
packet is being applied or waits for its frame's summary.

==================================  ===========  ==================  =========
head beat                           step         tokens for the      beat
                                                 credit test         leaves
==================================  ===========  ==================  =========
configuration or ``tuser[0]``       line end     1, plus 1 if a run  no
pixel, while a line is open                      is open
configuration, no line open, no     frame end    1                   no
packet being applied
configuration, in a packet whose    applied      none                yes
summary has entered the result
queue
pixel after a ``LONG_LINE`` end,    discarded    none                yes
without ``tuser[0]``
any other pixel                     pixel        2 if it ends its    yes
                                                 line, else 1 if a
                                                 run is open
==================================  ===========  ==================  =========

A pixel ends its line when it has ``tlast`` or lies at x = width - 1. A
configuration beat of a packet whose summary has not yet entered the
result queue takes no step. Any other step is taken exactly when C plus its
tokens is at most 4, the run queue depth, so applied and discarded beats
never wait. C counts the tokens in the run queue and the tokens of
the steps taken in earlier cycles that have not reached it yet. Those are
the tokens that a step really pushes, from the pixel's top class: a pixel
step pushes a run when a run is open and the pixel is belt, or when it
ends its line and a run is open or the pixel is foreground, and then a
line-end token if it ends its line. A line-end step pushes the open run,
if any, and a line-end token, and a frame-end step pushes a frame-end
token. A step's tokens count in C from the cycle after the step until the
matcher takes them.

Cycle k is the cycle that rising edge k ends, and the matcher takes a
token in cycle k when edge k removes it from the run queue. A token
pushed by the step of cycle j is taken no earlier than cycle j + N:

=================================================  ==
token                                              N
=================================================  ==
run, dropped because the current run list is full  3
run, dropped because no label is free              4
any other run                                      6
line end                                           9
frame end                                          11
=================================================  ==

These are reached with the matcher idle and the queue empty. A token
behind another is taken later, and so is a run for each run of the line
before that lies left of it or touches it, for a link walk, for a new
label (the label search takes 4 cycles after any change of the label
states, 3 after a close) and while the record port is busy. A line-end or
frame-end token is taken about 3 cycles later for each label that it
closes.

W is the most tokens that the waiting beats, followed by one plain pixel
when ``s_axis_tready`` is high in the cycle, can push, over every choice
of foreground or belt for their pixels, starting from the run and line
state that the earlier steps left. For this bound a beat is judged from
``tuser`` and ``tlast`` alone:

* a configuration beat pushes the open run, a line end if a line is open,
  and a frame end, and leaves no line open,
* a pixel with ``tuser[0]`` first pushes the open run and a line end if a
  line is open,
* a pixel with ``tlast`` pushes a run if a run is open or the pixel is
  foreground, and a line end, and leaves no line open,
* any other pixel pushes the open run if it is belt, leaves a run open if
  it is foreground, and leaves a line open.

The bound does not look at x, so it does not foresee a ``LONG_LINE`` end,
and it counts a frame end for every configuration beat, also inside a
packet. Neither can overflow the queue, because the step itself waits for
room.

``s_axis_tready`` is high in cycle k + 1 exactly when, in cycle k, the link
table is cleared, B - P + R <= 1 and C + W <= 4. B is the number of
waiting beats at the start of cycle k, P is 1 when the step of cycle k
takes the head beat away, and R is ``s_axis_tready`` in cycle k. The
condition on B keeps the skid buffer from overflowing, and the one on C + W
keeps ``tready`` low while the queue could not take what the beats can
push.

For example, take C = 2, ``tready`` low in cycle k, and two waiting
beats: a pixel with ``tlast`` while a run is open, then a pixel with
``tuser[0]``. The first can push the run and a line end. The second finds
no line open, so it ends none, and alone it closes no run, so W = 2. The
head's step needs 2 tokens and fits, so P = 1, and ``tready`` is high in
cycle k + 1. A count that ended the line a second time would give W = 3
and hold ``tready`` low.

The ports do not show C, since the matcher takes tokens at times of its
own. The testbench follows every state that the rule allows and fails
when the observed ``s_axis_tready`` fits none of them.

Reset
-----

A reset of the OCU clears all control state: queues, labels, live
objects, flags and counters. Results and summaries not yet taken are
lost, and so is the frame in progress. The configured width and belt class
return to 2048 and 0. The coefficients stay in their SRAM but are not
guaranteed. After the reset the stream must start a new frame at a line
start. The first beat that the block takes after reset is taken in the
first cycle in which ``s_axis_tready`` is high.

``s_axis_tready`` first rises a fixed time after ``rst_n`` is released,
whatever the traffic before the reset. Counting the first rising edge of
``clk`` after ``rst_n`` rises as edge 1, ``s_axis_tready`` goes high at
edge 259, and a beat offered from the release on is taken at edge 260.
The 259 edges are 2 for the reset synchronizer, 256 for clearing the link
table one entry a cycle, and 1 for the ``s_axis_tready`` register.

Shared resources
================

Where two requests meet on one address or resource, the outcome is fixed
as follows.

=========================  ===============================================
resource                   outcome
=========================  ===============================================
record port (matcher       One command at a time. Matcher commands keep
commands against scorer    their issue order. A fetch is served between
fetches)                   two matcher commands when the scorer asks. The
                           order of fetches against commands never
                           changes a result, because a fetch reads a
                           closed label that no later command touches
                           before its ``INIT``, and an ``INIT`` of a label
                           with a pending fetch waits for that fetch.
                           Allocation passes over the labels of the last
                           close pass while another label is free, so
                           such a wait is rare.
one record, back-to-back   A command that targets the label of the command
updates                    before it takes the updated record through the
                           bypass, so it always sees the previous update.
                           ``INIT`` never takes the bypass.
limit close against        A limit close waits until every close already
queued closes              queued has been fetched, so results stay in
                           close order.
link table reads and       Every link read sees every link write issued
writes                     before it, also while the write is in flight.
                           A fold's write is seen by the next run's
                           resolution.
coefficient writes         Coefficients are written only while a packet is
against scoring            applied, which is after the frame's summary has
                           entered the result queue, so no object is ever
                           graded with a half-written coefficient set.
run lists at line end      The lists swap at the line-end token, after the
                           last run of the line has been written and
                           before the first run of the next line is
                           matched.
label reuse                A closed label is free from its closing
                           line-end token, a folded label from the second
                           line-end token after its fold. A new label is the
                           next free one above the last allocated, so a
                           just-closed label is reused as late as possible.
run queue, full            The input stops through ``s_axis_tready``. No
                           token is ever lost.
close queue, full          The matcher's ``CLOSE`` waits. No close is
                           lost.
=========================  ===============================================
