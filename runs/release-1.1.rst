release-1.1: release sign-off of 1.1 from a clean clone
=======================================================

Commit ``b9fa9fd`` was cloned into an empty folder and ``make signoff
SIGNOFF_ARGS=--release`` ran there (77 minutes on this machine). The build rebuilt the
1.0 database with the frozen scripts and found its DEF and netlist equal to
the 1.0 release notes, applied ECO 1 (3,994 cells added, 2,959 removed, 0
moved, the same counts as in run eco1-layout), and wrote the views and the
tester's files, which sign-off's rebuilt check found equal to the committed
ones. The DEF and the netlist of the views are bit for bit those of the main
tree (SHA-256 ``eb050027...`` and ``8777fed2...``).

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  rebuilt      21 of 21 items passed
   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        120 of 120 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  faults       11 of 11 items passed
   FAIL  goals        6 of 7 items passed
           fail nets_rerouted: 12847 (at most 12536) [open: ...]
   FAIL  record       20 of 22 items passed
           fail exceptions: 33, recorded as 34 (within 0.02)
           fail max_delays_ns: 11.25, recorded as 12.25 (within 0.245)
   SIGNOFF FAIL expander_eco1 (not signed off): 30 passed; failed: goals, record; not applicable: antenna, levels

The goal is the open item of tb/pending, which a release refuses. The
record failed because runs/signoff.csv was written by run eco1-signoff,
whose constraints still held the reset-to-output bound that was then taken
out of the mode constraints: one exception fewer, and the longest bounded
delay is no longer 12.25 ns. ``signoff run signoff/expander_eco1.toml
--only exceptions --record`` (run eco1-record) then wrote exceptions=33 and
max_delays_ns=11.25 to runs/signoff.csv; no release run followed it.

The project's own checks then ran on the clean clone's netlist and layout:
Vt mix, scan shift through all 24 chains, the four-state reset, BIST with
each of the 13 macros corrupted, external test and the four tester SVF
files passed, and ``check-reset-outputs`` failed at SS (worst slack
-345.4 ps, +25.1 ps at FF), which stopped make before the floorplan rules
and the bad cases. Those ran in the main tree on the same layout and passed.
