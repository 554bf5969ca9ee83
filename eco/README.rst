ECO 1
=====

ECO 1 turns version 1.0 into version 1.1 on the frozen layout of 1.0. The
frozen RTL, bench and constraints stay as they are, so that make still
rebuilds the 1.0 database. Make applies the patches here to copies under
build/eco1 (``make eco-sources``), synthesizes the patched RTL with the same
script, and the stage in this folder carries the change into the routed
database.

.. list-table::
   :header-rows: 1

   * - file
     - what it holds
     - why
   * - eco1_rtl.patch
     - the release sequencer clears a slot at the record's transfer, with
       the head pointer's slot; the handshake outputs are ANDed with the
       functional reset ahead of the wrapper cells, and with ``rst_n`` at the
       ports behind them (open in external test); IDCODE version 2
     - errata E1 and E2 of 1.0 (design review, post-release review), and a
       version that a tester can tell from 1.0
   * - eco1_bench.patch
     - cases ``release_held``, ``reset_edge`` and ``idcode``, at the start of
       the ``stall`` and ``resets`` runs and the end of the ``tap`` run, and a
       check in every run that no port transfers at the first edge after
       ``rst_n`` falls
     - each case fails on 1.0 and passes on 1.1 (run eco1-bench)
   * - eco1_constraints.patch
     - the bound from ``rst_n`` to the handshake outputs, sourced by the
       func and mbist constraints
     - the sink must see the outputs low at the first edge after ``rst_n``
       falls; the path through the port gates is timed by sign-off
   * - design.json
     - the design description of 1.1: the patched RTL and bench
     - read by signoff/expander_eco1.toml
   * - eco1.mk, eco1.tcl
     - the copies, the patch and its proof, the stage on the database (edits,
       placement, repair, global routes), the start check, the [frozen] table
       and the picture
     - ``make eco``, ``make eco-start-check``, ``make eco-frozen-table``
   * - eco_route.tcl
     - detailed routes of the touched nets in a session from the DEF in which
       every other net is special, its wires fixed shapes; a pass that finds
       a new pin shut in ends, and the next frees the nets beside it
     - the router otherwise rewires neighbours of the change too, against
       the goal on rerouted nets
   * - eco1_finish.tcl
     - after ``scripts/eco_splice.py`` has put those routes into the patched
       layout: fill, supply, checks, database, DEF, netlist and SPEF
     - the outputs that sign-off and the views read
   * - start.sha256
     - the SHA-256 of the 1.0 DEF and netlist from the 1.0 release notes
     - the stage starts only from that database

ECO 2
=====

ECO 2 turns version 1.1 into version 1.2 in metal alone. Its patches apply
to the copies of 1.1 under build/eco2 (``make eco2-sources``), and the stage
starts from the routed database of 1.1, which make rebuilds from the 1.0
database and ECO 1 and checks against the 1.1 release checksums
(``make eco2-start-check``).

.. list-table::
   :header-rows: 1

   * - file
     - what it holds
     - why
   * - eco2_rtl.patch
     - the port gates of the six handshake outputs take ``rst_n`` alone, no
       longer ``rst_n | wrapper_extest``
     - finding F3: a stuck-at-1 on the gate's ``rst_n`` leg passed every test
   * - eco2_bench.patch
     - case ``extest_reset`` at the end of the ``tap`` run
     - fails on 1.1 and passes on 1.2 (run eco2-bench)
   * - eco2_constraints.patch
     - the reset-to-output bound counted from the mean clock arrival at the
       port registers, and the exceptions on ``rst_n`` ended at its
       synchronizer
     - finding F1 (run eco2-reset-bounds)
   * - design_eco2.json
     - the design description of 1.2
     - read by signoff/expander_eco2.toml
   * - eco2.mk, eco2.tcl
     - the copies, the patch points and their proof, the rewiring with new
       global routes for the touched nets, the start check and the picture
     - ``make eco2``, ``make eco2-start-check``, ``make eco2-picture``
   * - eco_route.tcl
     - the routing session of both ECOs, file stem from the make rule
     - ECO 2 routes its two nets with every other net's wires fixed
   * - eco2_finish.tcl
     - the check that every cell, fill included, is as in 1.1, then the
       outputs
     - a metal-only change
   * - start_eco2.sha256
     - the SHA-256 of the 1.1 DEF and netlist from the 1.1 release notes
     - the stage starts only from that database

