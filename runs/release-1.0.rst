Release 1.0
===========

Release 1.0 is commit 8dba90c. After run signoff-trim's ``make signoff`` (commit eb55e68, status 0) and two
documentation commits, ``make handoff`` and ``signoff run signoff/einbeck.toml --release -j 11 --out
build/signoff/release`` ran from the checkout at 8dba90c with no local changes, on the build folder of that run.
Both were started while ``make signoff``'s last steps (IR drop with BIST, the scan shift and the well rules) were
still running on the same database. They passed later.

``make handoff`` wrote its 18 views into ``build/handoff/`` in 112 s (doc/integration.rst). The release run:

.. code-block:: none

   PASS  slack        63 of 63 items passed
   PASS  clocks       27 of 27 items passed
   PASS  drc          3 of 3 items passed, 3535 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       16 of 16 items passed, 0 s
   figures: ... power_mw=34.102 period_ns=10 setup_slack_ns=0.29007 hold_slack_ns=0.026683 ...
   SIGNOFF PASS einbeck: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check compared the run's 16 main figures with runs/signoff.csv from run signoff-trim and found all
within its bounds, and the figures printed equal that run's. The targets against these results are the table in
the README. The release run took 61 minutes at 11 threads.

What the release does not hold:

- The flow stages behind the database did not run in one ``make`` from an empty build folder (README, Status).
- The kit's extra DRC rules, which sign-off leaves out of a release of this size.
- Review findings RV-2, RV-6, RV-7, RV-8 and RV-12, open in the RTL (doc/design_review.rst).
