signoff-13: release 1.2, one whole make signoff of a clean checkout
====================================================================

This is the release run of commit 5485a18, whose ``runs/signoff.csv`` holds the figures that run
signoff-11 recorded, and which carries the views check's tolerance of commit 3248546. In a clean clone
beside the lock, with an empty build folder and an environment that held only ``HOME`` (an empty folder)
and ``PATH``, a script ran:

- ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``, which rebuilt the base, the kit update ECO and the
  metal-only ECO from the committed files, ran every own check, and then ``signoff run --release`` on
  ``signoff/ondatra_chest.toml``, ``signoff/ondatra_chest_eco.toml`` and
  ``signoff/ondatra_chest_meco.toml``, one after the other
- ``make views THREADS=8`` and ``make picture-spares``

``make signoff`` took 104 minutes and ended with exit status 0. Its last lines:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ondatra_chest: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ondatra_chest-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ondatra_chest-meco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff: PASS, the three sign-off runs and every own check

The record check passed without ``--record``: the figures of this commit's ``runs/signoff.csv`` stood
for the clean rebuild. The rebuilt tape-out base matched the committed digest:

.. code-block:: text

   base_digest: PASS, 189853 components, sha256 837d6df3afae7a36bd7e6d480d0f2f39d8dd92fe0e086aad1781455af9df42c9 as in eco/tapeout_base.digest

Every own check of ``make signoff`` passed, in this order: check-floorplan, spare-census, census,
hold-census, clock-report, clock-report-eco, clock-report-meco, scan-shift, scan-shift-eco,
scan-shift-meco, reset-four-state, reset-four-state-meco (on the patched RTL), assertions,
assertions-meco and views-check. Excerpts:

.. code-block:: text

   check: scan_chains ok (9600 of 9600 scan flip-flops in 16 chains; )
   spare_census: meco: 1056 spare cells, 122.7 um2, 1.54% of the design cells
   census: SLVT 11379 of 68465 design cells, 16.6% (at most 28%); 1056 spare cells, 16.4% with them
   scan-shift: chain 15 length  494 inverting 0: 245 bits checked, 0 wrong, PASS
   scan-shift: PASS, 16 chains
   reset-four-state-meco: PASS on the patched RTL
   assertions: PASS, 10 runs without a failed assertion
   views_timing: SS func compare ok (838 slacks compared, largest difference 6.4 ps against 10 ps, 4 untimed on both sides, 0 port paths missing)
   views_timing: SS shift compare ok (318 slacks compared, largest difference 10.3 ps against 100 ps, 4 untimed on both sides, 0 port paths missing)
   views-check: PASS

(The scan shift line is the metal-only ECO's chain 15, which holds the new ``clk_reg`` flip-flop.)
``make views`` and ``make picture-spares`` ended with exit status 0.

Every figure of the three sign-off reports equals that of run signoff-12 (each report's figures were
compared one by one; only the run times differ), and so do the views: every file that ``make views``
wrote (LEF, netlist, Liberty, SPEF and SDCs for each corner and mode, pin order) is byte for byte the
file of signoff-12, and the picture is the same file as ``runs/signoff-11.png``. The figures are those
of the README and ``runs/signoff.csv``: setup +46.4, +37.8 and +37.8 ps at SS; hold +9.7, +10.0 and
+10.0 ps at FF and +30.2, +30.3 and +30.3 ps at SS; IR drop 0.63%, 0.64% and 0.64%; power 97.8, 98.0
and 98.0 mW; the metal-only ECO with 0 cells added, removed, resized or moved and 39 nets rerouted.

So release 1.2 is signed off at commit 5485a18 by one ``make signoff`` of a clean checkout: all three
sign-off runs with the release bars and every own check. Not run here: the bad cases (CI runs those of
the design, bench, assertions, placement, equivalence, floorplan and spares; the views' bad cases ran in
signoff-12).
