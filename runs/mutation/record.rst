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

3. Rows of the Trade Entries
============================

Two rows were drawn in the trade logic after commit 2936afb, with the
table's own script restricted to lines that mention a trade
(``scripts/mutation.py draw --count 1 --seed 12 --match trade``), one in
the validator and one in the encoder. Both were caught on their first run
(``python3 scripts/mutation.py run --only 6 7``).

===  ======================================  ===================  ===========
Row  Fault                                   Check                First run
===  ======================================  ===================  ===========
6    validator, partial fill ``!=`` to       validator unit test  caught (43 s)
     ``==``
7    encoder, trade flag ``&&`` to ``||``    feed unit test       caught (15 s)
===  ======================================  ===================  ===========
