eco3-bench: IDCODE of version 1.3 in the bench
==============================================

ECO 3 raises the IDCODE from ``0x20001001`` (version 2) to ``0x30001001``
(version 3), so that a tester tells 1.3 from 1.2. The RTL change is one line
of ``expander_pkg.sv`` (``eco/eco3_rtl.patch``). The layout will hold bit 28
of the IDCODE register inverted, since no metal-only rewiring of its loader
was found for the true value (run eco2-layout, IDCODE version 3). The
register must then still pass every bit from TDI to TDO unchanged.

The bench change is ``eco/eco3_bench.patch``, applied after the RTL patch by
``make eco3-sources``. The ``idcode`` case of the ``tap`` run now expects
``0x30001001`` in its three scans and then makes four passes through the
IDCODE register. Each pass captures, shifts 64 bits and updates. The first
32 bits out must be the IDCODE, and the next 32 must be the word shifted in.

.. list-table::
   :header-rows: 1

   * - pass
     - word shifted in
     - what it checks
   * - 1
     - ``ffffffff``
     - every stage passes a 1, including bits 28 to 31
   * - 2
     - ``00000000``
     - every stage passes a 0
   * - 3
     - ``5a5aa5a5``
     - a mixed word, in which most neighbouring stages differ
   * - 4
     - ``30001001``
     - the IDCODE itself passes through

The walk adds 276 TCK cycles (5.52 us) to the ``tap`` run, which grows from
17,720 to 22,136 core cycles. The run's watchdog stays at 120 us at two
lanes.

Commands
--------

The copies were made under ``build/h4`` with the project's rules, with the
copy's folder changed on the command line. ``make -n`` showed first that
nothing outside ``build/h4`` would be built.

.. code-block:: sh

   make ECO3_DIR=build/h4/eco3 ECO2_DIR=build/eco2 eco3-sources
   make ECO3_DIR=build/h4/fault/eco3 eco3-sources fault-eco3-idcode
   mkdir -p build/h4/eco12
   cp -r build/eco2/rtl build/eco2/tb build/h4/eco12/
   patch -p1 -d build/h4/eco12 < eco/eco3_bench.patch

The fault ``fault-eco3-idcode`` applies
``tests/cases/faults/eco3_idcode.patch``, which returns the IDCODE of the 1.3
copy to ``0x20001001``. Its RTL is then identical to the RTL of 1.2
(``diff -r`` against ``build/eco2/rtl`` shows no difference).

Each ``files.f`` lists the kit's RVT cell models, ``empty.v``, the two macro
models in ``sim/``, the RTL files in the order of ``design.json`` and the
patched bench. Verilator was built with ``OPT_FAST`` and ``OPT_SLOW`` at
``-O0`` (about a minute a build), and the run took the plusargs of the
``tap`` entry of ``eco/design_eco3.json`` with ``+period_ns=1.25`` last, from
the project's root, as sign-off runs it:

.. code-block:: sh

   verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module expander_tb \
     -f build/h4/eco3/files.f -Mdir build/h4/eco3/vl/obj -j 4 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0"
   build/h4/eco3/vl/obj/Vexpander_tb +test=tap '+macro_fault=g_bank_ram[3].u_ram.u_macro' +period_ns=1.25

The simulator ran the same file list and plusargs as ``rtl_sim`` in
``tools/tools.mk`` does, with two threads. For the synthesized netlists,
``tests/gate/cell_models.py`` wrote the flavour models and register delays
of each netlist, and the simulator ran as ``gate_sim`` does, from four-state
X, with the package and the bench named in the table. The netlist of 1.3 is
``build/h2/eco3/synth/expander.v``, synthesized from RTL identical to
``build/h4/eco3/rtl`` (``diff -r``).

Results
-------

A run is judged as sign-off judges it, by its last ``BENCH`` line.

