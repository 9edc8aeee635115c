Release 1.1
===========

Release 1.1 is commit a098e28. It holds the database of run signoff-empty, which ``make signoff`` built from an
empty build folder at commit 28b2129; a098e28 adds only that run's record, ``runs/signoff.csv`` and documents. From
the checkout at a098e28 with no local changes, on the build folder of that run, ``make handoff THREADS=3`` and
``signoff run signoff/einbeck.toml --release -j 12 --out build/signoff/release`` were started together at 19:58
UTC.

``make handoff`` wrote its 18 views into ``build/handoff/`` in 58 s (doc/integration.rst). The release run:

.. code-block:: none

   PASS  slack        63 of 63 items passed, 122 s
   PASS  clocks       27 of 27 items passed, 174 s
   PASS  lvs          25 of 25 items passed, 1242 s
   PASS  drc          3 of 3 items passed, 1655 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  gatesim      24 of 24 items passed, 2025 s
   PASS  record       16 of 16 items passed, 0 s
   figures: ... power_mw=34.097 period_ns=10 setup_slack_ns=0.25301 hold_slack_ns=0.033027 ...
   SIGNOFF PASS einbeck: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check compared the run's 16 main figures with ``runs/signoff.csv`` of run signoff-empty and found all
within its bounds; the figures printed equal that run's. The release run took 34 minutes at 12 threads.

Release 1.1 replaces release 1.0 (commit 8dba90c), whose database came from three runs and cannot be made again
by one ``make``. The two databases differ a little (runs/signoff-empty.rst).

What the release does not hold:

- The kit's extra DRC rules, which sign-off leaves out of a release of this size.
- Review findings RV-2, RV-6, RV-7, RV-8 and RV-12, open in the RTL (doc/design_review.rst).
