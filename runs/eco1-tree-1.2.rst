eco1-tree-1.2: the configuration of 1.1 on the tree of 1.2
==========================================================

The layout of 1.2 is the layout of 1.1 with one pin moved (ECO 2), so the
sign-off configuration of 1.1 (``signoff/expander_eco1.toml``) must still
pass on it everywhere but at the six handshake outputs that ECO 2 changes.
Its equivalence check also reports the capture flops of the ``launch_ready``
and ``release_valid`` output wrapper cells, whose logic ECO 2 does not touch.
We traced that report to the pairing of registers between the two netlists.
It is not a difference of logic.

Commands
--------

The configuration reads ``build/eco1/synth/expander.v`` as the synthesized
netlist, ``build/flow/signoff.def`` as the layout and
``build/flow/final.def`` as the frozen start, with the RTL, bench and
constraints of ``build/eco1``. When the layout of 1.2 had been rebuilt, every
file existed except ``build/flow/signoff.def`` and ``signoff.gds``. That link
is made by ``make signoff-layout``, which the rebuild did not run, so we ran
a copy of the configuration in ``build/h4`` whose ``[files]`` name the
link's source instead. Nothing else differs:

.. code-block:: text

   < def = "build/flow/signoff.def"
   < gds = "build/flow/signoff.gds"
   ---
   > def = "build/flow/eco2.def"
   > gds = "build/flow/eco2.gds"

.. code-block:: sh

   signoff run build/h4/eco1-tree-cfg/expander_eco1.toml \
     --only lock,design,rebuilt,equiv,frozen,goals --out build/h4/eco1-tree -j 4

.. code-block:: text

   ERROR rebuilt      0 of 1 items passed, 0 s
           error run: rebuilt.built: there is no file build/flow/views/expander.lef
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 90 s
   PASS  frozen       7 of 7 items passed, 175 s
   FAIL  equiv        4 of 6 items passed, 211 s
           fail outputs: 6 of 617 outputs differ from the synthesised netlist: dispatch0_valid, dispatch1_valid, dispatch2_valid, dispatch3_valid, launch_ready and 1 more
           fail registers: 2 of 9989 registers' next states differ from the synthesised netlist: u_wrap_release_out.g_cell[0].u_cell.capture, u_wrap_launch_out.g_cell[0].u_cell.capture
           note: 9 registers of the final netlist have no partner: g_port_wrap[3].u_wrap_dispatch_out.g_cell[0].u_cell.capture, scan_lockup_10_1, scan_lockup_11_2, scan_lockup_12_3, scan_lockup_13_4 and 4 more
   ERROR goals        4 of 7 items passed, 0 s
   SIGNOFF FAIL expander_eco1 (not signed off): 3 passed; failed: equiv, rebuilt, goals

The check's list of points that are not proved (``equiv/points.txt``):

.. code-block:: text

   differs outputs dispatch0_valid
   differs outputs dispatch1_valid
   differs outputs dispatch2_valid
   differs outputs dispatch3_valid
   differs outputs launch_ready
   differs outputs release_valid
   differs registers u_wrap_release_out.g_cell[0].u_cell.capture
   differs registers u_wrap_launch_out.g_cell[0].u_cell.capture
   only in the final netlist: g_port_wrap[3].u_wrap_dispatch_out.g_cell[0].u_cell.capture
   only in the final netlist: scan_lockup_10_1
   ...
   only in the final netlist: scan_lockup_9_0

The equivalence and frozen results are those of the earlier run on commit
``4f4576c``. The points add one fact to them: the dispatch 3 capture flop of
the layout has no partner, although both netlists contain it.

Trace
-----

The six output wrapper cells with a handshake bit hold one capture flop each
(``u_wrap_launch_out``, ``u_wrap_release_out`` and ``g_port_wrap[0..3]``
``.u_wrap_dispatch_out``, all ``g_cell[0].u_cell.capture``). They are the
only registers whose instance names differ between the two netlists apart
from the lockup latches. Synthesis of the ECO 1 RTL names them as flops with
a synchronous reset, because ECO 1 gates their data with the functional
reset. The layout keeps the names of 1.0, where they had none.

