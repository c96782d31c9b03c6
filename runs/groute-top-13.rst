groute-top-13: the rebuild's top to global route, with the clock gate clones
=============================================================================

The top of ``clean-7`` (RTL of ``5fe3cea``, flow of ``11ee4b6``) went on
from ``gate-clones-1``'s CTS database to global route with ``make
groute-top`` on 8 threads, beside the tile's sign-off and a CI trial. The
question is the one of ``groute-top-12``: no overflow, and setup and hold
after repair positive by the step to extraction on record
(``est-extract-1``)?

Figures by step (``build/msm_top/groute.log``, 7,011 s, 4.4 GB)::

    first route: overflow 0, 259 s
    before repair: worst slack max -90.08, tns max -6151.55; worst slack min -19.69
    shift: setup -147.3 ps, hold -19.7 ps (before the shift repair)
    slew repair: 267 violations at the 35% margin, 416 buffers in 221 nets, 55 resized; 2,696 s
    setup repair: -81.81 to -52.80 ps, 39 endpoints left (g_tile[11].u_tile/scan_in[2]); 300 s
    hold repair: 2,693 endpoints, to 4,333 s; hold trim: 45 cells resized
    hold pads: 1,466 delay cells at D pins, 146 at crossing and input-port endpoints,
        266 at endpoints fed from tile outputs; to 6,586 s
    shift repair: setup -173.1 to +56.5 ps at g_tile[11].u_tile/scan_en (2 buffers removed,
        7 resized, 1 cloned); hold of the scan_en paths +67.5 ps, none to repair
    after repair and after the last slew repair (28 buffers in 21 nets): overflow 0
    clock clk at SS: mean arrival 874.3 ps, 982 port registers -39.0 to +33.2 ps
        (u_collect.stored[1]); at FF 543.5 ps, -27.4 to +21.6 ps
    clock slew: worst 81.7 ps at wire19998/A, 8 of 20,996 clock network pins over 60 ps
    worst slack max -55.33, tns max -3913.16; worst slack min -1.86 (scan_en free)
    shift: setup 59.9 ps; hold of every path -1.9 ps (the functional D-pin holds,
        which the shift mode shares)

.. list-table::
   :header-rows: 1

   * - Figure
     - ``groute-top-12``
     - ``groute-top-13``
   * - setup before repair
     - -118.64 ps, TNS -13.68 ns
     - -90.08 ps, TNS -6.15 ns
   * - setup after repair
     - -95.59 ps, TNS -4.35 ns
     - -55.33 ps, TNS -3.91 ns
   * - hold after repair (scan_en free)
     - -65.7 ps (scan_en into SE pins)
     - -1.9 ps
   * - port registers, SS and FF
     - -27.5 to +39.7 and -15.4 to +48.5 ps
     - -39.0 to +33.2 and -27.4 to +21.6 ps
   * - clock pins over 60 ps
     - 59 (193.0 ps)
     - 8 (81.7 ps)
   * - run time
     - 8,640 s (12 threads)
     - 7,011 s (8 threads)

The five worst setup paths (``groute_paths.rpt``): ``scan_in[14]`` into
tile 11's ``scan_in[2]`` (-55.3 ps), ``res_ready`` into
``u_collect.res_data`` (-48.2 and -47.9 ps), and ``u_seq.atom_read`` into
``u_bank.atom_address`` (-47.4 and -47.0 ps). The scan input's path counts
its 400 ps functional budget from the late arrival of the reference
register (935 ps at SS) and ends at the tile's pin, whose clock arrives at
463 ps, so the tile's view asks the data 123 ps after that; in the
functional mode the scan inputs reach only SI pins behind a scan enable held
at 0. The clock gate enables, the worst family of ``groute-top-12``, are no
longer among the worst.

``groute-top-13.png`` is the placement density of the database written at
the end of the stage (tiles and SRAMs full, the spine and hub between them).

The layout is not fit for detailed routing by the margins of
``est-extract-1`` (15 ps of setup at the estimate). It was later routed as
it stood, to give the current RTL and flow a routed layout for sign-off
(``clean-7``, section "Top, routed as it stood"): -80.4 ps after extraction,
-38.7 ps after the Vt swaps.
The slew repair took four times its time of ``groute-top-12`` (664 s) for a
similar count of repairs, with 16 legalizations inside the step; the
machine was shared with the sign-off and a CI trial, and the cause was not
measured.
