First hand-off build
====================

``make handoff`` builds the views for chip integration from one sign-off run of each level (see
"Integration notes", Hand-off views) and ends with a check of the GDS, netlists and SPEF against what
the runs judged. No whole sign-off run of the hand-off top R7 exists yet, so we built it at commit
b52bfa6 against the runs that there are, with the make variables pointed into the build folders of R7
and of the partition P:

.. list-table::
   :header-rows: 1

   * - variable
     - set to
   * - ``HANDOFF_TOP_RESULTS``
     - R7's hand-off layout after the hold ECO, ``top_flow/results/asap7/wou_top/eco``
   * - ``HANDOFF_TOP_RUN``
     - R7's ``signoff/eco_hold_parasitics``, the parasitics run of ``make top-eco-hold``
   * - ``HANDOFF_CHAN_RESULTS``
     - P's ``chan_flow/orfs/results/asap7/wou_chan/base``
   * - ``HANDOFF_CHAN_VIEWS``
     - P's ``chan_flow/views``
   * - ``HANDOFF_CHAN_RUN``
     - P's whole run ``signoff/chan_whole`` (SIGNOFF PASS)

The 23 views (2.1 GB) took 74 s on four threads from an empty folder. Each of the top's timing-view and
SDC sessions took about 10 s.

The top fails the check
-----------------------

Every comparison of the partition passed. The top failed on three::

    FAIL handoff: top GDS: the top run's record of build/top_flow/results/asap7/wou_top/eco/6_final.gds
      is missing, so .../wou_top/wou_top.gds cannot be compared
    FAIL handoff: top layout: .../wou_top/eco/6_final.def has sha256 0417a3dfbbbe46a6, the top run's
      record of build/top_flow/results/asap7/wou_top/eco/6_final.def has fbc88f222d692af9
    FAIL handoff: top wou_chan GDS: the top run's record of build/chan_flow/views/wou_chan.gds is missing,
      so .../wou_chan/wou_chan.gds cannot be compared
    FAIL handoff: 3 of the checks above

The parasitics run reads the DEF and not the GDS, so its record names no GDS of either level. It was
also made before the hold ECO changed the layout. Its netlist and SPEF are therefore of the layout
before the ECO, and the ECO's delay cells have no parasitics in it: each top session that read it
reported 1,441 drivers without parasitics and 996 nets annotated in part. The top's timing views and SDC of this build
must not be delivered. The fix is a whole sign-off run of R7 (``make signoff`` writes
``build/signoff/wou_top``) and then ``make handoff`` with its defaults.

To see the check pass on a top whose run matches its layout, we built the hand-off once more with
``HANDOFF_TOP_RESULTS`` and ``HANDOFF_TOP_RUN`` on R5c and its whole run (SIGNOFF OPEN). ``make handoff``
then ended with ``PASS handoff: every view equals what the sign-off runs judged``, the GDS (bce35c0d),
the layout (4909a019), the netlist and the three SPEF of the top, and the partition's LEF, GDS and three
Liberty views as the top run read them. That build's top timing views and SDC were written with today's
constraints on R5c's layout and served this check alone.

The check on bad inputs
-----------------------

``make handoff-check-case`` links a copy of the hand-off folder with one view (``HANDOFF_CASE_VIEW``)
replaced by a copy with one byte changed, or by ``HANDOFF_CASE_FILE``, and passes only where the check
exits non-zero with a mismatch on that view. Each of these runs failed the check, as it must.

.. list-table::
   :header-rows: 1

   * - hand-off
     - view replaced
     - the check's failing lines on it
   * - R7
     - top GDS, one byte changed
     - against the manifest; the top run's record has no GDS
   * - R7
     - top GDS by R5's (``HANDOFF_CASE_FILE``)
     - against the manifest (bce35c0d for 9fa5dfef); the top run's record has no GDS
   * - R7
     - partition GDS, one byte changed
     - against the manifest and the partition run's record (16ca9325 for 5a9b2f5f)
   * - R7
     - partition netlist, one byte changed
     - against the manifest and the partition run's ``layout/final.v``
   * - R5c
     - top GDS by R7's
     - against the manifest and the top run's record (9fa5dfef for bce35c0d)
   * - R5c
     - top SS SPEF by the hold ECO's parasitics run's
     - against the manifest and the top run's ``parasitics/SS.spef``

A manifest that named a run folder without ``report.json``, with one SPEF removed from the folder, gave
three FAIL lines and exit 1.

What was not checked
--------------------

* The LEF, Liberty, SDC and pin map of the top are checked against the manifest only, because no
  sign-off record names them. The top's timing views were not compared with the sign-off command's own
  timing.
* The chain lengths are not part of the hand-off.

Hand-off from R8's whole run
----------------------------

On commit c0fbeda (the layout of a55316c) we built the views again with the default variables, which name
R8's whole run (``build/signoff/wou_top``), and ``HANDOFF_CHAN_RUN`` pointed at P's whole run. Every
comparison of the check passed (``PASS handoff: every view equals what the sign-off runs judged``): the
top's GDS, layout, netlist and SPEF per corner against R8's run, the partition views that R8's run read,
and the partition's GDS, layout, netlist and SPEF against P's run. The manifest records R8's run as
SIGNOFF FAIL (``runs/top_r8.rst``), so these views are not yet from a signed-off run. The pin map in
``doc/pin_map.csv`` was copied from this build.

Hand-off at P3 and R10
----------------------

With the default variables and ``HANDOFF_CHAN_RUN=build/signoff/wou_chan`` (P3's whole run, SIGNOFF
PASS), ``make handoff`` built every view of the top R10 and the partition P3 in 2.5 minutes on two
threads, while R10's whole run was still at its DRC check. The manifest then stopped::

    handoff_manifest: no record of the top run at .../build/signoff/wou_top/report.json

so no manifest or check exists for these views yet, and the pin map was not copied again.
