eco3-idcode: IDCODE version 3 in metal, found and refused by sign-off
=====================================================================

The 1.1 release notes kept the IDCODE at version 2 because the patch finder
found no metal-only way to raise it. A reading of the 1.1 netlist showed
one: bit 28 of the TAP's shift register (``u_tap.dr_shift[28]``, a
DFFHQNx1 without reset, not on a scan chain) could hold its state inverted.
Capture then loads 0, which reads as 1, and version 2 becomes version 3
with pins moved and no cell changed. The finder never tried a register
stored inverted.

What was run
------------

- The finder (``scripts/eco_rewire.py``) learnt the move: for a register
  endpoint that no ordinary pin move mends, its loader may take the other
  polarity of each source, and every other reader of the state moves to the
  other polarity. Registers with a reset or set, scanned flops and flops
  with only one polarity as a net are refused. Three hand-made bad layouts,
  one of each, were refused with exit 1.
- The finder ran on the 1.2 layout (``build/flow/eco2.v`` and ``eco2.def``,
  at their release checksums) against the netlist of the 1.2 RTL with
  ``IDCODE = 32'h3000_1001``. On ECO 2's own inputs its output is
  unchanged byte for byte.
- The patch was applied to the routed 1.2 database by the ECO 3 stage
  (``eco/eco3.tcl``, no spacing nets), and the patched layout was given to
  sign-off's ``equiv`` and ``rtl`` checks with a scratch configuration equal
  to signoff/expander_eco3.toml but for the layout.

The patch
---------

.. list-table::
   :header-rows: 1

   * - pin
     - from
     - to
     - reason
   * - ``eco1_cell_1003076/A3`` (AO32, shift leg of bit 28)
     - ``_019994_`` (bit 29)
     - ``_002853_`` (QN of bit 29)
     - bit 28 holds the inverse of bit 29
   * - ``_069348_/B3`` (OA33, loader of bit 27)
     - ``_002852_`` (QN of bit 28)
     - ``eco1_net_3076`` (inverter of that QN)
     - bit 27 keeps the true value

The hold leg of bit 28 (``eco1_cell_1003076/B1``) stays on its net, since
both inversions cancel there. The two readers above are the only readers of
the bit: no update register or TDO path reads it. Four nets change pins.

The project's equivalence rule (the checker, name-paired registers) gave no
answer on the patched netlist: ``INCONCLUSIVE (exit 2)``, and its list of
open goals held ``next A:u_tap.dr_shift[28]`` and ``next
A:u_tap.dr_shift[27]``, false under the relation that pairs registers by
name. The same inversion on the synthesized netlist, without scan, was
proved equal.

Sign-off
--------

.. code-block:: text

   FAIL  equiv        4 of 6 items passed, 128 s
           fail outputs: 2 of 617 outputs differ from the synthesised netlist: release_valid, dispatch3_valid
           fail registers: 4 of 9989 registers' next states differ from the synthesised netlist:
             u_tap.dr_shift[27], u_tap.dr_shift[28], u_wrap_release_out.g_cell[0].u_cell.capture,
             u_wrap_launch_out.g_cell[0].u_cell.capture
   FAIL  rtl          5 of 6 items passed, 263 s
           fail registers: 2 of 9982 registers' next states differ from the RTL: u_tap.dr_shift[27], u_tap.dr_shift[28]

The points that ``equiv`` lists:

.. code-block:: text

   unmatched outputs dispatch3_valid
   differs outputs release_valid
   differs registers u_tap.dr_shift[27]
   differs registers u_tap.dr_shift[28]
   differs registers u_wrap_release_out.g_cell[0].u_cell.capture
   differs registers u_wrap_launch_out.g_cell[0].u_cell.capture
   only in the final netlist: g_port_wrap[3].u_wrap_dispatch_out.g_cell[0].u_cell.capture
   only in the final netlist: scan_lockup_9_0 ... scan_lockup_16_7 (the eight lockup latches)

``rtl`` lists ``u_tap.dr_shift[27]`` and ``u_tap.dr_shift[28]`` as
differing, 52 registers as undecided (left to its random runs) and the
lockup latches. Both checks compare register by register from matching
start states, and neither matches a register that holds its complement.
The wrapper capture flops and the two outputs in ``equiv``'s list are
unchanged by the patch; they appear with the real difference at bit 28,
as in run eco1-tree-1.2.

Decision
--------

Sign-off cannot match a register stored inverted, so version 1.3 keeps
IDCODE version 2 (``0x20001001``), and ECO 3 has no RTL change. The
finder's new move stays, with its refusals, for a later base revision whose
sign-off can take it, and the bench of 1.3 checks that every bit passed
through the IDCODE register comes out unchanged, which a register stored
inverted without its readers moved would break.

Not run
-------

- No hint that pairs the inverted register was found for the project's
  checker; one guess at the format changed nothing.
- The patched layout was not routed or timed; the stage stopped after the
  patch and its global routes.
