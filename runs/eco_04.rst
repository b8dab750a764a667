Metal-only ECO, first attempt: a base with spares and no hook gates
=================================================================

This run tried the metal-only flow end to end before the hook gates were
in the base. The base was built from 8903aa3's scripts without
``flow/hook_gates.tcl`` (its field then held two ``OR2x2`` more in each
bank group), on seven threads beside other runs, and its routed repair
used the ``exit`` fix of c314f2a. The ECO stages ran from c314f2a's
scripts (``make eco-patch eco-fix``) on eight threads. It is a step toward
release 1.1, not a release run.

Base with spares
----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (min:s)
     - Result
   * - Global placement with spares (``3_3``)
     - 10:37
     - 723 spares with 63 tie cells, 110.9 um2
   * - Resizing, detailed placement and scan stitch
     - 2:35, 3:42
     - spares fixed, 16 chains of 388 or 389 flops and one of 75
   * - Clock tree with its repair
     - 9:26
     - setup +14.2 ps, hold +11.8 ps (flow estimate)
   * - Global route with its repair
     - 13:16
     - setup +10.4 ps, hold +15.0 ps (flow estimate)
   * - Detailed route, then the routed repair
     - 59:60
     - extracted: setup -10.3 ps before 24 threshold swaps, +3.9 ps
       after; hold +1.1 ps; no net within the slew margin

The floorplan check passed on the placed database with the arbiter
windows at 52.7 to 57.6% (limit 60%). The base's first routed repair
stopped on a top-level ``return`` in ``flow/repair_buffer.tcl`` when no
net was within the slew margin, which the earlier bases never met; c314f2a
ends that session with ``exit``.

The change on it
----------------

``eco/eco_patch.tcl`` with ``ECO_METAL_ONLY=1`` took 108 spares, all from
the field, at a median of 1.4 um (at most 4.7 um) from the centre of their
loads, and took 25 hold buffers behind the gated request flops out of
function with their inputs tied low. No cell was added, removed or moved.
169 nets were routed again while 559 clock nets (46,301 shapes) were held
as special nets.

Detailed routing went from 2,986 violations to 511, 47, 24, 2 and then a
single short on M2, which stayed through 16 iterations (18 minutes 16
seconds in all). The router then crashed while it wrote its results back
to the database::

  Signal 11 received
   2# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*)
   3# drt::io::Writer::updateDbAccessPoints(odb::dbBlock*, odb::dbTech*)
   4# drt::io::Writer::updateDb(...)

So this attempt gave no routed database and no timing. The crash is in
the write-back of pin access points, and the one thing new against the
trials, which routed cleanly, is the held clock nets, whose pins sit on
special nets. We take them as the cause; that is not yet proven. A hold
done in odb before ``detailed_route`` does not work as written. The next attempt holds the clock nets in a scratch
session from the DEF, routes the changed nets there and splices their
wiring into the patched database, or gives the router its access points
first. The remaining M2 short was not read, since the router wrote no
DRC report before the crash.

The cause, reproduced
---------------------

``make check-held-clock-route-bad`` routes the flow's own example design
``gcd`` to its end, reconnects five two-pin signal nets inside an
incremental global route, holds its six clock nets as special nets with
``eco/hold_clocks.tcl`` and runs the detailed router: it crashes with the
same trace (``dbITerm::setAccessPoint`` under
``Writer::updateDbAccessPoints``; at ``-verbose 1`` it stopped once with
DRT-0300, preferred access point not found, instead). The routed database
keeps the router's pin access, an index on each instance and the access
points of each master pin; in ``gcd`` 430 instances had a stored index
and 264 had none, and in our base the spares and hook gates placed after
its route sit beside instances with stored access in the same way. Run
without the hold, the same nets route cleanly. ``reset_pin_access`` in
``eco/hold_clocks.tcl`` clears the stored access of every instance and
master pin, which leaves the database as a DEF would; the router then
computes every pin's access itself. ``make check-held-clock-route`` runs
the same case with it: the five nets route with no violation and every
clock net's wires come back unchanged (about two minutes on three threads,
most of it the build of ``gcd``). ``eco/eco_patch.tcl`` calls it after
``hold_clocks`` in the metal-only mode, and each held clock net also loses
its guides.

A base with the hook gates (scripts of d2a5801) was built beside this run
on eight threads: after the clock tree +16.2 ps, after global routing
+10.3 ps and hold +15.0 ps (flow estimates), and its detailed route
reached no violation. It was stopped before its routed repair at the end
of the session, so the metal-only change has not yet run on it.
