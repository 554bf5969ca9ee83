eco1-start: the routed database of 1.0, rebuilt for ECO 1
=========================================================

ECO 1 starts from the routed database of version 1.0. We rebuilt it with the
frozen scripts in this tree and compared it with the SHA-256 sums of the 1.0
release notes.

The rebuild came about because the synthesis recipe in tools/tools.mk was
written as one macro for the frozen and the patched RTL. The clock tree
stage hashes that file among its inputs, so the clock tree, global route,
detailed route and finish stages ran again (17 minutes at 8 threads). The
synthesized netlist was rebuilt too and kept its hash, so floorplan,
power grid and placement were not redone.

``make eco-start-check`` writes the netlist from the rebuilt DEF with the
view script of 1.0 and checks both sums (eco/start.sha256):

.. code-block:: text

   sha256sum -c eco/start.sha256
   build/flow/final.def: OK
   build/eco1/start/views/expander.v: OK

The SPEF written beside that netlist also equals the release notes' sum
(``a8319b66...``). ``make signoff`` runs the same check before sign-off, so
every whole run of 1.1 starts from this database or fails.

Not compared: the GDS, whose headers carry the date of each build.
