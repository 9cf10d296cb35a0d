.. ============================================================================
.. 2026-12-23-mutants.rst  Mutant score after the sharper bench
.. ============================================================================

Mutant Score
============

On the pipelined RTL (commit 10d2419) the sign-off mutant check caught 23
of 30 mutants over all modules and passed its control draw (run mutants-3).

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 334 s
           fail all: 76.667 % (at least 85), 23 of 30 caught

Three scenarios were added to existing runs, with no new run and no RTL
change. The workload run holds the returns for about 2,000 cycles under a
request ready of 60% and requires all 1,024 tags to be outstanding at once,
which catches a wrong busy bit of one tag (mutant 27). The stray run holds
both request ports not ready and returns the tag waiting at each as a stray,
which catches a scrambled list of allocated but unsent tags (mutant 1). The
stale run sends failing returns on both lanes a cycle apart while a
``CAP_INDEX`` write is swept across the window, and checks the capture order
(mutant 2). Run mutants-4 (commit 4151a70 of the bench, merged as 0792e07)
gave the following.

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  mutants      2 of 2 items passed
           all: 26 of 30 caught (at least 26), control: 17 of 20 (at least 14)
   PASS  coverage     lines 98.9 %, branches 98.3 %

The capture-order scenario found that two lane records waiting together are
written in turn between the lanes, not oldest first. It is review finding
B1. The committed scenario leads with a lane-0 record, which the design
orders correctly, and the specification now states the turn-taking.

Four survivors remain. An agent's barrier check against a timed-out
translation (mutant 0) shows only when the timeout scan reaches two requests
of one agent in a particular order, which the specification does not fix.
The AXI4-Lite write check ignoring its reset (mutant 11) changes only a data
register that is always reloaded before use. The lite root multiplexer in
scan mode (mutant 19) is never entered by the functional bench. An inverted
bit of an agent's LFSR (mutant 29) gives another random stream, which is
still correct, since the specification fixes no polynomial.
