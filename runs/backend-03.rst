backend-03: design rules with the mode bits free, and a passing sign-off
=========================================================================

The electrical misses of backend-01 and backend-02 were all on the buffer
tree of the TAP's ``wrapper_extest`` bit, which case analysis holds in every
mode. The flow's timer gave that net 14 to 17 ps of slew and sign-off
338 ps. Design-rule repair after the tree, at global route and in the ECO
now lifts the case analysis on the two wrapper mode bits in every mode,
repairs, and reads the constraints again. At global route it found the two
slew misses and mended them with one buffer and two larger cells. The
layout was built from commit ``6a832cb`` with the RTL of ``b791fd2``.

.. list-table::
   :header-rows: 1

   * - figure
     - backend-02
     - backend-03
   * - max slew at SS (sign-off)
     - 22 pins over, 0.3379 ns
     - none over, worst 0.2464 ns
   * - setup WNS func SS, worst hold (flow, routed)
     - +56.6 / +7.9 ps
     - +42.1 / +7.5 ps
   * - setup / hold slack (sign-off)
     - +67.2 / +8.7 ps
     - +63.0 / +8.2 ps
   * - cells, cell area
     - 68,194, 9,292.7 µm²
     - 68,215, 9,304.9 µm²

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` rebuilt the views, ran the whole
sign-off on this layout from commit ``6739660``, then the project's own
checks. It took 48 minutes
at ``-j 4``::

   PASS  slack        120 of 120 items passed
   PASS  electrical   31 of 31 items passed
   PASS  clocks       55 of 55 items passed
   PASS  mutants      2 of 2 items passed
           all pass 90 % (at least 85), 27 of 30 caught
           control pass 90 % (at least 70), 18 of 20 caught
   PASS  ir           drop/VSS 1.5551 % (at most 2.4), 9.8 mV at g_buffer_ram[1].g_half[1].u_ram.u_macro
   PASS  drc          ran 258 rules
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS expander: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - value
   * - setup slack, func and mbist at SS
     - +63.0 ps, ``u_intake.skid_record[69]`` to ``u_intake.row_product[27]``
   * - hold slack, worst (capture and extest at FF)
     - +8.2 ps
   * - clock-pin slew at TT, worst
     - 25.3 ps (limit 60)
   * - core clock latency at SS, port skew
     - 293.8 ps, 12.3 ps (limit 62.5)
   * - static IR drop, VDD / VSS
     - 0.92 % / 1.56 % (limit 2.4)
   * - power at SS, workload run
     - 53.96 mW, 41.03 of it the macros' specified power
   * - die, utilization
     - 195.48 x 131.76 µm, 56.0 %
   * - lines, branches covered
     - 99.1 %, 95.4 %

Slack on paths through the SRAMs rests on their typical-only views with
10 % derates, so those figures are estimates. The mutant survivors are 7 and
8 (index generator, no effect at a port that we could find), 93 (bank 3's
round-robin pointer, whose order no bound of the specification can show),
18 and 106 (the store's check enable and BIST's read reset, which show only
with a corrupted macro). Sign-off bars the bench from reaching inside the
design, so the bench cannot corrupt a macro; the gate-level BIST check below
corrupts each one.

The project's own checks passed on the finished layout, and each bad input
failed with its check's own verdict:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - SLVT share
     - 5.5 % of logic cells (limit 28 %)
   * - scan shift
     - 24 chains shifted in 541 cycles, no bit wrong or unknown
   * - reset, four states
     - 9 control outputs known for 400 core cycles, RTL and netlist
   * - BIST on the finished netlist
     - passes; with each of the 13 macros corrupted, the TAP and APB status
       name exactly that macro
   * - external test
     - 616 output and 233 input wrapper cells load and capture

Not checked
-----------

- The ECO stage was not needed and did not run, so sign-off's ``frozen``
  check had nothing to judge.
- The hand-off timing views were written but not read back at a higher
  level.
- ``make checks`` reads ``final.def``; the scan chain description is traced
  from that layout rather than taken from the flow.

Clean rebuild
-------------

``make signoff`` on a fresh clone of commit ``03c0a39``, with an empty build
folder and no HOME, rebuilt synthesis, the layout, the GDS and the views,
and ran the whole sign-off and the project's own checks in 61 minutes. The
verdict was again SIGNOFF PASS (28 passed), and the ``record`` check found
all 22 figures within 2 % of ``runs/signoff.csv``: setup +63.0 ps, hold
+8.2 ps, 68,215 cells and 53.96 mW, as above. The own checks gave the same
results. ``lock`` had nothing to compare in that clone, which lies outside
the project's usual folder, and the run in the working checkout passed it.