.. list-table::
   :header-rows: 1

   * - sources (bench of 1.3 in every row)
     - expected
     - ``tap`` run in Verilator
     - ``tap`` run in the simulator
   * - RTL of 1.2 (``build/eco2``)
     - FAIL
     - FAIL (7 errors)
     - FAIL (7 errors)
   * - RTL of 1.3 (``eco3-sources``)
     - PASS
     - PASS
     - PASS
   * - RTL of 1.3 with fault ``eco3_idcode``
     - FAIL
     - FAIL (7 errors)
     - FAIL (7 errors)
   * - synthesized netlist of 1.2 (``build/eco2/synth``)
     - FAIL
     - not run
     - FAIL (7 errors)
   * - synthesized netlist of 1.3 (``build/h2/eco3/synth``)
     - PASS
     - not run
     - PASS

Every failing row printed the same seven lines, three from the scans and one
from the capture of each pass:

.. code-block:: text

   BENCH FAIL cycle 14849: first scan after TRST: IDCODE 20001001 (version 2), expected 30001001 (version 3)
   BENCH FAIL cycle 15601: IDCODE instruction: IDCODE 20001001 (version 2), expected 30001001 (version 3)
   BENCH FAIL cycle 16449: after Test-Logic-Reset by TMS: IDCODE 20001001 (version 2), expected 30001001 (version 3)
   BENCH FAIL cycle 17553: capture ahead of a pass-through: IDCODE 20001001 (version 2), expected 30001001 (version 3)
   BENCH FAIL cycle 18657: capture ahead of a pass-through: IDCODE 20001001 (version 2), expected 30001001 (version 3)
   BENCH FAIL cycle 19761: capture ahead of a pass-through: IDCODE 20001001 (version 2), expected 30001001 (version 3)
   BENCH FAIL cycle 20865: capture ahead of a pass-through: IDCODE 20001001 (version 2), expected 30001001 (version 3)
   465 launches, 2659 packets, 21224 groups, 463 releases
   FIGURE cycles 22136
   BENCH FAIL (7 errors)

The case reports through the bench's ``fail`` alone and raises no
``$error``, so both simulators exit 0 on these failures. Sign-off reads the
last line and is not affected, but a script that judges the ``tap`` run by
its exit code would pass the idcode case on 1.2.

The pass-through
----------------

On 1.2 only the captured values fail, since the register of 1.2 passes every
word. Two scratch faults in copies of the 1.3 RTL under ``build/h4/scratch``
showed that the pass-through check is live where the captures are not. Each
changes only the IDCODE shift of ``tap_controller.sv``, so the captured
value still comes out right.

