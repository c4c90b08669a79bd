make signoff, end to end
========================

After the bench gained the boost parameter set (L, M and S driven past full scale), ``make signoff
SIGNOFF_FLAGS=--record SIGNOFF_JOBS=10`` ran once from the committed files: the back end found every stage
up to date (the final DEF is the one of record 05, sha256 fc77b1e6...), the whole sign-off ran with
``--record``, and then the project's own checks. It took 20 minutes and ended with make's error, because one
own check failed.

.. code-block:: text

   SIGNOFF PASS ictcp_tmo: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   floorplan check: 0 failures
   SCAN FLUSH PASS: 8 chains, 2277 shift cycles
   X-CHECK PASSED: control outputs known from 0.5 ns, reset released at 1000.0 ns, run to 4003.1 ns
   RC CORRELATION FAIL: total wire capacitance differs by -13.19%
   STAGE MARGINS PASS
   ROUTE GROWTH PASS

The figures of runs/signoff.csv are those of record 05. The bench's nine runs took 34.1 s together (31.1 s in
record 05, with the same sign-off load); mutants stayed at 27 of 30 and 20 of 20 in control, and coverage at
100% of lines and 99.5% of branches. The RC correlation is the item that keeps the block from sign-off; its
figures and the three corrections that were tried are in record 05.
