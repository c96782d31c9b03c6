groute-top-10: hold cells trimmed and hold pads on the short branch
===================================================================

``make build/msm_top/groute.odb THREADS=2`` in a worktree, on a copy of the
clean clone's ``cts.odb`` (``clean-3``), with the global-route changes of
``00f25d4``. The stage took 5,587 s on 2 threads while other runs shared
the machine (3,578 s on 12 in ``clean-3``). A first attempt stopped at the
second round of hold pads with ``EST-0104 inconsistent parasitics state``:
it called ``estimate_parasitics -global_routing`` inside the incremental
route, which the committed script does not.

Cause
-----

In ``clean-3`` the five worst setup endpoints were ``res_ready`` into the
result register ``u_collect.res_data``. repair_timing's hold repair had put
a BUFx2 in front of 22 loads of the ready net (18.98 fF, 108 ps at SS). A
few of those loads needed the delay for hold at FF; the rest lost up to 99
ps of setup and were left 25 to 56 ps clear in hold. The wide pads then put
an HB2 (56 ps) on the same paths.

Change
------

After the hold repair, a hold cell that it put in whose output is short of
setup (under 5 ps) and over 10 ps clear in hold is resized to the delay
buffer or buffer that leaves the most setup slack with 10 ps of hold kept.
The hold pads go in front of the input on the failing path with the most
setup slack, not always the endpoint's D pin, and the wide pads are taken
back where they leave less than 20 ps of setup slack::

    hold trim: hold24525 HB4xp67_ASAP7_75t_R -> BUFx2_ASAP7_75t_L, setup -52.8 -> 45.5 ps
    hold trim: hold24904 HB4xp67_ASAP7_75t_R -> BUFx2_ASAP7_75t_L, setup -51.6 -> 46.6 ps
    hold trim: 41 cells resized
    hold pads: 331 delay cells at hold endpoints
    hold pads round 0: 10125 endpoints under 30 ps, 180 cells put in, 0 made slower, 639 taken back for setup
    wide hold pads: 180 delay cells at crossing and input-port hold endpoints
    after repair: spine 131.22 um to 166.86 um: overflow 0; die: overflow 0 in 0 congested gcells

Result
------

.. list-table::
   :header-rows: 1

   * - After global route and repair
     - ``clean-3``
     - ``groute-top-10``
   * - Worst setup (SS)
     - -111.8 ps
     - -78.4 ps
   * - Setup TNS
     - -7.24 ns
     - -6.20 ns
   * - Failing setup endpoints
     - 254
     - 176
   * - Failing hold endpoints (SS and FF, scan enable held)
     - not counted
     - 7, worst -3.8 ps (``fill_data`` and ``east_in`` inputs whose wide
       pads were taken back)
   * - Overflow
     - 0
     - 0

The clock figures are those of ``clean-3``, since the tree is the same.

What is left
------------

The result-ready paths are still the worst (-65.6 ps to -78.4 ps). The pad
that now sits on the short branch grew to HB4 (169 ps at SS) over four
rounds, because these endpoints need about 80 ps more delay at FF than the
data path has. The reason is in the clock: the launch of an input is timed
from the reference register at the mean arrival, late-derated, and the
capture from the result register's own branch, early-derated (and the
other way round for hold). With 980 ps of latency at SS and little of it
shared between the two, the 5% derates alone part them by 98 ps at SS for
setup and 60 ps at FF for hold, on top of 40 ps and 33 ps between their
arrivals without derates (the reference register sits 17 ps late at SS and 19 ps
early at FF against the mean, the nearest compromise of both corners). The same holds for the other input-port
paths and, to a lesser degree, for the SRAM read data into the crossbar
(-59.3 ps) and the clock gate enables (``u_collect.u_gate_out`` -53.0 ps,
``u_gate_count`` -56.3 ps). A shorter or more shared clock path would help
every one of them; the Vt-swap ECO after routing recovered about 80 ps on
the last routed top (``eco-top-2``).

This database has not been detail-routed.