.. list-table::
   :header-rows: 1

   * - scratch fault
     - ``tap`` run in the simulator
   * - TDI lost (``{1'b0, dr_shift[31:1]}``)
     - FAIL (3 errors): passed ``00000000`` for ``ffffffff``, ``5a5aa5a5``
       and ``30001001``
   * - TDI inverted (``{~tdi, dr_shift[31:1]}``)
     - FAIL (4 errors): passed ``00000000``, ``ffffffff``, ``a5a55a5a`` and
       ``cfffeffe`` for the four words

Faults on 1.3
-------------

The bench faults of ECO 3's sign-off configuration are planted in the copy of
1.3 by the targets ``fault-eco3-*`` of ``tests/faults.mk``. The patches of
the ECO 1 and ECO 2 faults of 1.2 apply to the copy unchanged, as
``patch --dry-run`` showed on ``build/h4/eco3``. ``eco1_idcode.patch`` fails
there (``Hunk #1 FAILED at 56``), because its context is the version line
that ECO 3 changes. Each fault was planted with its own target in a fresh
copy under ``build/h4/fault``, and all twelve runs of
``eco/design_eco3.json`` went through the simulator.

.. list-table::
   :header-rows: 1

   * - target
     - patch
     - runs that fail (of 12)
   * - none (clean copy)
     -
     - none
   * - ``fault-eco3-undo-clear-at-read``
     - ``eco1_clear_at_read.patch``
     - ``stall``
   * - ``fault-eco3-undo-release-order``
     - ``eco1_release_order.patch``
     - all twelve
   * - ``fault-eco3-undo-outputs-open``
     - ``eco2_outputs_open.patch``
     - ``resets``, ``tap``
   * - ``fault-eco3-extest-open``
     - ``eco2_extest_open.patch``
     - ``tap`` (case ``extest_reset``)
   * - ``fault-eco3-idcode``
     - ``eco3_idcode.patch``
     - ``tap`` (case ``idcode``), also in Verilator

Review of the bench patch
-------------------------

The patch does what it states, and we found nothing in it that must change
before 1.3. The following points are for its next revision.

- The fourth word, ``32'h3000_1001``, is the value that the same pass has
  just captured. A register that recirculates TDO into bit 31 instead of
  taking TDI passes that word, so it adds nothing to the first three. Its
  complement, ``32'hCFFF_EFFE``, would move every bit against its captured
  value within one pass.
- ``tap_cycle`` returns TDO as a two-state ``bit``, so an X on TDO reads as 0
  at gate level. The ``00000000`` pass and the 0 bits of the IDCODE cannot
  see an X. Bit 28 of version 3 is 1, so an unknown there still fails. The
  task is shared by every TAP case and was left as it is.
- The ``watchdog_ns = 10000.0`` of the case has no effect in the ``tap`` run,
  whose watchdog is armed from ``test_tap``'s value at 1 ns. The run ends
  at 27.7 us against 120 us.
- The idcode case ends without ``$error`` (see Results).
- ``tap_pass_dr`` sits between the run tasks after two blank lines, and not
  beside ``tap_shift_dr`` with the other TAP tasks.

Outside the bench, ``doc/tap.rst`` still gives ``0x20001001`` as the IDCODE
capture, and the hand-off SVF (``handoff/test/bist.svf``) expects TDO
``20001001``. ``scripts/tap_sequences.py`` reads the IDCODE from that table
and checks it against the package, so both must move to ``0x30001001`` with
the release of 1.3.

Not checked
-----------

- Only the ``tap`` run was run in Verilator. All twelve runs of
  ``eco/design_eco3.json`` passed on the RTL and bench of 1.3 in the
  simulator, but Verilator's default optimization build (about 30 minutes)
  was not made, so the 40 s budget of the twelve runs was not measured. The
  ``tap`` run took 5.7 s in the ``-O0`` build.
- Gate level: only the ``tap`` run in the simulator, from four-state X with
  the checks' register delays. Sign-off's gate runs from random and all-ones
  starts were not run, and the final netlist of 1.3, which holds bit 28
  inverted, does not exist yet. The inversion is therefore untested until
  that netlist runs the bench.
- The four faults other than ``eco3_idcode`` ran in the simulator only, not
  in Verilator.
- Sign-off's bench, faults, mutants and coverage checks were not run on these
  files.

Version 3 withdrawn
-------------------

The runs above used the bench for version 3. Sign-off's ``equiv`` and
``rtl`` checks then reported the register stored inverted as differing (run
eco3-idcode), so 1.3 keeps version 2, ECO 3 has no RTL change, and the
faults and bench were reworked on that basis:

- The idcode case of ``eco/eco3_bench.patch`` again expects ``0x20001001``,
  and keeps the four pass-through words. The fourth is now ``a5a55a5a``,
  the complement of the third, rather than the captured value.
- ``eco3_idcode.patch`` and ``fault-eco3-idcode`` are gone. The IDCODE
  fault of ECO 1 applies to the 1.3 copy again (``fault-eco3-undo-idcode``,
  ``eco1_idcode.patch``, checked with ``patch --dry-run``).
- A new fault, ``eco3_inverted_bit`` (``tests/cases/faults/eco3_inverted_bit.patch``),
  makes bit 28 take bit 29 inverted while shifting, as a register stored
  inverted with its reader left in place would.

The ``tap`` run of the final bench was run in Verilator (``-O0``) on copies
of the 1.3 sources in ``build/x3``, with the plusargs above:

.. list-table::
   :header-rows: 1

   * - sources
     - ``tap`` run in Verilator
   * - RTL and bench of 1.3
     - PASS
   * - the same with ``eco3_inverted_bit``
     - FAIL (13 errors): the IDCODE reads ``c0001001``, since the captured
       bits above bit 28 are inverted on their way out, and every
       pass-through word comes out inverted (``00000000`` for ``ffffffff``)

With version 2 kept, ``doc/tap.rst`` and ``handoff/test/bist.svf`` stay as
they are.
