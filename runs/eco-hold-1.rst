eco-hold-1: hold cells inserted on the routed top, with an incremental route
============================================================================

The ECO's hold step swaps cells within their footprint only, so the last hold
miss of ``eco-top-3`` (-1.1 ps at FF on ``u_csr.pairs_high_held[31]``, whose
two path cells are already RVT) had no remedy there. This run tried the other
way: a hold cell inserted in front of the endpoint and routed incrementally
on the routed database.

It ran on ``droute-top-4``'s routed database (``route.odb`` of ``clean-4``)
with the 1,455 swaps of ``eco-top-3`` applied in memory and the stage's own
extraction (``eco.spef``), in a scratch copy of the flow with two added procedures: one tries HB1 to HB4
in front of each endpoint under 3 ps (``insert_buffer -load_pins``) and keeps
the smallest that gives 3 ps of hold with 10 ps of setup left, the other
inserts them on the routed database. Finding the cells took 166 s::

    after the swaps: setup: worst -48.6 ps, 3 failing endpoints, total -80.6 ps
    after the swaps: hold: worst -1.1 ps, 1 failing endpoints, total -1.1 ps
    eco hold: HB1xp67_ASAP7_75t_R before u_csr.pairs_high_held[31]$_SDFFE_PN0P_/D, -1.14 -> 10.59 ps, setup 42.37 ps
    eco hold: HB1xp67_ASAP7_75t_R before u_csr.pairs_high_held[16]$_SDFFE_PN0P_/D, 0.13 -> 11.93 ps, setup 122.01 ps
    ...
    eco hold: HB1xp67_ASAP7_75t_R before u_csr.pairs_high_held[25]$_SDFFE_PN0P_/D, 2.81 -> 14.54 ps, setup 69.86 ps

Eleven endpoints under 3 ps took one HB1 each (11 to 12 ps of hold, setup
over 12 ps everywhere). The slacks come from trial insertions whose new nets
carry no extracted parasitics, as the procedure's comment says.

Applying them took 13 s: fillers removed, cells inserted and legalized (1.0 um
at most), fillers placed again, the wires of the 22 changed nets removed,
global route 17 s. The detailed router then took up the whole layout again:
pin access for 609 instance patterns (7 min 45 s), track assignment of all
602,587 guides, and a first iteration that reached 10% after 6 min 24 s on 6
threads at 13.7 GB. The full route of ``droute-top-4`` reached 10% of its
first iteration after 1 min 8 s on 13 threads. The run was stopped there.

So on this top an inserted cell costs a second detailed route (about 2.5
hours), as ``eco-route-top-1`` found for the repair that it tried. The hold
margin of the global-route repair stays the remedy for hold, and the ECO keeps
to swaps within a footprint. The procedures were not kept in the flow.

Not checked: the routed result and its timing, since the route was stopped.
