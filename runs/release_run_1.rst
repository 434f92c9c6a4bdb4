release-run-1: ``make signoff`` from an empty build folder (not finished)
=======================================================================

``make signoff`` was started as a new user would run it: a clean clone of commit 710c291, an empty
build folder, ``THREADS=8``, at 01:45:54 UTC, beside other runs on the same machine. It had not
reached its end when this record was written (it was in the top's detailed route at 04:58), with the
top's routing, the views, the sign-off runs and the acceptance checks still to come. A stage whose
inputs' content is unchanged is not run again, so a later ``make signoff`` in the same folder goes on
from there.

What it built, against the checkout's own build folder (phy-route-5 and shim-route-8):

.. list-table::
   :header-rows: 1

   * - Level
     - Stages
     - Time (stage run times, s)
     - Against the recorded run
   * - ``flexe_phy``
     - synthesis to GDS and its three timing views
     - 5,086 s for the stages' first commands (synthesis 23, global placement 148, tree 136, global
       route 498, detailed route 3,818, final 100); about two hours in all, with the ECO's own
       routing
     - the same final netlist, byte for byte, and the same final report (setup +9.7 ps at SS, hold
       +27.3 / +3.6 ps at SS / FF); the same SS Liberty view
   * - ``flexe_shim``
     - synthesis to global route
     - 3,667 s (synthesis 21, grid 274, global placement 943, placement 499, tree 609, global
       route 1,308)
     - the same synthesized netlist and the same placed, tree and global-route databases, byte for
       byte (setup -40.2 ps at SS and hold +5.9 ps at FF after global-route repair)

The partition's GDS streams differ in their bytes; the cause was not looked into. Release 1.0 itself
(the whole run, ``signoff run --release`` on both levels and the release notes) has not been made.
