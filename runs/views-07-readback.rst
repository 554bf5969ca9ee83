views-07-readback: the views of 1.4 read back
==============================================

The views of 1.4 (``views/expander.v`` ``1729e1ba...``, ``expander.spef``
``4f047116...``, the hand-off checksums of the release notes of 1.4) were
read back with ``make readback`` in the main tree: all five modes at SS, TT
and FF, against flat timing of the ECO 4 layout by sign-off's timer. The
tolerance stays 1.0 ps either way (``tests/readback.mk``).

.. code-block:: sh

   make -j3 -k readback READBACK_THREADS=2
   make readback-bad READBACK_THREADS=2

First read, with the top of 1.3
-------------------------------

``READBACK FAIL: 142 differences``. Two of the new ones came from the
read-back top, not from the views:

- ``apb out`` setup in func and mbist read 1,827 ps (engine0) and 8,518 ps
  (engine1) less than flat timing. ECO 4 adds a path from ``apb_rst_n`` to
  ``apb_ready`` through the port gate, bound by its own ``set_max_delay``.
  The top gave every line of a shared port to engine0 alone, so engine1's
  ``apb_ready`` kept only the general bound from ``apb_rst_n`` (1,131.3 ps
  at SS) and read -2,906 ps. The flat side counts only clocked paths in the
  output groups, while the top also started them at the unclocked
  ``apb_rst_n``.
- ``apb out`` hold read 3.2 ps kinder at SS in the test modes, as
  ``tap_trst_n`` hold did on 1.3: one port drove both engines' pins, so its
  driver saw twice the block's load. With engine1's ``apb_rst_n`` and
  ``tap_trst_n`` pins disconnected (``READBACK_TOP_EXTRA``), engine0 read
  ``apb_ready`` 1,788.4 / 146.9 ps and ``tap_trst_n`` 1,929.4 / 31.4 ps
  against flat 1,788.7 / 146.8 and 1,929.1 / 31.7 ps.

Changes to the read-back
------------------------

- ``expander_pair.v``: each engine has its own ``apb_rst_n``,
  ``tap_trst_n``, ``tap_tms``, ``scan_en`` and ``scan_mode`` port, as each
  already had its own clock ports, so every such pin has the driver and load
  of the block's port. Only the TAP's data stays chained.
- A new group, ``apb reset out``, on both sides: paths from ``apb_rst_n`` to
  the outputs (the gate on ``apb_ready``). In modes that give ``apb_rst_n``
  no budget (func, mbist), the top no longer starts the output groups at it,
  as flat timing counts only clocked paths there.
- engine1's ``tap in`` group is not read: its ``tap_tdi`` is the chained
  link (group ``tap link``), so the group would lack the input that sets the
  block's worst hold (``tap_tdi``, 12.4 ps flat at FF) and read 1.9 ps
  kinder from ``tap_trst_n``.
- ``apb reset`` setup in shift, capture and extest is no longer a gap: its
  worst path is now the gate on ``apb_ready``, which both sides time alike,
  and the check fails a listed gap that agrees. The hold gaps stay.

Result
------

.. code-block:: text

   READBACK FAIL: 80 differences
   readback-bad: failed as expected: FAIL sign-off: func slow launch in setup engine0: model 171.8 ps, flat 150.7 ps, +21.1 ps

Worst difference of the slack that the top reads from flat sign-off, in ps,
outside the listed gaps (clocked groups; bounds apart):

.. list-table::
   :header-rows: 1

   * - mode
     - SS
     - TT
     - FF
   * - func, mbist
     - +1.1 / -0.8, bounds +1.9 / -8.1
     - +0.7 / -0.9
     - +0.7 / -0.7
   * - shift
     - +1.5 / -2.4
     - +1.0 / -1.7
     - +0.7 / -1.0
   * - capture
     - +1.4 / -21.7
     - +1.0 / -16.0
     - +0.7 / -11.8
   * - extest
     - +1.5 / -4.8
     - +0.7 / -3.5
     - +0.6 / -3.2

Of the 80, 12 are optimistic and 68 pessimistic:

- ``launch in`` setup, +1.1 ps at SS in func and mbist, +1.5 ps in shift and
  extest (8). Traced for ``launch_data[92]`` in func at SS: the input's
  driver gives the same delay on both sides (2.77 against 2.83 ps, 0.81 fF),
  but the model's folded setup check is 124.6 ps at the top's slews (data
  12.0 ps, clock 20.7 ps), while the flat path gives 125.6 ps (354.1 ps of
  data path less 263.8 ps of clock insertion plus a 35.3 ps setup). The
  writer's own table (before the point thinning) gives 124.6 ps too, so the
  1.0 ps comes from the model writer, not from the thinning.
- ``rst_n`` to the handshake outputs, setup, +1.9 ps at SS in func and mbist
  (engine0; engine1 reads +0.8). Traced: the top starts ``rst_n`` at the
  engine's pin at time 0, while the block's constraints add the 2.5 ps of
  the BUFx2 driving cell at its port. With 2.51 ps of input delay at the pins
  (``READBACK_TOP_EXTRA``) the top reads 6.5 and 5.4 ps against 7.1 ps flat,
  so the model's arc itself is 0.6 to 1.7 ps pessimistic.
- ``launch_ready`` hold, +1.4 ps at SS in shift and capture, engine1 only
  (2): the top's capture register hangs on engine1's ``launch_ready``, so
  that output carries 5.70 fF against engine0's 5.18 fF.
- Pessimistic: capture's ``retire`` input setup (-21.7 ps at SS, -11.8 at
  FF), as on 1.3 and not traced; the shortened bounds of ``apb_rst_n``
  (-8.1 ps at SS) and of the release of ``rst_n`` (-4.5 ps), and the
  ``rst_n`` hold in the test modes (-2.4 ps); extest's output hold (-4.8 ps);
  ``scan_out`` setup (-1.2 ps).

Against the 1.3 views (run views-06-readback, 106 differences), the
``tap_trst_n`` hold (+3.0 ps at SS) is gone with the shared ports, and the
most optimistic clocked group is +1.5 ps at SS and +0.7 ps at FF, where hold
binds.

Not run
-------

The 1.3 views were not read again with the changed top.

The released views
------------------

The views above are those of the main tree's layout, which the patch
finder's tie-break has since replaced (run release-1.4). The views of the
release build (``views/expander.v`` ``3d4a82a3...``, ``expander.spef``
``6b2215f0...``) were read back in the release clone with the same top and
tolerance:

.. code-block:: text

   READBACK FAIL: 80 differences

Of these, 10 are kinder: ``launch`` input setup by 1.5 ps at SS in shift
and extest (4; func and mbist now read within 1.0 ps), the bound from
``rst_n`` to the handshake outputs by 1.9 ps at SS (2), and engine1's
``launch_ready`` hold by 1.1 to 1.5 ps at SS (4). The most pessimistic
group is again capture's ``retire`` input setup, -21.6 ps at SS.
