groute-top-3: global route after the top's tree
===============================================

``flow/msm_top/groute.tcl`` on the database of ``cts-top-2``, signals on M2
to M7 with the layer adjustments of ``flow/msm_top/config.tcl``. The first
routing pass, run alone on two threads to read its congestion, took
2 min 9 s::

    [INFO GRT-0096] Final congestion report:
    M2   781085   305690   39.14%   8 /  0 / 3787
    M3  1394879   401659   28.80%   0 /  6 / 1494
    M4  1174203   521958   44.45%   7 /  0 / 2915
    M5  1257408   222433   17.69%   0 /  6 /  569
    M6  1078628   278602   25.83%   6 /  0 / 1357
    M7   971080    90988    9.37%   0 /  3 /  120
    Total 6657283 1821330  27.36%  21 / 15 / 10242

Of the 3,181 congested gcells, 2,874 lie within 30 um of the west edge and
40 um of the south edge, in the west end of the pass channel. Their nets are
``east_in`` bits, the west pass-through stage (``pass_west``) and buffers
that hold repair put on the ``east_in`` paths. The tree brings that stage
up to 40 ps after the mean arrival, while the port's minimum input delay
counts from the mean, so the ``east_in`` paths need hold buffers, which land
in a channel sized for the bus alone. Of the other 307, all but 10 lie along the same west edge or just east of
that corner, and 10 lie in the spine between x = 180 and 330 um.

The full stage, with up to 50 extra iterations to remove overflow, was still
iterating after more than an hour (iteration 28 at about two minutes each)
and was not used. Detailed routing was not started, since the overflow
would have been left to it.

The cause is the clock, not the channel: the west stage must arrive at or
before the mean, which the tree builder does not do for a register group at
the far corner of the die. That is the next clock work at the top, together
with the hub's spread (``cts-top-2``).
