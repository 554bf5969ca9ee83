views-04-readback-1.2: the 1.2 views fail the corrected read-back
=================================================================

Before the view scripts were changed, the committed 1.2 views were read back
with the corrected comparison, to see it fail on the faults that an
integrator found in 1.2. The comparison now judges the top's slack as the
chip reads it, takes the flat reference from sign-off's own parasitics,
fails an SDC for the models that names pins inside the block, and allows
1.0 ps either way (the derivation is in the integration notes, Read-back).

- Views: ``handoff/views`` as committed for 1.2 (one SDC a mode).
- Layout: ``build/flow/eco2.def``, SHA-256 ``f69f9aea...``, the 1.2 sum.
- Parasitics: sign-off's extraction of that layout, ``signoff run`` with
  ``--only parasitics`` (14 minutes at ``-j 4``). Its SS, TT and FF files
  are equal: 25.28 MOhm and 101.56 pF in all, against 24.81 MOhm and
  110.85 pF in the flow's ``eco2.spef``, which views-03-readback used.
- Constraints: ``build/eco2/constraints``.

Commands (the work folder is ``build/h3``, and the flat results are shared
with views-04-readback)::

   make VIEWS=handoff/views READBACK_SDC_NAME='expander_{mode}.sdc' \
     READBACK_FOLDED='slow fast' READBACK_DIR=build/h3/readback-1.2 \
     READBACK_LAYOUT=build/flow/eco2 READBACK_SDC_DIR=build/eco2/constraints \
     READBACK_SPEF='build/h3/view-work-1.2/extract/parasitics/{kit_corner}.spef' \
     READBACK_FLAT_DIR=build/h3/readback-flat-1.2 readback

   make ... READBACK_DIR=build/h3/readback-1.2-exception \
     READBACK_TOP_EXTRA='set_false_path -hold -rise_to [get_pins {u_engine0/rst_n u_engine1/rst_n}]' \
     (the 15 model files), then scripts/check_readback.py on shift, capture and extest

Results
-------

``make readback`` ends in ``READBACK FAIL: 672 differences``::

   sign-off  func  slow   +131.1  -155.2  +107.3   +3.3/-35.5  scan out hold
   sign-off  func  fast   +149.3  -185.5   +58.7   +1.6/-34.7  scan out setup
   FAIL sign-off: func slow apb reset setup engine0: model 1259.0 ps, flat 1151.7 ps, +107.3 ps
   FAIL sign-off: func slow core reset in setup engine0: the model times no path
   FAIL sign-off: func slow release in setup engine0: model 2.2 ps, flat 37.7 ps, -35.5 ps
   FAIL sign-off: func fast launch out setup engine0: model 476.4 ps, flat 333.0 ps, +143.4 ps (-7.4 ps at equal reference)
   FAIL expander_func.sdc: names an object inside the block, which the models do not have: set_case_analysis 1 [get_pins {u_tap.wrapper_extest$_DFFE_PN0P_/QN}]

The columns are the most optimistic and most pessimistic clocked difference,
the most optimistic bound, and the same clocked pair at equal reference.

.. list-table:: func, engine0, slack in ps (top / flat)
   :header-rows: 1

   * - group
     - SS
     - TT
     - FF
   * - launch out setup
     - 109.1 / 123.1
     - 343.9 / 258.2
     - 476.4 / 333.0
   * - release in setup
     - 2.2 / 37.7
     - 60.1 / 190.3
     - 84.2 / 269.7
   * - launch in hold
     - -86.5 / 68.7
     - -24.7 / 46.0
     - 12.7 / 33.3
   * - apb reset (bound)
     - 1259.0 / 1151.7
     -
     - 1256.4 / 1197.7
   * - core reset in (bound)
     - no path / 1065.9
     -
     - no path / 1155.8

- J2. The ``apb_rst_n`` bound reads 107.3 ps (SS) to 58.7 ps (FF) more slack
  at the top, and the bound on the release of ``rst_n`` is not timed, since
  its lines name the clear pins of ``u_core_reset``. 14 lines of the five
  SDCs name pins inside the block (42 failures over the three corners).
- J5. The single SDC folds the SS late arrival into every ``-max`` budget
  and the FF early one into every ``-min``, so output setup at FF reads up
  to 143 ps kinder than the block and input hold at SS up to 155 ps harsher.
  At equal reference the groups are still up to 35.5 ps pessimistic, most
  on ``release_ready``, whose views were timed on their own extraction.
- J3. With the hold of the rise of ``rst_n`` false-pathed at the instance
  pins in shift, capture and extest, the read-back fails with ``the model
  times no path`` on the hold of ``core reset in`` at every corner (18
  results). Flat, that check is the removal at ``u_core_reset`` with the
  synchronizer bypassed, 39.7 ps at FF, and the top's own hold of the reset
  register into ``rst_n`` (-80.0 ps at FF without the exception) is gone as
  well. The paths through the port gates to the capture register stay timed
  (179.4 ps of hold at FF in extest with and without it).

Not run or not checked: the abstract check (``readback-abstract``) passed
as part of ``make readback`` and is unchanged; the bad-input case was run on
the new views only (views-04-readback).
