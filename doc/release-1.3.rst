Release 1.3
===========

Version 1.3 of the expander is version 1.2 (commit ``54c5bd8``) with the
metal-only ECO 3, and with hand-off views that time the block as sign-off
does. Make rebuilds the 1.2 layout from the 1.0 database, ECO 1 and ECO 2
and checks its DEF and netlist against the 1.2 release notes; ECO 3 is a
script on that database (eco/eco3.tcl) that routes 636 signal nets again
clear of the clock trunks and puts 56 trunk nets back on their spacing rule
with their wires kept. No cell, filler or tap changes, so the base layers
of 1.2 stand. Its bench and constraint changes are patches in eco/ that
make applies to the copies of 1.2; the RTL is that of 1.2.

What changed
------------

.. list-table::
   :header-rows: 1

   * - finding on 1.2
     - in 1.3
     - covered by
   * - J4. Since ECO 1, 1,210.9 µm of other nets' metal lay inside the
       clock trunks' rule spacing and 933.4 µm of trunk wire was tapered
       (22.0 µm at 1.0); the coupling on the ``clk`` trunk rose from 9.2 to
       23.9 fF.
     - ECO 3: 0 µm inside the spacing, 21.8 µm of taper, 9.1 fF on the same
       three nets. The ECOs' routing session keeps the trunks' spacing from
       here on (``ECO_TRUNK_SPACING``).
     - ``make check-trunk-spacing`` (own check), fault ``trunk_neighbour``,
       run eco3-layout
   * - J2, J3, J5, J7. The views' ``apb_rst_n`` bound was kinder than
       sign-off by up to 108 ps, their SDCs named pins the models lack, the
       hold false path on ``rst_n`` was given for every mode, the views came
       from another extraction with one SDC for every corner, the read-back
       tolerance was fitted to its results, and the reset rule counted from
       the mean arrival.
     - Views from sign-off's parasitics, SDCs per mode and corner for a top
       reading the models and per mode for one reading the netlist, the
       false path in func and mbist only, a derived tolerance of 1.0 ps, the
       models timed as sign-off times a gate's inputs, and the rule stated
       once from the late arrival.
     - runs views-04-readback-1.2, views-04-readback, views-05-pessimism,
       views-06-readback
   * - J1. The IDCODE could be raised to version 3 by storing bit 28
       inverted, which the release notes said was not possible.
     - The patch finder finds it (two pins), but sign-off's ``equiv`` and
       ``rtl`` checks report the register stored inverted as differing, so
       1.3 keeps version 2 (``0x20001001``). The bench now passes words
       through the IDCODE register.
     - runs eco3-idcode, eco3-bench; fault ``eco3_inverted_bit``
   * - J6, J8, J9. Records: ECO 2's goal comment, the untraced report of
       the 1.1 configuration on 1.2, and the count of planted faults.
     - Corrected and traced.
     - runs eco1-tree-1.2, eco2-signoff

The design review's post-release section (version 1.3) gives each failing
case with its severity.

For integration
---------------

- A top that reads the models uses ``expander_MODE_CORNER.sdc`` at each
  corner; a top that reads the netlist with the views' SPEF uses
  ``expander_MODE_netlist.sdc``. The integration notes (Views) give what
  replaces each line of the 1.2 SDCs that named internal pins.
- The reset rule is unchanged in substance and stated once: ``rst_n``
  within 250 ps after the late ``clk`` arrival at the block's reference
  register (integration notes, Clocks and resets).
- The hold false path on the rise of ``rst_n`` is written into the func and
  mbist model SDCs only. In shift, capture and external test the rise is
  clocked data and must stay timed.
- The clock table changed with sign-off's parasitics (late SS arrival at
  the reference register 335.8 ps on 1.2 against 344.1 ps in the 1.2
  table); a top balanced from the 1.2 table should be balanced again.

For test
--------

- The test-mode clock window widens again: ``apb_clk`` may reach the block
  at most 40 ps before ``clk`` (35 ps at 1.2) and at most 80 ps after it.
- The IDCODE, the SVF files and the external-test reset pattern are those
  of 1.2; sign-off's rebuilt check holds them equal to the files built
  from the 1.3 layout.

Building 1.0 to 1.3
-------------------

``make signoff`` in this tree rebuilds the 1.0 database with the frozen
scripts and checks it against the 1.0 checksums, applies ECO 1 and checks
the result against the 1.1 checksums, applies ECO 2 and checks it against
the 1.2 checksums (eco/start_eco3.sha256), applies ECO 3 and signs off 1.3
with signoff/expander_eco3.toml. Versions 1.0, 1.1 and 1.2 themselves, with
their own hand-off and sign-off configurations, are built by ``make
signoff`` from checkouts of commits ``11c2c56``, ``dea0284`` and
``54c5bd8``.

