gate-clones-1: clock gates cloned by location at the top's tree
================================================================

After ``groute-top-12`` the worst top paths were clock gate enables: the
pass gate's enable from the register block missed by 95.6 ps. The
rebuild (``clean-7``, the four RTL mends, final tile views) was placed once
and its tree and CTS run twice on that placement, first with the flow as it
stood (``cts-top-18``, 8 threads), then with the gates cloned
(``gate-clones-1``, 4 threads; the same flow stage by ``make`` on 8 threads
gave the same figures to the last digit).

What the enable paths looked like
---------------------------------

Before the rebuild, two probes on a placement of the old RTL on the early
views asked whether the enable's wire was the problem (``shift-repair-1`` and
a copy with the flags moved, ``place-flags-1``). The register block's flags
(``RUN`` and the table, cutoff and shift pending bits) feed the enables of 27
clock gates of the sequencer and the grid engine, 130 to 200 um from the
register block at the south edge. Moving the four flags onto the spine
after global placement left the logic that they drive where it was, so the
long wire moved into the flag's output, and the pass gate's enable went
from -55.6 to -104.3 ps. The path itself is ten levels of logic (about
420 ps at SS) from the flag's clock at 1,066 ps to the gate's clock at
679 ps: the gate leads its registers by about 340 ps, the depth of its own
subtree of 189 registers over 181 um.

The fix
-------

``tree.tcl`` now splits every clock gate whose registers lie further apart
than 60 um (x plus y). The registers are cut in halves across their longer
side until each part lies within 60 um or holds fewer than 32 registers, and
each part gets a clone of the gate at its centre with the same clock, enable
and test enable. Each gate's enable goes through a ``BUFx4f`` beside it: the
first try without it stopped in setup repair, which tried to rewire the
shared enable net at a gate pin that the tree holds dont_touch (ODB-0370).
On this placement 39 gates gave 63 clones (the pass gate six parts, the grid
engine's size gate nine).

Results after CTS, same placement
---------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cts-top-18``
     - ``gate-clones-1``
   * - setup after repair, SS
     - -117.8 ps, TNS -19.77 ns
     - -34.3 ps, TNS -0.33 ns
   * - hold after repair, FF
     - +0.3 ps
     - -0.4 ps
   * - clk mean arrival, SS and FF
     - 927.3 ps and 571.9 ps
     - 838.3 ps and 515.6 ps
   * - port registers around the mean, SS
     - -13.0 to +26.3 ps
     - -18.9 to +42.6 ps (``g_col[5].u_col.xb_data[121]``)
   * - clock pins over 60 ps of slew
     - 31 (97.5 ps at tile 8's clock pin)
     - 7 (74.5 ps)
   * - shift mode setup and hold
     - +218.6 and +41.8 ps
     - +401.7 and +48.9 ps

Worst families (worst slack, endpoints under 0 ps)::

    cts-top-18      u_csr -> u_csr -117.8 (139), u_csr -> u_seq -89.0 (12), res_ready -> u_collect -83.8 (122),
                    u_csr -> u_grid -77.1 (69), u_fill -> u_fill -76.5 (174)
    gate-clones-1   u_csr -> u_seq -34.3 (12), u_csr -> u_csr -25.8 (9), u_csr -> u_grid -21.8 (8),
                    fill_valid -> u_fill -7.1, the rest above -7 ps

The clones shorten the whole tree by 89 ps at SS, since the target latency
follows the deepest gated subtree, and every port path pays about a tenth of
the insertion in derates. The port registers spread further (+42.6 ps at SS,
against the 30 ps that the flow aims at); the global route's figures decide
whether that needs the balancing step's limits changed.

The flags on the spine, with the clones
---------------------------------------

A second placement without the flags' move (``place-flags-2``, 4 threads,
otherwise the same flow) gave -30.3 ps and TNS -0.54 ns after CTS, hold
-16.8 ps (TNS -53.8 ps), and port registers -16.5 to +20.5 ps at SS, with
the clk mean at 856.5 ps. Against the run with the flags that is 4 ps better
at the worst endpoint and in the port registers, and worse in setup TNS and
in hold: no clear gain either way. The rebuild keeps the flags on the spine,
as placed, and was taken on to global route from ``gate-clones-1``'s
placement.

Equivalence with cloned gates is for sign-off's equivalence check, which
allows cloned gates; it had not run on this layout when this was written.
