models-02: timing models of shift
=================================

:Commit: 56c36c4 (hand-off scripts)
:Command: ``make handoff models-check`` on the release 1.0 database, and
   ``make eco-handoff eco-models-check`` on the ECO database of release 1.1
:Layout: ``route-07`` as rebuilt, and ``eco-01``

Release 1.0 had timing models of ``func`` only. ``make handoff`` now also
writes ``siarnaq_adr_shift_slow.lib``, ``_typ.lib`` and ``_fast.lib`` from
``shift.sdc`` without its driving cells, each corner in a session of its own,
and the models of ``func`` come out byte for byte as before. ``make
models-check`` times each model in a wrapper against the block's own timing,
in both modes, with the same 5 ps tolerance as in ``models-01``.

.. list-table::
   :header-rows: 1

   * - Database
     - Items
     - Agree
     - Untimed on both sides
     - Worst difference
   * - release 1.0
     - 144 (24 a mode and corner)
     - 132
     - 12
     - 0.4 ps (``rl_*`` output hold, typical, both modes)
   * - release 1.1
     - 144
     - 132
     - 12
     - 0.4 ps (the same item)

In ``shift`` the models time ``scan_en`` (+25.77 ns setup and +0.54 ns hold
at the slow corner on release 1.0) and the scan ports. ``core_rst_n`` setup
differs from the block's own bound by the clock arrival that the bound
ignores, and the check allows for it: 1.509 ns at slow, 0.971 at typical, 0.658 at fast.

The shift models leave out the two crossing bounds, which start at registers
inside the block. The check caught the func model in place of the shift slow
model (4 items, among them ``scan_en`` with no path in the model) and the
shift slow model in place of the fast one (19 items).

Not caught: the writer ignores driving cells, so models written with and
without them are identical, and a session with two corners loaded changed
only ``minimum_period``, which the check does not compare.
