shift-repair-1: the first shift-mode repair at the top's CTS
=============================================================

The shift SDCs no longer hold ``scan_en`` by case analysis, so sign-off
times the enable from its 4 ns budget to every SE pin, and the flow repairs
setup and hold in the shift mode after each functional repair. This run
tried that at the top's CTS before the rebuild: the top of the RTL before
the four mends, placed and treed on the early views of the tile build of
``clean-7`` (4 threads, a build folder of its own beside the tile's route,
with the shift repair of ``b1a6c93``). Its numbers
are for the shift repair only; the top of record is built on the final
views.

What the CTS log showed::

    functional hold repair (scan_en held): 3,984 endpoints, 51 buffers, 172 resized,
        -41.8 ps left within the margin (RSZ-0064: it keeps functional setup)
    shift hold repair (shift SDC, every hold check): 622 endpoints, 157 buffers,
        worst before -67.3 ps at u_pass_hub.bus_out[16]/SE, after +10.0 ps
    shift: setup 64.0 ps, hold 10.0 ps
    functional setup after the stage: -173.68 ps, res_ready -> u_collect.res_data[121]

The shift repair worked on every hold check, and the shift mode's hold
checks are the functional ones apart from the enable's paths to the SE pins.
At a 10 ns setup it padded what the functional repair had left short for
setup's sake: two HB4 cells (110 and 147 ps) went onto the result-ready
input, and 132 of its endpoints lost up to 174 ps of functional setup. The
repair now declares every other hold start point false while it runs
(``other_hold_starts``: register and macro clock pins and every input but
``scan_en``) and removes the exception after; on this database that leaves
only the enable's paths, at +46.7 ps of hold.

The enable itself: the top's ``scan_en`` tree is a chain of about 70
``BUFx16f`` that electrical repair strings along its 14,500 loads, 4.36 ns
from the port to tile 6's pin, where the tile's view asks 1,092 ps of setup,
so the shift mode had 55.8 ps of setup left. The shift repair's setup step
takes the chain from there, and no case analysis hides it any more.

Not checked here: the shift mode at FF on this database, and any stage after
CTS.
