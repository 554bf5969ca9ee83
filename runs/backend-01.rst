backend-01: test modes in every stage, and the first whole sign-off
====================================================================

The first routed layout had hold misses of -124 ps in ``shift``, ``capture``
and ``extest`` on the paths from ``u_apb.cfg_word`` to the core's
configuration registers, and removal misses on the core reset synchronizer.
In those modes ``clk`` and ``apb_clk`` come from one tester clock and are
timed together, and the resets come from the ports. The back end repaired
only ``func``, so it never saw those paths.

We now read ``func``, ``shift``, ``capture`` and ``extest`` as modes of their
own in every back-end stage, each with a scene at SS and FF (eight scenes),
so every repair sees every mode. ``mbist`` has the clocks and case analysis
of ``func`` and is left out. The tree builder also got a sink slew bound of
75 ps at SS. Built from commit ``b77a86c``.

.. list-table::
   :header-rows: 1

   * - figure (flow timer)
     - after the tree, before repair
     - after repair
     - routed
   * - setup WNS, func SS
     - +28.2 ps
     - +39.1 ps
     - +40.6 ps
   * - worst hold, test modes SS / FF
     - -127.2 / -87.6 ps
     - +27.9 / +14.9 ps
     - +24.5 / +8.7 ps
   * - worst hold, func SS / FF
     - -29.0 / -31.6 ps
     - +29.7 / +15.0 ps
     - +27.6 / +11.4 ps
   * - cells, cell area
     - 64,286, 8,960.5 µm²
     - 68,089, 9,289.7 µm²
     - 69,073, 9,360.5 µm²

Global route ended without overflow (3,071 tracks over at the first pass),
and detailed routing without violations.

Sign-off
--------

We ran ``make signoff``, which ran ``signoff run signoff/expander.toml``
with every group on this layout, then the project's own checks. The
bench was the working copy of ``tb/expander_tb.sv`` while it was being
extended, so the bench, coverage, mutant and gate-level figures of this run
are not those of a commit. The verdict was SIGNOFF FAIL, 25 checks passed::

   PASS  slack        120 of 120 items passed
   FAIL  clocks       50 of 55 items passed
           fail slew/func/TT: 89.976 ps (at most 60), u_slots.g_slot[200].low[10]$_DFF_P_/CLK; 234 of 9132 pins over
   FAIL  electrical   26 of 31 items passed
           fail slew/func/SS: 22 pins over; worst rebuffer5/A 0.3287 ns (at most 0.32)
   FAIL  mutants      0 of 2 items passed
           fail all: 70 % (at least 85), 21 of 30 caught
           fail control: 60 % (at least 70), 12 of 20 caught
   ERROR record       runs/signoff.csv has no row for expander
   PASS  ir           drop/VSS 1.5554 % (at most 2.4), 9.8 mV at g_buffer_ram[1].g_half[1]
   PASS  crossings    19 of 19 items passed

Setup slack was +57.8 ps at SS and hold +9.7 ps at FF (capture). Power was
53.9 mW at SS on the workload run, 41.0 mW of it the macros' specified
power. The test-mode hold and removal misses, and the crossing misses of
the first layout, are gone.

The clock slew came from the macro clock pins. The tree stage hangs them on
a register leaf net after the tree is built, and two 25 fF pins of a
register file on a BUFx8 leaf with 18 flops gave 90 ps at TT. The
electrical misses are all on one net, an INVx1 that drives 21 loads from the
TAP's ``wrapper_extest`` bit. That bit is held by case analysis in every
mode, so the flow's timer gives its net no slew and repair passes it by.
Both are taken up in backend-02 and backend-03.

The project's own checks all passed on this layout, and each bad-input run
failed as it should: SLVT 4.6 % of logic cells, scan shift through 24
chains in 541 cycles, no control output unknown after reset on RTL and
netlist, BIST passing and naming each corrupted macro, 616 output and 233
input wrapper cells in external test.
