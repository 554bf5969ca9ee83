Release 1.0
===========

Version 1.0 of the expander is commit ``11c2c56``. Its RTL is that of the
freeze at commit ``b791fd2``, and its layout is that of run backend-03,
rebuilt bit for bit from the committed scripts. The TAP's IDCODE is
``0x10001001``, as frozen.

Verdict
-------

``signoff run signoff/expander.toml --release`` gave SIGNOFF PASS from a
clean clone of ``11c2c56`` with an empty build folder, by ``make signoff
SIGNOFF_ARGS=--release`` (run release-1.0, 79 minutes on this
machine, with the project's own checks after it)::

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      20 of 20 items passed
   PASS  lvs          7 of 7 items passed
   PASS  electrical   31 of 31 items passed
   PASS  slack        120 of 120 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  clocks       55 of 55 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed
   PASS  faults       8 of 8 items passed
   PASS  record       22 of 22 items passed
   SIGNOFF PASS expander: 31 passed; not applicable: frozen, antenna, levels

The whole run with ``--record`` on the same commit (run signoff-1.0) passed
the other 30 checks, wrote its figures to runs/signoff.csv instead of
comparing them, and found them equal to those recorded for backend-03. The main figures
are in the README's table and the record of each run in
runs/release-1.0.rst.

Hand-off files
--------------

Committed, and held equal to the rebuilt ones by sign-off's ``rebuilt``
check:

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - written by
   * - handoff/views/expander.lef
     - abstract
     - ``make views``
   * - handoff/views/expander_slow.lib, expander_typical.lib,
       expander_fast.lib
     - timing models at SS, TT and FF
     - ``make views``
   * - handoff/views/expander_MODE.sdc
     - constraints of func, shift, capture, mbist and extest
     - ``make views``
   * - handoff/test/\*.csv, \*.svf
     - scan chains, boundary register, wrapper and BIST sequences, BIST
       time, test-mode clock skew
     - ``make test-handoff``

Built by make and not committed, with their SHA-256 from run release-1.0:

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256
   * - netlist, build/flow/views/expander.v (8,541,907 bytes)
     - ``4884b694b9d3bd86916f0c50da2ebf33ceb85b7982c185230420b5a73ecc5451``
   * - parasitics, build/flow/views/expander.spef (99,102,402 bytes)
     - ``a8319b662e6f32884fda3f48f37746fcd6b0c37471a4e48d9071ec9d36de02a8``
   * - layout, build/flow/signoff.def (108,272,029 bytes)
     - ``a1aa655a2bf37fa590ec6e04f941fa57ad6e73233006c4c50c3e377bf09aadac``
   * - GDS, build/flow/signoff.gds (116,277,230 bytes)
     - ``37aca0401ee006c1760a277af6abf741375d20c6f66c27dc96e6e88cd8336573``

The GDS carries the time of its writing in its header, so its checksum
changes from one build to the next while its shapes do not.

Known limitations
-----------------

- The SRAMs have typical-only timing views. Paths through them, their hold
  margin at FF and their share of power and IR drop are estimates.
- The timing models carry no on-chip derate: the chip should time them with
  its own derates and keep 10 ps of setup margin at the block's inputs
  (integration notes, Neighbours and port timing).
- Hold at FF has +8.2 ps in capture and external test. Flat timing at a top
  can read hold inside a block a few picoseconds worse than the block alone.
- In the test modes, ``clk`` and ``apb_clk`` must come from one tester clock,
  with ``apb_clk`` at most 45 ps before and 80 ps after ``clk``.
- Mutants 7, 8 and 93 survive the bench, each argued to change no output
  (design review, H1).
- No ATPG was run, so stuck-at coverage is not known. The wrapper SVF files
  were not simulated.
- The ECO stage is scripted and has not run.

Errata
------

Two faults of 1.0 were found after its release. Both are fixed in version
1.1 by ECO 1 (design review, Post-release review (version 1.1)).

- E1, a retire notice counted as stray. A record leaves the slot table at
  its store read, not at its transfer on the release port. While
  ``release_ready`` is low, up to three done records wait in the release
  output stage, and a notice for one of them counts in ``ERR_STRAY`` instead
  of ``ERR_EXCESS``. Records, packets and the release order are not
  affected, only the two counters. A 1.0 user whose release sink can stall
  should read ``ERR_STRAY`` and ``ERR_EXCESS`` together, since a notice moves
  from one to the other and their sum is unchanged.
- E2, a transfer lost at the start of a reset. ``launch_ready``,
  ``release_valid`` and ``dispatchK_valid`` stay high in the cycle in which
  ``rst_n`` falls, and in the first cycle of a BIST run. A transfer offered
  then is taken at the edge that resets the logic behind the port, and the
  descriptor, packet or released record is lost without trace. The 1.0
  interface described this as outputs reaching their reset values from the
  second ``clk`` edge after ``rst_n`` falls. A 1.0 user must not
  offer a transfer (``launch_valid``, ``release_ready`` or
  ``dispatchK_ready`` high) in the cycle in which ``rst_n`` falls or at the
  first edge of a BIST run.
