release-1.4: release sign-off of 1.4 from a clean clone
========================================================

First run, on 4ea2154
---------------------

Commit ``4ea2154`` was cloned into an empty folder under /var/cache, with
its build folder linked to an empty directory, and ``make -j3 signoff
SIGNOFF_ARGS=--release`` ran there (139 minutes, 09:08 to 11:27, flow steps
at 8 threads, beside the read-back of run views-07-readback). The build:

- rebuilt 1.0 and found its DEF and netlist equal to the 1.0 release notes
  (``sha256sum -c eco/start.sha256``: both OK), then applied ECO 1, ECO 2
  and ECO 3, each start check OK against the 1.1, 1.2 and 1.3 checksums;
- applied ECO 4: ``eco4: 19 cells added, 8 removed, 0 resized, 0 moved, 56
  nets to route again`` and ``eco_splice: 56 of 72417 nets take the routed
  wiring``;
- wrote the views and the tester's files, which sign-off's rebuilt check
  found equal to the committed ones (40 of 40).

.. code-block:: text

   SIGNOFF PASS expander_eco4: 31 passed; not applicable: lock, antenna, levels

Sign-off read ``lock`` as not applicable, because the clone's folder had no
locked limits beside it; ``signoff lock`` in the clone with them linked
then gave ``LOCK PASS``. Setup +7.1 ps (func at SS), hold +7.7 ps (capture
and extest at FF), 19 cells added and 8 removed, 64 nets rerouted, IR drop
1.56 %, 54.23 mW, and 21 of 21 faults caught. The project's own checks
passed and each bad case failed as expected.

The layout was not that of the main tree's run eco4-signoff. The DEF
(``8f43c147...`` against ``777ed687...``), the views' netlist and SPEF and
the timing models differed, while the 1.3 database and the synthesized
netlist of 1.4 were equal. The cause was the rewiring of ECO 4. Its three
pin moves (``notice_excess`` onto the core reset) each choose between
``net13254`` and ``net13255``, two members of one buffer tree at equal
distance, and the patch finder broke that tie in the order of a Python set,
which follows the string hashing of each run. The main tree's build put one
move on ``net13255``, this build two. Commit ``cbe278a`` breaks such ties
by the way itself; under three hash seeds the finder then puts all three on
``net13254``, and ECO 2's and ECO 3's patches stay byte for byte as before
(checked under two seeds each). This run's layout is therefore not the
one that make builds, and its checksums are not those of the release.

Second run, on cbe278a
----------------------

Commit ``cbe278a`` was cloned beside the main tree, with its build folder
linked to an empty directory under /var/cache, and ``make -j3 signoff
SIGNOFF_ARGS=--release`` ran there (126 minutes, 11:41 to 13:47, beside the
mutant proofs and a CI run). The build matched the 1.0 to 1.3 checksums at
each start check, the patch finder put the three pins of ECO 4 on
``net13254`` (``eco_rewire: 9 endpoints changed, 3 pins rewired``), and
ECO 4 again added 19 cells, removed 8 and routed 56 nets. The lock was
compared (``PASS lock 3 of 3``), and every check passed but one:

.. code-block:: text

   FAIL  rebuilt      15 of 40 committed hand-off files differ
   SIGNOFF FAIL expander_eco4 (not signed off): 31 passed; failed: rebuilt; not applicable: antenna, levels

The committed hand-off files were those of the main tree's layout. The
budgets in the slow SDCs and the clock table moved by 0.1 ps, because the
register at the mean arrival of the core clock is now
``u_slots.g_slot[30].low[7]`` (``low[8]`` before), and a few timing model
entries moved within their rounding. The project's own checks, run by the
same make call after sign-off, all passed with each bad case failing as
expected (VT MIX PASS 8.3 %, SCAN SHIFT PASS 24 chains, RESET UNKNOWN PASS
on RTL and netlist, EXTEST PASS, the five SVF files, TRUNK SPACING PASS with
21.8 um of taper).

Commit ``05dc1af`` copies the built views and tester's files into handoff/.
The clone was moved to that commit, which changes nothing else that
sign-off or the build reads, and the sign-off command alone ran again on
the same build with the release bars (``signoff run
signoff/expander_eco4.toml -j 4 --release``).

.. code-block:: text

   signoff 1.6d: expander_eco4 (block, asap7)
   PASS  lock         3 of 3 items passed
   PASS  rebuilt      40 of 40 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  slack        120 of 120 items passed
   PASS  mutants      2 of 2 items passed
   PASS  faults       21 of 21 items passed
   PASS  record       22 of 22 items passed
   ...
   SIGNOFF PASS expander_eco4: 32 passed; not applicable: antenna, levels

(61 minutes, 13:50 to 14:51.) Setup +7.1 ps (``rst_n`` to ``launch_ready``
in func and mbist at SS), hold +7.7 ps (capture and extest at FF), 19 cells
added, 8 removed, none resized or moved, 64 nets rerouted, IR drop 1.56 %,
54.23 mW, mutants 28 of 30 and 19 of 20, 99.6 % of lines and 95.8 % of
branches. The record check compared these with the row of run eco4-signoff
in runs/signoff.csv. The release build's files:

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256
   * - build/flow/signoff.def
     - ``26d82a1856fe55e4e9a836990c1630d4a0163df0361b0545df6f86032d464605``
   * - build/flow/signoff.gds
     - ``c5d2e322db80ff6140742836946cea894893589735334c823fefbdfb5e09b68e``
   * - build/flow/views/expander.v
     - ``3d4a82a37603811dd4163774ac21b390f4983c06942b2420176563966a1246e9``
   * - build/flow/views/expander.spef
     - ``6b2215f04d9d650c1d154093a3c1437326591c771f0bb3268dbd554af77665d8``

Not run: a third whole ``make signoff --release`` on ``05dc1af`` from an
empty folder. The project's checks of that verdict are those of the make
call on ``cbe278a``, whose netlist and layout the sign-off read.
