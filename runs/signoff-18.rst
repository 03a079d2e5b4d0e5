signoff-18: release 1.4, the release run of commit c3ad8ee
==========================================================

Commit c3ad8ee holds run signoff-17's figures in ``runs/signoff.csv``. This run is ``make signoff``
with the release bars (``SIGNOFF_FLAGS=--release``) of a clean clone of that commit, with an empty build
folder and an empty environment (``HOME`` empty, ``PATH`` the system's), at the default of 8 threads,
followed by ``make views`` and ``make picture-spares``. ``make signoff`` took 94.7 minutes alone on the
machine, and every own check of it (floorplan, spare, cell and hold census, base digest, clock report
of both layouts in the modes ``func``, ``fast`` and ``shift``, scan shift of both netlists, four-state
reset on the RTL and on both netlists, the RTL assertions, the SRAM clock edges, and the views check in
all three modes) passed.

.. code-block:: text

   release: commit c3ad8ee
   base_digest: PASS, 194224 components, sha256 5006c1de5e2f5b060a304c038a0bd6592c3e962ca2fe642940231ab3973d908d as in eco/tapeout_base.digest
   reset-four-state-netlist: PASS on the netlists of the frozen block and the kit update ECO
   macro-clock-check: PASS, one gated edge for each access of the 10 macros and none without
   views-check: PASS
   SIGNOFF PASS ondatra_chest: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ondatra_chest-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff: PASS, the two sign-off runs and every own check
   real    94m42.551s
   release: make views exit 0
   release: picture exit 0

The rebuilt base matched the committed digest, so the clean build gave the working build's layout, and
the record check, which the release bars include, found every figure of run signoff-17 within its
bound. ``make picture-spares`` drew the picture that ``runs/signoff-17.png`` holds.

Not checked in this run
-----------------------

- The bad cases of the own checks are not part of ``make signoff``. The clock report's and the views
  check's ran on the working build of the same layout (run signoff-17), and CI runs the RTL, floorplan,
  flow, equivalence and spare census ones.
- The 1.1 GHz power (69.6 mW, frozen block) is from the working build, not from this run.
