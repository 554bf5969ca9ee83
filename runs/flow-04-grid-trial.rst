flow-04: a lighter power grid
=============================

flow-01 read 0.40 % of drop against a limit of 2.4 %, so we tried a grid at half
the density of straps on M5, M7, M8 and M9 (pitches of 5.4, 21.6, 12.8 and
12.8 µm) to see what routing it would give back. M6 stayed at 5.4 µm.

.. list-table::
   :header-rows: 1

   * - grid
     - VDD drop
     - VSS drop
     - M2 to M7 tracks used
     - M5, M7 resources
     - WNS at placement
   * - flow-03 (M5 2.7, M7 10.8, M8 and M9 6.4 µm)
     - 0.40 %
     - 0.36 %
     - 19.7 %
     - 791,552, 652,041
     - +55.3 ps
   * - flow-04 (M5 5.4, M7 21.6, M8 and M9 12.8 µm)
     - 1.08 %
     - 1.00 %
     - 19.0 %
     - 860,388, 697,482
     - +94.9 ps

Decision
--------

We keep the denser grid. The lighter one gives back 7 to 9 % of the M5 and M7
tracks, but global routing uses a fifth of the tracks with either grid and had
no overflow, so routing does not need them. The lighter grid's 1.08 % still has
to take the clock tree (about 30 % more logic power) and sign-off's higher M9
resistance, which would bring it to about 1.6 % before any error in the
activity estimate. The 40 ps difference in WNS is within what another
placement gives, and the timing estimates at this stage see no supply straps.
