bench-top-1: the collector's gates and skid register without res_ready
=====================================================================

``e55ea9a`` takes ``res_ready`` off the enables of the collector's two
output clock gates and of its 128-bit skid register. In ``cts-top-10`` and
``cts-top-11`` these were the worst setup paths (-69.1 and -76.8 ps): the
port's 400 ps budget counts from the registers' mean arrival, a clock gate
is clocked about 150 ps before its registers, and the path held five levels
of logic and two hold buffers. The output gate now opens whenever the output
register holds a beat (``res_valid``), the skid gate whenever both
registers hold one, and the skid register loads every pushed beat while the
output register is full. In each cycle where a register changed before, its
gate is still open, and the skid register's data count only while
``skid_valid`` is set.

``signoff run -j 3 signoff/msm_top.toml --only lock,design,bench,coverage,mutants``
on that commit::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 9 s
    PASS  bench        15 of 15 items passed, 1791 s
    PASS  coverage     3 of 3 items passed, 1878 s
    PASS  mutants      2 of 2 items passed, 2934 s
    figures: lines_percent 99.75, branches_percent 98.82,
      mutants_percent 93.33, control_mutants_percent 85.0

The bench holds ``res_ready`` low or random in its back-pressure runs. No
formal proof of the change against the earlier RTL was run.
