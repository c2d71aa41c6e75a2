Scripts of the metal-only ECO of release 1.2
=============================================

These scripts were written for release 1.2, the metal-only ECO that made
the ring counters saturate on the release 1.1 layout with its spare cells.
Release 1.3 carries the saturating counters in its RTL, so main no longer
builds the ECO; the scripts stay here for a later metal-only change, which
would start from the routed database of its own release.

What a later change can take over as it is:

- ``netlist.py``: flat gate-level netlists with the kit's cell functions,
  evaluated on many random vectors at once (one bit of an integer per
  vector).
- ``hold_wires.py``: a scratch DEF in which every net that the change leaves
  alone is held as fixed special shapes, the splice of the routed changed
  nets back into the full DEF, and a DEF of the changed nets alone for a
  picture.
- ``eco1_edit.tcl``: applies a plan's edits (spare cells reconnected, pins
  moved) on the routed database.
- ``eco1_route.tcl``: routes the changed nets alone, on the layers that the
  change may use.
- ``eco1_finish.tcl``: the final database, netlist and parasitics from the
  spliced DEF.
- ``eco1_timing.tcl`` and ``eco1_image.tcl``: arrival and slack of every pin
  for the plan, and a picture of the changed nets.

``eco1_plan.py`` is the plan of release 1.2 itself: it finds the changed
registers and the counters' increment condition by simulation and maps the
gating onto spares. A later change needs its own plan; this one shows the
form that ``eco1_edit.tcl`` reads.

The make rules, the patches and the sign-off configuration of the ECO are
at commit 23cdff9 (release 1.2). Releases 1.1 and 1.2 rebuild from there:
``git checkout 23cdff9``, then ``make`` (release 1.1 in ``build/pnr/`` and
the ECO in ``build/eco1/pnr/``) and ``make signoff`` for both sign-offs. The
record of the ECO is ``runs/19_release_1_2_eco.rst``.
