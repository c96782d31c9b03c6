checks-own-3: four-state reset with the tile's RTL in Icarus
============================================================

The tile RTL copies its unpacked arrays element by element, or keeps them
packed, since ``9580414``; Icarus 13 then reads it. ``scripts/reset_check.sh``
ran on that RTL, the synthesized and final tile netlists of ``eco-tile-2``
and a missing top netlist, on one thread::

    reset_check: tile-rtl-on: PASS in 0 s       (every control output known over 247 cycles, tile_en 1)
    reset_check: tile-netlist-on: PASS in 14 s
    reset_check: tile-rtl-off: PASS in 1 s      (247 cycles, tile_en 0)
    reset_check: tile-netlist-off: PASS in 13 s
    reset_check: top-rtl: PASS in 12 s          (every control output known over 401 cycles)
    reset_check: top-tile-netlist: PASS in 172 s
    reset_check: tile-final: PASS in 23 s
    reset_check: top-final: FAIL, missing file
    reset_check: 7 passed, 1 failed

The RTL change was proven equal to the RTL before it with Yosys
(``equiv_make``, ``equiv_simple``, ``equiv_induct`` on the flattened tile,
each clock gate exposed as ports): 39,484 of 39,484 points proven, and all
6,749 register bits matched by name with the same clock. The same script
on a copy with one row of the square-sum copy loop dropped left 332 points
unproven. The tile bench passed 14 of 14 runs on the new RTL
(``signoff run --only lock,design,bench``). The top-final run waits for the
top's final netlist.