Verdict
-------

Version 1.3 passes sign-off in the main tree: run eco3-signoff (``make -j2
signoff`` on commit ``29966fe``) passed 31 checks and failed only the
record, for want of a row of expander_eco3 in runs/signoff.csv, and its
``--record`` run (``SIGNOFF PASS expander_eco3: 31 passed; not applicable: antenna, levels, record``) wrote that row. The project's own checks
passed on its netlist and layout. The release run from a clean clone has
not been made yet, so 1.3 is not released; 1.2 stays the released version
until it passes.

Targets
-------

From run eco3-signoff; the figure of 1.2 is in brackets. Paths through the
SRAMs and their power rest on typical-only views and are estimates.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - 1.3 (1.2)
   * - groups a lane-cycle, cycles a launch
     - at least 8, at most 4
     - 8.0, 4.0 (same)
   * - setup slack, five modes, SS and FF
     - at least 0 at 800 MHz
     - +7.8 ps, ``rst_n`` to ``launch_ready`` at SS (+7.9 ps)
   * - hold slack, five modes, SS and FF
     - at least 0, +5 ps kept at FF
     - +7.8 ps (+6.4 ps)
   * - clock-pin slew at TT
     - at most 60 ps
     - 25.4 ps (25.4 ps)
   * - static IR drop
     - 2.4 %
     - 1.56 % (1.56 %)
   * - SLVT share
     - at most 28 %
     - 8.3 % (8.3 %)
   * - die
     - at most 25,757 µm², 56 % utilization
     - 25,756 µm², 56.4 % (same)
   * - ECO size
     - no cell changed, at most 699 nets rerouted
     - 0 cells, 692 nets; base layers of 1.2 kept
   * - clock trunk spacing (own check)
     - 0 µm inside the rule spacing, taper at most 1.0's 22.0 µm
     - 0 µm, 21.8 µm (1,210.9 µm, 933.4 µm)
   * - DRC, LVS, planted faults
     - clean, every fault caught
     - clean, 15 of 15 (13 of 13)
   * - mutants, coverage
     - 26 of 30 and 14 of 20; 90 %
     - 28 of 30 and 19 of 20; 99.6 % lines, 95.8 % branches (same)

Power at SS on the workload run is 54.23 mW (54.25 mW).

Hand-off files
--------------

handoff/views and handoff/test hold the files of 1.3, rebuilt from the ECO 3
layout and held equal to the built ones by sign-off: the abstract (as at
1.2), the timing models at SS, TT and FF from sign-off's parasitics, an SDC
for each mode and corner for a top that reads the models and one for each
mode for a top that reads the netlist (the five mode SDCs of 1.2 are gone),
the clock table, the scan chains and boundary register, the SVF files with
the reset pattern (as at 1.2), the BIST timing and the test-mode clock
sweep.

Built by make and not committed, with their SHA-256 from run eco3-signoff:

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256
   * - netlist, build/flow/views/expander.v (8,710,202 bytes, as at 1.2)
     - ``e594fd222b0cdf10a9ecb82768390a5e940b0184c66a34dcec25d3c609dbb24a``
   * - parasitics, build/flow/views/expander.spef (139,487,302 bytes,
       sign-off's extraction)
     - ``7fdeefcc479c7122791df5aec3f8cce85d92a37367fe41a10d5002aaeae2c1ed``
   * - layout, build/flow/signoff.def (113,481,173 bytes)
     - ``528856a774be54d98660c9b81ab2ab897ffd1f1a3089da351fbaf354c7705a5d``
   * - GDS, build/flow/signoff.gds (123,551,342 bytes)
     - ``4708e79bbd32a4a9e703fd429688b3ff4d1376db72fd788b2af62b114949d780``

The GDS carries the time of its writing in its header, so its checksum
changes from one build to the next while its shapes do not.

Open
----

- The release run of 1.3 from a clean clone.
- The IDCODE stays version 2; a metal-programmable revision field and spare
  cells are open for the next base revision.
- The read-back of the 1.3 views fails as listed in the integration notes
  (Read-back): 106 differences against the 1.0 ps tolerance, the largest
  capture's ``retire`` input setup (-21.5 ps at SS), and +3.0 ps and
  +1.8 ps of optimism at SS on the read-back top's shared TAP inputs and on
  the ``rst_n`` bound to the outputs.
- Per-mode test models are not part of the hand-off; three mutants survive;
  no ATPG was run; the SRAM figures are estimates; the test-mode clock
  window comes from the flow's timer; sign-off has no crosstalk delay.
