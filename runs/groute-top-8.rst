groute-top-8: the frozen RTL routed globally without overflow
=============================================================

``groute-top`` at ``61f9cf1`` on the database of ``cts-top-12``, eight
threads (2,589 s, 3.9 GB), with the tile views from the tile's final
layout.

Global route, first pass and extra iterations together::

    Total          6656269       1796459           26.99%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1169218 um
    [INFO GRT-0014] Routed nets: 62913
    [INFO GRT-0303] Global routing runtime = 00:07:06
    spine 131.22 um to 167.40 um: overflow 0; die: overflow 0 in 0 congested gcells
    before repair: worst slack max -102.92, tns max -14798.11

Repair on the routes and legalization (setup with ``scan_en`` held, hold
with it held as well; the reports' hold figure is taken with it free)::

    setup repair, final: WNS -102.5 ps at u_collect.u_gate_out.u_cell/ENA, 595 endpoints
    [INFO RSZ-0046] Found 1143 endpoints with hold violations.
    hold repair, final: -0.6 ps at u_pass_west.stored[108]$_DFF_P_/D
    hold cells: 3828 (3784 HB4xp67_ASAP7_75t_R)
    clock clk at SS: mean arrival 884.0 ps over 14417 registers (-36.9 to +92.9),
      983 port registers -21.6 to +42.2 ps
    clock clk at FF: mean arrival 545.1 ps over 14417 registers (-22.5 to +55.4),
      983 port registers -13.1 to +33.1 ps
    clock slew: worst 129.1 ps at wire19982/A, 22 of 21161 clock network pins over 60 ps
    worst slack max -101.90, tns max -12138.83
    worst slack min -62.19 (scan_en into u_pass_hub.bus_out[58], a path that neither mode times)

The worst setup paths run from ``res_ready`` into the collector's result
register (-101.9 ps). Hold repair put an HB4xp67 with a fanout of seven on
the register's enable net, and that cell alone takes 207 ps at SS with a
148 ps output slew. Next come the collector's gate enables from column
stage 5 (about -100 ps). Global-route parasitics read these paths about
40 ps worse than the placement estimate of ``cts-top-12``.
