groute-top-4: global route after the balanced tree
==================================================

``flow/msm_top/groute.tcl`` on the database of ``cts-top-4``. The first
attempt stopped at once on GRT-0080: ``scan_in[8]`` stood on the same M5
track as ``scan_en``, because ``chains.tcl`` skipped every port named
``scan_*`` when it collected the taken south-edge tracks. The stage then
moved the colliding chain ports to free tracks before routing. The first
routing pass alone, read on four threads, overflowed more than in
``groute-top-3``::

    M2   779333   288864   37.07%   15 /  0 / 4127
    M3  1394879   357068   25.60%    0 /  5 / 4308
    M4  1174203   499689   42.56%   11 /  0 / 3043
    M5  1257408   200252   15.93%    0 /  7 / 1411
    M6  1078628   297298   27.56%    7 /  0 / 1439
    M7   971080   118280   12.18%    0 /  4 /  516
    Total 6655531 1761451  26.47%   33 / 16 / 14844

Of the congested gcells, 983 lie in the west pass-through window. The
tree stage's log counts 36 hold insertions, but each is a chain: its area
grew 0.8%, and on the database of ``cts-top-5`` the window holds 1,740 hold
buffers (``groute-top-5``). The floorplan also packs each pass-through
stage's 288 flops side by side in the rows of their pins, which fills the
first 10 um of the west window completely. A band at the hub's west side
(x from 270 to 300 um, y from 120 to 220 um), packed to 80% with the SRAM
read multiplexers, added 1,600 gcells. Timing-driven placement alone had
pulled that logic to the SRAM pins.

The full stage ran 27 of its 50 extra iterations in 40 minutes without
reporting an end and was stopped. The fixes go into placement
(``place-top-11``).
