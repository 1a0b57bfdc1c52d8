============
Port buffers
============

The first full sign-off failed one electrical item on the layout of the
``hold margin 0.2`` run::

    FAIL  electrical   18 of 19 items passed, 235 s
            fail port_buffers: 31 ports meet logic with no buffer or pad between: raw_in[128], raw_in[129], raw_in[130], raw_in[131], raw_in[132] and 26 more

Nothing in the flow buffers the ports on purpose. Repair put buffers on the
ports whose nets broke a limit and hold repair put delay cells on others,
but a port with a short net, such as ``raw_in[128]`` to
``u_passthru.stage_west[128]``, stayed wired straight to its register.

The clock tree stage now starts with ``buffer_ports`` on inputs and outputs
and legalizes the new cells before the tree is built. It added 360 input and
212 output buffers. The same buffers also lengthen the short paths from the
west input pins whose hold had been lost after routing.

==========================  ===========  ===========
figure (after stage 8)      before       after
==========================  ===========  ===========
setup WNS, func slow        0.71 ns      0.74 ns
hold WNS, func fast         0.02 ns      0.10 ns
overflow                    2/1/1        1/1/0
router DRC markers          0            0
design area                 1,886,812    1,897,691
==========================  ===========  ===========

This run was made in a scratch folder while sign-off read the previous
layout, so the whole sign-off has not yet been run on it. With port buffers
the margin of 0.2 ns at global route may no longer be needed. That is
untried.
