clean-3: the clean clone carried on to the top's detailed route
===============================================================

The clone of ``clean-2`` was pulled to ``1a7aba4`` (the clock gates released
for the slew repairs, ``4159195``) and ``make build/msm_top/route.odb
ABSTRACT_SOURCE=build/msm_tile/final.odb THREADS=12`` started. make found
every stage up to the top's clock tree up to date and began at global
route.

Global route
------------

``groute-top`` took 3,578 s and 4.1 GB, and ended without overflow before
and after repair. The slew repair with the gates released put 131 buffers
in 75 nets, as in the test of ``4159195``, and the rest of the stage ran for
the first time on a full database::

    hold pads round 0: 327 endpoints under 10 ps, 326 selected, 326 cells put in, 0 made slower
    hold pads: 331 delay cells at hold endpoints
    wide hold pads: 57 delay cells at crossing and input-port hold endpoints
    after repair: spine 131.22 um to 166.86 um: overflow 0; die: overflow 0 in 0 congested gcells
    clock clk at SS: mean arrival 980.6 ps over 14417 registers (-26.7 to +37.5), 982 port registers -24.5 to +17.6 ps
    clock clk at FF: mean arrival 607.8 ps over 14417 registers (-20.9 to +30.0), 982 port registers -15.5 to +25.1 ps
    clock axi_clk at SS: 96 port registers -3.7 to +4.0 ps
    clock slew: worst 129.6 ps at wire19719/A, 26 of 20895 clock network pins over 60 ps
    worst slack max -111.80
    tns max -7242.03

The port registers are within 30 ps of the mean at both corners, the first
time a routed estimate of the top has shown that (the pass-through branch of
``059826b``). Setup is no better than ``groute-top-9`` (-118.4 ps), and 254
endpoints fail. The worst five are ``res_ready`` into the result register
``u_collect.res_data``: repair_timing's hold repair put the BUFx2
``hold24304`` in front of 22 loads of the ready net, which needed hold on
some and lost up to 99 ps of setup on the rest (their hold slack afterwards
is 25 to 56 ps at FF), and the wide pad then added an HB2 on the same
paths. The rest are SRAM read data into the crossbar registers (-59.3 ps),
the collector's reservation into the bank address (-57.2 ps), and clock
gate enables (``u_collect.u_gate_count`` -56.3 ps, ``u_gate_out`` -53.0 ps,
the sequencer's queue gates -32.6 ps). ``groute-top-10`` tests the fix for
the hold cells.

Detailed route, stopped
-----------------------

``droute-top`` began on 12 threads while a global-route test, the tile's
sign-off and a testbench run shared the machine. After 1 h 58 min, in the
first optimization iteration (8,388 violations at 80%), the kernel killed it
for memory (24.0 GB resident, 47 GB in the machine). The script that was
to pull main and carry on once the route was done matched the global
route's ``groute-top:`` line as the end of ``route-top``, so it pulled
``a333fae`` and went on: the tile's ECO, final, GDS and views ran again with
the hold step of ``1db9c2a`` and gave a final database, netlist, LEF and
Liberty identical to those of ``eco-tile-3`` (the SPEF differs only in its
``*DATE`` line, and the GDS only in 828 bytes of its library and structure
header records, which hold dates), every top stage up to global route stayed up to date, and
detailed route started again. That second route was stopped by hand after
14 minutes, since it could not end within the session and its input is the
global route that ``groute-top-10`` replaces.

No routed database came out of this run.
