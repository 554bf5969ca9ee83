backend-02: a clock buffer for each macro
=========================================

In backend-01 the macro clock pins were hung on the nearest register leaf
net after the tree was built. A register file brings two 25 fF clock pins,
so its leaf (a BUFx8 with 18 flops) switched with 90 ps at TT, against
sign-off's 60 ps, on 234 clock pins. The tree stage now gives each macro a
BUFx12f of its own beside its clock pins, fed from the net that feeds the
nearest leaf buffer, so the macro sits at the level of the registers' leaf
buffers. A BUFx12f on 50 fF switches in about 45 ps at TT by its Liberty
table.

Repair of design rules after the tree and at global route also keeps 10 % of
the slew and capacitance limits in hand. That was aimed at the electrical
misses of backend-01, and did not reach them (below).

.. list-table::
   :header-rows: 1

   * - figure
     - backend-01
     - backend-02
   * - clock-pin slew at TT, worst (sign-off)
     - 89.98 ps, 234 pins over 60 ps
     - 25.26 ps, none over
   * - clock skew, port skew (sign-off)
     - 58.4, 48.2 ps
     - 20.1, 12.0 ps
   * - setup / hold slack (sign-off)
     - +57.8 / +9.7 ps
     - +67.2 / +8.7 ps
   * - setup WNS func SS, worst hold (flow, routed)
     - +40.6 / +8.7 ps
     - +56.6 / +7.9 ps
   * - cells, cell area
     - 69,073, 9,360.5 µm²
     - 68,194, 9,292.7 µm²
   * - max slew at SS (sign-off)
     - 22 pins over, 0.3287 ns
     - 22 pins over, 0.3379 ns

The sign-off run was ``signoff run signoff/expander.toml --only
slack,electrical,clocks --out build/signoff-timing`` on this layout::

   FAIL  electrical   26 of 31 items passed, 378 s
           fail slew/func/SS: 22 pins over; worst rebuffer5/A 0.3379 ns (at most 0.32), rebuffer22/A 0.3376 ns (at most 0.32)
   PASS  slack        120 of 120 items passed, 379 s
   PASS  clocks       55 of 55 items passed, 1321 s

The 22 pins are one net, driven by an INVx1 from the TAP's
``wrapper_extest`` flop through two INVx4. The flow's timer read 14 to 17 ps
of slew on it, since case analysis holds that bit in every mode, and with
the case analysis taken off it read 344 ps, near sign-off's 338. A margin
cannot help a net that the timer never sees switching. backend-03 repairs
design rules with the mode bits free.