The patch points come from ``scripts/eco_rewire.py``. Each endpoint whose
function differs takes an existing layout net that carries the wanted
function where one exists; otherwise the search goes back through the
layout's gates, giving each input the value that it needs on the input's
care set, so that only pins whose function differs move. The way that
mends the most endpoints is taken first, and each way is proved on the
endpoints that it mends. For 1.2 it moves one pin: the gate that formed the
OR, a NOR2 shared by the six outputs, takes the ``rst_n`` net on both
inputs.

ECO 3
=====

ECO 3 turns version 1.2 into version 1.3 in metal alone: the signal nets
inside a clock trunk's rule spacing are routed again with the tracks beside
the trunks blocked (``ECO_TRUNK_SPACING=1`` in ``eco_route.tcl``), and the
trunk nets that ECO 1 tapered go back on their rule.

.. list-table::
   :header-rows: 1

   * - file
     - what it holds
   * - eco3_bench.patch, eco3_constraints.patch
     - the IDCODE pass-through words, and the reset rule counted from the
       late clock arrival
   * - eco3_nets.txt
     - the nets to route again and to take off the taper, committed with the
       goals
   * - eco3.mk, eco3.tcl, eco3_finish.tcl
     - the copies, the net lists, the rewiring, the finish with the taper
       restored and the base layers checked, the start check and the picture
   * - design_eco3.json, start_eco3.sha256
     - the design description of 1.3, and the SHA-256 of the 1.2 DEF and
       netlist

ECO 4
=====

ECO 4 turns version 1.3 into version 1.4 with a functional change on the
routed database of 1.3, as ECO 1 did on that of 1.0. Its patches apply to
the copies of 1.3 under build/eco4 (``make eco4-sources``), and the stage
starts from the 1.3 database, which make rebuilds from the 1.0 database and
ECO 1 to ECO 3 and checks against the 1.3 release checksums (``make
eco4-start-check``). The scripts of the earlier ECOs stay as they are, so
that each earlier layout rebuilds to its checksums.

.. list-table::
   :header-rows: 1

   * - file
     - what it holds
     - why
   * - eco4_rtl.patch
     - the generator gives up the store port for a cycle after a read that
       a waiting intake write lost to; a configuration request already high
       as the core leaves reset does not mark its word loaded; a notice at
       the edge that sets a BIST hold counts as discarded, and the excess
       flags clear only in a core reset; ``apb_ready`` is gated by
       ``apb_rst_n`` at its port
     - defects D1 to D4 of 1.3 (design review, 1.3 review), with no register
       added
   * - eco4_bench.patch
     - cases ``launch_gaps``, ``reset_config``, ``hold_notices`` and
       ``apb_reset_ready`` at the end of the ``launch_rate``, ``resets``,
       ``bist`` and ``errors`` runs, and a check in every run that
       ``apb_ready`` is low at each ``apb_clk`` edge in an APB reset; case
       ``merged_notices`` at the end of the ``borrow`` run, with merged
       notices of 15 to 32 groups on every slot
     - each of the first four fails on 1.3 and passes on 1.4 (run
       eco4-bench); ``merged_notices`` catches mutant 27 of sign-off's draw
       (run eco4-signoff)
   * - eco4_constraints.patch
     - the bound from ``apb_rst_n`` to ``apb_ready`` in func and mbist
     - the requester must see ``apb_ready`` low at the first edge of the
       reset
   * - design_eco4.json
     - the design description of 1.4
     - read by signoff/expander_eco4.toml
   * - eco4.mk, eco4.tcl, eco4_finish.tcl
     - the copies and their synthesis, the pin moves from
       ``scripts/eco_rewire.py`` and the cones from ``scripts/eco_cones.py``
       for the endpoints that pin moves cannot mend, and their proof; the
       stage on the 1.3 database (edits, global routes of every net,
       placement, repair), the 1.3 wires given back to the nets left alone
       (``scripts/eco_wires.py``), the routing session with the trunks'
       spacing kept, the splice and finish, the [frozen] table, the start
       check and the picture
     - ``make eco4``, ``make eco4-start-check``, ``make
       eco4-frozen-table-commit``, ``make eco4-picture``
   * - start_eco4.sha256
     - the SHA-256 of the 1.3 DEF and netlist from the 1.3 release notes
     - the stage starts only from that database
