.. ===========================================================================
.. record.rst : planted-fault table, first run
.. ===========================================================================

==============================
Planted-Fault Table, First Run
==============================

1. Run
======

The table in tests/mutation/table.json was drawn by ``scripts/mutation.py
draw`` with seeds 11 to 15 and committed before its first run. Each row plants
one fault in a scratch copy of the tree and runs the check named in the row,
which must fail.

2. Result
=========

The first run of ``python3 scripts/mutation.py run`` caught three of the five
rows. The two misses and their fixes are below.

===  ===============================  ===================  ==============================================
Row  Fault                            First run            Fix
===  ===============================  ===================  ==============================================
1    link framer, ``&&`` to ``||``    caught (11 s)        none needed
2    feed reader, flush ``if`` negated  missed             the transmit testbench reported 11 failing
                                                           checks but exited 0; its make target now takes
                                                           the verdict from the closing line
3    management parser, request       missed               no test read the REQUESTS counter; the
     count ``if`` negated                                  management smoke test now reads it
4    constraints, oscillator          caught (0 s)         none needed
     FREQUENCY to 100 MHz
5    device option ``--speed 6``      caught (0 s)         none needed
===  ===============================  ===================  ==============================================

After the two fixes, rows 2 and 3 were run again with ``--only 2 3`` and both
were caught (49 s and 19 s). The table itself was not changed.