.. list-table::
   :header-rows: 1

   * - netlist
     - name of the six capture flops
     - cell
   * - synthesized, 1.1 (``build/eco1/synth``)
     - ``...u_cell.capture$_SDFF_PP0_``
     - ``DFFHQNx1``
   * - layout, 1.1 and 1.2 (``build/flow/eco.v``, ``eco2.v``)
     - ``...u_cell.capture$_DFF_P_``
     - ``SDFHx1``

In both netlists each flop loads ``X & ~hold & R``, where ``X`` is the
register behind its port (``u_intake.launch_ready``,
``u_release.entry_valid[0]`` or ``g_dispatch[k].u_buffer.head_valid``),
``hold`` is ``u_bist.hold`` and ``R`` is ``scan_mode ? rst_n :
u_core_reset.second``. The synthesized netlist forms ``R`` with an
``OA222``, which adds a consensus term to the multiplexer, and the layout
with the ``AO32`` of 1.0, which is the multiplexer itself. ``X``, ``hold``
and ``u_core_reset.second`` keep their names in both netlists. The cones of
the six flops in ``eco.v`` and ``eco2.v`` are the same cells and nets. The
connection lists of the two DEF files differ in one pin, pin A of
``eco1_cell_1000012``, which ECO 2 moved from ``eco1_net_11`` to
``net13210``, and that cell is in none of the six cones.

The check therefore pairs these six flops by behaviour, not by name. Two
more runs of the equivalence check alone, each with one input changed, show
that the pairing is the cause:

.. list-table::
   :header-rows: 1

   * - run (``--only equiv``)
     - layout
     - synthesized netlist
     - outputs
     - registers
   * - as above
     - 1.2 (``eco2.def``)
     - 1.1
     - 6 of 617 differ
     - 2 differ, dispatch 3 without partner
   * - 1.1 layout
     - 1.1 (``eco.def``)
     - 1.1
     - 617 of 617 proved
     - 9980 of 9980 proved
   * - names matched
     - 1.2 (``eco2.def``)
     - 1.1, the six flops renamed to ``$_DFF_P_``
     - 6 of 617 differ
     - 9980 of 9980 proved

With the six names matched, nothing is reported beyond ECO 2's outputs, and
the dispatch 3 flop has its partner. On the layout of 1.1 the pairing by
behaviour succeeds. The six flops reach their ports through the external
test multiplexer, and ECO 2 changes exactly those ports. We infer that the
pairing by behaviour reads those ports, and that on 1.2 it paired the launch
and release flops wrongly and left the dispatch 3 flop of the layout without
a partner. The check prints no pairing, so this last step is an inference.
The report is a register-matching effect of the check.

The project's equivalence checker, run as ``eq-netlists-run`` runs it in
``build/h4/eq``, agrees. It proved ``eco.v`` equal to the synthesized netlist
of 1.1, and found ``eco2.v`` different from it at ``dispatch0_valid``. Its
diagnosis named the six handshake outputs and no capture flop.

No change to the design or to the configuration of 1.1 follows. Where the
configuration of 1.1 is run on a later tree, the two capture flops are
expected in its report together with the six outputs.

Not checked
-----------

- The committed configuration was not run. Its layout link
  ``build/flow/signoff.def`` did not exist, and the copy that was run names
  ``eco2.def``, the file from which ``make signoff-layout`` makes that link.
- ``eco2.gds`` is older than ``eco2.def`` in this build. No check of this run
  reads the GDS.
- ``rebuilt`` could not run, because the hand-off views and the frozen table
  of ``build/eco1`` were not built, and building them writes under
  ``build/flow``. It fails, as a check that cannot run must.
- ``goals``: the ECO figures pass (cells added 3,851 of 4,061, removed 2,922
  of 2,959, moved 0, nets rerouted 11,389 of 12,536). The three goals that
  need bench and layout figures could not be judged under ``--only``.
- The ``rtl`` check and the other checks of the configuration were not run.
- How the check pairs registers by behaviour is not documented, so the
  reason for the wrong pairing rests on the three runs above.
