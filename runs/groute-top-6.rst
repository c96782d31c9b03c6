groute-top-6: global route after the repaired tree of cts-top-9
===============================================================

``groute-top`` (six threads) on the ``cts.odb`` of ``cts-top-9``, with the
hold zone west of the west pass array. The first pass of the router (the
same database in a session of its own, three threads, no extra iterations)
overflowed 5,813, against 13,255 in ``groute-top-5``; of its congested
gcells 4,363 have no capacity at all (over the tiles, on scan nets that
cross them), and the others lie mostly in the hub (x 250 to 350 um), with
105 in the west channel. The stage (3,632 s and 3.3 GB) spent 59 min in its 50 extra iterations::

    Total          6655413       2063959           31.01%            39 / 14 / 353
    [INFO GRT-0018] Total wirelength: 1367452 um
    [INFO GRT-0014] Routed nets: 74509
    spine 131.22 um to 167.40 um: overflow 1 in 46 congested gcells of the die
    Error: groute.tcl, 67 global route left 46 congested gcells

Overflow fell to 353 in 46 gcells, and the stage stopped, as it must, before
repair. 44 of the 46 gcells lie within 4 um of the west edge, between y =
1.1 and 10.8 um, on ``east_in`` nets: the 288 pins stand on M4 and M6
within 12.4 um of edge, and the placer put their port buffers in a cluster
just inside the edge rather than each in its pin's row, so their wires cross
the rows there. The two others are in the hub (one unit of overflow each).
The next change is to set each ``east_in`` port buffer in its pin's row,
spread over the hold zone, as the floorplan sets the flops.

The first pass on ``cts-top-10`` (scan chains ordered by clock) overflowed
6,319, with 4,577 gcells of no capacity, 423 congested gcells in the hub
and 230 in the west channel (``groute-top-7``, whose full run had not
finished when these records were written).
